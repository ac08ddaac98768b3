source $::env(FLOW_DIR)/load.tcl
source flow/unloaded.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
read_db $::env(RESULTS)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $rules
proc report_violations {when} {
  puts [format "%s: setup %.3f ns, hold %.3f ns, limits missed: slew %d, capacitance %d, fanout %d" $when \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
report_violations "routed"

# REPAIR ON ROUTES
# Sign-off's extraction reads some long paths slower than this one, so the repair aims above the
# margins of the earlier steps. Each round reroutes the nets that it touched and is taken back if it loses.
# The top has half its area free, so repair may spend area on the period.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
report_violations "after repair"

# FILL
# Decap cells break the kit's Metal1 spacing (M1.b) beside routed wires, so the rows take plain fill.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKS
check_antennas -report_file $::env(RESULTS)/reports/5_3_antennas.rpt
detailed_route -check_only -output_drc $::env(RESULTS)/reports/5_3_eco_drc.rpt
check_wiring
check_unloaded_drivers "repair on routes"

write_db $::env(RESULTS)/5_3_eco.odb
write_def $::env(RESULTS)/5_3_eco.def
