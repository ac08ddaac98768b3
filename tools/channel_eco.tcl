source flow/common.tcl
source flow/unloaded.tcl
set out $::env(OUT)
set rules $platform/rcx_patterns.rules

read_db $out/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $rules
proc violations {} {
    list [sta::worst_slack -max] [sta::worst_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
proc report_violations {when} {
    lassign [violations] setup hold slew capacitance fanout
    puts [format "%s: setup %.3f ns, hold %.3f ns, limits missed: slew %d, capacitance %d, fanout %d" \
        $when $setup $hold $slew $capacitance $fanout]
}
report_violations "routed"

# REPAIR ON ROUTES
# The repair runs only while something misses. Each round reroutes the nets
# it touched, extracts them again and is taken back if it loses. Hold keeps
# the 0.1 ns margin of the earlier steps, which the SRAM inputs need to pass
# at sign-off.
lassign [violations] setup hold slew capacitance fanout
if {$setup < 0 || $hold < 0.1 || $slew + $capacitance + $fanout > 0} {
    repair_routed_timing -setup_margin 0.0 -hold_margin 0.1 \
        -extract_args [list -ext_model_file $rules] \
        -route_args {-bottom_routing_layer Metal2 -top_routing_layer Metal5}
    report_violations "after repair"
}

# CHECKS
check_antennas -report_file $out/reports/5_3_antennas.rpt
detailed_route -check_only -output_drc $out/reports/5_3_eco_drc.rpt
check_wiring
check_unloaded_drivers "repair on routes"

# REPORT
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/5_3_eco.odb
write_def $out/5_3_eco.def
