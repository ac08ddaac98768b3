source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# DATABASE AND NETLIST
# Extraction drops the router's patches from the database, so the layout is written first.
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $::env(RESULTS)/6_final.v
write_sdc $::env(RESULTS)/6_final.sdc

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
read_spef $::env(RESULTS)/6_final.spef

# REPORTS
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
