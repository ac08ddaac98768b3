# SHIFT CLOCK
set period 40.0
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# The tester holds both scan controls high while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The top gives its own scan ports 10 ns each way and passes the chains to the
# partitions over up to 1.5 mm of wire. We give the outside 40% of the period
# (16 ns), which covers both with margin, and the partition the rest.
set outside_share 0.4
set core_inputs [get_ports {core_rst_n adc_data* cfg_* ctl_arm ctl_window ctl_lane* ctl_phase ctl_first ctl_last ctl_transform ctl_abort bin_req bin_index* scan_in*}]
set core_outputs [get_ports {ctl_busy ctl_exponent[*] bin_valid bin_re[*] bin_im[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {$outside_share * $period}] $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max [expr {$outside_share * $period}] $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs
