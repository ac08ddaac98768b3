# SDC=constraints/LEVEL.MODE.sdc NETLIST=.v SPEF_<corner>=.spef LIBS_<corner>="..." TARGET=.sdc REFERENCE=folder
# sta -no_init -no_splash -exit scripts/handoff_sdc.tcl

proc fail {message} {
    puts "FAIL  sdc  $::env(SDC): $message"
    exit 1
}

proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} { fail "$path is missing or empty" }
    return $path
}

# Commands of the project's SDC that the hand-off copy carries, each as it
# was called, with its objects by name.
set recorded_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
    set_clock_transition set_propagated_clock set_clock_gating_check set_clock_sense set_sense
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    group_path set_case_analysis set_disable_timing set_timing_derate set_driving_cell set_drive
    set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
    set_min_pulse_width set_ideal_network set_ideal_latency set_data_check set_logic_zero set_logic_one
    set_operating_conditions set_wire_load_model set_wire_load_mode set_port_fanout_number
    unset_case_analysis unset_propagated_clock unset_clock_latency
}
set tcl_commands {set lappend for foreach if source expr puts unset incr}

set corners {slow typ fast}
set sdc [need $::env(SDC)]
set target $::env(TARGET)
set reference $::env(REFERENCE)
file mkdir $reference [file dirname $target]

# COMMANDS OF THE PROJECT'S SDC
# Each complete command with its first and last line and the comment lines
# right above it, split as the timer's SDC reader splits them.
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set commands {}
set comments {}
set text ""
set number 0
foreach line $lines {
    incr number
    if {$text eq ""} {
        if {[regexp {^\s*$} $line]} { lappend comments ""; continue }
        if {[regexp {^\s*#} $line]} { lappend comments [string trim $line]; continue }
        set first $number
    }
    append text $line "\n"
    if {[string index $line end] ne "\\" && [info complete $text]} {
        set trailing ""
        regexp {;\s*(#.*)$} $line -> trailing
        lappend commands [dict create first $first last $number text $text comments $comments trailing $trailing]
        set comments {}
        set text ""
    }
}
if {$text ne ""} { fail "incomplete command from line $first" }

# LIBRARIES AND NETLIST
# All three corners in one session, so that one register serves as the
# reference of each clock at every corner.
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(LIBS_$corner) { read_liberty -corner $corner [need $library] }
}
read_verilog [need $::env(NETLIST)]
link_design $::env(LEVEL)

# PARASITICS
proc read_parasitics {} {
    foreach corner $::corners { read_spef -corner $corner [need $::env(SPEF_$corner)] }
}
read_parasitics

# RECORDER
namespace eval ::handoff {
    variable calls {}
}

proc ::handoff::flatten {value} {
    set flat {}
    foreach item $value {
        if {[llength $item] > 1} { lappend flat {*}[flatten $item] } else { lappend flat $item }
    }
    return $flat
}

proc ::handoff::names {objects} {
    set groups {}
    foreach object $objects {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} { return "" }
        set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
            LibertyCell get_lib_cells LibertyPort get_lib_pins} $type]
        if {$type in {Port Clock LibertyCell LibertyPort}} {
            dict lappend groups $query [sta::get_name $object]
        } else {
            dict lappend groups $query [sta::get_full_name $object]
        }
    }
    return $groups
}

# An argument that holds objects becomes one query a type, with several
# names to a line.
proc ::handoff::argument {value} {
    set flat [flatten $value]
    set groups [expr {[llength $flat] ? [names $flat] : ""}]
    if {![dict size $groups]} {
        if {[string is double -strict $value] || [regexp {^[-\w.]+$} $value]} { return $value }
        return "{$value}"
    }
    set queries {}
    dict for {query names} $groups {
        set rows {}
        set row ""
        foreach name [lsort -dictionary -unique $names] {
            if {$row ne "" && [string length $row] + [string length $name] > 96} { lappend rows $row; set row "" }
            append row [expr {$row eq "" ? "" : " "}] $name
        }
        lappend rows $row
        if {[llength $rows] == 1} {
            lappend queries "\[$query \{$row\}\]"
        } else {
            lappend queries "\[$query \{\\\n    [join $rows " \\\n    "]\}\]"
        }
    }
    if {[llength $queries] == 1} { return [lindex $queries 0] }
    return "\[list [join $queries " \\\n    "]\]"
}

proc ::handoff::record {command arguments} {
    variable calls
    set words [list $command]
    foreach value $arguments { lappend words [argument $value] }
    lappend calls [list $::sta::include_line [join $words " "]]
    # The budgets count from a register's clock pin, so the copy sets the
    # clocks propagated as sign-off does.
    if {$command eq "create_clock" && [set index [lsearch -exact $arguments -name]] >= 0} {
        lappend calls [list $::sta::include_line "set_propagated_clock \[get_clocks \{[lindex $arguments $index+1]\}\]"]
    }
}

# The timer reads the command of every frame as a list to find the SDC's
# line, so each frame of the wrapper must hold one.
proc ::handoff::forward {command arguments} {
    set result [uplevel 2 [linsert $arguments 0 ::handoff::$command]]
    record $command $arguments
    return $result
}

foreach command $recorded_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::handoff::$command
    proc ::$command {args} "::handoff::forward $command \$args"
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail $message }
foreach command $recorded_commands {
    if {[info commands ::handoff::$command] eq ""} continue
    rename ::$command {}
    rename ::handoff::$command ::$command
}

