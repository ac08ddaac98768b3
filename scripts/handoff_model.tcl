set library $::env(LIBRARY)
set model $::env(MODEL)
file mkdir [file dirname $model]

# LIBRARIES
# One corner a session: with several loaded, the model takes the slow
# corner's clock to output at every corner.
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)

# CONSTRAINTS
# The mode's constraints without the input drivers, which the model would
# count into every arc from a port.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc [file rootname $model].views.sdc
set sink [open $sdc w]
puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $sink
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# MODEL
write_timing_model -library_name $library $model
