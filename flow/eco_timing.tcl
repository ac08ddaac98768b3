source $::env(LOAD)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Extraction alone left the fast corner without parasitics here (hold read
# 0.4 ns low), so the SPEF is written and read back as in the final stage.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# WORST PATHS
proc worst {kind objects} {
    set paths [find_timing_paths -through $objects -path_delay $kind -corner [expr {$kind eq "max" ? "slow" : "fast"}]]
    if {[llength $paths] == 0} {
        return "-"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

puts [format "timing: design setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
set nets [open $::env(NETS)]
while {[gets $nets name] >= 0} {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "timing: $name absent"
        continue
    }
    puts "timing: $name setup [worst max $net] hold [worst min $net]"
}
close $nets
