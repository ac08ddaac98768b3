# METAL-ONLY CHANGES
# The start is the level's final layout, built first. A copied database is
# named by its path without the suffix, with the base target left empty.
# Spares are named spare_<island>_<type>_<n>.
SPARE_PATTERN ?= spare_*_%s_*
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# $(call eco_stage,FOLDER,NAME,INPUTS,OUTPUTS,COMMAND), stamped by content as
# the layout stages are
define eco_stage
	@mkdir -p $(1)/logs
	@sum=$$( { sha256sum $(3) | cut -d' ' -f1; echo '$(subst ','"'"',$(5))'; } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(1)/$(2).sha256; \
	if [ "$$sum" = "$$(cat $$stamp 2>/dev/null)" ] && ls $(4) >/dev/null 2>&1; then \
	    echo "$(2): inputs unchanged"; \
	else \
	    echo "$(2): running, log in $(1)/logs/$(2).log"; \
	    rm -f $$stamp; \
	    if $(5) > $(1)/logs/$(2).log 2>&1; then echo $$sum > $$stamp; \
	    else tail -30 $(1)/logs/$(2).log; exit 1; fi; \
	fi
endef

.PHONY: metal-eco-channel metal-eco-top eco-checks-channel eco-checks-top eco-xor-channel eco-xor-top \
	eco-wires-channel eco-wires-top eco-equivalence-channel eco-equivalence-top eco-timing-channel eco-timing-top

# PARTITION
CHANNEL_ECO_CHANGE ?=
CHANNEL_ECO_START ?= $(CHANNEL)/6_final
CHANNEL_ECO_BASE ?= gds-channel
CHANNEL_ECO_DIR ?= $(CHANNEL)/metal_eco
CHANNEL_ECO_LIBS := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(CHANNEL_SRAMS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
CHANNEL_ECO_INPUTS = $(CHANNEL_ECO_START).odb $(CHANNEL_ECO_CHANGE) $(CHANNEL_SDC) flow/common.tcl \
	flow/unloaded.tcl flow/metal_eco.tcl $(ECO_ROUTE_TCL) tools/tools.mk

metal-eco-channel: $(CHANNEL_ECO_BASE)
	$(if $(CHANNEL_ECO_CHANGE),,$(error CHANNEL_ECO_CHANGE names no change file))
	$(call eco_stage,$(CHANNEL_ECO_DIR),7_eco,$(CHANNEL_ECO_INPUTS),\
	    $(CHANNEL_ECO_DIR)/7_eco.odb $(CHANNEL_ECO_DIR)/7_eco.def $(CHANNEL_ECO_DIR)/7_eco.v,\
	    LOAD=flow/common.tcl START=$(CHANNEL_ECO_START).odb CHANGE=$(CHANNEL_ECO_CHANGE) OUT=$(CHANNEL_ECO_DIR) \
	    SDC=$(firstword $(CHANNEL_SDC)) ROUTING_LAYERS=Metal2-Metal5 SPARE_PATTERN='$(SPARE_PATTERN)' \
	    ROUTE_HOOK=$(ECO_ROUTE_TCL) $(PNR) flow/metal_eco.tcl)
	$(call eco_stage,$(CHANNEL_ECO_DIR),7_eco_gds,$(CHANNEL_ECO_DIR)/7_eco.def $(CHANNEL_GDS_LEFS) $(CHANNEL_GDS_CELLS) $(GDS_MERGE),\
	    $(CHANNEL_ECO_DIR)/7_eco.gds,\
	    $(GDS_MERGE_CMD) --def $(CHANNEL_ECO_DIR)/7_eco.def $(addprefix --lef ,$(CHANNEL_GDS_LEFS)) \
	    $(addprefix --gds ,$(CHANNEL_GDS_CELLS)) --out $(CHANNEL_ECO_DIR)/7_eco.gds)
	@grep -E "^(change|nets|placement|checks):" $(CHANNEL_ECO_DIR)/logs/7_eco.log

eco-wires-channel: metal-eco-channel
	python3 scripts/eco_wires.py $(CHANNEL_ECO_START).def $(CHANNEL_ECO_DIR)/7_eco.def \
	    $(CHANNEL_ECO_DIR)/reports/7_eco_nets.txt | tee $(CHANNEL_ECO_DIR)/reports/7_eco_wires.txt

eco-xor-channel: metal-eco-channel
	$(PYTHON_EXE) scripts/gds_xor.py $(CHANNEL_ECO_START).gds $(CHANNEL_ECO_DIR)/7_eco.gds xta_channel \
	    --threads $(THREADS) --metal-only $(KIT_LAYERS) | tee $(CHANNEL_ECO_DIR)/reports/7_eco_xor.txt

eco-equivalence-channel: metal-eco-channel
	THREADS=$(THREADS) $(ECO_EQUIVALENCE) $(CHANNEL_ECO_START).v $(CHANNEL_ECO_DIR)/7_eco.v xta_channel \
	    $(CHANNEL_ECO_DIR)/equivalence core_clk $(CHANNEL_ECO_LIBS)

# Worst setup and hold through each touched net, on the start and on the change
eco-timing-channel: metal-eco-channel
	$(call eco_stage,$(CHANNEL_ECO_DIR),7_eco_timing_start,$(CHANNEL_ECO_START).odb $(CHANNEL_ECO_DIR)/reports/7_eco_nets.txt flow/eco_timing.tcl $(CHANNEL_SDC),\
	    $(CHANNEL_ECO_DIR)/logs/7_eco_timing_start.log,\
	    LOAD=flow/common.tcl DB=$(CHANNEL_ECO_START).odb SPEF=$(CHANNEL_ECO_DIR)/start.spef SDC=$(firstword $(CHANNEL_SDC)) \
	    NETS=$(CHANNEL_ECO_DIR)/reports/7_eco_nets.txt $(PNR) flow/eco_timing.tcl)
	$(call eco_stage,$(CHANNEL_ECO_DIR),7_eco_timing,$(CHANNEL_ECO_DIR)/7_eco.odb $(CHANNEL_ECO_DIR)/reports/7_eco_nets.txt flow/eco_timing.tcl $(CHANNEL_SDC),\
	    $(CHANNEL_ECO_DIR)/logs/7_eco_timing.log,\
	    LOAD=flow/common.tcl DB=$(CHANNEL_ECO_DIR)/7_eco.odb SPEF=$(CHANNEL_ECO_DIR)/7_eco_timing.spef SDC=$(firstword $(CHANNEL_SDC)) \
	    NETS=$(CHANNEL_ECO_DIR)/reports/7_eco_nets.txt $(PNR) flow/eco_timing.tcl)
	@paste -d'|' <(grep '^timing:' $(CHANNEL_ECO_DIR)/logs/7_eco_timing_start.log) \
	    <(grep '^timing:' $(CHANNEL_ECO_DIR)/logs/7_eco_timing.log) | sed 's/|timing: [^ ]*/  ->/' \
	    | tee $(CHANNEL_ECO_DIR)/reports/7_eco_timing.txt

eco-checks-channel: eco-wires-channel eco-xor-channel eco-equivalence-channel eco-timing-channel

# TOP
TOP_ECO_CHANGE ?=
TOP_ECO_START ?= $(TOP_BUILD)/6_final
TOP_ECO_BASE ?= final-top
TOP_ECO_DIR ?= $(TOP_BUILD)/metal_eco
TOP_ECO_LAYERS ?= Metal2-TopMetal1
TOP_ECO_INPUTS = $(TOP_ECO_START).odb $(TOP_ECO_CHANGE) $(TOP_SDC_FUNC) $(TOP_LIBS) $(TOP_FLOW)/load.tcl \
	flow/unloaded.tcl flow/metal_eco.tcl $(ECO_ROUTE_TCL) tools/tools.mk

metal-eco-top: $(TOP_ECO_BASE)
	$(if $(TOP_ECO_CHANGE),,$(error TOP_ECO_CHANGE names no change file))
	$(call eco_stage,$(TOP_ECO_DIR),7_eco,$(TOP_ECO_INPUTS),\
	    $(TOP_ECO_DIR)/7_eco.odb $(TOP_ECO_DIR)/7_eco.def $(TOP_ECO_DIR)/7_eco.v,\
	    $(TOP_ENV) LOAD=$(TOP_FLOW)/load.tcl START=$(TOP_ECO_START).odb CHANGE=$(TOP_ECO_CHANGE) OUT=$(TOP_ECO_DIR) \
	    SDC=$(TOP_SDC_FUNC) ROUTING_LAYERS=$(TOP_ECO_LAYERS) SPARE_PATTERN='$(SPARE_PATTERN)' \
	    ROUTE_HOOK=$(ECO_ROUTE_TCL) $(PNR) flow/metal_eco.tcl)
	$(call eco_stage,$(TOP_ECO_DIR),7_eco_gds,$(TOP_ECO_DIR)/7_eco.def $(TOP_LEFS) $(TOP_GDS_CELLS) $(GDS_MERGE),\
	    $(TOP_ECO_DIR)/7_eco.gds,\
	    $(GDS_MERGE_CMD) --def $(TOP_ECO_DIR)/7_eco.def $(addprefix --lef ,$(TOP_LEFS)) \
	    $(addprefix --gds ,$(TOP_GDS_CELLS)) --out $(TOP_ECO_DIR)/7_eco.gds)
	@grep -E "^(change|nets|placement|checks):" $(TOP_ECO_DIR)/logs/7_eco.log

eco-wires-top: metal-eco-top
	python3 scripts/eco_wires.py $(TOP_ECO_START).def $(TOP_ECO_DIR)/7_eco.def \
	    $(TOP_ECO_DIR)/reports/7_eco_nets.txt | tee $(TOP_ECO_DIR)/reports/7_eco_wires.txt

eco-xor-top: metal-eco-top
	$(PYTHON_EXE) scripts/gds_xor.py $(TOP_ECO_START).gds $(TOP_ECO_DIR)/7_eco.gds xta_top \
	    --threads $(THREADS) --metal-only $(KIT_LAYERS) | tee $(TOP_ECO_DIR)/reports/7_eco_xor.txt

eco-equivalence-top: metal-eco-top
	THREADS=$(THREADS) $(ECO_EQUIVALENCE) $(TOP_ECO_START).v $(TOP_ECO_DIR)/7_eco.v xta_top \
	    $(TOP_ECO_DIR)/equivalence "core_clk fab_clk" $(TOP_SLOW_LIBS)

eco-timing-top: metal-eco-top
	$(call eco_stage,$(TOP_ECO_DIR),7_eco_timing_start,$(TOP_ECO_START).odb $(TOP_ECO_DIR)/reports/7_eco_nets.txt flow/eco_timing.tcl $(TOP_SDC_FUNC) $(TOP_LIBS),\
	    $(TOP_ECO_DIR)/logs/7_eco_timing_start.log,\
	    $(TOP_ENV) LOAD=$(TOP_FLOW)/load.tcl DB=$(TOP_ECO_START).odb SPEF=$(TOP_ECO_DIR)/start.spef SDC=$(TOP_SDC_FUNC) \
	    NETS=$(TOP_ECO_DIR)/reports/7_eco_nets.txt $(PNR) flow/eco_timing.tcl)
	$(call eco_stage,$(TOP_ECO_DIR),7_eco_timing,$(TOP_ECO_DIR)/7_eco.odb $(TOP_ECO_DIR)/reports/7_eco_nets.txt flow/eco_timing.tcl $(TOP_SDC_FUNC) $(TOP_LIBS),\
	    $(TOP_ECO_DIR)/logs/7_eco_timing.log,\
	    $(TOP_ENV) LOAD=$(TOP_FLOW)/load.tcl DB=$(TOP_ECO_DIR)/7_eco.odb SPEF=$(TOP_ECO_DIR)/7_eco_timing.spef SDC=$(TOP_SDC_FUNC) \
	    NETS=$(TOP_ECO_DIR)/reports/7_eco_nets.txt $(PNR) flow/eco_timing.tcl)
	@paste -d'|' <(grep '^timing:' $(TOP_ECO_DIR)/logs/7_eco_timing_start.log) \
	    <(grep '^timing:' $(TOP_ECO_DIR)/logs/7_eco_timing.log) | sed 's/|timing: [^ ]*/  ->/' \
	    | tee $(TOP_ECO_DIR)/reports/7_eco_timing.txt

eco-checks-top: eco-wires-top eco-xor-top eco-equivalence-top eco-timing-top
