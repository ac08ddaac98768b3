# FLOORPLAN AND SCAN CHECKS
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECK_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
CHECK_LEFS := $(CHECK_PLATFORM)/sg13g2_tech.lef $(CHECK_PLATFORM)/sg13g2_stdcell.lef \
  $(foreach sram,$(CHECK_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
CHECK_FLOORPLAN := openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl

# The latest placed or routed DEF of each level is checked, unless one is named.
# Both flows stitch their chains in placement, so a level whose scan inputs
# reach no flop fails.
CHANNEL_REQUIRE_SCAN ?= 1
TOP_REQUIRE_SCAN ?= 1
CHANNEL_CHECK_DEF ?= $(or $(lastword $(sort $(wildcard build/xta_channel/[3-6]_*.def))),build/xta_channel/3_place.def)
TOP_CHECK_DEF ?= $(or $(lastword $(sort $(wildcard build/xta_top/[3-6]_*.def))),build/xta_top/3_place.def)
CHANNEL_CHECK_LEF ?= build/xta_channel/xta_channel.lef
CHANNEL_CHECK_SETTINGS ?= $(wildcard flow/channel/*.tcl)
TOP_CHECK_SETTINGS ?= flow/top/top.mk $(wildcard flow/top/*.tcl)

TOP_CHECK_GDS ?= build/xta_top/6_final.gds
PYTHON_EXE ?= python3

.PHONY: check-floorplan-channel check-floorplan-top check-tm2-top check-scripts

check-floorplan-channel:
	DEF=$(CHANNEL_CHECK_DEF) LEFS="$(CHECK_LEFS)" SETTINGS="$(CHANNEL_CHECK_SETTINGS)" \
	  SIGNOFF_CONFIG=signoff/xta_channel.toml REQUIRE_SCAN=$(CHANNEL_REQUIRE_SCAN) $(CHECK_FLOORPLAN)

check-floorplan-top:
	DEF=$(TOP_CHECK_DEF) LEFS="$(CHECK_LEFS) $(CHANNEL_CHECK_LEF)" SETTINGS="$(TOP_CHECK_SETTINGS)" \
	  SIGNOFF_CONFIG=signoff/xta_top.toml REQUIRE_SCAN=$(TOP_REQUIRE_SCAN) $(CHECK_FLOORPLAN)

check-tm2-top:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py --expect-shapes --cell xta_top $(TOP_CHECK_GDS)

# KIT DRC AT THE TOP, FLAT
# Sign-off's DRC at the top takes each partition as checked in its own run.
# This runs the kit's deck through the partitions as well, on a copy of the
# final GDS with the kit's SRAM cells emptied (sign-off takes them as the
# kit's black boxes); its extra rules and density are left out.
# DRC_GDS and DRC_TOPCELL take a faulty layout; DRC_TABLES is the number of
# rule tables (one log each) that a whole run of the deck goes through.
DRC_GDS ?= $(TOP_CHECK_GDS)
DRC_TOPCELL ?= xta_top
DRC_OUT ?= build/drc_top
DRC_JOBS ?= 6
DRC_TABLES ?= 37
DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: drc-top
drc-top:
	@mkdir -p $(DRC_OUT)
	$(PYTHON_EXE) scripts/drc_blackbox.py $(DRC_GDS) $(DRC_OUT)/checked.gds $(DRC_TOPCELL) \
	  $(if $(filter xta_top,$(DRC_TOPCELL)),$(CHECK_SRAMS))
	rm -rf $(DRC_OUT)/run
	@$(PYTHON_EXE) $(DRC_DECK) --path=$(DRC_OUT)/checked.gds --topcell=$(DRC_TOPCELL) --run_dir=$(DRC_OUT)/run \
	  --mp=$(DRC_JOBS) --disable_extra_rules --no_density > $(DRC_OUT)/drc.log 2>&1; deck=$$?; \
	  python3 scripts/drc_count.py $(DRC_OUT)/run $(DRC_TABLES); count=$$?; \
	  if [ $$deck -ne 0 ]; then echo "FAIL drc: the deck exited with $$deck, see $(DRC_OUT)/drc.log"; fi; \
	  test $$deck -eq 0 -a $$count -eq 0

# Each check above is seen failing on a faulty copy of the latest placed DEF.
check-scripts:
	tests/cases/checks/run_bad_inputs.sh

# FLAT TIMING
# Each mode and corner is timed in a session of its own, the way sign-off
# times a level. FLAT_TOP_NETLIST takes a faulty copy of the top's netlist.
FLAT_TIMING_OUT ?= build/flat
FLAT_TOP_NETLIST ?= build/xta_top/6_final.v
FLAT_RUNS := func-slow func-fast shift-slow shift-fast
FLAT_TIMING := sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(FLAT_TIMING_OUT)
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) OUT=$(FLAT_TIMING_OUT) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) $(FLAT_TIMING) > $(FLAT_TIMING_OUT)/$*.log 2>&1; \
	  status=$$?; grep -E '^(func|shift) |^(Error|FAIL):' $(FLAT_TIMING_OUT)/$*.log || tail -20 $(FLAT_TIMING_OUT)/$*.log; \
	  exit $$status

# TRIGGER AGAINST RELEASE 1.4
# The pair front end must equal release 1.4's input register and flag
# registers at its outputs on every edge after a reset, and the sequencer
# must equal release 1.4's register for register. A faulty copy of each must
# fail its proof.
TRIGGER_CHECK := build/trigger_check
TRIGGER_RELEASE := b7e4b01

.PHONY: check-trigger-release14
check-trigger-release14:
	scripts/trigger_equivalence.sh $(TRIGGER_CHECK) $(TRIGGER_RELEASE)

# RESET TO FIRE STROBE
# The earliest and latest delay from the assertion of core_rst_n to each bit
# of pulse_fire and to cmd_ready, one corner a session, with cmd_ready held to
# its bound. RESET_FIRE_NETLIST takes a faulty copy of the top's netlist.
RESET_FIRE_OUT ?= build/reset_to_fire
RESET_FIRE_READY_LIMIT ?= 2.0
RESET_FIRE_NETLIST ?= build/xta_top/6_final.v
RESET_FIRE_SPEF ?= build/xta_top/6_final.spef
RESET_FIRE_VIEWS ?= build/xta_channel/views
RESET_FIRE := sta -no_init -no_splash -threads 1 -exit scripts/reset_to_fire.tcl

.PHONY: reset-to-fire reset-to-fire-slow reset-to-fire-fast

reset-to-fire: reset-to-fire-slow reset-to-fire-fast

reset-to-fire-slow reset-to-fire-fast: reset-to-fire-%:
	@mkdir -p $(RESET_FIRE_OUT)
	@CORNER=$* OUT=$(RESET_FIRE_OUT) TOP_NETLIST=$(RESET_FIRE_NETLIST) TOP_SPEF=$(RESET_FIRE_SPEF) \
	  CHANNEL_VIEWS=$(RESET_FIRE_VIEWS) CMD_READY_LIMIT=$(RESET_FIRE_READY_LIMIT) $(RESET_FIRE) > $(RESET_FIRE_OUT)/$*.log 2>&1; \
	  status=$$?; grep -E '^(slow|fast) |^(Error|FAIL|PASS):' $(RESET_FIRE_OUT)/$*.log || tail -20 $(RESET_FIRE_OUT)/$*.log; \
	  exit $$status

# METAL DENSITY
# The kit's density deck on a level's final GDS. The GDS carries no fill, so
# the minimums named in DENSITY_FILL_RULES are left to the chip's fill, as
# the integration notes list them. Any other miss and every maximum fail.
DENSITY_THREADS ?= $(or $(THREADS),4)
DENSITY_TIME_LIMIT ?= 2h
DENSITY_FILL_RULES ?= M1.j M2.j M3.j M4.j M5.j TM1.c TM2.c M2Fil.h M3Fil.h M4Fil.h M5Fil.h
DENSITY_TOP_GDS ?= $(TOP_CHECK_GDS)
DENSITY_TOP_CELL ?= xta_top
DENSITY_TOP_OUT ?= build/density_top
DENSITY_CHANNEL_GDS ?= build/xta_channel/6_final.gds
DENSITY_CHANNEL_CELL ?= xta_channel
DENSITY_CHANNEL_OUT ?= build/density_channel

.PHONY: density-top density-channel

density-top: DENSITY_GDS = $(DENSITY_TOP_GDS)
density-top: DENSITY_CELL = $(DENSITY_TOP_CELL)
density-top: DENSITY_OUT = $(DENSITY_TOP_OUT)
density-channel: DENSITY_GDS = $(DENSITY_CHANNEL_GDS)
density-channel: DENSITY_CELL = $(DENSITY_CHANNEL_CELL)
density-channel: DENSITY_OUT = $(DENSITY_CHANNEL_OUT)

density-top density-channel:
	@test -s $(DENSITY_GDS) || { echo "FAIL density: no layout $(DENSITY_GDS)"; exit 1; }
	@rm -rf $(DENSITY_OUT)/run && mkdir -p $(DENSITY_OUT)
	@timeout -k 1m $(DENSITY_TIME_LIMIT) $(PYTHON_EXE) $(DRC_DECK) --path=$(DENSITY_GDS) --topcell=$(DENSITY_CELL) \
	  --run_dir=$(DENSITY_OUT)/run --density_only --density_thr=$(DENSITY_THREADS) > $(DENSITY_OUT)/density.log 2>&1; \
	  $(PYTHON_EXE) scripts/density_report.py --cell $(DENSITY_CELL) --fill-rules "$(DENSITY_FILL_RULES)" --deck-status $$? \
	    --summary $(DENSITY_OUT)/summary.txt $(DENSITY_OUT)/run $(DENSITY_OUT)/density.log

# STRICTER ANTENNA DECK AT THE TOP
# The kit's antenna deck takes a net as protected when a diode joins it on
# any layer, so a gate inside a partition that the top reaches only through
# TopMetal1 passes. The run-time copy below counts each layer's area until a
# diode is joined at or below that layer, and judges every net against the
# limit without a diode (Ant.b, Ant.d). One more edit keeps the kit's own
# diode flag, so that a net with a diode on a higher layer can be told from
# one without any. No copy of the deck is kept in the project: it is
# rewritten from the installed one on every run.
ANTENNA_GDS ?= $(TOP_CHECK_GDS)
ANTENNA_TOPCELL ?= xta_top
ANTENNA_OUT ?= build/antenna_strict_top
ANTENNA_THREADS ?= 1
ANTENNA_STAND_RATIO ?= 220
ANTENNA_TIME_LIMIT ?= 4h
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict-top
antenna-strict-top:
	@test -s $(ANTENNA_GDS) || { echo "FAIL antenna_strict: no layout $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(ANTENNA_OUT)
	rm -f $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/antenna.log
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" \
	  -e "s/put('has_diode', 0)/&; put('kit_diode', area(d) > 0.16 ? 1 : 0)/" \
	  $(ANTENNA_KIT_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	@# The deck takes a relative report path from the layout's folder, so both paths are absolute.
	@timeout -k 1m $(ANTENNA_TIME_LIMIT) klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(ANTENNA_TOPCELL) -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	  > $(ANTENNA_OUT)/antenna.log 2>&1; deck=$$?; \
	  $(PYTHON_EXE) scripts/antenna_strict.py --deck $(ANTENNA_OUT)/strict.drc --stand-ratio $(ANTENNA_STAND_RATIO) \
	    --deck-status $$deck --listing $(ANTENNA_OUT)/markers.txt $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/antenna.log
