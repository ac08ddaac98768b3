include tools/tools.mk
include scripts/checks.mk
include scripts/sim.mk
include scripts/mutants.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# CHANNEL PARTITION
CHANNEL := build/xta_channel
CHANNEL_DESIGN := designs/xta_channel.json
CHANNEL_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHANNEL_DESIGN))
CHANNEL_FUNC_SDC := constraints/xta_channel.func.sdc
CHANNEL_SDC := constraints/xta_channel.flow.sdc $(CHANNEL_FUNC_SDC)
POST_FLOORPLAN_TCL := flow/channel/scan_swap.tcl
POST_GLOBAL_PLACE_TCL := flow/channel/scan_stitch.tcl
CHANNEL_ENV = OUT=$(CHANNEL) NETLIST=$(CHANNEL)/1_synth.v SDC=$(firstword $(CHANNEL_SDC)) \
	POST_TRACKS_TCL=$(POST_TRACKS_TCL) POST_FLOORPLAN_TCL=$(POST_FLOORPLAN_TCL) POST_GLOBAL_PLACE_TCL=$(POST_GLOBAL_PLACE_TCL)
FLOW_COMMON := flow/common.tcl flow/unloaded.tcl tools/tools.mk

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

.PHONY: synth-channel floorplan-channel place-channel cts-channel grt-channel route-channel eco-channel \
	fill-channel final-channel gds-channel views-channel picture-final-channel layout-channel \
	equivalence-channel signoff-timing-channel picture-channel early-channel

synth-channel:
	$(call stage,1_synth,$(CHANNEL_RTL) $(CHANNEL_FUNC_SDC) tools/synth.tcl tools/tools.mk,\
	    $(CHANNEL)/1_synth.v,\
	    THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) xta_channel $(CHANNEL_FUNC_SDC) $(CHANNEL)/1_synth.v $(CHANNEL_RTL))
	@grep -E "FLOW-040|Chip area" $(CHANNEL)/logs/1_synth.log

floorplan-channel: synth-channel
	$(call stage,2_floorplan,$(CHANNEL)/1_synth.v $(CHANNEL_SDC) $(FLOW_COMMON) flow/channel/floorplan.tcl flow/channel/pdn.tcl $(POST_TRACKS_TCL) $(POST_FLOORPLAN_TCL),\
	    $(CHANNEL)/2_floorplan.odb $(CHANNEL)/2_floorplan.def,\
	    $(CHANNEL_ENV) $(PNR) flow/channel/floorplan.tcl)

place-channel: floorplan-channel
	$(call stage,3_place,$(CHANNEL)/2_floorplan.odb $(CHANNEL_SDC) $(FLOW_COMMON) flow/channel/place.tcl $(POST_GLOBAL_PLACE_TCL) flow/scan_ends.tcl flow/reset_tree.tcl flow/spares.tcl flow/spare_mix.tcl,\
	    $(CHANNEL)/3_place.odb $(CHANNEL)/3_place.def,\
	    $(CHANNEL_ENV) $(PNR) flow/channel/place.tcl)

cts-channel: place-channel
	$(call stage,4_cts,$(CHANNEL)/3_place.odb $(CHANNEL_SDC) $(FLOW_COMMON) flow/channel/cts.tcl,\
	    $(CHANNEL)/4_cts.odb $(CHANNEL)/4_cts.def,\
	    $(CHANNEL_ENV) $(PNR) flow/channel/cts.tcl)

grt-channel: cts-channel
	$(call stage,5_1_grt,$(CHANNEL)/4_cts.odb $(CHANNEL_SDC) $(FLOW_COMMON) flow/channel/global_route.tcl,\
	    $(CHANNEL)/5_1_grt.odb $(CHANNEL)/5_1_grt.def,\
	    $(CHANNEL_ENV) $(PNR) flow/channel/global_route.tcl)

route-channel: grt-channel
	$(call stage,5_2_route,$(CHANNEL)/5_1_grt.odb $(CHANNEL_SDC) $(FLOW_COMMON) flow/channel/route.tcl,\
	    $(CHANNEL)/5_2_route.odb $(CHANNEL)/5_2_route.def,\
	    $(CHANNEL_ENV) $(PNR) flow/channel/route.tcl)

eco-channel: route-channel
	$(call stage,5_3_eco,$(CHANNEL)/5_2_route.odb $(CHANNEL_SDC) $(FLOW_COMMON) $(CHANNEL_ECO_TCL),\
	    $(CHANNEL)/5_3_eco.odb $(CHANNEL)/5_3_eco.def,\
	    $(CHANNEL_ENV) $(PNR) $(CHANNEL_ECO_TCL))

