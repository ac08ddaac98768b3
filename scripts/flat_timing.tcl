# MODE=func|shift CORNER=slow|fast sta -no_init -no_splash -exit scripts/flat_timing.tcl
# Optional: TOP_NETLIST, CHANNEL_NETLIST, TOP_SPEF, CHANNEL_SPEF, OUT.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc need {path} {
    if {![file readable $path]} { error "missing file $path" }
    return $path
}

# The flow extracts nominal parasitics. IHP gives max and min RC as the
# nominal capacitance x1.12 and x0.88, so each SPEF is copied with its
# capacitance unit scaled, as sign-off does.
proc scaled_spef {source target factor} {
    set in [open [need $source]]
    set text [read $in]
    close $in
    if {![regexp -indices {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $text -> number unit]} {
        error "$source has no *C_UNIT line"
    }
    set unit [format "%.6g" [expr {[string range $text {*}$number] * $factor}]]
    set out [open $target w]
    puts -nonewline $out [string replace $text {*}$number $unit]
    close $out
    return $target
}

# Worst slack of each capture clock, with "none" where no path ends. Bounds
# set by set_max_delay on paths that end at no register count as max_delay.
proc worst_by_clock {side args} {
    set worst {}
    foreach clock [all_clocks] { dict set worst [sta::get_name $clock] none }
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
        set clock [get_property $end endpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} {
            set name max_delay
        } else {
            set name [sta::get_name $clock]
        }
        set slack [get_property $end slack]
        if {![dict exists $worst $name] || [dict get $worst $name] eq "none" || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    return $worst
}

proc worst {slacks} {
    set values [lmap value [dict values $slacks] { if {$value eq "none"} continue; set value }]
    if {![llength $values]} { return none }
    return [tcl::mathfunc::min {*}$values]
}

proc ns {value} {
    if {$value eq "none"} { return - }
    format %.3f $value
}

proc report_paths {file args} {
    report_checks {*}$args -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file
}

set mode [setting MODE func]
set role [setting CORNER slow]
if {$mode ni {func shift}} { puts "Error: MODE must be func or shift"; exit 1 }
switch $role {
    slow { set corner slow_1p08V_125C; set sram_corner slow_1p08V_125C; set rc_factor 1.12 }
    fast { set corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C; set rc_factor 0.88 }
    default { puts "Error: CORNER must be slow or fast"; exit 1 }
}

if {[catch {

    # INPUTS
    set out [setting OUT build/flat]/${mode}_$role
    file mkdir $out
    file delete $out/summary.txt
    set top_netlist [need [setting TOP_NETLIST build/xta_top/6_final.v]]
    set channel_netlist [need [setting CHANNEL_NETLIST build/xta_channel/6_final.v]]
    set top_spef [setting TOP_SPEF build/xta_top/6_final.spef]
    set channel_spef [setting CHANNEL_SPEF build/xta_channel/6_final.spef]
    set sdc [need constraints/xta_top.$mode.sdc]
    set instances {u_channel0 u_channel1 u_channel2 u_channel3}

    # LIBRARIES
    set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    read_liberty [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
    foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        read_liberty [need $srams/${sram}_$sram_corner.lib]
    }

    # NETLISTS
    read_verilog $top_netlist
    read_verilog $channel_netlist
    link_design xta_top
    foreach instance $instances {
        set cell [get_cells $instance]
        if {[llength $cell] != 1 || [get_property $cell ref_name] ne "xta_channel" || ![llength [get_cells $instance/*]]} {
            error "$instance is not linked to the partition's netlist"
        }
    }

    # PARASITICS
    set top_scaled [scaled_spef $top_spef $out/xta_top.spef $rc_factor]
    set channel_scaled [scaled_spef $channel_spef $out/xta_channel.spef $rc_factor]
    proc read_parasitics {} {
        upvar #0 top_scaled top channel_scaled channel instances instances
        read_spef $top
        foreach instance $instances { read_spef -path $instance $channel }
    }
    read_parasitics

    # CONSTRAINTS
    # The SDC measures port budgets from the propagated clock tree, so the
    # tree counts as built before it is read.
    set ::clock_tree_built 1
    read_sdc $sdc
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # Reading arrivals in the SDC freezes each net's reduced model before
    # set_load is seen, so the parasitics are read again.
    read_parasitics
    report_parasitic_annotation -report_unannotated > $out/annotation.rpt

    # SLACK
    set setup [worst_by_clock max]
    set hold [worst_by_clock min]
    set boundary_pins [get_pins [lmap instance $instances { string cat $instance /* }]]
    set boundary_setup [worst [worst_by_clock max -through $boundary_pins]]
    set boundary_hold [worst [worst_by_clock min -through $boundary_pins]]

    report_paths $out/setup.rpt -path_delay max
    report_paths $out/hold.rpt -path_delay min
    report_paths $out/boundary_setup.rpt -path_delay max -through $boundary_pins
    report_paths $out/boundary_hold.rpt -path_delay min -through $boundary_pins
    report_check_types -violators > $out/violators.rpt

    # SUMMARY
    set clocks {}
    foreach name [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
        foreach side {setup hold} { if {![dict exists [set $side] $name]} { dict set $side $name none } }
        lappend clocks "$name [ns [dict get $setup $name]]/[ns [dict get $hold $name]]"
    }
    set line [format "%-5s %-15s setup %7s hold %7s  boundary %s/%s  %s" $mode $corner \
        [ns [worst $setup]] [ns [worst $hold]] [ns $boundary_setup] [ns $boundary_hold] [join $clocks "  "]]
    puts $line
    set summary [open $out/summary.txt w]
    puts $summary $line
    close $summary

    set failed 0
    foreach clock [all_clocks] {
        set name [sta::get_name $clock]
        if {[dict get $setup $name] eq "none" || [dict get $hold $name] eq "none"} { set failed 1 }
    }
    foreach value [concat [dict values $setup] [dict values $hold] $boundary_setup $boundary_hold] {
        if {$value ne "none" && $value < 0} { set failed 1 }
    }
    if {$boundary_setup eq "none" || $boundary_hold eq "none"} { set failed 1 }

} message]} {
    puts "Error: $mode $role: $message"
    exit 1
}

if {$failed} {
    puts "FAIL: $mode $corner has negative slack or a clock with no timed path (reports in $out)"
    exit 1
}
exit 0
