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

# CONVERTER INPUTS
# flow/top/converter_inputs.tcl picks the converter ports' delay cells that are to become buffers. Only
# the nets at those cells are routed again: every other net with wires is made special for the route,
# which laypnr's detailed_route takes as fixed shapes, and is made a signal net again after it. Its own
# antenna cure is left out, as in the metal-only change, and a second pass mends any violation with
# jumpers alone.
source flow/top/converter_inputs.tcl
global_route -start_incremental
set touched [repair_converter_inputs $::env(RESULTS)/5_3_inputs.spef]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[dict size $touched] > 0} {
  set held_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    $net setSpecial
    lappend held_nets $net
  }
  puts "converter inputs: [dict size $touched] nets routed again, [llength $held_nets] held as fixed shapes"
  set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
  detailed_route -output_drc $::env(RESULTS)/reports/5_3_inputs_drc.rpt {*}$route_args -skip_antennas -verbose 1
  if {[check_antennas] > 0} {
    detailed_route -output_drc $::env(RESULTS)/reports/5_3_inputs_drc.rpt {*}$route_args -bridge_antennas -verbose 1
  }
  foreach net $held_nets {
    $net clearSpecial
  }
  extract_parasitics -for_timing -ext_model_file $rules
  report_violations "after the converter inputs"
}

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