fill-channel: eco-channel
	$(call stage,5_4_fill,$(CHANNEL)/5_3_eco.odb $(FLOW_COMMON) flow/channel/fill.tcl,\
	    $(CHANNEL)/5_4_fill.odb $(CHANNEL)/5_4_fill.def,\
	    $(CHANNEL_ENV) $(PNR) flow/channel/fill.tcl)

final-channel: fill-channel
	$(call stage,6_final,$(CHANNEL)/5_4_fill.odb $(CHANNEL_SDC) $(FLOW_COMMON) flow/channel/final.tcl,\
	    $(CHANNEL)/6_final.odb $(CHANNEL)/6_final.def $(CHANNEL)/6_final.v $(CHANNEL)/6_final.spef $(CHANNEL)/6_final.sdc,\
	    $(CHANNEL_ENV) $(PNR) flow/channel/final.tcl)

# GDS
# KLayout streams the routed DEF and takes each cell's layout from its own
# GDS file. Equally named cells of different files are kept apart, not
# merged (see scripts/gds_merge.py).
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_MERGE := scripts/gds_merge.py
GDS_MERGE_CMD := $(PYTHON_EXE) $(GDS_MERGE) --lyt $(KIT_PLATFORM)/sg13g2.lyt --map $(KIT_PLATFORM)/sg13g2.map
CHANNEL_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHANNEL_GDS_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(CHANNEL_SRAMS),$(KIT_SRAM)/lef/$(m).lef)
CHANNEL_GDS_CELLS := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(CHANNEL_SRAMS),$(KIT_SRAM)/gds/$(m).gds)

gds-channel: final-channel
	$(call stage,6_gds,$(CHANNEL)/6_final.def $(CHANNEL_GDS_LEFS) $(CHANNEL_GDS_CELLS) $(GDS_MERGE),\
	    $(CHANNEL)/6_final.gds,\
	    $(GDS_MERGE_CMD) --def $(CHANNEL)/6_final.def $(addprefix --lef ,$(CHANNEL_GDS_LEFS)) \
	    $(addprefix --gds ,$(CHANNEL_GDS_CELLS)) --out $(CHANNEL)/6_final.gds)

# VIEWS
# Each corner's timing view is written in a session of its own, since with
# several corners loaded every view takes the slow clock to output.
CHANNEL_VIEWS := $(CHANNEL)/views
CHANNEL_CHECK_LEF := $(CHANNEL_VIEWS)/xta_channel.lef
CHANNEL_VIEW_INPUTS = $(CHANNEL)/6_final.odb $(CHANNEL_FUNC_SDC) flow/channel/views.tcl
CHANNEL_VIEW_ENV = OUT=$(CHANNEL) VIEWS=$(CHANNEL_VIEWS) SDC=$(CHANNEL_FUNC_SDC)

views-channel: final-channel
	$(call stage,6_view_slow,$(CHANNEL_VIEW_INPUTS),$(CHANNEL_VIEWS)/xta_channel_slow_1p08V_125C.lib $(CHANNEL_VIEWS)/xta_channel.lef,\
	    $(CHANNEL_VIEW_ENV) CORNER=slow $(PNR) flow/channel/views.tcl)
	$(call stage,6_view_typ,$(CHANNEL_VIEW_INPUTS),$(CHANNEL_VIEWS)/xta_channel_typ_1p20V_25C.lib,\
	    $(CHANNEL_VIEW_ENV) CORNER=typ $(PNR) flow/channel/views.tcl)
	$(call stage,6_view_fast,$(CHANNEL_VIEW_INPUTS),$(CHANNEL_VIEWS)/xta_channel_fast_1p32V_m40C.lib,\
	    $(CHANNEL_VIEW_ENV) CORNER=fast $(PNR) flow/channel/views.tcl)

picture-final-channel: final-channel
	$(call stage,6_final_picture,$(CHANNEL)/6_final.def flow/picture.tcl,\
	    $(CHANNEL)/6_final.png,\
	    DEF=$(CHANNEL)/6_final.def IMAGE=$(CURDIR)/$(CHANNEL)/6_final.png $(PICTURE) flow/picture.tcl)

layout-channel: gds-channel views-channel picture-final-channel

equivalence-channel: final-channel
	$(CHANNEL_EQUIVALENCE)

signoff-timing-channel: layout-channel
	$(SIGNOFF) run signoff/xta_channel.toml $(SIGNOFF_JOBS) --only slack,electrical,clocks --out build/signoff_channel_timing

picture-channel: place-channel
	$(call stage,3_place_picture,$(CHANNEL)/3_place.def flow/picture.tcl,\
	    $(CHANNEL)/3_place.png,\
	    DEF=$(CHANNEL)/3_place.def IMAGE=$(CURDIR)/$(CHANNEL)/3_place.png $(PICTURE) flow/picture.tcl)

