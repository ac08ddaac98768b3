source flow/spare_mix.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
if {![info exists spare_mix($design)]} {
    error "spares: no island mix for $design"
}

# FREE ROWS
# Rows less macros and placement blockages. Legalization keeps cells out of
# a partial blockage too (the partition's escape channel holds none), so it
# counts as a keep-out.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ky0 >= [$box yMax] || $ky1 <= [$box yMin]} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece x0 x1
            if {$kx0 > $x0} {
                lappend cut [list $x0 [expr {min($x1, $kx0)}]]
            }
            if {$kx1 < $x1} {
                lappend cut [list [expr {max($x0, $kx1)}] $x1]
            }
        }
        set pieces [lmap piece $cut {expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]}}]
    }
    foreach piece $pieces {
        lappend segments [list {*}$piece [$box yMin] [$box yMax]]
    }
}
if {[llength $segments] == 0} {
    error "spares: no free rows"
}

# GRID
set x_min [tcl::mathfunc::min {*}[lmap segment $segments {lindex $segment 0}]]
set x_max [tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 1}]]
set y_min [tcl::mathfunc::min {*}[lmap segment $segments {lindex $segment 2}]]
set y_max [tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 3}]]
set pitch [expr {$spare_pitch * $dbu}]
set columns [expr {int(ceil(($x_max - $x_min) / $pitch))}]
set rows [expr {int(ceil(($y_max - $y_min) / $pitch))}]
set tile_width [expr {double($x_max - $x_min) / $columns}]
set tile_height [expr {double($y_max - $y_min) / $rows}]
puts [format "spares: free rows span %.2f x %.2f um, %d columns of %.2f um and %d rows of %.2f um" \
    [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}] \
    $columns [expr {$tile_width / $dbu}] $rows [expr {$tile_height / $dbu}]]

# ISLAND SITES
# Each tile with enough free rows takes one island at the free row point
# nearest the centroid of its free rows.
set sites {}
for {set row 0} {$row < $rows} {incr row} {
    set ty0 [expr {$y_min + $row * $tile_height}]
    set ty1 [expr {$ty0 + $tile_height}]
    for {set column 0} {$column < $columns} {incr column} {
        set tx0 [expr {$x_min + $column * $tile_width}]
        set tx1 [expr {$tx0 + $tile_width}]
        set inside {}
        set area 0.0
        set moment_x 0.0
        set moment_y 0.0
        foreach segment $segments {
            lassign $segment x0 x1 y0 y1
            set y_middle [expr {($y0 + $y1) / 2.0}]
            if {$y_middle < $ty0 || $y_middle >= $ty1} continue
            set x0 [expr {max($x0, $tx0)}]
            set x1 [expr {min($x1, $tx1)}]
            if {$x1 <= $x0} continue
            set piece [expr {double($x1 - $x0) * ($y1 - $y0)}]
            set area [expr {$area + $piece}]
            set moment_x [expr {$moment_x + $piece * ($x0 + $x1) / 2.0}]
            set moment_y [expr {$moment_y + $piece * $y_middle}]
            lappend inside [list $x0 $x1 $y_middle]
        }
        if {$area < $spare_min_free * $tile_width * $tile_height} continue
        set centre_x [expr {$moment_x / $area}]
        set centre_y [expr {$moment_y / $area}]
        set best ""
        foreach piece $inside {
            lassign $piece x0 x1 y
            set x [expr {min(max($centre_x, $x0), $x1)}]
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
        lappend sites [list "r${row}c${column}" [lindex $best 1] [lindex $best 2]]
        puts [format "spares: island r%dc%d at (%.2f %.2f) um, %.0f um2 of free rows in its tile" \
            $row $column [expr {[lindex $best 1] / double($dbu)}] [expr {[lindex $best 2] / double($dbu)}] \
            [expr {$area / $dbu / $dbu}]]
    }
}

# ISLANDS
# Cells stand in two rows about the site and are legalized with the rest.
# Inputs go to tie nets of at most spare_tie_fanout pins, outputs stay open.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set created 0
foreach site $sites {
    lassign $site island site_x site_y
    set cells {}
    foreach {type cell count} $spare_mix($design) {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [odb::dbInst_create $block $master "spare_${island}_${type}_${n}"]
        }
    }

    set pins(low) {}
    set pins(high) {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} continue
            lappend pins([expr {[[$iterm getMTerm] getName] in $spare_high_pins ? "high" : "low"}]) $iterm
        }
    }
    foreach polarity {low high} cell {sg13g2_tielo sg13g2_tiehi} output {L_LO L_HI} {
        set master [[ord::get_db] findMaster $cell]
        set type [string map {sg13g2_ ""} $cell]
        for {set first 0; set n 0} {$first < [llength $pins($polarity)]} {incr first $spare_tie_fanout; incr n} {
            set tie [odb::dbInst_create $block $master "spare_${island}_${type}_${n}"]
            set net [odb::dbNet_create $block "spare_${island}_${polarity}_${n}"]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $pins($polarity) $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend cells $tie
        }
    }

    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set half [expr {$width / 2}]
    set x [expr {round($site_x - $half / 2.0)}]
    set y [expr {round($site_y - $row_height / 2.0)}]
    set placed 0
    foreach inst $cells {
        if {$placed >= $half && $y < $site_y} {
            set x [expr {round($site_x - $half / 2.0)}]
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        incr placed [[$inst getMaster] getWidth]
    }
    incr created [llength $cells]
}
puts "spares: [llength $sites] islands of [expr {$created / max(1, [llength $sites])}] cells, $created cells in all"

# PROTECTION
# Called once the islands are legalized, so that later repair neither resizes
# nor removes a spare gate or tie. Flops and the clock gate stay free,
# because the tree builder stops on a dont_touch register (ODB-0370).
proc protect_spares {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $::spare_pattern [$inst getName]]} continue
        if {[[$inst getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_slgcp_1}} continue
        $inst setDoNotTouch 1
        incr count
    }
    puts "spares: $count gates and ties set dont_touch"
}
