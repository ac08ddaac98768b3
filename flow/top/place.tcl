source $::env(FLOW_DIR)/load.tcl
source flow/unloaded.tcl
read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# RESET NETS
# Found before placement's repair splits them, and built as trees once the clears stand.
source flow/reset_tree.tcl
set reset_nets [reset_nets 64]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# FABRIC RESET SYNCHRONIZER
# The fabric's synchronizer drives only its bypass multiplexer, and the multiplexer only the fabric's
# clears, so placement left all three at the fab_rst_n pin, about 550 um from the nearest register of
# the ungated fabric tree. The tree builder reached the two flops by a branch that ran back west along
# the strip through the command FIFO's memory, and they became the latest registers of fab_clk (run
# 160). They move to the middle of the clears that they release, among the registers of their tree.
set block [ord::get_db_block]
set synchronizer [get_cells u_fab_reset_sync.*]
if {[llength $synchronizer] != 2} {
  error "fabric reset synchronizer: found [llength $synchronizer] cells, not its two flops"
}
set synchronizer_names [lmap cell $synchronizer {get_full_name $cell}]
set outputs [get_nets -of_objects [get_pins -of_objects $synchronizer -filter "direction == output"]]
set bypass {}
foreach cell [get_cells -of_objects [get_pins -of_objects $outputs -filter "direction == input"]] {
  if {[get_full_name $cell] ni $synchronizer_names} {
    lappend bypass $cell
  }
}
if {[llength $bypass] != 1} {
  error "fabric reset synchronizer: its flops drive [llength $bypass] other cells, not one multiplexer"
}
set clears {}
foreach pin [get_fanout -from [get_pins -of_objects $bypass -filter "direction == output"] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "RESET_B"} {
    lappend clears [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  }
}
if {[llength $clears] < 64} {
  error "fabric reset synchronizer: its multiplexer reaches [llength $clears] clears"
}
set xs {}
set ys {}
foreach inst $clears {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
foreach cell [concat $synchronizer $bypass] {
  set inst [$block findInst [get_full_name $cell]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set dbu [$block getDbUnitsPerMicron]
puts [format "fabric reset synchronizer: flops and multiplexer moved to (%.1f, %.1f) um, the middle of %d clears" \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $clears]]

# COMMAND PORT FLAG
# core_rst_n closes the command port through the clear of the fabric's flag of the core reset. The
# timer leaves clear arcs out, so placement puts the flag's flops with the fabric logic, hundreds of
# um from the pins, and the fall reaches cmd_ready late (make reset-to-fire holds it to its bound).
# The flops and the gate that drives cmd_ready move to the cmd_ready pin.
set flag [get_cells u_core_alive_sync.*]
if {[llength $flag] != 2} {
  error "command port flag: found [llength $flag] cells, not its two flops"
}
set ready_driver [get_cells -of_objects [get_pins -of_objects [get_nets cmd_ready] -filter "direction == output"]]
if {[llength $ready_driver] != 1} {
  error "command port flag: cmd_ready has [llength $ready_driver] drivers"
}
set ready_pin [[$block findBTerm cmd_ready] getBBox]
set x [expr {([$ready_pin xMin] + [$ready_pin xMax]) / 2}]
set y [[$block getCoreArea] yMin]
foreach cell [concat $flag $ready_driver] {
  set inst [$block findInst [get_full_name $cell]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts [format "command port flag: flops and the cmd_ready gate moved to (%.1f, %.1f) um" \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

source $::env(FLOW_DIR)/scan_stitch.tcl

# SPARE CELLS
source flow/spares.tcl

# RESET TREES
foreach net $reset_nets {
  build_reset_tree $net sg13g2_buf_4 sg13g2_buf_8 8
}
global_connect

# PORT BUFFERS
# Later repair must keep a buffer between every port and its logic, so the nets at the ports stay as
# buffer_ports leaves them. The clock ports are left to the tree.
buffer_ports
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
remove_unloaded_buffers
detailed_placement
improve_placement
check_placement -verbose
protect_spares

# REPORTS
estimate_parasitics -placement
report_design_area
foreach clock {core_clk fab_clk} {
  report_checks -path_delay max -corner slow -path_group $clock -format full_clock_expanded -digits 3
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_unloaded_drivers placement
write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
