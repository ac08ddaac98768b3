#!/usr/bin/env bash
# tests/cases/checks/make_fourstate_case.sh SOURCE OUT
# SOURCE holds module xta_top, as RTL or as a netlist.
set -euo pipefail
source=$1
out=$2

# PHASE REGISTER WITHOUT RESET
# The design is kept whole under another name, and pulse_phase is taken
# through a register that no reset reaches, so it stays X after reset.
sed 's/^\(\s*\)module xta_top\b/\1module xta_top_core/' "$source" > "$out"
grep -q 'module xta_top_core' "$out"
cat >> "$out" <<'VERILOG'

module xta_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic [47:0] adc_pair0,
  input  logic [47:0] adc_pair1,
  input  logic [47:0] adc_pair2,
  input  logic [47:0] adc_pair3,
  output logic [3:0]  pulse_fire,
  output logic        pulse_phase,
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);
  logic core_phase;
  logic phase_q;

  xta_top_core u_core (.*, .pulse_phase(core_phase));

  always_ff @(posedge core_clk)
    phase_q <= phase_q ^ core_phase;

  assign pulse_phase = phase_q;
endmodule
VERILOG
echo "$out: pulse_phase through a register without reset"
