# INPUTS
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "FAIL  inputs       environment variable $name is not set"
        exit 2
    }
    return $default
}

set def_file [setting DEF]
set lef_files [setting LEFS]
set settings_files [setting SETTINGS]
set signoff_config [setting SIGNOFF_CONFIG]
set require_scan [setting REQUIRE_SCAN 0]
lassign [setting UTILIZATION_RANGE {57 67}] utilization_min utilization_max
set only_checks [setting CHECKS all]
foreach check $only_checks {
    if {$check ni {all utilization pin_side pin_order macros channels halos layers scan spares}} {
        puts "FAIL  inputs       unknown check $check in CHECKS"
        exit 2
    }
}

foreach file [concat $lef_files $settings_files [list $signoff_config $def_file]] {
    if {![file readable $file]} {
        puts "FAIL  inputs       cannot read $file"
        exit 2
    }
}
foreach lef $lef_files {
    if {[catch {read_lef $lef} message]} {
        puts "FAIL  inputs       $lef: $message"
        exit 2
    }
}
if {[catch {read_def $def_file} message] || [ord::get_db_block] eq "NULL"} {
    puts "FAIL  inputs       $def_file: $message"
    exit 2
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]

# PLAN FIGURES
switch $design {
    xta_channel {
        set level partition
        set top_layer Metal5
        set chain_ports {0 1 2 3}
        set chain_clocks {core_clk core_clk core_clk core_clk}
    }
    xta_top {
        set level top
        set top_layer TopMetal1
        set chain_ports {16 17 18 19}
        set chain_clocks {core_clk core_clk core_clk fab_clk}
        set partition_master xta_channel
        set channel_limit 40.0
    }
    default {
        puts "FAIL  inputs       design $design in $def_file is neither xta_channel nor xta_top"
        exit 2
    }
}
set chain_limit 1200
set edge_tolerance 20.0 ;# die margin and a row

# REPORTING
set failures 0
set open_items 0
proc report {status check figure} {
    global failures open_items
    if {$status eq "FAIL"} {
        incr failures
    } elseif {$status eq "OPEN"} {
        incr open_items
    }
    puts [format "%-4s  %-12s %s" $status $check $figure]
}

proc wanted {check} {
    expr {$::only_checks eq "all" || $check in $::only_checks}
}

