source flow/common.tcl
set out $::env(OUT)
file mkdir $out/reports

read_db $out/5_4_fill.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# DATABASE AND NETLIST
# Extraction drops the router's patches from the database, so the layout is
# written first.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/6_final.v
write_sdc $out/6_final.sdc

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef

# REPORT
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 -group_path_count 5
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $out/reports/6_final_antennas.rpt
