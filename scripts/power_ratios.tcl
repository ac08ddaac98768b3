foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design xta_top

# CLOCKS
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]

# PARASITICS
# The top's own nets first, then each partition instance from its own SPEF.
foreach {path spef} $::env(POWER_PARASITICS) {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
    puts "spef $path $spef"
}

# WINDOWS
# Every window's activity replaces the last one on the same pins, because all
# of them come from runs of the same netlists.
set scene [sta::cmd_scene]
foreach {window activity} $::env(POWER_WINDOWS) {
    read_saif -scope xta_tb/dut $activity
    report_activity_annotation
    report_power -format json -digits 6 > $::env(POWER_OUT)/$window.json

    set table [open $::env(POWER_OUT)/$window.instances.tsv w]
    set leaves [sta::leaf_instance_iterator]
    while {[$leaves has_next]} {
        set instance [$leaves next]
        set cell [$instance liberty_cell]
        if {$cell eq "NULL"} {
            continue
        }
        puts $table "[get_full_name $instance]\t[get_name $cell]\t[join [sta::instance_power $instance $scene] \t]"
    }
    $leaves finish
    close $table
    puts "POWER $window written"
}
