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