# Every command of the file must be a plain Tcl command or one that the
# copy carries, so that nothing is left behind unseen.
foreach command $commands {
    regexp {^\s*(\S+)} [dict get $command text] -> word
    if {$word ni $recorded_commands && $word ni $tcl_commands} {
        fail "line [dict get $command first]: '$word' is neither carried nor plain Tcl"
    }
}

# REFERENCE REGISTERS
# The register whose clock pin each budget counts from, and how far it lies
# from the mean arrival of its clock at each corner.
set references {}
foreach call $::handoff::calls {
    if {[regexp -- {-clock (?:\[get_clocks \{)?(\w+)\}?\]? .*-reference_pin \[get_pins \{([^\}]+)\}\]} [lindex $call 1] -> clock pin]} {
        dict set references $clock $pin
    }
}
set summary {}
dict for {clock pin} $references {
    lassign [::clock_arrival::measure $clock] name latencies means
    set object [get_pins $pin]
    if {![dict exists $latencies $object]} { fail "reference $pin of $clock is no register of the clock" }
    set mean_row {}
    set pin_row {}
    foreach corner $corners {
        lappend mean_row [format %.3f [expr {[dict get $means $corner] * 1e9}]]
        lappend pin_row [format %.3f [expr {[dict get $latencies $object $corner] * 1e9}]]
    }
    lappend summary [format "#   %-9s mean %s ns, %s %s ns" $clock [join $mean_row " / "] $pin [join $pin_row " / "]]
}

# HAND-OFF COPY
set sink [open $target w]
puts $sink "# Written by scripts/handoff_sdc.tcl from $sdc"
puts $sink "# on the final layout, $::env(NETLIST) with its parasitics. Every port budget counts"
puts $sink "# from the propagated clock at the clock pin of one register, the one nearest the mean"
puts $sink "# arrival of its clock at all three corners (slow / typ / fast):"
if {[llength $summary]} { puts $sink [join $summary "\n"] } else { puts $sink "#   no budget counts from a register" }
set pending {}
foreach command $commands {
    set first [dict get $command first]
    set last [dict get $command last]
    lappend pending {*}[dict get $command comments]
    set made [lmap call $::handoff::calls { if {[lindex $call 0] < $first || [lindex $call 0] > $last} continue; lindex $call 1 }]
    if {![llength $made]} continue
    set block [string trim [join $pending "\n"] "\n"]
    if {$block ne ""} { puts $sink "\n[regsub -all {\n{2,}} $block "\n\n"]" }
    if {[dict get $command trailing] ne ""} { lset made end "[lindex $made end] ;[dict get $command trailing]" }
    puts $sink [join $made "\n"]
    set pending {}
}
close $sink

# REFERENCE TIMING
# The session's constraints as the timer writes them, and the slack of every
# endpoint at each corner, for the read-back of the copy. Reading arrivals in
# the SDC froze each net's reduced model before set_load, so the parasitics
# are read again.
read_parasitics
write_sdc -no_timestamp -digits 6 $reference/written.sdc

proc endpoint_slacks {path corner} {
    set found {}
    foreach side {max min} {
        foreach end [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [get_property $end endpoint_clock]
            set clock [expr {$clock eq "" || $clock eq "NULL" ? "none" : [sta::get_name $clock]}]
            set key "$side [sta::get_full_name [get_property $end endpoint]] $clock"
            set slack [get_property $end slack]
            if {![dict exists $found $key] || $slack < [dict get $found $key]} { dict set found $key $slack }
        }
    }
    set sink [open $path w]
    dict for {key slack} $found { puts $sink "$key [format %.6f $slack]" }
    close $sink
    return [dict size $found]
}
foreach corner $corners {
    set count [endpoint_slacks $reference/slack_$corner.txt $corner]
    puts "reference $corner: $count endpoints"
}
puts "written $target: [llength $::handoff::calls] commands"
exit 0
