set out $::env(IR_OUT)
foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# MACRO OUTLINES
set outlines [open $out/macros.csv w]
puts $outlines "name,x0,y0,x1,y1"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $outlines [format "%s,%.3f,%.3f,%.3f,%.3f" [string map {\\ {}} [$inst getName]] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $outlines

# INSTANCE POWER
# Every cell and macro takes its power in the full-load window from the flat
# analysis. The names there carry no escapes, and those of the layout do.
set powers [dict create]
set table [open $::env(IR_POWER)]
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name watts
    dict set powers $name $watts
}
close $table
set scene [sta::cmd_scene]
set matched 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
        set watts [dict get $powers $name]
        psm::set_inst_power $inst $scene $watts
        incr matched
        set total [expr {$total + $watts}]
    }
}
puts [format "power %d of %d instances, %.3f mW" $matched [dict size $powers] [expr {$total * 1000}]]
if {$matched < [dict size $powers]} {
    puts "ERROR: [expr {[dict size $powers] - $matched}] instances with power are not in the layout"
    exit 1
}

# SUPPLIES
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# FEED POINTS
# The solver feeds a rail over its pins. With feed points given, those pins
# become plain wires, and one pin holds a source at each point. The solver drops a source that covers no node
# of its grid, and a strap has nodes only at its vias, so each source reaches
# along its strap to the nearest via.
foreach {rail points} $::env(IR_SOURCES) {
    if {[llength $points] == 0} {
        continue
    }
    set net [$block findNet $rail]
    set vias {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} {
                continue
            }
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                lappend vias [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    set half [expr {round($::env(IR_SOURCE_SIZE) * $dbu / 2)}]
    foreach {layer x y} $points {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set nearest ""
        foreach {via_x via_y} $vias {
            if {abs($via_y - $y) <= $half && ($nearest eq "" || abs($via_x - $x) < abs($nearest - $x))} {
                set nearest $via_x
            }
        }
        if {$nearest eq ""} {
            puts "ERROR: feed point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] of $rail lies on no strap with a via"
            exit 1
        }
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {min($x, $nearest) - $half}] [expr {$y - $half}] \
            [expr {max($x, $nearest) + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    puts "feed $rail [expr {[llength $points] / 3}] points"
}

# ANALYSIS
foreach rail {VDD VSS} {
    analyze_power_grid -net $rail -voltage_file $out/$rail.voltage.csv
}
puts "IR DONE"
