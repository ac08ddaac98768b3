# RELEASE 1.4 CHANGE
# The patched RTL, model and testbench live in a copy under build/, so that
# rtl/, model/ and tb/ stay as released in 1.3 and the base flow rebuilds
# release 1.3's layouts unchanged.
FIRE_LOW := build/fire_low
FIRE_LOW_SRC := $(FIRE_LOW)/src
FIRE_LOW_PATCHES := eco/fire_low/rtl.patch eco/fire_low/model.patch $(wildcard eco/fire_low/tb.patch)
FIRE_LOW_DESIGN := designs/xta_top_fire_low.json

.PHONY: fire-low-source fire-low-model synth-top-fire-low

# Files are replaced only where their content changed.
fire-low-source:
	@rm -rf $(FIRE_LOW_SRC).new && mkdir -p $(FIRE_LOW_SRC).new
	@cp -r rtl model tb $(FIRE_LOW_SRC).new/
	@for patch in $(FIRE_LOW_PATCHES); do \
	    patch -p1 -s -N -d $(FIRE_LOW_SRC).new -i $(CURDIR)/$$patch || exit 1; \
	done
	@find $(FIRE_LOW_SRC).new -name '*.orig' -delete
	@ln -s $(CURDIR)/tests $(FIRE_LOW_SRC).new/tests
	@mkdir -p $(FIRE_LOW_SRC) && rsync -rlc --delete $(FIRE_LOW_SRC).new/ $(FIRE_LOW_SRC)/
	@rm -rf $(FIRE_LOW_SRC).new
	@echo "fire-low-source: $(FIRE_LOW_PATCHES) applied in $(FIRE_LOW_SRC)"

fire-low-model: fire-low-source
	python3 -m pytest -q $(FIRE_LOW_SRC)/model

