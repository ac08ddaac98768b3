# LEVEL=xta_channel|xta_top KIND=netlist|abstract CORNER=slow|typ|fast MODE=func|shift
# HANDOFF=build/handoff OUT=folder openroad -no_init -no_splash -exit scripts/handoff_read.tcl

proc fail {message} {
    puts "FAIL  read  $::env(LEVEL) $::env(KIND) $::env(CORNER) $::env(MODE): $message"
    exit 1
}

# A view that is missing or empty fails before any tool reads it.
proc view {path} {
    if {![file isfile $path] || [file size $path] == 0} { fail "$path is missing or empty" }
    return $path
}

# The port declarations of a module in a netlist, as {direction range name}.
proc declarations {netlist module} {
    set channel [open $netlist]
    set found {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp "^\\s*module\\s+$module\\M" $line]} { set inside 1; continue }
        if {!$inside} continue
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
            lappend found [list $direction [string trim $range] $name]
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*[A-Za-z_\\]\S*\s+[A-Za-z_\\]\S*\s*\(} $line]} {
            break
        }
    }
    close $channel
    return $found
}

# Bit-level names of those ports.
proc bits {declarations} {
    set names {}
    foreach declaration $declarations {
        lassign $declaration direction range name
        if {![regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            lappend names $name
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend names "$name\[$bit\]" }
    }
    return [lsort $names]
}

proc differences {first second} {
    set only {}
    foreach name $first { if {$name ni $second} { lappend only $name } }
    return $only
}

set level $::env(LEVEL)
set kind $::env(KIND)
set role $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $role]} { fail "unknown corner" }
lassign [dict get $corners $role] corner sram_corner
set folder $::env(HANDOFF)/$level
set partition $::env(HANDOFF)/xta_channel
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams [dict get {
    xta_channel {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
    xta_top {RM_IHPSG13_1P_512x32_c2_bm_bist}
} $level]
set netlist [view $folder/$level.v]
set model [expr {$mode eq "shift" ? "${level}_shift_$corner" : "${level}_$corner"}]
set partition_model [expr {$mode eq "shift" ? "xta_channel_shift_$corner" : "xta_channel_$corner"}]

if {[catch {

    # LIBRARIES
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_liberty $platform/lib/sg13g2_stdcell_$corner.lib

    if {$kind eq "netlist"} {

        # NETLIST
        # The level as chip integration links it, with the partition by its
        # own abstract and timing view of the mode.
        foreach sram $srams {
            read_lef $sram_dir/lef/$sram.lef
            read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
        }
        if {$level eq "xta_top"} {
            read_lef [view $partition/xta_channel.lef]
            read_liberty [view $partition/$partition_model.lib]
        }
        read_verilog $netlist
        link_design $level
        if {$level eq "xta_top"} {
            foreach index {0 1 2 3} {
                set cell [get_cells u_channel$index]
                if {[llength $cell] != 1 || [get_property $cell ref_name] ne "xta_channel"} {
                    fail "u_channel$index is not an instance of xta_channel"
                }
                set library [get_full_name [get_property $cell liberty_cell]]
                if {$library ne "$partition_model/xta_channel"} {
                    fail "u_channel$index is timed by '$library', not by the partition's $mode view at $corner"
                }
            }
        }

        # CONSTRAINTS
        set ::clock_tree_built 1
        read_sdc [view $folder/$level.$mode.sdc]
        foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }

        # PARASITICS
        read_spef [view $folder/${level}_$corner.spef]
        report_parasitic_annotation -report_unannotated > $out/annotation.rpt
        set text [read [set channel [open $out/annotation.rpt]]]
        close $channel
        if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $text -> count listed partial]} {
            fail "no annotation report"
        }
        if {$partial > 0} { fail "$partial drivers partly without parasitics, see $out/annotation.rpt" }
        # A driver whose net has no load has no wire either.
        set unloaded {}
        foreach name [string trim $listed] {
            set pins [get_pins -quiet $name]
            if {![llength $pins]} { fail "unannotated driver $name is not a pin of the netlist" }
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == input"]
            if {[llength $loads]} { fail "$count drivers without parasitics, first $name, see $out/annotation.rpt" }
            lappend unloaded $name
        }
        set summary "[llength [get_cells *]] instances, [llength [all_clocks]] clocks, every loaded driver annotated"
        if {[llength $unloaded]} { append summary " ([llength $unloaded] without a load: [join $unloaded {, }])" }

    } else {

        # ABSTRACT AND TIMING VIEW
        # The level's own LEF and Liberty under a one-instance wrapper, with
        # the ports taken from its netlist.
        read_lef [view $folder/$level.lef]
        read_liberty [view $folder/$model.lib]
        set master [[ord::get_db] findMaster $level]
        if {$master eq "NULL"} { fail "$level.lef holds no macro $level" }
        if {[$master getType] ne "BLOCK"} { fail "macro $level is of class [$master getType], not BLOCK" }
        set lef_pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {![llength [$mterm getMPins]]} { fail "pin [$mterm getName] has no shape in $level.lef" }
            lappend lef_pins [$mterm getName]
        }
        set lef_pins [lsort $lef_pins]
        set ports [declarations $netlist $level]
        if {![llength $ports]} { fail "$level.v declares no ports for module $level" }
        set names [lmap port $ports { lindex $port 2 }]
        set wrapper $out/wrapper.v
        set channel [open $wrapper w]
        puts $channel "module handoff_wrapper ([join $names {, }]);"
        foreach port $ports {
            lassign $port direction range name
            puts $channel "  $direction $range $name;"
        }
        puts $channel "  $level u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
        puts $channel "endmodule"
        close $channel
        read_verilog $wrapper
        link_design handoff_wrapper

        set library [get_full_name [get_property [get_cells u_block] liberty_cell]]
        if {$library ne "$model/$level"} { fail "u_block is timed by '$library', not by $model" }
        set lib_pins [lsort [lmap pin [get_pins u_block/*] { get_property $pin lib_pin_name }]]
        set ports [bits $ports]
        foreach {what first second} [list \
            "in the netlist but not the LEF" $ports $lef_pins \
            "in the LEF but not the netlist" $lef_pins $ports \
            "in the netlist but not the Liberty" $ports $lib_pins \
            "in the Liberty but not the netlist" $lib_pins $ports] {
            set only [differences $first $second]
            if {[llength $only]} { fail "[llength $only] ports $what, first [lindex $only 0]" }
        }

        # A clock on each clock port, and every other port at the edge of
        # each clock, so that every arc of the view is timed in its own domain.
        set clocks {}
        foreach {name period} {core_clk 7.8125 fab_clk 10.0} {
            if {$name in $ports} {
                create_clock -name $name -period $period [get_ports $name]
                lappend clocks $name
            }
        }
        if {![llength $clocks]} { fail "no clock port" }
        set data_inputs [lmap port [all_inputs] { if {[get_name $port] in $clocks} continue; set port }]
        foreach clock $clocks {
            set_input_delay 0.0 -clock $clock -add_delay $data_inputs
            set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
        }
        if {[llength $clocks] > 1} { set_clock_groups -asynchronous -group core_clk -group fab_clk }
        set summary "[llength $ports] ports in netlist, LEF and Liberty alike, size [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
    }

    # TIMING
    report_checks -path_delay min_max -format full_clock_expanded -digits 3 > $out/checks.rpt
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    if {$setup > 1e20 || $hold > 1e20} { fail "no constrained path, see $out/checks.rpt" }
    set line [format "read  %-11s %-8s %-15s %-5s setup %7.3f hold %7.3f  %s" \
        $level $kind $corner $mode [expr {$setup * 1e9}] [expr {$hold * 1e9}] $summary]
    puts $line
    set channel [open $out/summary.txt w]
    puts $channel $line
    close $channel

} message]} {
    fail $message
}
exit 0
