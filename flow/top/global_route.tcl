source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $::env(RESULTS)/reports

# ROUTING CAPACITY
# Metal2 carries the cell pins' escapes and Metal3 the rows' crossings, so they get less capacity than
# the straight upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# GLOBAL ROUTE
global_route -congestion_report_file $::env(RESULTS)/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# Hold buffers can take on more loads than Liberty's fanout limit of 8, so design repair runs once more.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/reports/5_1_congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $::env(RESULTS)/reports/5_1_antennas.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_design_area
foreach clock {core_clk fab_clk} {
  report_checks -path_delay max -corner slow -path_group $clock -format full_clock_expanded -digits 3
}
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/5_1_grt.odb
write_def $::env(RESULTS)/5_1_grt.def