# SYNTHESIS
# files.synth of the changed top, and the reference of its equivalence.
FIRE_LOW_TOP := $(FIRE_LOW)/xta_top
FIRE_LOW_RTL = $(sort $(wildcard $(FIRE_LOW_SRC)/rtl/*.sv))

synth-top-fire-low: fire-low-source
	@$(MAKE) --no-print-directory $(FIRE_LOW_TOP)/1_synth.v

$(FIRE_LOW_TOP)/synth.stamp: top-always
	$(call top_stamp,$(FIRE_LOW_RTL) $(TOP_SDC_FUNC) tools/synth.tcl tools/top_synth.tcl $(CHANNEL_LIB_SLOW),$(TOP_THREADS))

$(FIRE_LOW_TOP)/1_synth.v: $(FIRE_LOW_TOP)/synth.stamp
	@mkdir -p $(FIRE_LOW_TOP)/logs
	THREADS=$(TOP_THREADS) $(SYNTH) tools/top_synth.tcl xta_top $(TOP_SDC_FUNC) $@ $(CHANNEL_LIB_SLOW) \
	  $(FIRE_LOW_RTL) > $(FIRE_LOW_TOP)/logs/1_synth.log 2>&1

# METAL-ONLY CHANGE
# The stage of flow/metal_eco.mk on release 1.3's final top, with the change
# file of this directory. The changed nets keep below Metal5, which carries
# the core clock trunk along the strip, because their coupling to the trunk
# moved the clock arrival of unchanged paths by up to 0.05 ns (run 148).
FIRE_LOW_ECO := $(FIRE_LOW)/metal_eco
FIRE_LOW_ECO_VARS := TOP_ECO_CHANGE=eco/fire_low/top.eco TOP_ECO_DIR=$(FIRE_LOW_ECO) TOP_ECO_LAYERS=Metal2-Metal4

.PHONY: metal-eco-fire-low eco-checks-fire-low

metal-eco-fire-low:
	@$(MAKE) --no-print-directory metal-eco-top $(FIRE_LOW_ECO_VARS)

eco-checks-fire-low: metal-eco-fire-low
	@$(MAKE) --no-print-directory eco-wires-top eco-xor-top eco-timing-top $(FIRE_LOW_ECO_VARS)

# CHECKS ON THE CHANGED TOP
# The project's checks of release 1.3, on the changed netlist and layout with
# the partition's own, in folders of their own.
FIRE_LOW_NETLIST := $(FIRE_LOW_ECO)/7_eco.v
FIRE_LOW_CHECK_VARS := SIM_BUILD=$(FIRE_LOW)/sim_checks TOP_SCAN_NETLIST=$(FIRE_LOW_NETLIST) \
  FOURSTATE_RTL="$(FIRE_LOW_RTL)" FOURSTATE_NETLISTS="$(FIRE_LOW_NETLIST) build/xta_channel/6_final.v" \
  RESET_START_SYNTH="$(FIRE_LOW_TOP)/1_synth.v build/xta_channel/1_synth.v" \
  RESET_START_FINAL="$(FIRE_LOW_NETLIST) build/xta_channel/6_final.v" \
  POWER_TOP_NETLIST=$(FIRE_LOW_NETLIST) POWER_ROUTED="$(FIRE_LOW_NETLIST) build/xta_channel/6_final.v" \
  FLAT_TOP_NETLIST=$(FIRE_LOW_NETLIST) TOP_SPEF=$(FIRE_LOW_ECO)/7_eco.spef FLAT_TIMING_OUT=$(FIRE_LOW)/flat \
  IR_BUILD=$(FIRE_LOW)/ir IR_TOP_DEF=$(FIRE_LOW_ECO)/7_eco.def

.PHONY: equivalence-fire-low checks-fire-low

equivalence-fire-low: synth-top-fire-low
	RTL_DIR=$(FIRE_LOW_SRC)/rtl HINTS=$(FIRE_LOW_TOP)/1_synth.hints NETLIST=$(FIRE_LOW_NETLIST) \
	  EQUIVALENCE_DIR=$(FIRE_LOW)/equivalence tools/top_equivalence.sh

checks-fire-low: fire-low-source
	$(MAKE) --no-print-directory check-scan-top check-fourstate check-fourstate-netlist check-reset-start \
	  power-ratios ir-map flat-timing $(FIRE_LOW_CHECK_VARS)

# FAULTY CHANGE
# The change with the register's scan enable and scan data swapped is routed
# in a folder of its own, and its equivalence with the patched RTL must fail.
# The job then finds no relation between the registers and ends with no
# answer (exit 2), which fails as not equivalent (exit 1) would.
FIRE_LOW_CASE := $(FIRE_LOW)/cases/swapped

.PHONY: check-fire-low-cases

check-fire-low-cases: synth-top-fire-low
	@mkdir -p $(FIRE_LOW_CASE)
	sed -e 's|fire_reg/SCE      _04400_|fire_reg/SCE      fire_data|' \
	    -e 's|fire_reg/SCD      fire_data|fire_reg/SCD      _04400_|' \
	    eco/fire_low/top.eco > $(FIRE_LOW_CASE)/swapped.eco
	@test $$(diff eco/fire_low/top.eco $(FIRE_LOW_CASE)/swapped.eco | grep -c '^>') -eq 2 || \
	    { echo "check-fire-low-cases: the faulty change file did not swap both pins"; exit 1; }
	@$(MAKE) --no-print-directory metal-eco-top TOP_ECO_CHANGE=$(FIRE_LOW_CASE)/swapped.eco TOP_ECO_DIR=$(FIRE_LOW_CASE)
	@status=0; RTL_DIR=$(FIRE_LOW_SRC)/rtl HINTS=$(FIRE_LOW_TOP)/1_synth.hints NETLIST=$(FIRE_LOW_CASE)/7_eco.v \
	  EQUIVALENCE_DIR=$(FIRE_LOW_CASE)/equivalence tools/top_equivalence.sh > $(FIRE_LOW_CASE)/equivalence.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] || [ $$status -eq 2 ]; then \
	    echo "check-fire-low-cases: swapped scan pins fail the equivalence as expected (exit $$status)"; \
	  else echo "check-fire-low-cases: equivalence of the faulty change ended with $$status; see $(FIRE_LOW_CASE)/equivalence.log"; exit 1; fi

# HAND-OFF
# make handoff hands over the changed top under the names of a final top
# database (scripts/handoff.mk), with the partition's views of release 1.3.
# handoff-release13 hands over release 1.3's top in folders of its own.
FIRE_LOW_FINAL := $(FIRE_LOW)/final
RELEASE13_HANDOFF_VARS := HANDOFF_TOP_BUILD=$(TOP_BUILD) HANDOFF_LAYOUTS="gds-channel views-channel final-top" \
  HANDOFF=build/handoff_release13 HANDOFF_WORK=build/handoff_release13_work

.PHONY: final-top-fire-low handoff-release13

final-top-fire-low: metal-eco-fire-low
	@mkdir -p $(FIRE_LOW_FINAL)
	@for suffix in odb def v gds spef; do ln -sfn ../metal_eco/7_eco.$$suffix $(FIRE_LOW_FINAL)/6_final.$$suffix; done

handoff-release13:
	@$(MAKE) --no-print-directory handoff $(RELEASE13_HANDOFF_VARS)

# The changed top's abstract keeps release 1.3's pins.
.PHONY: check-fire-low-lef

check-fire-low-lef:
	@$(MAKE) --no-print-directory views-top $(RELEASE13_HANDOFF_VARS)
	python3 scripts/compare_lef_pins.py build/handoff_release13_work/xta_top/xta_top.lef $(HANDOFF)/xta_top/xta_top.lef \
	  --macro xta_top | tee $(FIRE_LOW)/lef_pins.txt
	tests/cases/eco/lef_pins_cases.sh build/handoff_release13_work/xta_top/xta_top.lef $(FIRE_LOW)/cases/lef

# SLACK AGAINST RELEASE 1.3
# Sign-off's slack check of both tops, each in a folder of its own, and every
# endpoint compared in both modes at the slow and fast corners. An endpoint
# that moves by more than 0.02 ns with no changed net on its paths fails.
FIRE_LOW_SLACK := $(FIRE_LOW)/slack
FIRE_LOW_SLACK_RUNS := func/slow_1p08V_125C func/fast_1p32V_m40C shift/slow_1p08V_125C shift/fast_1p32V_m40C

.PHONY: check-fire-low-slack

check-fire-low-slack: layout-channel final-top final-top-fire-low synth-top-fire-low
	$(SIGNOFF) run signoff/xta_top.toml $(SIGNOFF_JOBS) --only slack --out $(FIRE_LOW_SLACK)/release13 > /dev/null
	$(SIGNOFF) run signoff/xta_top_fire_low.toml $(SIGNOFF_JOBS) --only slack --out $(FIRE_LOW_SLACK)/fire_low > /dev/null
	@{ failed=0; for run in $(FIRE_LOW_SLACK_RUNS); do \
	  python3 scripts/eco_slack.py --name $$run --before $(FIRE_LOW_SLACK)/release13/timing/$$run/sta.tsv \
	    --after $(FIRE_LOW_SLACK)/fire_low/timing/$$run/sta.tsv --netlist $(FIRE_LOW_NETLIST) \
	    --nets $(FIRE_LOW_ECO)/reports/7_eco_nets.txt || failed=1; \
	done; exit $$failed; } | tee $(FIRE_LOW)/slack.txt

# PICTURE
# The changed nets over the strip, committed as doc/layout_top_fire_low.png.
.PHONY: doc-picture-fire-low

doc-picture-fire-low: metal-eco-fire-low
	$(TOP_ENV) PICTURE_DEF=$(FIRE_LOW_ECO)/7_eco.def PICTURE=$(CURDIR)/$(FIRE_LOW)/change.png \
	  NETS=$(FIRE_LOW_ECO)/reports/7_eco_nets.txt $(PICTURE) eco/fire_low/picture.tcl > $(FIRE_LOW)/picture.log 2>&1
	convert $(FIRE_LOW)/change.png -resize 1200x -colors 64 doc/layout_top_fire_low.png
