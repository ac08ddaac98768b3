source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS)/reports/5_2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(RESULTS)/reports/5_2_antennas.rpt

# Extraction drops the router's patches from the database, so the layout is written first.
write_db $::env(RESULTS)/5_2_route.odb
write_def $::env(RESULTS)/5_2_route.def

# REPORTS
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
foreach clock {core_clk fab_clk} {
  report_checks -path_delay max -corner slow -path_group $clock -format full_clock_expanded -digits 3
}
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
