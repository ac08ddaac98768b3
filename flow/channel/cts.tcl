source flow/common.tcl
set out $::env(OUT)

read_db $out/3_place.odb
read_sdc $::env(SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. The SRAM read paths are
# the tightest, so the tree may clock a macro up to 0.5 ns ahead of the flops
# that take its read data.
clock_tree_synthesis -sink_clustering_size 8 -useful_skew 0.5

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPAIR
# Hold into the SRAMs needs a margin of about 0.1 ns to survive routing.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/4_cts.odb
write_def $out/4_cts.def
