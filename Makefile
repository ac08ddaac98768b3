include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# CHANNEL PARTITION
CHANNEL := build/xta_channel
CHANNEL_DESIGN := designs/xta_channel.json
CHANNEL_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHANNEL_DESIGN))
CHANNEL_SDC := constraints/xta_channel.func.sdc
CHANNEL_ENV = OUT=$(CHANNEL) NETLIST=$(CHANNEL)/1_synth.v SDC=$(CHANNEL_SDC) \
	POST_TRACKS_TCL=$(POST_TRACKS_TCL) POST_FLOORPLAN_TCL=$(POST_FLOORPLAN_TCL) POST_GLOBAL_PLACE_TCL=$(POST_GLOBAL_PLACE_TCL)
FLOW_COMMON := flow/common.tcl tools/tools.mk

# A stage runs when the hash of its inputs and command differs from the one
# stamped beside its outputs, or an output is missing. Dates are not used, so
# a fresh checkout or a touched file rebuilds nothing that is still valid.
# $(call stage,NAME,INPUTS,OUTPUTS,COMMAND)
define stage
	@mkdir -p $(CHANNEL)/logs
	@sum=$$( { sha256sum $(2) | cut -d' ' -f1; echo '$(subst ','"'"',$(4))'; } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(CHANNEL)/$(1).sha256; \
	if [ "$$sum" = "$$(cat $$stamp 2>/dev/null)" ] && ls $(3) >/dev/null 2>&1; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    echo "$(1): running, log in $(CHANNEL)/logs/$(1).log"; \
	    rm -f $$stamp; \
	    if $(4) > $(CHANNEL)/logs/$(1).log 2>&1; then echo $$sum > $$stamp; \
	    else tail -30 $(CHANNEL)/logs/$(1).log; exit 1; fi; \
	fi
endef

.PHONY: synth-channel floorplan-channel place-channel cts-channel picture-channel early-channel

synth-channel:
	$(call stage,1_synth,$(CHANNEL_RTL) $(CHANNEL_SDC) tools/synth.tcl tools/tools.mk,\
	    $(CHANNEL)/1_synth.v,\
	    THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) xta_channel $(CHANNEL_SDC) $(CHANNEL)/1_synth.v $(CHANNEL_RTL))
	@grep -E "FLOW-040|Chip area" $(CHANNEL)/logs/1_synth.log

floorplan-channel: synth-channel
	$(call stage,2_floorplan,$(CHANNEL)/1_synth.v $(CHANNEL_SDC) $(FLOW_COMMON) flow/channel/floorplan.tcl flow/channel/pdn.tcl $(POST_TRACKS_TCL) $(POST_FLOORPLAN_TCL),\
	    $(CHANNEL)/2_floorplan.odb $(CHANNEL)/2_floorplan.def,\
	    $(CHANNEL_ENV) $(PNR) flow/channel/floorplan.tcl)

place-channel: floorplan-channel
	$(call stage,3_place,$(CHANNEL)/2_floorplan.odb $(CHANNEL_SDC) $(FLOW_COMMON) flow/channel/place.tcl $(POST_GLOBAL_PLACE_TCL),\
	    $(CHANNEL)/3_place.odb $(CHANNEL)/3_place.def,\
	    $(CHANNEL_ENV) $(PNR) flow/channel/place.tcl)

cts-channel: place-channel
	$(call stage,4_cts,$(CHANNEL)/3_place.odb $(CHANNEL_SDC) $(FLOW_COMMON) flow/channel/cts.tcl,\
	    $(CHANNEL)/4_cts.odb $(CHANNEL)/4_cts.def,\
	    $(CHANNEL_ENV) $(PNR) flow/channel/cts.tcl)

picture-channel: place-channel
	$(call stage,3_place_picture,$(CHANNEL)/3_place.def flow/picture.tcl,\
	    $(CHANNEL)/3_place.png,\
	    DEF=$(CHANNEL)/3_place.def IMAGE=$(CURDIR)/$(CHANNEL)/3_place.png $(PICTURE) flow/picture.tcl)

early-channel: place-channel
	$(SIGNOFF) run signoff/xta_channel.toml $(SIGNOFF_JOBS) --early $(CHANNEL)/3_place.def --out build/signoff_early_channel

-include flow/top/top.mk