proc verdict {ok} {
    expr {$ok ? "PASS" : "FAIL"}
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc box_um {box} {
    format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc first_few {items} {
    set text [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} {
        append text ", ..."
    }
    return $text
}

# GEOMETRY
proc rectangles_overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc grown {box margin} {
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Area of a union of a few rectangles, on the grid of their own edges.
proc union_area {rectangles} {
    set xs [lsort -integer -unique [concat {*}[lmap r $rectangles {list [lindex $r 0] [lindex $r 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap r $rectangles {list [lindex $r 1] [lindex $r 3]}]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys $j+1]
            foreach r $rectangles {
                if {[lindex $r 0] <= $x0 && $x1 <= [lindex $r 2] && [lindex $r 1] <= $y0 && $y1 <= [lindex $r 3]} {
                    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

proc clipped {rectangle box} {
    lassign $rectangle x0 y0 x1 y1
    set x0 [expr {max($x0, [$box xMin])}]
    set y0 [expr {max($y0, [$box yMin])}]
    set x1 [expr {min($x1, [$box xMax])}]
    set y1 [expr {min($y1, [$box yMax])}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    list $x0 $y0 $x1 $y1
}

# The side of a macro that holds its signal pins, found from the pin shapes
# as the instance transform places them. The pins must lie in a band along
# that side no deeper than a tenth of the macro.
proc pin_edge {inst} {
    set box [$inst getBBox]
    lassign {1e18 1e18 -1e18 -1e18} xl yl xh yh
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set xl [expr {min($xl, [$pin xMin])}]
        set yl [expr {min($yl, [$pin yMin])}]
        set xh [expr {max($xh, [$pin xMax])}]
        set yh [expr {max($yh, [$pin yMax])}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set depth(west) [expr {($xh - [$box xMin]) / double($width)}]
    set depth(east) [expr {([$box xMax] - $xl) / double($width)}]
    set depth(south) [expr {($yh - [$box yMin]) / double($height)}]
    set depth(north) [expr {([$box yMax] - $yl) / double($height)}]
    set side [lindex [lsort -real -stride 2 -index 1 [array get depth]] 0]
    if {$depth($side) > 0.1} {
        return none
    }
    return $side
}

# INSTANCES
set macros {}
set cells {}
set cell_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
    }
}

proc macros_of {pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc cells_in {rectangle} {
    set found {}
    foreach inst $::cells {
        if {[rectangles_overlap [box_list [$inst getBBox]] $rectangle]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# FLOW SETTINGS
proc settings_matches {pattern} {
    set found {}
    foreach file $::settings_files {
        set handle [open $file]
        set text [read $handle]
        close $handle
        foreach line [split $text "\n"] {
            if {[regexp {^\s*#} $line]} continue
            foreach {match value} [regexp -all -inline -- $pattern $line] {
                lappend found [list [file tail $file] $value]
            }
        }
    }
    return $found
}

puts "check_floorplan $design ($level) on $def_file"

# UTILIZATION
# The free area is the core less every macro grown by its halo, not the area
# of the rows, so the figure does not depend on how the flow cuts its rows.
set halo_values [lsort -unique -real [lmap match [concat \
    [settings_matches {^\s*set\s+halo\s+([0-9.]+)}] \
    [settings_matches {MACRO_HALO\s*[:?]?=\s*([0-9.]+)}]] {lindex $match 1}]]
if {[wanted utilization]} {
    if {[catch {
        if {[llength $halo_values] != 1} {
            error "expected one macro halo in the flow settings, found [llength $halo_values] ($halo_values)"
        }
        set halo [expr {round($halo_values * $dbu)}]
        set keepouts {}
        foreach inst $macros {
            set rectangle [clipped [grown [$inst getBBox] $halo] $core]
            if {[llength $rectangle]} {
                lappend keepouts $rectangle
            }
        }
        set keepout_area [expr {[union_area $keepouts] / double($dbu) / $dbu}]
        set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
        set free_area [expr {$core_area - $keepout_area}]
        if {$free_area <= 0} {
            error "no core area outside the macros"
        }
        set utilization [expr {100.0 * $cell_area / $free_area}]
        report [verdict [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}]] utilization \
            [format "%.1f%% (cells %.0f um2 over core %.0f um2 less %.0f um2 of macros and %.1f um halos; band %s to %s%%)" \
                $utilization $cell_area $core_area $keepout_area [um $halo] $utilization_min $utilization_max]
    } message]} {
        report FAIL utilization $message
    }
}

# PIN SIDE
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports $bterm
    }
}

proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
        error "port [$bterm getName] has no placed pin"
    }
    return [[lindex $pins 0] getBBox]
}

proc pin_x {bterm} {
    set box [pin_box $bterm]
    expr {([$box xMin] + [$box xMax]) / 2}
}

if {[wanted pin_side]} {
    if {[catch {
        set off_edge {}
        foreach bterm $ports {
            foreach bpin [$bterm getBPins] {
                if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
                    lappend off_edge "[$bterm getName] (unplaced)"
                    continue
                }
                set box [$bpin getBBox]
                if {[$box yMin] != [$die yMin] || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
                    lappend off_edge "[$bterm getName] at [box_um $box]"
                }
            }
        }
        if {[llength $ports] == 0} {
            error "the design has no signal ports"
        }
        set on_edge [expr {[llength $ports] - [llength $off_edge]}]
        set figure "$on_edge of [llength $ports] ports on the south edge"
        if {[llength $off_edge]} {
            append figure "; off it: [first_few $off_edge]"
        }
        report [verdict [expr {[llength $off_edge] == 0}]] pin_side $figure
    } message]} {
        report FAIL pin_side $message
    }
}

# PARTITIONS AT THE TOP
if {$level eq "top"} {
    set partitions {}
    foreach inst [macros_of $partition_master] {
        if {[regexp {u_channel(\d+)} [$inst getName] -> index]} {
            set partition($index) $inst
        }
        lappend partitions $inst
    }
    set top_srams [macros_of RM_IHPSG13_*]
}

# PIN ORDER
# Each converter pair stands under its own partition, and the clock, pulse,
# stream and test ports stand between pair 1 and pair 2.
if {$level eq "top" && [wanted pin_order]} {
    if {[catch {
        if {[lsort [array names partition]] ne {0 1 2 3}} {
            error "expected partitions u_channel0 to u_channel3, found [lmap inst $partitions {$inst getName}]"
        }
        foreach index {0 1 2 3} {
            set pair($index) {}
        }
        set converter {}
        set fabric {}
        set test {}
        set other {}
        foreach bterm $ports {
            set name [$bterm getName]
            if {[regexp {^adc_pair(\d)\[(\d+)\]$} $name -> index bit] && $index < 4} {
                lappend pair($index) [list $bterm $bit]
            } elseif {[regexp {^(core_clk|core_rst_n|pulse_.*)$} $name]} {
                lappend converter $bterm
            } elseif {[regexp {^(fab_clk|fab_rst_n|cmd_.*|res_.*)$} $name]} {
                lappend fabric $bterm
            } elseif {[regexp {^scan_} $name]} {
                lappend test $bterm
            } else {
                lappend other $name
            }
        }

        set misplaced {}
        set worst_offset 0.0
        foreach index {0 1 2 3} {
            set inst $partition($index)
            set span [$inst getBBox]
            if {[llength $pair($index)] != 48} {
                lappend misplaced "adc_pair$index has [llength $pair($index)] of 48 pins"
            }
            set pair_low($index) 1e18
            set pair_high($index) -1e18
            foreach entry $pair($index) {
                lassign $entry bterm bit
                set x [pin_x $bterm]
                set pair_low($index) [expr {min($pair_low($index), $x)}]
                set pair_high($index) [expr {max($pair_high($index), $x)}]
                if {$x < [$span xMin] || $x > [$span xMax]} {
                    lappend misplaced "[$bterm getName] at x = [format %.2f [um $x]] outside [$inst getName]"
                }
                set iterm [$inst findITerm "adc_data\[$bit\]"]
                if {$iterm eq "NULL"} {
                    error "[$inst getName] has no pin adc_data\[$bit\]"
                }
                set target [$iterm getBBox]
                set offset [um [expr {abs($x - ([$target xMin] + [$target xMax]) / 2)}]]
                set worst_offset [expr {max($worst_offset, $offset)}]
            }
        }
        set figure [format "adc_pair0 to 3 under their partitions, worst offset from the matching adc_data pin %.2f um" $worst_offset]
        if {[llength $misplaced]} {
            set figure "[llength $misplaced] misplaced: [first_few $misplaced]"
        }
        report [verdict [expr {[llength $misplaced] == 0}]] pin_order $figure

        set middle_low $pair_high(1)
        set middle_high $pair_low(2)
        set misplaced {}
        foreach group {converter fabric test} {
            if {[llength [set $group]] == 0} {
                lappend misplaced "no $group ports"
                continue
            }
            set xs [lmap bterm [set $group] {pin_x $bterm}]
            set first($group) [tcl::mathfunc::min {*}$xs]
            set last($group) [tcl::mathfunc::max {*}$xs]
            foreach bterm [set $group] x $xs {
                if {$x <= $middle_low || $x >= $middle_high} {
                    lappend misplaced "[$bterm getName] at x = [format %.2f [um $x]]"
                }
            }
        }
        if {[llength $other]} {
            lappend misplaced "ports in no group: [first_few $other]"
        }
        if {[llength $misplaced] == 0} {
            if {$last(converter) >= $first(fabric)} {
                lappend misplaced "converter ports reach x = [format %.2f [um $last(converter)]], past the first fabric port at [format %.2f [um $first(fabric)]]"
            }
            foreach group {converter fabric} {
                if {$first(test) < $last($group) && $last(test) > $first($group)} {
                    lappend misplaced "test ports are mixed into the $group ports"
                }
            }
        }
        set figure [format "%d converter, %d fabric and %d test ports between x = %.2f and %.2f um, converter then fabric" \
            [llength $converter] [llength $fabric] [llength $test] [um $middle_low] [um $middle_high]]
        if {[llength $misplaced]} {
            set figure "[llength $misplaced] misplaced: [first_few $misplaced]"
        }
        report [verdict [expr {[llength $misplaced] == 0}]] pin_order $figure
    } message]} {
        report FAIL pin_order $message
    }
}

# MACROS IN THE PARTITION
# West banks turn their pins east and east banks west, towards the spine,
# and the twiddle table stands in the south-west corner with its pins north.
if {$level eq "partition" && [wanted macros]} {
    if {[catch {
        set banks [macros_of RM_IHPSG13_2P_512x32_*]
        set tables [macros_of RM_IHPSG13_1P_256x32_*]
        if {[llength $banks] != 4 || [llength $tables] != 1} {
            error "expected four banks and one twiddle table, found [llength $banks] and [llength $tables]"
        }
        set spine [expr {([$die xMin] + [$die xMax]) / 2}]
        foreach inst $banks {
            set box [$inst getBBox]
            set west [expr {([$box xMin] + [$box xMax]) / 2 < $spine}]
            set expected [expr {$west ? "east" : "west"}]
            set edge [pin_edge $inst]
            set ok [expr {$edge eq $expected}]
            set column [expr {$west ? "west" : "east"}]
            if {[regexp {u_bank(\d)} [$inst getName] -> index]} {
                set planned [expr {$index < 2 ? "west" : "east"}]
                if {$planned ne $column} {
                    set ok 0
                    set column "$column, planned $planned"
                }
            }
            report [verdict $ok] macros "[$inst getName] [$inst getOrient] in the $column column, pins face $edge (spine needs $expected)"
        }

        set inst [lindex $tables 0]
        set box [$inst getBBox]
        set edge [pin_edge $inst]
        set dx [um [expr {[$box xMin] - [$die xMin]}]]
        set dy [um [expr {[$box yMin] - [$die yMin]}]]
        set ok [expr {$edge eq "north" && $dx <= $edge_tolerance && $dy <= $edge_tolerance}]
        report [verdict $ok] macros [format "%s %s %.2f um from the west and %.2f um from the south die edge (at most %.0f), pins face %s (needs north)" \
            [$inst getName] [$inst getOrient] $dx $dy $edge_tolerance $edge]
    } message]} {
        report FAIL macros $message
    }
}

# MACROS AT THE TOP
# Four unmirrored partitions along the north edge, and the top's SRAMs
# unrotated in the strip south of them, clear of the converter corridors.
if {$level eq "top" && [wanted macros]} {
    if {[catch {
        if {[lsort [array names partition]] ne {0 1 2 3}} {
            error "expected partitions u_channel0 to u_channel3, found [lmap inst $partitions {$inst getName}]"
        }
        set problems {}
        set row_y [[$partition(0) getBBox] yMin]
        set previous_x -1e18
        foreach index {0 1 2 3} {
            set inst $partition($index)
            set box [$inst getBBox]
            if {[$inst getOrient] ne "R0"} {
                lappend problems "[$inst getName] is [$inst getOrient]"
            }
            if {[$box yMin] != $row_y} {
                lappend problems "[$inst getName] at y = [format %.2f [um [$box yMin]]], not in the row at [format %.2f [um $row_y]]"
            }
            if {[um [expr {[$die yMax] - [$box yMax]}]] > $edge_tolerance} {
                lappend problems "[$inst getName] ends [format %.2f [um [expr {[$die yMax] - [$box yMax]}]]] um below the die's north edge"
            }
            if {[$box xMin] <= $previous_x} {
                lappend problems "[$inst getName] is not east of its neighbour"
            }
            set previous_x [$box xMin]
        }
        set figure "u_channel0 to 3 R0 in one row at y = [format %.2f [um $row_y]] um along the north edge"
        if {[llength $problems]} {
            set figure [first_few $problems]
        }
        report [verdict [expr {[llength $problems] == 0}]] macros $figure

        foreach index {0 1 2 3} {
            set xs {}
            foreach bterm $ports {
                if {[string match "adc_pair$index\\\[*" [$bterm getName]]} {
                    lappend xs [pin_x $bterm]
                }
            }
            if {![llength $xs]} {
                error "no adc_pair$index ports"
            }
            set corridor($index) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
        }

        set problems {}
        set south [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
        foreach inst $top_srams {
            set box [$inst getBBox]
            if {[$inst getOrient] ni {R0 MX MY R180}} {
                lappend problems "[$inst getName] is turned ([$inst getOrient])"
            }
            if {[$box yMax] > $south} {
                lappend problems "[$inst getName] reaches above the strip"
            }
            foreach index {0 1 2 3} {
                lassign $corridor($index) low high
                if {[$box xMin] < $high && [$box xMax] > $low} {
                    lappend problems "[$inst getName] stands in the corridor of adc_pair$index ([format %.2f [um $low]] to [format %.2f [um $high]] um)"
                }
            }
        }
        if {[llength $top_srams] != 4} {
            lappend problems "expected four SRAMs, found [llength $top_srams]"
        }
        set figure "[llength $top_srams] SRAMs unrotated in the strip, none in a converter corridor"
        if {[llength $problems]} {
            set figure [first_few $problems]
        }
        report [verdict [expr {[llength $problems] == 0}]] macros $figure
    } message]} {
        report FAIL macros $message
    }
}

# CHANNELS BETWEEN PARTITIONS
if {$level eq "top" && [wanted channels]} {
    if {[catch {
        if {[lsort [array names partition]] ne {0 1 2 3}} {
            error "expected partitions u_channel0 to u_channel3"
        }
        set widths {}
        set crowded {}
        set too_wide 0
        foreach west {0 1 2} {
            set east [expr {$west + 1}]
            set a [$partition($west) getBBox]
            set b [$partition($east) getBBox]
            set width [um [expr {[$b xMin] - [$a xMax]}]]
            lappend widths [format %.2f $width]
            if {$width <= 0 || $width > $channel_limit} {
                set too_wide 1
            }
            set rectangle [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
            if {[lindex $rectangle 0] < [lindex $rectangle 2]} {
                lappend crowded {*}[cells_in $rectangle]
            }
        }
        if {[llength $unplaced]} {
            error "[llength $unplaced] standard cells are not placed, so channels cannot be judged"
        }
        set figure "widths [join $widths {, }] um (at most $channel_limit), [llength $crowded] cells in them"
        if {[llength $crowded]} {
            append figure ": [first_few $crowded]"
        }
        report [verdict [expr {!$too_wide && [llength $crowded] == 0}]] channels $figure
    } message]} {
        report FAIL channels $message
    }
}

# HALOS
if {[wanted halos]} {
    if {[catch {
        if {[llength $halo_values] != 1} {
            error "expected one macro halo in the flow settings, found [llength $halo_values] ($halo_values)"
        }
        if {[llength $unplaced]} {
            error "[llength $unplaced] standard cells are not placed, so halos cannot be judged"
        }
        if {[llength $macros] == 0} {
            error "the design has no macros"
        }
        set halo [expr {round($halo_values * $dbu)}]
        set keepouts [lmap inst $macros {grown [$inst getBBox] $halo}]
        set intruders {}
        foreach inst $cells {
            set box [box_list [$inst getBBox]]
            foreach keepout $keepouts macro $macros {
                if {[rectangles_overlap $box $keepout]} {
                    lappend intruders "[$inst getName] by [$macro getName]"
                    break
                }
            }
        }
        set figure "[llength $intruders] cells within [um $halo] um of [llength $macros] macros"
        if {[llength $intruders]} {
            append figure ": [first_few $intruders]"
        }
        report [verdict [expr {[llength $intruders] == 0}]] halos $figure
    } message]} {
        report FAIL halos $message
    }
}

# ROUTING LAYERS
# Every layer limit in the flow settings must stop at the plan's top signal
# layer. Wires of the routed layout are held to the same layer by the
# sign-off configuration's own top_layer.
if {[wanted layers]} {
    if {[catch {
        set limits [concat \
            [settings_matches {set_routing_layers\s.*-signal\s+\S+-([^\s$]+)}] \
            [settings_matches {set_routing_layers\s.*-clock\s+\S+-([^\s$]+)}] \
            [settings_matches {MAX_ROUTING_LAYER\s*[:?]?=\s*([^\s$]+)}] \
            [settings_matches {-top_routing_layer\s+([^\s$]+)}]]
        if {[llength $limits] == 0} {
            error "no routing layer limit found in $settings_files"
        }
        set wrong [lsearch -all -inline -not -index 1 $limits $top_layer]

        set signoff_layer none
        set configs [list $signoff_config]
        while {[llength $configs]} {
            set config [lindex $configs 0]
            set configs [lrange $configs 1 end]
            set handle [open $config]
            set text [read $handle]
            close $handle
            if {[regexp {\[routing\]\s*\n([^\[]*)} $text -> section]} {
                regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} $section -> signoff_layer
            }
            foreach {match included} [regexp -all -inline -line {^\s*include\s*=\s*"([^"]+)"} $text] {
                lappend configs $included
            }
        }
        if {$signoff_layer ne $top_layer} {
            lappend wrong [list [file tail $signoff_config] "top_layer $signoff_layer"]
        }
        set figure "flow settings ([llength $limits] limits) and sign-off's top_layer all stop at $top_layer"
        if {[llength $wrong]} {
            set figure "against $top_layer: [first_few [lmap entry $wrong {join $entry { gives }}]]"
        }
        report [verdict [expr {[llength $wrong] == 0}]] layers $figure
    } message]} {
        report FAIL layers $message
    }
}

# SCAN TRACING
# A cell with one signal input and one signal output and no clock passes a
# scan or clock path through (buffers, inverters, delay cells).
proc pass_through {master} {
    global pass_through_cache
    set name [$master getName]
    if {![info exists pass_through_cache($name)]} {
        set inputs 0
        set outputs 0
        set clocked 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getName] in {CLK GCLK}} {
                set clocked 1
            }
            switch [$mterm getIoType] {
                INPUT {incr inputs}
                OUTPUT {incr outputs}
            }
        }
        set pass_through_cache($name) [expr {![$master isBlock] && !$clocked && $inputs == 1 && $outputs == 1}]
    }
    return $pass_through_cache($name)
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# The scan stages that a net reaches through pass-through cells: scan inputs
# of flops, scan output ports and the scan inputs of partitions.
proc scan_targets {net} {
    set targets {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend targets [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                if {[string match scan_in* [$mterm getName]]} {
                    lappend targets [list partition "[$inst getName]/[$mterm getName]"]
                }
            } elseif {[$mterm getName] eq "SCD"} {
                lappend targets [list flop $inst]
            } elseif {$depth < 8 && [pass_through $master]} {
                foreach next [output_nets $inst] {
                    lappend queue [list $next [expr {$depth + 1}]]
                }
            }
        }
    }
    return $targets
}

proc clock_counts {clocks} {
    set counts {}
    foreach clock $clocks {
        dict incr counts $clock
    }
    join [lmap {clock count} $counts {format "%d %s" $count $clock}] ", "
}

proc stage_names {targets} {
    if {![llength $targets]} {
        return nothing
    }
    join [lmap target $targets {
        lassign $target kind item
        expr {$kind eq "flop" ? [$item getName] : $item}
    }] ", "
}

# The driver of a net, seen back through pass-through cells.
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        if {![pass_through [$inst getMaster]]} {
            return [list cell $inst]
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return [list none [$inst getName]]
        }
    }
    return [list none [$net getName]]
}

# The clock port of a flop, traced back through buffers and clock gates.
proc clock_of {inst} {
    global clock_cache
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return none
    }
    set visited {}
    while {1} {
        set name [$net getName]
        if {[info exists clock_cache($name)]} {
            set clock $clock_cache($name)
            break
        }
        lappend visited $name
        lassign [source_of $net] kind item
        if {$kind eq "port"} {
            set clock $item
            break
        }
        if {$kind ne "cell"} {
            set clock none
            break
        }
        set gate [$item findITerm CLK]
        if {$gate eq "NULL" || [$gate getNet] eq "NULL" || [llength $visited] > 64} {
            set clock "[[$item getMaster] getName] [$item getName]"
            break
        }
        set net [$gate getNet]
    }
    foreach name $visited {
        set clock_cache($name) $clock
    }
    return $clock
}

# A synchronizer's first stage is the register named meta in the
# synchronizer wrappers, or any flop whose data comes from a flop of
# another clock.
proc first_stage {inst} {
    if {[regexp {(^|[./])meta(\[|\$|_reg|$)} [$inst getName]]} {
        return 1
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return 0
    }
    lassign [source_of [$data getNet]] kind item
    if {$kind ne "cell" || [$item findITerm CLK] eq "NULL"} {
        return 0
    }
    expr {[clock_of $item] ne [clock_of $inst]}
}

# SCAN CHAINS
if {[wanted scan]} {
    if {[catch {
        set scan_flops 0
        set spare_flops 0
        foreach inst $cells {
            if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
                if {[string match spare_* [$inst getName]]} {
                    incr spare_flops
                } else {
                    incr scan_flops
                }
            }
        }
        set stitched 0
        foreach index $chain_ports {
            set bterm [$block findBTerm "scan_in\[$index\]"]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                foreach target [scan_targets [$bterm getNet]] {
                    if {[lindex $target 0] eq "flop"} {
                        set stitched 1
                    }
                }
            }
        }

        if {!$stitched} {
            set figure "chains not yet stitched ($scan_flops scan flops, no scan_in port reaches one)"
            if {$require_scan} {
                report FAIL scan "$figure; REQUIRE_SCAN is set"
            } else {
                report OPEN scan "$figure; REQUIRE_SCAN=1 makes this a failure"
            }
        } else {
            set counted {}
            set chained 0
            set found_clocks {}
            foreach index $chain_ports {
                set problems {}
                set bterm [$block findBTerm "scan_in\[$index\]"]
                if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                    report FAIL scan "chain $index: no port scan_in\[$index\] or it drives nothing"
                    continue
                }
                set chain {}
                set visited {}
                set targets [scan_targets [$bterm getNet]]
                set end ""
                while {1} {
                    if {[llength $targets] != 1} {
                        set where [expr {[llength $chain] ? "after [[lindex $chain end] getName]" : "at scan_in\[$index\]"}]
                        lappend problems "[expr {[llength $targets] ? "branches to [llength $targets] stages" : "breaks"}] $where"
                        break
                    }
                    lassign [lindex $targets 0] kind item
                    if {$kind ne "flop"} {
                        set end $item
                        break
                    }
                    if {[dict exists $visited [$item getName]]} {
                        lappend problems "loops at [$item getName]"
                        break
                    }
                    dict set visited [$item getName] 1
                    lappend chain $item
                    set targets {}
                    foreach net [output_nets $item] {
                        lappend targets {*}[scan_targets $net]
                    }
                }
                if {[llength $end] && $end ne "scan_out\[$index\]"} {
                    lappend problems "ends on $end instead of scan_out\[$index\]"
                }
                if {[llength $chain] >= $chain_limit} {
                    lappend problems "[llength $chain] flops, at least $chain_limit"
                }
                set clocks {}
                foreach inst $chain {
                    dict incr clocks [clock_of $inst]
                }
                if {[dict size $clocks] > 1} {
                    lappend problems "mixes clocks [join [lmap {clock count} $clocks {format "%s (%d)" $clock $count}] {, }]"
                }
                set clock [lindex [dict keys $clocks] 0]
                lappend found_clocks $clock
                if {[llength $chain] && [first_stage [lindex $chain end]]} {
                    lappend problems "ends on the synchronizer stage [[lindex $chain end] getName]"
                }
                incr chained [llength $chain]
                set figure "chain $index: [llength $chain] flops on $clock, scan_in\[$index\] to [expr {$end eq "" ? "nowhere" : $end}]"
                if {[llength $problems]} {
                    append figure "; [join $problems {; }]"
                }
                report [verdict [expr {[llength $problems] == 0}]] scan $figure
            }
            set ok [expr {$chained == $scan_flops && [lsort $found_clocks] eq [lsort $chain_clocks]}]
            report [verdict $ok] scan "$chained of $scan_flops scan flops on the chains, $spare_flops spare flops left off by name; chains by clock [clock_counts $found_clocks] (planned [clock_counts $chain_clocks])"
        }

        # Partition chains pass through the top on scan_in[4i+j].
        if {$level eq "top"} {
            set problems {}
            foreach index {0 1 2 3} {
                foreach bit {0 1 2 3} {
                    set port [expr {4 * $index + $bit}]
                    set inst $partition($index)
                    set bterm [$block findBTerm "scan_in\[$port\]"]
                    set targets {}
                    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                        set targets [scan_targets [$bterm getNet]]
                    }
                    if {$targets ne [list [list partition "[$inst getName]/scan_in\[$bit\]"]]} {
                        lappend problems "scan_in\[$port\] reaches [stage_names $targets]"
                    }
                    set iterm [$inst findITerm "scan_out\[$bit\]"]
                    set targets {}
                    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                        set targets [scan_targets [$iterm getNet]]
                    }
                    if {$targets ne [list [list port "scan_out\[$port\]"]]} {
                        lappend problems "[$inst getName]/scan_out\[$bit\] reaches [stage_names $targets]"
                    }
                }
            }
            set figure "scan_in\[15:0\] and scan_out\[15:0\] reach u_channel0 to 3"
            if {[llength $problems]} {
                set figure "[llength $problems] wrong: [first_few $problems]"
            }
            report [verdict [expr {[llength $problems] == 0}]] scan $figure
        }
    } message]} {
        report FAIL scan $message
    }
}

# SPARE CELLS
# Every island holds the level's whole mix and its ties. Each input of a
# spare is on a tie net of its own island and each output is open, so the
# flops and clock gates stand off the chains and the clock trees. Every
# other standard cell lies within reach of the centre of an island.
proc input_pins {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT" ? $iterm : [continue]}
    }
}

