source flow/common.tcl
source flow/unloaded.tcl
set out $::env(OUT)

read_db $out/2_floorplan.odb
read_sdc $::env(SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# RESET NET
# Found before placement's repair splits it, and built as a tree once the clears stand.
source flow/reset_tree.tcl
set reset_nets [reset_nets 64]

# GLOBAL PLACEMENT
# The core is 62% full by design, so the density target leaves the placer
# some room to spread around the busy pin edges of the banks.
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# SCAN HOOK
if {[info exists ::env(POST_GLOBAL_PLACE_TCL)] && $::env(POST_GLOBAL_PLACE_TCL) ne ""} {
    source $::env(POST_GLOBAL_PLACE_TCL)
}

# SPARE CELLS
source flow/spares.tcl

# RESET TREE
foreach net $reset_nets {
    build_reset_tree $net sg13g2_buf_4 sg13g2_buf_8 8
}
global_connect

# PORT BUFFERS
# The layout constraints leave the scan controls free, so buffer_ports takes
# scan_en too, and design repair grows its tree.
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design

# UNLOADED CELLS
# Timing-driven placement keeps a buffer tree on the tie net that feeds the
# scan_out buffers, and stitching moves those buffers onto the chains. Repair
# leaves the branch that lost them in place, so it is swept here.
remove_unloaded_buffers

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose
protect_spares

# REPORT
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_unloaded_drivers placement
write_db $out/3_place.odb
write_def $out/3_place.def
