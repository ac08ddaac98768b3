# FUNCTIONAL CONSTRAINTS
source constraints/xta_top.func.sdc

# SCAN CONTROLS
# Layout times both modes at once. With the scan controls free, the shift paths between flops get hold
# repair, which the functional case analysis would hide. The controls are static in both modes and
# reach both domains, so here they are bounded like an asynchronous input: they must settle within
# one functional cycle, so that repair grows scan_en a tree and not a chain of slew buffers.
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
set scan_controls [get_ports {scan_en scan_mode}]
set_max_delay -ignore_clock_latency 7.8 -from $scan_controls
set_false_path -hold -from $scan_controls

# SCAN DATA
# Shift runs at 40 ns, so paths from the scan inputs get four functional cycles for setup and keep
# their hold check. Chain 19 shifts on fab_clk.
set fab_chain [get_ports {scan_in[19]}]
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_chains [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 $core_chains
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $core_chains
set_input_delay {*}[at_mean_arrival fab_clk] -max 0.0 $fab_chain
set_input_delay {*}[at_mean_arrival fab_clk] -min 0.0 $fab_chain
set_multicycle_path -setup 4 -from [get_ports scan_in*]
set_multicycle_path -hold 3 -from [get_ports scan_in*]
