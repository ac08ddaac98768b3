# tclsh scripts/handoff_netlist.tcl DEF NETLIST
# Every placed cell but fill must stand in the netlist, each with a connection.

proc fail {message} {
    puts "FAIL  netlist  $message"
    exit 1
}

proc lines {path} {
    if {![file isfile $path] || [file size $path] == 0} { fail "$path is missing or empty" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split $text "\n"]
}

lassign $argv def netlist

# PLACED CELLS
set placed {}
set inside 0
foreach line [lines $def] {
    if {[regexp {^COMPONENTS\s+\d+} $line]} { set inside 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} { dict incr placed $master }
}
if {![dict size $placed]} { fail "$def has no COMPONENTS section" }

# NETLIST CELLS
# An instance line names its master, its name and the first connection.
set listed {}
set unconnected {}
foreach line [lines $netlist] {
    if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+|xta_channel)\s+(\S+)\s*\((.*)$} $line -> master name rest]} {
        dict incr listed $master
        if {![regexp {\.\w+\s*\(\s*[^\s)]} $rest]} { lappend unconnected "$master $name" }
    }
}
if {![dict size $listed]} { fail "$netlist has no cell instances" }

# COMPARISON
set filled 0
foreach master [lsort [dict keys $placed]] {
    set count [dict get $placed $master]
    set found [expr {[dict exists $listed $master] ? [dict get $listed $master] : 0}]
    if {[string match sg13g2_fill_* $master]} {
        if {$found} { fail "$netlist holds $found fill cells $master" }
        incr filled $count
    } elseif {$found != $count} {
        fail "$master: $count placed in $def, $found in $netlist"
    }
}
foreach master [dict keys $listed] {
    if {![dict exists $placed $master]} { fail "$netlist holds $master, which $def does not place" }
}
if {[llength $unconnected]} { fail "[llength $unconnected] instances without a connection, first [lindex $unconnected 0]" }

set kept {}
foreach kind {antenna decap tap tie} {
    set count 0
    dict for {master found} $listed { if {[string match *${kind}* $master]} { incr count $found } }
    lappend kept "$kind $count"
}
puts "netlist  $netlist: [tcl::mathop::+ {*}[dict values $listed]] cells as placed, $filled fill cells left out; kept [join $kept {, }]"
