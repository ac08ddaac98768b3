# CORE CLOCK
set period 7.8125
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.2344 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every partition port has a flop at its pin, and the top registers every
# signal that it sends or takes, up to 1.5 mm away. Outside the partition a
# port path holds the top's flop (about 0.4 ns clock to output at the slow
# corner), about 1.5 mm of buffered wire (about 2 ns) and the skew between the
# two levels' trees, about 3 ns in all. Inside it holds the port buffer, a
# short wire and the setup of a scan flop, or a clock to output and the
# output buffer, about 1 ns. We give each side about twice its need, so the
# top gets 75% of the period and the partition 25% (1.95 ns) each way.
set outside_share 0.75
set core_inputs [get_ports {adc_data* cfg_* ctl_arm ctl_window ctl_lane* ctl_phase ctl_first ctl_last ctl_transform ctl_abort bin_req bin_index* scan_in*}]
set core_outputs [get_ports {ctl_busy ctl_exponent[*] bin_valid bin_re[*] bin_im[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {$outside_share * $period}] $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max [expr {$outside_share * $period}] $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# RESET
# The reset has no flop at its pin and reaches every register through its
# own buffer tree (about 2 ns at the slow corner), so it keeps 40% of the
# period (3.1 ns) inside the partition and the top's side gets 60%.
set reset_share 0.6
set_input_delay {*}$outside -max [expr {$reset_share * $period}] [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# SCAN
# The chains end at scan_out, which only shift mode uses.
set_false_path -to [get_ports scan_out*]