proc output_pins {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}
    }
}

if {[wanted spares]} {
    if {[catch {
        source flow/spare_mix.tcl
        if {![info exists spare_mix($design)]} {
            error "no island mix for $design in flow/spare_mix.tcl"
        }

        # Expected cells of one island, ties included.
        set expected {}
        set low_pins 0
        set high_pins 0
        foreach {type cell count} $spare_mix($design) {
            dict set expected $type [list $cell $count]
            set master [[ord::get_db] findMaster $cell]
            if {$master eq "NULL"} {
                error "no cell $cell in the LEFs"
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] in $spare_high_pins} {
                    incr high_pins $count
                } else {
                    incr low_pins $count
                }
            }
        }
        dict set expected tielo [list sg13g2_tielo [expr {($low_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]]
        dict set expected tiehi [list sg13g2_tiehi [expr {($high_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]]

        set islands {}
        set others {}
        foreach inst $cells {
            if {[regexp $spare_pattern [$inst getName]]} {
                regexp $spare_pattern [$inst getName] -> island type
                dict lappend islands $island [list $inst $type]
            } elseif {[string match spare_* [$inst getName]]} {
                error "[$inst getName] is named as a spare but not as spare_<island>_<type>_<n>"
            } else {
                lappend others $inst
            }
        }
        if {[dict size $islands] == 0} {
            error "no spare cells (spare_<island>_<type>_<n>) in $def_file"
        }

        set problems {}
        set spare_count 0
        dict for {island members} $islands {
            set counts {}
            foreach member $members {
                lassign $member inst type
                incr spare_count
                if {![dict exists $expected $type]} {
                    lappend problems "[$inst getName] is of no type in the mix"
                    continue
                }
                dict incr counts $type
                set cell [lindex [dict get $expected $type] 0]
                if {[[$inst getMaster] getName] ne $cell} {
                    lappend problems "[$inst getName] is [[$inst getMaster] getName], not $cell"
                }
                if {$type in {tielo tiehi}} {
                    foreach iterm [output_pins $inst] {
                        set net [$iterm getNet]
                        if {$net eq "NULL"} continue
                        set loads [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : $other}}]
                        if {[llength $loads] > $spare_tie_fanout || [llength [$net getBTerms]]} {
                            lappend problems "[$inst getName] drives [llength $loads] pins and [llength [$net getBTerms]] ports"
                        }
                        foreach load $loads {
                            if {![string match "spare_${island}_*" [[$load getInst] getName]]} {
                                lappend problems "[$inst getName] drives [[$load getInst] getName]"
                            }
                        }
                    }
                    continue
                }
                foreach iterm [input_pins $inst] {
                    set pin [[$iterm getMTerm] getName]
                    set tie [expr {$pin in $spare_high_pins ? "tiehi" : "tielo"}]
                    set net [$iterm getNet]
                    set driver ""
                    if {$net ne "NULL"} {
                        foreach other [$net getITerms] {
                            if {[$other isOutputSignal]} {
                                set driver [[$other getInst] getName]
                            }
                        }
                    }
                    if {![string match "spare_${island}_${tie}_*" $driver]} {
                        lappend problems "[$inst getName]/$pin is not tied by a $tie of $island ([expr {$driver eq "" ? "undriven" : "driven by $driver"}])"
                    }
                }
                foreach iterm [output_pins $inst] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
                    }
                }
            }
            dict for {type entry} $expected {
                lassign $entry cell count
                set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
                if {$found != $count} {
                    lappend problems "$island holds $found $type of $count"
                }
            }
        }
        set island_cells [tcl::mathop::+ {*}[lmap {type entry} $expected {lindex $entry 1}]]
        set figure "[dict size $islands] islands, $spare_count spare cells ($island_cells an island with ties); inputs tied within the island, outputs open, so flops and gates stand off the chains and trees"
        if {[llength $problems]} {
            set figure "[llength $problems] faults: [first_few $problems]"
        }
        report [verdict [expr {[llength $problems] == 0}]] spares $figure

        # Reach of the islands
        set centres {}
        dict for {island members} $islands {
            set sum_x 0.0
            set sum_y 0.0
            foreach member $members {
                set box [[lindex $member 0] getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            }
            lappend centres [list $island [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        }
        set reach [expr {$spare_reach * $dbu}]
        set far {}
        set worst 0.0
        set worst_cell ""
        foreach inst $others {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set nearest 1e18
            foreach centre $centres {
                set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_cell [$inst getName]
            }
            if {$nearest > $reach} {
                lappend far [format "%s at %.1f um" [$inst getName] [um $nearest]]
            }
        }
        set figure [format "%d standard cells within %.1f um of an island centre (limit %.0f um, farthest %s)" \
            [llength $others] [um $worst] $spare_reach $worst_cell]
        if {[llength $far]} {
            set figure "[llength $far] cells farther than $spare_reach um from every island: [first_few $far]"
        }
        report [verdict [expr {[llength $far] == 0}]] spares $figure
    } message]} {
        report FAIL spares $message
    }
}

# VERDICT
puts "check_floorplan $design: [expr {$failures ? "FAIL" : "PASS"}] ($failures failed, $open_items open)"
exit [expr {$failures ? 1 : 0}]
