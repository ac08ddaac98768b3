# INTEGRATION NOTES, POWER AND IR
INTEGRATION_OUT := build/power_work
INTEGRATION_THREADS ?= 2
INTEGRATION_DEF ?= build/xta_top/6_final.def

.PHONY: pin-map check-pin-map-cases clock-report scan-work power-work ir-work

# PIN MAP
# The table in the integration notes is generated here from the final DEF
# and committed. A DEF without pins, or with a pin off the die edge, fails.
pin-map:
	$(PYTHON_EXE) scripts/pin_map.py --def $(INTEGRATION_DEF) --out doc/pin_map.rst

PIN_MAP_CASES := tests/cases/integration/no_pins.def tests/cases/integration/pin_inside.def

check-pin-map-cases:
	@mkdir -p $(INTEGRATION_OUT)/cases
	@for case in $(PIN_MAP_CASES); do \
	  name=$$(basename $$case .def); log=$(INTEGRATION_OUT)/cases/$$name.log; \
	  if $(PYTHON_EXE) scripts/pin_map.py --def $$case --out $(INTEGRATION_OUT)/cases/$$name.rst > $$log 2>&1; then \
	    echo "$$name: pin map passed on a faulty DEF, see $$log"; exit 1; \
	  fi; \
	  grep -q '^PIN MAP FAIL$$' $$log || { echo "$$name: no verdict, see $$log"; exit 1; }; \
	  echo "$$name: failed as expected"; grep '^FAIL' $$log; \
	done

# CLOCKS
# One corner a session on the routed netlists with their parasitics.
CLOCK_CORNERS := slow typ fast

clock-report: $(addprefix clock-report-,$(CLOCK_CORNERS))

$(addprefix clock-report-,$(CLOCK_CORNERS)): clock-report-%:
	@mkdir -p $(INTEGRATION_OUT)/clocks
	@CORNER=$* OUT=$(INTEGRATION_OUT)/clocks sta -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl \
	  > $(INTEGRATION_OUT)/clocks/$*.log 2>&1; status=$$?; \
	  grep -E '^$* |^(Error|FAIL)' $(INTEGRATION_OUT)/clocks/$*.log || tail -20 $(INTEGRATION_OUT)/clocks/$*.log; \
	  exit $$status

# The clock report fails on a gate of the RTL whose enable has no gating
# check, here the first partition's configuration gate with its enable tied.
.PHONY: check-clock-report-case
check-clock-report-case:
	@mkdir -p $(INTEGRATION_OUT)/cases/gating
	python3 tests/cases/checks/make_gating_case.py build/xta_top/6_final.v $(INTEGRATION_OUT)/cases/gating/xta_top.v
	@if CORNER=slow OUT=$(INTEGRATION_OUT)/cases/gating TOP_NETLIST=$(INTEGRATION_OUT)/cases/gating/xta_top.v \
	  sta -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl > $(INTEGRATION_OUT)/cases/gating/slow.log 2>&1; then \
	  echo "gating case: the clock report passed a gate with no check"; exit 1; fi
	@grep -E '^Error: the enable of .* has no gating check' $(INTEGRATION_OUT)/cases/gating/slow.log
	@echo "gating case: failed as expected"

# SCAN
# The chain lengths in the integration notes come from the shift simulation
# of the routed netlists.
scan-work: $(SIM_CELLS)
	$(SCAN_CHECK) --top xta_top --netlist build/xta_top/6_final.v build/xta_channel/6_final.v \
	  --out $(INTEGRATION_OUT)/scan_top

# POWER
power-work: $(SIM_CELLS)
	$(POWER_CHECK) --threads $(INTEGRATION_THREADS) --out $(INTEGRATION_OUT)/power

# IR DROP
# Each level at the full load and at 1.25 times it, from the instance power
# of the power-work run.
INTEGRATION_POWER := $(INTEGRATION_OUT)/power/full_load.instances.tsv
INTEGRATION_IR = $(SIM_PYTHON) scripts/ir_map.py --power $(INTEGRATION_POWER) --threads $(INTEGRATION_THREADS)

ir-work:
	@test -s $(INTEGRATION_POWER) || { echo "FAIL  $(INTEGRATION_POWER) is missing, run make power-work"; exit 1; }
	for load in 1 1.25; do \
	  $(INTEGRATION_IR) --load $$load --name xta_channel --level u_channel --def build/xta_channel/6_final.def \
	    --out $(INTEGRATION_OUT)/ir_$$load/xta_channel --lefs $(IR_LEFS) || exit 1; \
	  $(INTEGRATION_IR) --load $$load --name xta_top --level top --def build/xta_top/6_final.def \
	    --out $(INTEGRATION_OUT)/ir_$$load/xta_top --sources signoff/xta_top.toml \
	    --lefs $(IR_LEFS) build/xta_channel/views/xta_channel.lef || exit 1; \
	done
