TOP_BUILD := build/xta_top
TOP_FLOW := flow/top
TOP_SDC_FUNC := constraints/xta_top.func.sdc
TOP_SDC_SHIFT := constraints/xta_top.shift.sdc
TOP_SDC_FLOW := constraints/xta_top.flow.sdc
TOP_RTL := $(sort $(wildcard rtl/*.sv))

# VIEWS
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAM := RM_IHPSG13_1P_512x32_c2_bm_bist
CHANNEL_VIEWS ?= build/xta_channel/views
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/xta_channel.lef
CHANNEL_LIB_SLOW ?= $(CHANNEL_VIEWS)/xta_channel_slow_1p08V_125C.lib
CHANNEL_LIB_FAST ?= $(CHANNEL_VIEWS)/xta_channel_fast_1p32V_m40C.lib
CHANNEL_GDS ?= build/xta_channel/6_final.gds

TOP_LEFS := $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(TOP_SRAM_DIR)/lef/$(TOP_SRAM).lef $(CHANNEL_LEF)
TOP_SLOW_LIBS := $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(CHANNEL_LIB_SLOW)
TOP_FAST_LIBS := $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(CHANNEL_LIB_FAST)
TOP_LIBS := $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS)

# SETTINGS BY STAGE
TOP_THREADS := $(THREADS)

# Floorplan: the growth allows for port buffers, the clock tree and repair on top of the synthesized
# cells with their scan flops. The channels between partitions carry only the TopMetal2 straps.
TOP_FLOORPLAN_SETTINGS := UTILIZATION=0.62 CELL_GROWTH=1.11 MACRO_HALO=20 CHANNEL_WIDTH=30 DIE_MARGIN=5 \
  CORRIDOR_MARGIN=10 PIN_LAYER=Metal4 PIN_DEPTH=1.0 PIN_PITCH_TRACKS=4

# Sign-off's extraction reads long nets slower than the flow's estimates, so design repair keeps a fifth
# of the slew and capacitance limits in hand.
TOP_PLACE_SETTINGS := SLEW_MARGIN=20 CAP_MARGIN=20 PLACE_DENSITY=0.70 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
  DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2"

# Sign-off's extraction read the routed setup slack up to 0.25 ns worse than the flow's estimate, and
# the remote trigger's comparator paths from the converter inputs lost up to 0.1 ns more from one
# placement to the next (run 125), so repair aims 0.5 ns above zero. The repair on routes aims higher,
# because the slow corner's extraction read the deconvolution's multiplier paths over 0.2 ns slower
# than the flow's (run 118).
TOP_CTS_SETTINGS := SETUP_MARGIN=0.5 HOLD_MARGIN=0.15 TOP_SRAM=$(TOP_SRAM)

# The tree is balanced on estimates that follow the extraction rules of the routed layout.
TOP_CTS_ESTIMATES := tools/top_cts_estimates.tcl

# Sign-off times the slow corner with 12% more capacitance than the flow's nominal extraction, which
# took up to 0.26 ns from the top's command decode paths, so the repair on routes aims that much higher.
TOP_ECO_SETTINGS := ECO_SETUP_MARGIN=0.75 CONVERTER_SETUP_TARGET=2.10 CONVERTER_BUFFER=sg13g2_buf_2

TOP_ENV := THREADS=$(TOP_THREADS) FLOW_DIR=$(TOP_FLOW) RESULTS=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) \
  TECH_LEF=$(word 1,$(TOP_LEFS)) SC_LEF=$(word 2,$(TOP_LEFS)) MACRO_LEFS="$(wordlist 3,9,$(TOP_LEFS))" \
  SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" NETLIST=$(TOP_BUILD)/1_synth.v SDC_FUNC=$(TOP_SDC_FUNC) SDC_FLOW=$(TOP_SDC_FLOW)

# CONTENT STAMPS
# A stage's stamp is rewritten only when the content of its inputs or its settings changes, so a stage
# runs again only then, whatever the files' dates. A missing input stops the build here.
define top_stamp
	@mkdir -p $(@D)
	@sums=$$(sha256sum $(1) | cut -c1-64) && printf '%s\n%s\n' "$$sums" '$(2)' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-always synth-top floorplan-top place-top cts-top route-top final-top picture-top early-top

$(TOP_BUILD)/synth.stamp: top-always
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC_FUNC) tools/synth.tcl tools/top_synth.tcl $(CHANNEL_LIB_SLOW),$(TOP_THREADS))

$(TOP_BUILD)/floorplan.stamp: top-always | $(TOP_BUILD)/1_synth.v
	$(call top_stamp,$(TOP_BUILD)/1_synth.v $(TOP_LEFS) $(TOP_LIBS) $(addprefix $(TOP_FLOW)/,load.tcl floorplan.tcl scan_swap.tcl tracks.tcl pdn.tcl) signoff/xta_top.toml,$(TOP_FLOORPLAN_SETTINGS))

$(TOP_BUILD)/place.stamp: top-always | $(TOP_BUILD)/2_floorplan.odb
	$(call top_stamp,$(TOP_BUILD)/2_floorplan.odb $(TOP_SDC_FUNC) $(TOP_SDC_FLOW) $(TOP_LIBS) $(addprefix $(TOP_FLOW)/,load.tcl place.tcl scan_stitch.tcl) flow/scan_ends.tcl flow/unloaded.tcl flow/reset_tree.tcl flow/spares.tcl flow/spare_mix.tcl,$(TOP_PLACE_SETTINGS))

$(TOP_BUILD)/cts.stamp: top-always | $(TOP_BUILD)/3_place.odb
	$(call top_stamp,$(TOP_BUILD)/3_place.odb $(TOP_SDC_FUNC) $(TOP_SDC_FLOW) $(TOP_LIBS) $(TOP_FLOW)/load.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_trunks.tcl flow/unloaded.tcl flow/clock_roots.tcl $(TOP_CTS_ESTIMATES),$(TOP_PLACE_SETTINGS) $(TOP_CTS_SETTINGS))

$(TOP_BUILD)/grt.stamp: top-always | $(TOP_BUILD)/4_cts.odb
	$(call top_stamp,$(TOP_BUILD)/4_cts.odb $(TOP_SDC_FUNC) $(TOP_SDC_FLOW) $(TOP_LIBS) $(TOP_FLOW)/load.tcl $(TOP_FLOW)/global_route.tcl,$(TOP_PLACE_SETTINGS) $(TOP_CTS_SETTINGS))

$(TOP_BUILD)/route.stamp: top-always | $(TOP_BUILD)/5_1_grt.odb
	$(call top_stamp,$(TOP_BUILD)/5_1_grt.odb $(TOP_SDC_FUNC) $(TOP_SDC_FLOW) $(TOP_LIBS) $(TOP_FLOW)/load.tcl $(TOP_FLOW)/route.tcl,$(TOP_PLACE_SETTINGS))

$(TOP_BUILD)/eco.stamp: top-always | $(TOP_BUILD)/5_2_route.odb
	$(call top_stamp,$(TOP_BUILD)/5_2_route.odb $(TOP_SDC_FUNC) $(TOP_SDC_FLOW) $(TOP_LIBS) $(TOP_FLOW)/load.tcl tools/top_eco.tcl $(TOP_FLOW)/converter_inputs.tcl flow/unloaded.tcl,$(TOP_PLACE_SETTINGS) $(TOP_CTS_SETTINGS) $(TOP_ECO_SETTINGS))

$(TOP_BUILD)/final.stamp: top-always | $(TOP_BUILD)/5_3_eco.odb
	$(call top_stamp,$(TOP_BUILD)/5_3_eco.odb $(TOP_SDC_FUNC) $(TOP_LIBS) $(TOP_FLOW)/load.tcl $(TOP_FLOW)/final.tcl,)

# The partition's GDS comes first, so that its cells keep their names in the top's.
TOP_GDS_CELLS := $(CHANNEL_GDS) $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_SRAM_DIR)/gds/$(TOP_SRAM).gds

$(TOP_BUILD)/gds.stamp: top-always | $(TOP_BUILD)/6_final.def
	$(call top_stamp,$(TOP_BUILD)/6_final.def $(TOP_LEFS) $(TOP_GDS_CELLS) $(GDS_MERGE),$(GDS_MERGE_CMD))

# SYNTHESIS
synth-top: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.stamp
	@mkdir -p $(TOP_BUILD)/logs
	THREADS=$(TOP_THREADS) $(SYNTH) tools/top_synth.tcl xta_top $(TOP_SDC_FUNC) $@ $(CHANNEL_LIB_SLOW) \
	  $(TOP_RTL) > $(TOP_BUILD)/logs/1_synth.log 2>&1

# FLOORPLAN
floorplan-top: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(TOP_FLOORPLAN_SETTINGS) $(PNR) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1

# PLACEMENT
place-top: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(TOP_PLACE_SETTINGS) $(PNR) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1

# CLOCK TREE
cts-top: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(TOP_PLACE_SETTINGS) $(TOP_CTS_SETTINGS) CTS_ESTIMATES_TCL=$(TOP_CTS_ESTIMATES) $(PNR) $(TOP_FLOW)/cts.tcl \
	  > $(TOP_BUILD)/logs/4_cts.log 2>&1

# ROUTING
route-top: $(TOP_BUILD)/5_2_route.odb

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/grt.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(TOP_PLACE_SETTINGS) $(TOP_CTS_SETTINGS) $(PNR) $(TOP_FLOW)/global_route.tcl > $(TOP_BUILD)/logs/5_1_grt.log 2>&1

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/route.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(TOP_PLACE_SETTINGS) $(PNR) $(TOP_FLOW)/route.tcl > $(TOP_BUILD)/logs/5_2_route.log 2>&1

# REPAIR ON ROUTES AND FILL
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/eco.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(TOP_PLACE_SETTINGS) $(TOP_CTS_SETTINGS) $(TOP_ECO_SETTINGS) $(PNR) tools/top_eco.tcl > $(TOP_BUILD)/logs/5_3_eco.log 2>&1

# FINAL DATABASE AND GDS
final-top: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/6_final.def: $(TOP_BUILD)/final.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(PNR) $(TOP_FLOW)/final.tcl > $(TOP_BUILD)/logs/6_final.log 2>&1

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.stamp
	$(GDS_MERGE_CMD) --def $(TOP_BUILD)/6_final.def $(addprefix --lef ,$(TOP_LEFS)) \
	  $(addprefix --gds ,$(TOP_GDS_CELLS)) --out $@ > $(TOP_BUILD)/logs/6_gds.log 2>&1

# PICTURE AND EARLY SIGN-OFF
picture-top: $(TOP_BUILD)/3_place.png

$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.odb
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/3_place.def PICTURE=$@ \
	  $(PICTURE) $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

early-top: $(TOP_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/xta_top.toml $(SIGNOFF_JOBS) --early $(TOP_BUILD)/3_place.def --out $(TOP_BUILD)/signoff_early

# EQUIVALENCE
.PHONY: equivalence-top

equivalence-top: final-top
	tools/top_equivalence.sh
