set results $::env(RESULTS)
set views $::env(VIEWS)
set corner $::env(CORNER)
file mkdir $views

# LIBRARIES
# One corner a session, with the partition's timing view of the same corner.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $results/6_final.odb

# CONSTRAINTS
# The functional constraints without the input drivers, which the model
# would count into every arc from a port. Each corner writes its own copy,
# since the sessions may run side by side.
set source [open $::env(SDC_FUNC)]
set lines [split [read $source] "\n"]
close $source
set sdc $views/xta_top_$::env(CORNER_NAME).views.sdc
set sink [open $sdc w]
puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $sink
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The corner's own extraction, which is also handed over.
read_spef $::env(SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# VIEWS
write_timing_model -library_name xta_top_$::env(CORNER_NAME) $views/xta_top_$::env(CORNER_NAME).lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/xta_top.lef
}
