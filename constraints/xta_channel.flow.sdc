# FUNCTIONAL CONSTRAINTS
source constraints/xta_channel.func.sdc

# SCAN CONTROLS
# Layout times both modes at once. With the scan controls free, the shift
# paths between flops get hold repair, which the functional case analysis
# would hide. The controls are static in both modes and sign-off leaves them
# untimed, but here they must settle within one functional cycle of the mean
# arrival, so that repair grows scan_en a shallow tree and not a chain of
# slew buffers.
unset_case_analysis [get_ports {scan_en scan_mode}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 $scan_controls
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $scan_controls
