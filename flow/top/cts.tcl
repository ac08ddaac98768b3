source $::env(FLOW_DIR)/load.tcl
source flow/unloaded.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. Useful skew is held to 0.5 ns, which the SRAM read
# paths need, so that the flops at the ports stay near the mean arrival that their budgets count from.
clock_tree_synthesis -sink_clustering_size 8 -useful_skew 0.5 -max_skew 0.5
estimate_parasitics -placement

# SRAM CLOCK LEAD
foreach macro [get_cells -filter "ref_name == $::env(TOP_SRAM)"] {
  set name [get_full_name $macro]
  set clock_pin [get_pins $name/A_CLK]
  set arrivals {}
  foreach endpoint [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
    set flop_clock [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock == 1"]
    if {[llength $flop_clock] == 1} {
      lappend arrivals [get_property $flop_clock arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "no read-data flops behind $name"
  }
  set lead [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - [get_property $clock_pin arrival_max_rise]}]
  puts [format "SRAM %s clocked %.3f ns ahead of its %d read-data flops" $name $lead [llength $arrivals]]
}

# Port budgets count from the tree's mean arrival, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]

# REPAIR
# Hold into the SRAMs needs a margin of about 0.1 ns to survive routing.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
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

check_unloaded_drivers "clock tree"
write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
