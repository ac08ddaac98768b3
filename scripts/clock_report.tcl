proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc need {path} {
    if {![file readable $path]} { error "missing file $path" }
    return $path
}

# The flow extracts nominal parasitics. The slow and fast corners take the
# kit's max and min RC as the nominal capacitance x1.12 and x0.88, as
# sign-off and the flat timing script do.
proc scaled_spef {source target factor} {
    if {$factor == 1.0} { return [need $source] }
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

# Latest rising arrival at a clock pin, which with an ideal source is the
# insertion delay from the port.
proc insertion {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { return "" }
    return $arrival
}

set role [setting CORNER slow]
switch $role {
    slow { set corner slow_1p08V_125C; set sram_corner slow_1p08V_125C; set rc_factor 1.12 }
    typ { set corner typ_1p20V_25C; set sram_corner typ_1p20V_25C; set rc_factor 1.0 }
    fast { set corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C; set rc_factor 0.88 }
    default { puts "Error: CORNER must be slow, typ or fast"; exit 1 }
}

set gating {}
if {[catch {

    # INPUTS
    set out [setting OUT build/power_work/clocks]/$role
    file mkdir $out
    file delete $out/summary.txt
    set top_netlist [need [setting TOP_NETLIST build/xta_top/6_final.v]]
    set channel_netlist [need [setting CHANNEL_NETLIST build/xta_channel/6_final.v]]
    set top_spef [setting TOP_SPEF build/xta_top/6_final.spef]
    set channel_spef [setting CHANNEL_SPEF build/xta_channel/6_final.spef]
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
    read_spef $top_scaled
    foreach instance $instances { read_spef -path $instance $channel_scaled }

    # CLOCKS
    # The functional constraints give the clocks, drivers and loads. The
    # derates are taken off, so that each figure is the corner's nominal
    # delay.
    set ::clock_tree_built 1
    read_sdc [need constraints/xta_top.func.sdc]
    foreach clock [all_clocks] { set_propagated_clock $clock }
    read_spef $top_scaled
    foreach instance $instances { read_spef -path $instance $channel_scaled }
    report_parasitic_annotation -report_unannotated > $out/annotation.rpt

    # GATING CHECKS
    # Every gate written in the RTL, flat through the partitions, with the
    # derates of the constraints: setup at this corner's latest arrival, hold
    # at its earliest. The gates of synthesis are left to sign-off's slack, and
    # the spare gates have no clock.
    set gating {}
    set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
    set gates [lsearch -all -inline -not [lmap gate $gates {get_full_name $gate}] *clockgate*]
    set gates [lsearch -all -inline -not $gates *spare_*]
    if {[llength $gates] == 0} {
        error "no clock gate of the RTL found"
    }
    foreach gate [lsort $gates] {
        set pin [get_pins $gate/GATE]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6} {
            puts "Error: the enable of $gate has no gating check"
            set failed_gating 1
            continue
        }
        lappend gating [format "%-5s gating %-44s setup %6.3f  hold %6.3f" $role $gate $setup $hold]
        if {$setup < 0 || $hold < 0} {
            puts "Error: the enable of $gate misses its gating check"
            set failed_gating 1
        }
    }
    report_checks -to [get_pins [lmap gate $gates {string cat $gate /GATE}]] -path_delay max \
        -format full_clock_expanded -digits 3 -group_path_count [llength $gates] > $out/gating_setup.rpt
    report_checks -to [get_pins [lmap gate $gates {string cat $gate /GATE}]] -path_delay min \
        -format full_clock_expanded -digits 3 -group_path_count [llength $gates] > $out/gating_hold.rpt
    unset_timing_derate

    # SINKS
    # Flops and SRAM clock pins are kept apart, because the tree clocks
    # every SRAM about 0.5 ns ahead of its read-data flops on purpose.
    set rows {}
    set failed 0
    foreach clock {core_clk fab_clk} {
        set arrivals [dict create]
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set name [get_full_name $pin]
            set reference [get_property [get_cells -of_objects $pin] ref_name]
            set kind [expr {[string match RM_* $reference] ? "srams" : "flops"}]
            set level [expr {[string match u_channel* $name] ? "partitions" : "top"}]
            set arrival [insertion $pin]
            if {$arrival eq ""} {
                puts "Error: no clock arrival at $name"
                set failed 1
                continue
            }
            dict lappend arrivals "$kind $level" $arrival
            dict lappend arrivals "$kind all" $arrival
        }
        foreach kind {flops srams} {
            foreach level {top partitions all} {
                if {![dict exists $arrivals "$kind $level"]} { continue }
                set values [dict get $arrivals "$kind $level"]
                set low [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                lappend rows [format "%-5s %-8s %-6s %-10s %6d  min %6.3f  mean %6.3f  max %6.3f  skew %6.3f" \
                    $role $clock $kind $level [llength $values] $low $mean $high [expr {$high - $low}]]
            }
        }
        if {![dict exists $arrivals "flops all"]} {
            puts "Error: no flop is clocked by $clock"
            set failed 1
        }
    }

    # SKEW BETWEEN LAUNCH AND CAPTURE
    report_clock_skew -setup -digits 3 > $out/skew_setup.rpt
    report_clock_skew -hold -digits 3 > $out/skew_hold.rpt
    report_clock_latency -digits 3 > $out/latency.rpt

} message]} {
    puts "Error: $role: $message"
    exit 1
}

set summary [open $out/summary.txt w]
foreach row [concat $rows $gating] {
    puts $row
    puts $summary $row
}
close $summary
if {$failed || [info exists failed_gating] || [llength $rows] == 0 || [llength $gating] == 0} {
    puts "FAIL: $corner clock report is incomplete (see $out)"
    exit 1
}
exit 0
