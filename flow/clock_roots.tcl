# CLOCK ROOTS
# Each clock port drives one cell, the root of its tree, in the bottom row
# right at its pin, so the chip's tree sees that cell's input and a few
# microns of wire.
proc clock_port_root {port} {
    set net [$port getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "clock port [$port getName] drives [llength $loads] pins, not one root cell"
    }
    return [lindex $loads 0]
}

proc pin_center {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_clock_roots {ports} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach name $ports {
        set port [$block findBTerm $name]
        set inst [[clock_port_root $port] getInst]
        lassign [pin_center $port] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

proc check_clock_roots {ports limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set misses 0
    foreach name $ports {
        set port [$block findBTerm $name]
        set root [clock_port_root $port]
        lassign [pin_center $port] pin_x pin_y
        set box [$root getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set cell [[[$root getInst] getMaster] getName]
        puts [format "clock root: %s drives %s (%s) %.1f um from its pin" $name [[$root getInst] getName] $cell $distance]
        if {$distance > $limit} {
            puts [format "clock root: %s is %.1f um from its pin, over %.1f um" $name $distance $limit]
            incr misses
        }
    }
    if {$misses > 0} {
        error "$misses clock roots stand away from their pins"
    }
}
