source flow/common.tcl
set out $::env(OUT)
file mkdir $out/reports

read_db $out/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# DETAILED ROUTE
detailed_route -output_drc $out/reports/5_2_route_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $out/reports/5_2_antennas.rpt

# REPORT
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/5_2_route.odb
write_def $out/5_2_route.def