early-channel: place-channel
	$(SIGNOFF) run signoff/xta_channel.toml $(SIGNOFF_JOBS) --early $(CHANNEL)/3_place.def --out build/signoff_early_channel

-include flow/top/top.mk
include scripts/handoff.mk
include scripts/integration.mk
include flow/metal_eco.mk

# LANDING CHECKS
# The bench, coverage and mutants of both levels, the flow at full size
# through detailed routing, the early sign-off of each placed level, the
# routed slack and router check against the pending list, the floorplan and
# scan targets, the routed levels' equivalence with their RTL, and the stream
# cases, which must pass here and fail on the RTL of releases 1.5 and 1.6.
CI := build/ci
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-flow ci-early ci-routed ci-floorplan signoff signoff-channel signoff-top project-checks

ci: ci-model ci-function ci-flow ci-early ci-routed ci-floorplan equivalence-channel equivalence-top check-trigger-release14 \
  check-stream-cases check-stream-cases-release15 check-stream-cases-release16

ci-model:
	python3 -m pytest -q model

ci-function:
	$(SIGNOFF) run signoff/xta_channel.toml $(SIGNOFF_JOBS) --only $(SIGNOFF_CI_CHECKS) --out $(CI)/function_channel
	$(SIGNOFF) run signoff/xta_top.toml $(SIGNOFF_JOBS) --only $(SIGNOFF_CI_CHECKS) --out $(CI)/function_top

ci-flow: layout-channel final-top

ci-early: ci-flow
	$(SIGNOFF) run signoff/xta_channel.toml $(SIGNOFF_JOBS) --early $(CHANNEL)/3_place.def --out $(CI)/early_channel
	$(SIGNOFF) run signoff/xta_top.toml $(SIGNOFF_JOBS) --early build/xta_top/3_place.def --out $(CI)/early_top

ci-routed: ci-flow
	$(SIGNOFF) run signoff/xta_channel.toml $(SIGNOFF_JOBS) --only slack,routing --out $(CI)/routed_channel
	$(SIGNOFF) run signoff/xta_top.toml $(SIGNOFF_JOBS) --only slack,routing --out $(CI)/routed_top

ci-floorplan: ci-flow
	$(MAKE) check-floorplan-channel check-floorplan-top

# SIGN-OFF
# Every level from a clean checkout to GDS, the partition first, then the
# sign-off command on both levels and the project's own scripts on their
# layouts. SIGNOFF_FLAGS=--release runs the release bars, --record renews
# runs/signoff.csv.
SIGNOFF_WHOLE_JOBS ?= -j 8
SIGNOFF_FLAGS ?=

signoff: signoff-channel signoff-top project-checks

signoff-channel: layout-channel
	$(SIGNOFF) run signoff/xta_channel.toml $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/xta_channel

signoff-top: signoff-channel final-top
	$(SIGNOFF) run signoff/xta_top.toml $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/xta_top

project-checks: layout-channel final-top
	$(MAKE) check-floorplan-channel check-floorplan-top check-tm2-top check-scan-channel check-scan-top \
	    check-fourstate check-fourstate-netlist check-reset-start power-ratios ir-map equivalence-channel equivalence-top flat-timing \
	    mutant-proofs check-trigger-release14 check-fabric-reset-write check-stream-cases density-channel density-top antenna-strict-top reset-to-fire

# SPARE ISLANDS
# The island tables of the integration notes are written from both final
# layouts and committed, like the pictures below.
.PHONY: doc-spares

doc-spares: final-channel final-top
	python3 scripts/spare_table.py --channel $(CHANNEL)/6_final.def --top $(TOP_BUILD)/6_final.def \
	  --out doc/spare_islands.rst

# DOCUMENT PICTURES
# The layout and IR-drop pictures in doc/ are made here from the routed
# layouts and committed, so the results read without a build.
.PHONY: doc-pictures

doc-pictures: layout-channel final-top ir-map
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/6_final.def PICTURE=$(CURDIR)/$(TOP_BUILD)/6_final.png \
	  $(PICTURE) $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture_final.log 2>&1
	convert $(CHANNEL)/6_final.png -resize 500x -colors 64 doc/layout_channel.png
	convert $(TOP_BUILD)/6_final.png -resize 1000x -colors 64 doc/layout_top.png
	convert build/ir/xta_top/xta_top.ir.png -resize 800x -colors 64 doc/ir_top.png
	convert build/ir/xta_channel/xta_channel.ir.png -resize 400x -colors 64 doc/ir_channel.png
