# CLOCKS
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
set_clock_uncertainty -setup 0.2344 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# MODE
# Functional operation holds both test controls low, and with them the scan inputs, which then
# reach only deselected scan inputs of flops.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_in*]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge [at_mean_arrival fab_clk]

# CONVERTER INTERFACE
set_input_delay {*}$core_edge -max 3.5 [get_ports adc_pair*]
set_input_delay {*}$core_edge -min 0.0 [get_ports adc_pair*]
set_output_delay {*}$core_edge -max 3.1 [get_ports pulse_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports pulse_*]

# FABRIC BRIDGE
set fab_inputs [get_ports {cmd_data* cmd_valid res_ready}]
set fab_outputs [get_ports {cmd_ready res_data* res_valid}]
set_input_delay {*}$fab_edge -max 5.0 $fab_inputs
set_input_delay {*}$fab_edge -min 0.0 $fab_inputs
set_output_delay {*}$fab_edge -max 5.0 $fab_outputs
set_output_delay {*}$fab_edge -min 0.0 $fab_outputs

# RESETS
# Both resets assert asynchronously and release through a two-stage synchronizer in their own domain,
# so they carry a bound of one core period instead of an input delay. core_rst_n also clears a
# synchronizer on fab_clk whose output closes the command port, under the same bound.
set_max_delay -ignore_clock_latency 7.8 -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The FIFO pointers (Gray coded) and the FIFO side status flags cross only into the first stage of a
# two-stage synchronizer. The bound keeps the bits of a pointer within one core period of each other,
# and hold has no meaning between unrelated clocks.
set sync_inputs [get_pins *_sync.meta*/D]
set_max_delay -ignore_clock_latency 7.8 -from [get_clocks fab_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks fab_clk] -to $sync_inputs
set_max_delay -ignore_clock_latency 7.8 -from [get_clocks core_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs

# Command words are written on fab_clk and read through the FIFO's output multiplexer on core_clk
# only after their write pointer has passed the synchronizer, so a word is stable when it is taken.
set_max_delay -ignore_clock_latency 7.8 -from [get_cells u_cmd_fifo.memory*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_cmd_fifo.memory*] -to [get_clocks core_clk]

# Result words cross the other way under the same rule.
set_max_delay -ignore_clock_latency 7.8 -from [get_cells u_res_fifo.memory*] -to [get_clocks fab_clk]
set_false_path -hold -from [get_cells u_res_fifo.memory*] -to [get_clocks fab_clk]

# TEST
# The chains end at scan_out, which keeps its shift budget here, chain 19 on fab_clk and the others on
# core_clk. It carries data only while scan_en is high, and this mode holds it low.
set core_chain_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_chain_out [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$core_edge -max 10.0 $core_chain_out
set_output_delay {*}$core_edge -min 0.0 $core_chain_out
set_output_delay {*}$fab_edge -max 10.0 [get_ports {scan_out[19]}]
set_output_delay {*}$fab_edge -min 0.0 [get_ports {scan_out[19]}]
set_false_path -to [get_ports scan_out*]
