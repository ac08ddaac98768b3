# SIMULATION CHECKS
SIM_BUILD := build/sim_checks
SIM_CASES := $(SIM_BUILD)/cases
SIM_STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SIM_CELLS := $(SIM_BUILD)/cells.v
SIM_MODELS := $(SIM_CELLS) tb/models/sg13g2_slgcp_1.v \
  $(SIM_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(SIM_MACROS),$(SIM_SRAM)/verilog/$(macro).v)
SIM_PYTHON ?= python3

# Cell models come from the Liberty functions, with registers that update
# after the clock edge, because the kit's own models lose bits behind a
# clock tree in an event-driven simulator. The clock gate has its own model.
$(SIM_CELLS): $(SIM_STDCELL)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# NETLISTS
# The scan check takes the final netlist of a level, or else one written from
# its latest DEF, which holds the chains from placement on.
SIM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SIM_MACROS),$(SIM_SRAM)/lef/$(macro).lef)
latest_def = $(lastword $(sort $(wildcard build/$(1)/[3-6]_*.def)))
scan_netlist = $(or $(wildcard build/$(1)/6_final.v),$(if $(call latest_def,$(1)),$(SIM_BUILD)/$(1)_placed.v))

CHANNEL_SCAN_NETLIST ?= $(call scan_netlist,xta_channel)
TOP_SCAN_NETLIST ?= $(call scan_netlist,xta_top)
TOP_SCAN_LEFS ?= $(SIM_LEFS) build/xta_channel/views/xta_channel.lef

$(SIM_BUILD)/xta_channel_placed.v: $(call latest_def,xta_channel)
	@mkdir -p $(@D)
	LEFS="$(SIM_LEFS)" DEF=$< NETLIST=$@ openroad -exit -no_init -no_splash -threads 1 scripts/check_scan.tcl

$(SIM_BUILD)/xta_top_placed.v: $(call latest_def,xta_top)
	@mkdir -p $(@D)
	LEFS="$(TOP_SCAN_LEFS)" DEF=$< NETLIST=$@ openroad -exit -no_init -no_splash -threads 1 scripts/check_scan.tcl

# SCAN SHIFT
SCAN_CHECK = $(SIM_PYTHON) scripts/check_scan.py --models $(SIM_MODELS)

.PHONY: check-scan-channel check-scan-top check-fourstate check-fourstate-netlist check-reset-start power-ratios \
  check-sim-cases check-scan-cases check-fourstate-cases check-reset-start-cases check-power-cases

check-scan-channel: $(SIM_CELLS) $(CHANNEL_SCAN_NETLIST)
	$(SCAN_CHECK) --top xta_channel --netlist $(or $(CHANNEL_SCAN_NETLIST),build/xta_channel/6_final.v) \
	  --out $(SIM_BUILD)/scan_channel

check-scan-top: $(SIM_CELLS) $(TOP_SCAN_NETLIST) $(CHANNEL_SCAN_NETLIST)
	$(SCAN_CHECK) --top xta_top --netlist $(or $(TOP_SCAN_NETLIST),build/xta_top/6_final.v) \
	  $(or $(CHANNEL_SCAN_NETLIST),build/xta_channel/6_final.v) --out $(SIM_BUILD)/scan_top

# FOUR STATES
FOURSTATE_RTL ?= $(sort $(wildcard rtl/*.sv))
FOURSTATE_NETLISTS ?= $(or $(wildcard build/xta_top/6_final.v),build/xta_top/1_synth.v) \
  $(or $(wildcard build/xta_channel/6_final.v),build/xta_channel/1_synth.v)

check-fourstate:
	scripts/fourstate.sh $(SIM_BUILD)/fourstate_rtl $(FOURSTATE_RTL)

check-fourstate-netlist: $(SIM_CELLS)
	scripts/fourstate.sh $(SIM_BUILD)/fourstate_netlist $(SIM_MODELS) $(FOURSTATE_NETLISTS)

# RANDOM START WITH THE RESETS HELD
# Each level's synthesized and final netlists start from random register
# states with both resets low from time zero, so a clear acts only through a
# clock edge, and every cleared flop must read zero before the release.
RESET_START_SYNTH ?= build/xta_top/1_synth.v build/xta_channel/1_synth.v
RESET_START_FINAL ?= build/xta_top/6_final.v build/xta_channel/6_final.v

check-reset-start: $(SIM_CELLS)
	SIM_CELLS=$(SIM_CELLS) scripts/reset_start.sh $(SIM_BUILD)/reset_start_synth $(RESET_START_SYNTH)
	SIM_CELLS=$(SIM_CELLS) scripts/reset_start.sh $(SIM_BUILD)/reset_start_final $(RESET_START_FINAL)

# FABRIC RESET ACROSS A CONTROL WRITE
# The whole top's RTL, with a minimum-length fabric reset at each fabric
# cycle of a REG_WRITE of CONTROL that changes FIRE_LOW.
FAB_RESET_WRITE := tb/unit/run_fab_reset_write.sh
FAB_RESET_WRITE_CASES := $(SIM_CASES)/fab_reset_write

.PHONY: check-fabric-reset-write check-fabric-reset-write-cases

check-fabric-reset-write:
	THREADS=$(THREADS) $(FAB_RESET_WRITE) --out build/unit_fab_reset_write

# STREAM CASES
# The whole top's RTL driven at its ports: an ABORT at idle while a RESULT
# packet waits on res_ready, a fabric reset while the host stalls the last
# word of a packet or just after it has taken the last word, and core resets
# under a full command stream.
STREAM_CASES := tb/unit/run_stream_cases.sh
STREAM_CASES_RELEASE15 := build/stream_cases_release15
STREAM_CASES_RELEASE16 := build/stream_cases_release16
STREAM_CASES_TAKEN := fab_reset_taken fab_reset_taken2 fab_reset_taken4

.PHONY: check-stream-cases check-stream-cases-release15 check-stream-cases-release16

check-stream-cases:
	THREADS=$(THREADS) $(STREAM_CASES) --out build/unit_stream_cases

# Release 1.5's RTL (097bf07) has all three faults, so each of its cases must
# fail for its own reason, and the packet sent again with two words left
# must still pass. It also sends a packet again after a fabric reset that
# follows the take of its last word, as release 1.6 does.
check-stream-cases-release15:
	rm -rf $(STREAM_CASES_RELEASE15)/rtl
	mkdir -p $(STREAM_CASES_RELEASE15)
	git archive 097bf07 rtl | tar -x -C $(STREAM_CASES_RELEASE15)
	test -f $(STREAM_CASES_RELEASE15)/rtl/xta_top.sv
	@log=$(STREAM_CASES_RELEASE15)/cases.log; \
	if THREADS=$(THREADS) $(STREAM_CASES) --rtl $(STREAM_CASES_RELEASE15)/rtl --out $(STREAM_CASES_RELEASE15)/build \
	  > $$log 2>&1; then \
	  cat $$log; echo "FAIL stream cases passed on release 1.5's RTL"; exit 1; \
	fi; \
	cat $$log; \
	for expected in 'abort_idle: .*never came after the ABORT at idle' 'fab_reset_last: .*channel 0 not sent again' \
	  'fab_reset_last4: .*is RESULT ch1 .*not channel 0 sent again' 'core_reset_cmd: .*words taken after core_rst_n fell'; do \
	  grep -qE "^FAIL case $$expected" $$log || { echo "FAIL no line FAIL case $$expected"; exit 1; }; \
	done; \
	for name in $(STREAM_CASES_TAKEN); do \
	  expected="$$name: .*RESULT packet of channel 0 sent a second time"; \
	  grep -qE "^FAIL case $$expected" $$log || { echo "FAIL no line FAIL case $$expected"; exit 1; }; \
	done; \
	grep -q '^PASS case fab_reset_before_last ' $$log || { echo "FAIL fab_reset_before_last did not pass"; exit 1; }; \
	echo "PASS stream cases fail on release 1.5's RTL"

# Release 1.6's RTL (447ec74) sends a RESULT packet a second time when the
# fabric reset falls between the take of its last word and the next falling
# core_clk edge, so each case of a reset after the take must fail with that
# copy.
check-stream-cases-release16:
	rm -rf $(STREAM_CASES_RELEASE16)/rtl
	mkdir -p $(STREAM_CASES_RELEASE16)
	git archive 447ec74 rtl | tar -x -C $(STREAM_CASES_RELEASE16)
	test -f $(STREAM_CASES_RELEASE16)/rtl/xta_top.sv
	@log=$(STREAM_CASES_RELEASE16)/cases.log; \
	if THREADS=$(THREADS) $(STREAM_CASES) --rtl $(STREAM_CASES_RELEASE16)/rtl --out $(STREAM_CASES_RELEASE16)/build \
	  $(addprefix +case=,$(STREAM_CASES_TAKEN)) > $$log 2>&1; then \
	  cat $$log; echo "FAIL stream cases passed on release 1.6's RTL"; exit 1; \
	fi; \
	cat $$log; \
	for name in $(STREAM_CASES_TAKEN); do \
	  expected="$$name: .*RESULT packet of channel 0 sent a second time"; \
	  grep -qE "^FAIL case $$expected" $$log || { echo "FAIL no line FAIL case $$expected"; exit 1; }; \
	done; \
	echo "PASS stream cases of a fabric reset after the take fail on release 1.6's RTL"

# POWER
# Routed netlists when both levels have them, else the synthesized ones, and
# the result is then marked as an estimate.
POWER_TOP_NETLIST ?= $(or $(wildcard build/xta_top/6_final.v),build/xta_top/1_synth.v)
POWER_CHANNEL_NETLIST ?= $(or $(wildcard build/xta_channel/6_final.v),build/xta_channel/1_synth.v)
POWER_NETLISTS := $(POWER_TOP_NETLIST) $(POWER_CHANNEL_NETLIST)
POWER_ROUTED := $(filter %/6_final.v,$(POWER_NETLISTS))
POWER_LIBERTY := $(SIM_STDCELL) $(foreach macro,$(SIM_MACROS),$(SIM_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
POWER_CHECK = $(SIM_PYTHON) scripts/power_ratios.py --netlist $(POWER_NETLISTS) \
  --routed $(POWER_ROUTED) --spef $(POWER_ROUTED:.v=.spef) --models $(SIM_MODELS) --liberty $(POWER_LIBERTY)

power-ratios: $(SIM_CELLS)
	$(POWER_CHECK) --out $(SIM_BUILD)/power

# FAULTY INPUTS
# Every check above is seen failing once on a faulty input, made afresh in
# $(SIM_CASES) from the current netlists, RTL and workload log.
# $(call expect_failure,CASE,EXPECTED LINE,COMMAND)
expect_failure = log=$(SIM_CASES)/$(strip $(1)).check.log; \
	if $(3) > $$log 2>&1; then \
	  echo "$(strip $(1)): check passed on a faulty input, see $$log"; exit 1; \
	elif ! grep -qE '$(strip $(2))' $$log; then \
	  echo "$(strip $(1)): check failed without the expected line, see $$log"; exit 1; \
	else \
	  echo "$(strip $(1)): check failed as expected"; grep -E '$(strip $(2))' $$log | head -2; \
	fi

check-sim-cases: check-scan-cases check-fourstate-cases check-reset-start-cases check-power-cases check-power-inputs-cases \
  check-fabric-reset-write-cases check-stream-cases-release15 check-stream-cases-release16

check-scan-cases: $(SIM_CELLS) $(CHANNEL_SCAN_NETLIST)
	@mkdir -p $(SIM_CASES)
	$(SIM_PYTHON) tests/cases/checks/make_scan_cases.py $(or $(CHANNEL_SCAN_NETLIST),build/xta_channel/6_final.v) $(SIM_CASES)
	@$(call expect_failure,scan_gate,^FAIL +chain,\
	  $(SCAN_CHECK) --top xta_channel --netlist $(SIM_CASES)/channel_scan_gate.v --out $(SIM_CASES)/scan_gate)
	@$(call expect_failure,scan_bypass,^FAIL +structure,\
	  $(SCAN_CHECK) --top xta_channel --netlist $(SIM_CASES)/channel_scan_bypass.v --out $(SIM_CASES)/scan_bypass)

check-fourstate-cases:
	@mkdir -p $(SIM_CASES)
	tests/cases/checks/make_fourstate_case.sh rtl/xta_top.sv $(SIM_CASES)/fourstate_xta_top.sv
	@$(call expect_failure,fourstate_phase,^FAIL +pulse_phase,\
	  scripts/fourstate.sh $(SIM_CASES)/fourstate $(filter-out rtl/xta_top.sv,$(FOURSTATE_RTL)) $(SIM_CASES)/fourstate_xta_top.sv)

# The partition's gates of synthesis over cleared registers lose their forced-open term.
check-reset-start-cases: $(SIM_CELLS)
	@mkdir -p $(SIM_CASES)
	$(SIM_PYTHON) tests/cases/checks/make_reset_start_case.py build/xta_channel/1_synth.v \
	  build/xta_channel/1_synth.forced.tsv $(SIM_CASES)/reset_start_channel.v
	@$(call expect_failure,reset_start_gates,^FAIL +seed,\
	  scripts/reset_start.sh $(SIM_CASES)/reset_start build/xta_top/1_synth.v $(SIM_CASES)/reset_start_channel.v)

# Four faulty copies of the RTL, and the bench's rule moved one core edge
# either way on the RTL as it stands.
check-fabric-reset-write-cases:
	@mkdir -p $(FAB_RESET_WRITE_CASES)
	$(SIM_PYTHON) tests/cases/checks/make_fab_reset_write_cases.py rtl $(FAB_RESET_WRITE_CASES)
	@$(call expect_failure,fab_reset_fire_low_no_clear,ERROR .*after the core reset status word 0 is 00000008,\
	  THREADS=$(THREADS) $(FAB_RESET_WRITE) --rtl $(FAB_RESET_WRITE_CASES)/fire_low_no_clear \
	  --out $(FAB_RESET_WRITE_CASES)/fire_low_no_clear.build)
	@$(call expect_failure,fab_reset_fire_low_late,ERROR .*write dropped. expected written,\
	  THREADS=$(THREADS) $(FAB_RESET_WRITE) --rtl $(FAB_RESET_WRITE_CASES)/fire_low_late \
	  --out $(FAB_RESET_WRITE_CASES)/fire_low_late.build)
	@$(call expect_failure,fab_reset_write_after_reset_seen,ERROR .*write written. expected dropped,\
	  THREADS=$(THREADS) $(FAB_RESET_WRITE) --rtl $(FAB_RESET_WRITE_CASES)/write_after_reset_seen \
	  --out $(FAB_RESET_WRITE_CASES)/write_after_reset_seen.build)
	@$(call expect_failure,fab_reset_ready_in_reset,ERROR .*cmd_ready high while the fabric logic is in reset,\
	  THREADS=$(THREADS) $(FAB_RESET_WRITE) --rtl $(FAB_RESET_WRITE_CASES)/ready_in_reset \
	  --out $(FAB_RESET_WRITE_CASES)/ready_in_reset.build)
	@$(call expect_failure,fab_reset_rule_early,ERROR .*write dropped. expected written,\
	  THREADS=$(THREADS) $(FAB_RESET_WRITE) --out $(FAB_RESET_WRITE_CASES)/rule_early.build +reach_edges=2)
	@$(call expect_failure,fab_reset_rule_late,ERROR .*write written. expected dropped,\
	  THREADS=$(THREADS) $(FAB_RESET_WRITE) --out $(FAB_RESET_WRITE_CASES)/rule_late.build +reach_edges=4)

# The power cases take their windows from the workload log of the last
# power-ratios run, which is made here if there is none.
$(SIM_BUILD)/power/workload.log: | $(SIM_CELLS)
	-$(POWER_CHECK) --out $(SIM_BUILD)/power

check-power-cases: $(SIM_CELLS) $(SIM_BUILD)/power/workload.log
	@mkdir -p $(SIM_CASES)
	tests/cases/checks/make_power_cases.sh $(SIM_BUILD)/power/workload.log $(SIM_CASES)
	@$(call expect_failure,power_window_missing,^FAIL +window single missing,\
	  $(POWER_CHECK) --out $(SIM_CASES)/power_missing --log $(SIM_CASES)/power_window_missing.log)
	@$(call expect_failure,power_idle_busy,^FAIL +idle / full load,\
	  $(POWER_CHECK) --out $(SIM_CASES)/power_busy --log $(SIM_CASES)/power_idle_busy.log)

# IR DROP MAP
# Each level's grid carries the full-load power of the flat analysis. The
# partition takes that of its busiest instance and is fed over its supply
# pins. The top is fed at the sign-off feed points, and each partition
# abstract draws its own instance's total through its pins, so each level's
# drop is its own share.
IR_BUILD := build/ir
IR_TOP_DEF ?= build/xta_top/6_final.def
IR_POWER := $(SIM_BUILD)/power/full_load.instances.tsv
IR_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SIM_MACROS),$(SIM_SRAM)/lef/$(macro).lef)
IR_MAP = $(SIM_PYTHON) scripts/ir_map.py --power $(IR_POWER)

.PHONY: ir-map

# The power check fails while a ratio misses its target, and its instance
# power is still good, so its exit is ignored here.
$(IR_POWER): $(POWER_NETLISTS) $(POWER_ROUTED:.v=.spef) | $(SIM_CELLS)
	-$(POWER_CHECK) --out $(SIM_BUILD)/power

ir-map: $(IR_POWER)
	$(IR_MAP) --name xta_channel --level u_channel --def build/xta_channel/6_final.def --out $(IR_BUILD)/xta_channel \
	  --lefs $(IR_LEFS)
	$(IR_MAP) --name xta_top --level top --def $(IR_TOP_DEF) --out $(IR_BUILD)/xta_top \
	  --sources signoff/xta_top.toml --lefs $(IR_LEFS) build/xta_channel/views/xta_channel.lef

# IDLE POWER WITH CONVERTER INPUTS
# The idle window of a power run is analysed again with the converter inputs
# switching. Uncorrelated full-scale noise on every bit bounds it, and noise
# on the four low bits of each lane is what a quiet converter delivers.
POWER_INPUTS_BUILD := build/power_inputs
POWER_INPUTS_RUN ?= $(SIM_BUILD)/power
POWER_INPUTS_PORTS ?= adc_pair*
POWER_INPUTS_ACTIVITY ?= 0.5:0-11 0.5:0-3
POWER_INPUTS = $(SIM_PYTHON) scripts/power_inputs.py --netlist $(POWER_NETLISTS) --routed $(POWER_ROUTED) \
  --spef $(POWER_ROUTED:.v=.spef) --liberty $(POWER_LIBERTY) --run $(POWER_INPUTS_RUN) \
  $(addprefix --activity ,$(POWER_INPUTS_ACTIVITY))

.PHONY: power-idle-inputs check-power-inputs-cases

# In the default folder the power run is made, or made again after a new
# layout, by the rule of the IR map above.
power-idle-inputs: $(POWER_INPUTS_RUN)/full_load.instances.tsv
	$(POWER_INPUTS) --ports '$(POWER_INPUTS_PORTS)' --out $(POWER_INPUTS_BUILD)

check-power-inputs-cases: SIM_CASES := $(POWER_INPUTS_BUILD)/cases
check-power-inputs-cases: $(POWER_INPUTS_RUN)/full_load.instances.tsv
	@mkdir -p $(SIM_CASES)
	@$(call expect_failure,power_inputs_no_port,^FAIL +ports,\
	  $(POWER_INPUTS) --ports "$$(cat tests/cases/checks/power_inputs_no_port.txt)" --out $(SIM_CASES)/power_inputs_no_port)
