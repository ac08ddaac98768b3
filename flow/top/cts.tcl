source $::env(FLOW_DIR)/load.tcl
source flow/unloaded.tcl
source flow/clock_roots.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CORE TRUNK
# Left to the tree builder, the path to the partitions took six stages, four of them buffers, and
# 3,500 um of wire with detours (run 128). The trunk is drawn from the floorplan instead, and the
# builder and repair leave it alone.
lassign [build_core_trunk core_clk xta_channel core_clk sg13g2_inv_4 sg13g2_inv_16] trunk_nets tap_nets

# FABRIC STEM
# The tree builder hung the fabric tree on its inv_4 root across 760 um of wire, and the fabric
# registers arrived 0.28 ns later than in release 1.2 (run 130). An inv_16 beside the root drives
# the tree instead.
lappend trunk_nets {*}[build_clock_stem fab_clk sg13g2_inv_4 sg13g2_inv_16]

detailed_placement
create_ndr -name CORE_TRUNK -width {Metal5 *3} -spacing {Metal5 *2 TopMetal1 *2}
foreach net $trunk_nets {
  assign_ndr -ndr CORE_TRUNK -net $net
}
set_net_routing -layers Metal5-TopMetal1 [get_nets $trunk_nets]
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells {core_trunk_* fab_clk_stem*}]

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. Useful skew is held to 0.5 ns, which the SRAM read
# paths need, so that the flops at the ports stay near the mean arrival that their budgets count from.
# Below each tap the tree balances the strip's registers against its partition's insertion delay.
# Left to itself the tree builder keeps to buffers alone. With inverters too, the strip's registers
# arrive 0.13 ns earlier and the fabric registers 0.07 ns earlier at this stage (run 130).
set clock_cells {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# TREE ESTIMATES
# With the platform's wire values the fabric tree's upper nets carried 2.7 times the resistance and
# five sixths of the capacitance that extraction found on them once routed. The tree builder therefore
# overrated the far branches and slowed the near ones with small cells, whose delay follows the load,
# and after routing the near branches came out up to 0.07 ns late (run 160). While the tree is built,
# the hook has the estimates follow the extraction rules, which came within 6% of the routed nets.
if {[info exists ::env(CTS_ESTIMATES_TCL)] && $::env(CTS_ESTIMATES_TCL) ne ""} {
  source $::env(CTS_ESTIMATES_TCL)
}
clock_tree_synthesis -sink_clustering_size 8 -useful_skew 0.5 -max_skew 0.5 -root_buf sg13g2_inv_4 -buf_list $clock_cells
remove_root_pair core_clk core_trunk_root
remove_root_pair fab_clk fab_clk_stem_root

# Repair keeps the platform's wire values, for which its margins were set.
source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK ROOTS AT THE PINS
# Left to itself the tree builder took an sg13g2_inv_8 (21 fF) for each root and set that of fab_clk
# 150 um from its pin, which loaded the chip's tree with 45 fF. An sg13g2_inv_4 (11 fF) at each pin
# keeps the load near 12 fF. A buffer root would cost the inverting trunk a stage (0.16 ns on core_clk).
set clock_ports {core_clk fab_clk}
place_clock_roots $clock_ports
detailed_placement
check_clock_roots $clock_ports 15
estimate_parasitics -placement

# SRAM CLOCK LEAD
# The read path runs from an SRAM's clock through its 6.8 ns access time to its read-data flops, so
# each SRAM must be clocked ahead of them. The tree builder's useful skew gave 0.33 to 0.46 ns in
# release 1.3 but 0.08 ns for u_res0 once the trigger moved, and routing took another 0.27 ns of it
# (run 156). Where the lead falls short of 0.30 ns, the SRAM's clock pin moves up its own branch to
# the next net of the same phase, below the unit's clock gate and within the fanout limit of 8.
proc sram_lead {name} {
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
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  return [list [expr {$mean - [get_property [get_pins $name/A_CLK] arrival_max_rise]}] [llength $arrivals]]
}

proc net_driver {net} {
  set drivers [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [[lindex $drivers 0] getInst]
}

# The next net up of the same phase, or "" at a gate, a port or the fanout limit.
proc sram_clock_parent {net} {
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {!$inverted} {
      set sinks [expr {[llength [$net getITerms]] - 1}]
      return [expr {$sinks < 8 ? $net : ""}]
    }
  }
}

# Drivers left without a load go, up the branch.
proc remove_unloaded_branch {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set block [ord::get_db_block]
foreach macro [get_cells -filter "ref_name == $::env(TOP_SRAM)"] {
  set name [get_full_name $macro]
  lassign [sram_lead $name] lead flops
  puts [format "SRAM %s clocked %.3f ns ahead of its %d read-data flops" $name $lead $flops]
  set clock_pin [[$block findInst $name] findITerm A_CLK]
  while {$lead < 0.30} {
    set old_net [$clock_pin getNet]
    set parent [sram_clock_parent $old_net]
    if {$parent eq ""} {
      puts "SRAM $name: no net of the same phase above [$old_net getName], so the lead stays"
      break
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    remove_unloaded_branch $old_net
    estimate_parasitics -placement
    lassign [sram_lead $name] lead flops
    puts [format "SRAM %s moved to %s, now %.3f ns ahead" $name [$parent getName] $lead]
  }
}

# COMMAND PORT FLAG LOADS
# Placement puts the flag that closes the command port at the cmd_ready pin. The flag also clears
# the result port's last-word flag and gates the command FIFO's write, out in the fabric logic, and
# wired straight to the flag those loads slowed its output to 1 ns and the fall of cmd_ready to
# 2.15 ns. A buffer beside the flag takes every load but the cmd_ready gate. It goes in once the
# tree stands, since the tree builder's insertion delays moved by up to 0.07 ns with a cell more
# at placement.
set flag_cell [get_cells u_core_alive_sync.q*]
set flag_net [get_nets -of_objects [get_pins -of_objects $flag_cell -filter "direction == output"]]
set ready_driver [get_cells -of_objects [get_pins -of_objects [get_nets cmd_ready] -filter "direction == output"]]
set far_loads {}
foreach pin [get_pins -of_objects $flag_net -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ne [get_full_name $ready_driver]} {
    lappend far_loads $pin
  }
}
if {[llength $far_loads]} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findInst [get_full_name $flag_cell]] getLocation] flag_x flag_y
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $far_loads -buffer_name core_alive_fanout \
    -net_name core_alive_fanout -location [list [expr {$flag_x / double($dbu)}] [expr {($flag_y + $row_height) / double($dbu)}]]
  puts "command port flag: [llength $far_loads] other loads moved behind one buffer"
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
foreach port $clock_ports {
  report_net -digits 4 -corner slow $port
  report_net -digits 4 -corner fast $port
}
foreach net [concat $trunk_nets $tap_nets] {
  report_net -digits 4 -corner slow $net
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_unloaded_drivers "clock tree"
check_clock_roots $clock_ports 15
write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
