foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set case $::env(CASE)

proc macro_of {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

# Keeps the lower-left corner of the instance where it was.
proc turn {inst orient} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

proc standard_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            lappend found $inst
        }
    }
    return $found
}

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    [lindex [$bterm getBPins] 0] getBBox
}

# Moves the lower-left corner of a port's pin.
proc move_pin {name x y} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
    $bpin setPlacementStatus PLACED
}

proc move_inst {inst x y} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

# SCAN STITCHING
# Every flop but the spares becomes its scan twin where it stands, unless the
# flow has done so already, and the flops are taken row by row into chains of
# the given lengths. Chains that the flow made are replaced.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_s?dfrbpq_\d$} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc stitch {lengths} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped {}
    foreach inst [scan_flops] {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        if {[regexp {^sg13g2_dfrbpq_(\d)$} [[$inst getMaster] getName] -> drive]} {
            set name [$inst getName]
            set orient [$inst getOrient]
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_$drive] $name]
            foreach {pin net} $nets {
                [$inst findITerm $pin] connect $net
            }
            [$inst findITerm SCE] connect $scan_enable
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        [$inst findITerm SCD] disconnect
        lappend swapped [list $y $x $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $swapped]] {lindex $entry 2}]

    set start 0
    set index 0
    foreach length $lengths {
        set input [$block findBTerm "scan_in\[$index\]"]
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_in"]
            $input connect $net
        }
        foreach inst [lrange $ordered $start [expr {$start + $length - 1}]] {
            [$inst findITerm SCD] connect $net
            set net [[$inst findITerm Q] getNet]
        }
        set output [$block findBTerm "scan_out\[$index\]"]
        $output disconnect
        $output connect $net
        incr start $length
        incr index
    }
    return $ordered
}

switch $case {
    pin_north {
        set box [pin_box "adc_data\[0\]"]
        move_pin "adc_data\[0\]" [$box xMin] [expr {[$die yMax] - [$box dy]}]
    }
    bank_flipped {
        turn [macro_of u_bank1*] R270
    }
    twiddle_turned {
        turn [macro_of u_twiddle*] R0
    }
    cell_in_halo {
        set bank [macro_of u_bank2*]
        set box [$bank getBBox]
        set cell [lindex [standard_cells] 0]
        $cell setLocation [expr {[$box xMin] - [[$cell getMaster] getWidth] - round(1.0 * $dbu)}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    sparse {
        set index 0
        foreach inst [standard_cells] {
            if {[incr index] % 2} {
                odb::dbInst_destroy $inst
            }
        }
    }
    scan_unstitched {
        for {set index 0} {$index < 4} {incr index} {
            [$block findBTerm "scan_in\[$index\]"] disconnect
        }
    }
    scan_balanced -
    scan_long -
    scan_crossed -
    scan_synchronizer {
        set count [llength [scan_flops]]
        set share [expr {$count / 4}]
        if {$case eq "scan_long"} {
            set lengths [list 1250 $share $share [expr {$count - 1250 - 2 * $share}]]
        } else {
            set lengths [list $share $share $share [expr {$count - 3 * $share}]]
        }
        set ordered [stitch $lengths]
        if {$case eq "scan_crossed"} {
            set first [$block findBTerm "scan_out\[1\]"]
            set second [$block findBTerm "scan_out\[2\]"]
            set first_net [$first getNet]
            set second_net [$second getNet]
            $first disconnect
            $second disconnect
            $first connect $second_net
            $second connect $first_net
        }
        if {$case eq "scan_synchronizer"} {
            set last [lindex $ordered [expr {2 * $share - 1}]]
            $last rename "u_ctrl.u_arm_sync.meta"
        }
    }
    unloaded_inverter {
        foreach inst [standard_cells] {
            if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} break
        }
        set copy [odb::dbInst_create $block [$inst getMaster] unloaded_case]
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect [odb::dbNet_create $block unloaded_case_y]
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
    spare_island_removed {
        # The corner island of the spine leaves cells about 260 um from the next.
        foreach inst [$block getInsts] {
            if {[string match spare_r8c0_* [$inst getName]]} {
                odb::dbInst_destroy $inst
            }
        }
    }
    spare_cell_removed {
        odb::dbInst_destroy [$block findInst spare_r4c1_mux2_0]
    }
    spare_input_cut {
        [[$block findInst spare_r4c1_nand2_1] findITerm B] disconnect
    }
    top_pair_misplaced {
        set box [[macro_of u_channel1*] getBBox]
        move_pin "adc_pair0\[0\]" [expr {([$box xMin] + [$box xMax]) / 2}] [[pin_box "adc_pair0\[0\]"] yMin]
    }
    top_middle_order {
        set clock [pin_box core_clk]
        set ready [pin_box res_ready]
        set clock_x [$clock xMin]
        set ready_x [$ready xMin]
        move_pin core_clk $ready_x [$clock yMin]
        move_pin res_ready $clock_x [$clock yMin]
    }
    top_partition_mirrored {
        turn [macro_of u_channel2*] MY
    }
    top_channel_wide {
        set inst [macro_of u_channel3*]
        set box [$inst getBBox]
        move_inst $inst [expr {[$box xMin] + round(20 * $dbu)}] [$box yMin]
    }
    top_cell_in_channel {
        set west [[macro_of u_channel1*] getBBox]
        set cell [lindex [standard_cells] 0]
        $cell setLocation [expr {[$west xMax] + round(10 * $dbu)}] [expr {([$west yMin] + [$west yMax]) / 2}]
    }
    top_sram_in_corridor {
        set inst [macro_of u_ref0*]
        set corridor [pin_box "adc_pair1\[24\]"]
        move_inst $inst [expr {[$corridor xMin] - round(200 * $dbu)}] [[$inst getBBox] yMin]
    }
    top_sram_turned {
        turn [macro_of u_ref1*] R90
    }
    top_scan_synchronizer {
        # Chain 19 is cut before its last flop, so that it ends on the
        # synchronizer's first stage.
        set output [$block findBTerm "scan_out\[19\]"]
        set last [[driver_of [$output getNet]] getInst]
        set scan_input [$last findITerm SCD]
        set stage [driver_of [$scan_input getNet]]
        $scan_input disconnect
        $output disconnect
        $output connect [$stage getNet]
    }
    top_scan_clocks {
        set output [$block findBTerm "scan_out\[18\]"]
        set last [[driver_of [$output getNet]] getInst]
        set fabric [[driver_of [[$block findBTerm "scan_out\[19\]"] getNet]] getInst]
        set clock [$last findITerm CLK]
        $clock disconnect
        $clock connect [[$fabric findITerm CLK] getNet]
    }
    top_partition_scan {
        set inst [macro_of u_channel1*]
        set first [$inst findITerm "scan_in\[1\]"]
        set second [$inst findITerm "scan_in\[2\]"]
        set first_net [$first getNet]
        set second_net [$second getNet]
        $first disconnect
        $second disconnect
        $first connect $second_net
        $second connect $first_net
    }
    default {
        error "unknown case $case"
    }
}

write_def $::env(OUT)
