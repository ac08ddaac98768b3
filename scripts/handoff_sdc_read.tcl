# LEVEL=xta_channel|xta_top CORNER=slow|typ|fast MODE=func|shift HANDOFF=build/handoff REFERENCE=folder OUT=folder
# sta -no_init -no_splash -exit scripts/handoff_sdc_read.tcl

proc fail {message} {
    puts "FAIL  sdc  $::env(LEVEL) $::env(CORNER) $::env(MODE): $message"
    exit 1
}

proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} { fail "$path is missing or empty" }
    return $path
}

proc text_of {path} {
    set channel [open [need $path]]
    set text [read $channel]
    close $channel
    return $text
}

# {key slack} of every endpoint, as handoff_sdc.tcl lists them.
proc slacks_of {path} {
    set found {}
    foreach line [split [text_of $path] "\n"] {
        if {[regexp {^(\S+ \S+ \S+) (\S+)$} $line -> key slack]} { dict set found $key $slack }
    }
    return $found
}

set level $::env(LEVEL)
set role $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set reference $::env(REFERENCE)
file mkdir $out
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $role]} { fail "unknown corner" }
if {$mode ni {func shift}} { fail "unknown mode" }
lassign [dict get $corners $role] corner sram_corner
set folder $::env(HANDOFF)/$level
set sdc [need $folder/$level.$mode.sdc]

# SOURCED FILES
# The copy must stand alone: it may neither source a file nor name the
# sign-off command's helper.
set number 0
foreach line [split [text_of $sdc] "\n"] {
    incr number
    if {[regexp {(^|[;\[\{])\s*source\M} $line]} { fail "$sdc line $number sources a file: [string trim $line]" }
    if {[string first /opt/signoff $line] >= 0} { fail "$sdc line $number names /opt/signoff: [string trim $line]" }
}

# LIBRARIES
# Only the kit and the hand-off folders. The top takes the partition's view
# of the same mode.
read_liberty [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams [dict get {
    xta_channel {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
    xta_top {RM_IHPSG13_1P_512x32_c2_bm_bist}
} $level]
foreach sram $srams { read_liberty [need $sram_lib/${sram}_$sram_corner.lib] }
if {$level eq "xta_top"} {
    set view [expr {$mode eq "func" ? "xta_channel_$corner" : "xta_channel_shift_$corner"}]
    read_liberty [need $::env(HANDOFF)/xta_channel/$view.lib]
}

# NETLIST
read_verilog [need $folder/$level.v]
if {[catch {link_design $level} message]} { fail "link: $message" }

# CONSTRAINTS
# Any message of the SDC reader fails, since the timer skips a command that
# matches nothing with a warning only.
set status [catch {read_sdc $sdc > $out/read_sdc.log} message]
set channel [open $out/read_sdc.log]
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [read $channel]]
close $channel
if {$status} {
    if {[llength $messages]} { append message ", after [lindex $messages 0]" }
    fail "not loaded: $message"
}
if {[llength $messages]} { fail "[llength $messages] messages reading $sdc, first: [lindex $messages 0]" }
if {![llength [all_clocks]]} { fail "$sdc creates no clock" }
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} { fail "$sdc leaves [get_name $clock] ideal" }
}

# PARASITICS
read_spef [need $folder/${level}_$corner.spef]

# AGAINST THE PROJECT'S CONSTRAINTS
# The timer's own account of the constraints must equal the one that it
# gave when it read the project's SDC on the final layout, and so must the
# slack of every endpoint at this corner.
write_sdc -no_timestamp -digits 6 $out/written.sdc
set expected [split [text_of $reference/written.sdc] "\n"]
set found [split [text_of $out/written.sdc] "\n"]
if {[llength $expected] != [llength $found]} {
    fail "the timer writes [llength $found] lines of constraints from $sdc and [llength $expected] from the project's SDC, see $out/written.sdc"
}
foreach line $found other $expected {
    if {$line ne $other} { fail "constraints differ from the project's: '[string range $line 0 150]' against '[string range $other 0 150]'" }
}

set expected [slacks_of $reference/slack_$role.txt]
if {![dict size $expected]} { fail "$reference/slack_$role.txt lists no endpoint" }
set found {}
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        set clock [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
        set key "$side [get_full_name [get_property $end endpoint]] $clock"
        set slack [format %.6f [get_property $end slack]]
        if {![dict exists $found $key] || $slack < [dict get $found $key]} { dict set found $key $slack }
    }
}
set worst {max 1e30 min 1e30}
set largest 0.0
set moved 0
dict for {key slack} $expected {
    if {![dict exists $found $key]} { fail "[lrange $key 1 end] ([lindex $key 0]) is timed by the project's SDC only" }
    set difference [expr {abs([dict get $found $key] - $slack)}]
    if {$difference > $largest} {
        set largest $difference
        set farthest "[lrange $key 1 end] ([lindex $key 0]) at [format %.6f [dict get $found $key]] against [format %.6f $slack] ns"
    }
    # Both lists round to 1 fs, so the slack must agree to that.
    if {$difference > 2e-6} { incr moved }
    dict set worst [lindex $key 0] [expr {min([dict get $worst [lindex $key 0]], [dict get $found $key])}]
}
if {$moved} { fail "$moved endpoints have a slack other than with the project's SDC, the farthest [string trim $farthest]" }
dict for {key slack} $found {
    if {![dict exists $expected $key]} { fail "[lrange $key 1 end] ([lindex $key 0]) is timed by the hand-off SDC only" }
}

set line [format "sdc   %-11s %-15s %-5s setup %7.3f hold %7.3f  %d endpoints as with the project's SDC, within %.6f ns, no source line" \
    $level $corner $mode [dict get $worst max] [dict get $worst min] [dict size $found] $largest]
puts $line
set channel [open $out/summary.txt w]
puts $channel $line
close $channel
exit 0
