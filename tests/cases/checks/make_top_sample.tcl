foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
write_abstract_lef $::env(OUT_LEF)

proc dbu {value} {
    expr {round($value * $::dbu)}
}

# PARTITION ABSTRACT
set die [$block getDieArea]
set partition_width [expr {[$die xMax] - [$die xMin]}]
set partition_height [expr {[$die yMax] - [$die yMin]}]
for {set bit 0} {$bit < 48} {incr bit} {
    set box [[lindex [[$block findBTerm "adc_data\[$bit\]"] getBPins] 0] getBBox]
    set adc_x($bit) [expr {([$box xMin] + [$box xMax]) / 2}]
}

# OUTLINE
# Halo and channel follow the top flow's settings (20 um halos, 40 um
# channels). The strip holds two rows of SRAMs, because only three fit
# between the converter corridors side by side.
set halo [dbu 20]
set gap [expr {2 * $halo}]
set row_height [dbu 3.78]
set site_width [dbu 0.48]
set core_x [dbu 9.6]
set core_y [expr {3 * $row_height}]
set strip_rows 122
set part_y [expr {$core_y + $strip_rows * $row_height}]
set core_width [expr {4 * $partition_width + 3 * $gap}]
set core_top [expr {$part_y + $partition_height}]
set die_width [expr {$core_x * 2 + $core_width}]
set die_height [expr {$core_top + $core_y}]
set row_count [expr {$strip_rows - int(ceil($halo / double($row_height)))}]
set site_count [expr {$core_width / $site_width}]

set components {}
set pins {}
set nets {}

proc component {name master x y {orient N}} {
    lappend ::components "- $name $master + PLACED ( $x $y ) $orient ;"
}

proc net {name args} {
    lappend ::nets "- $name [join $args { }] ;"
    foreach arg $args {
        if {[regexp {^\( PIN (\S+) \)$} $arg -> port]} {
            set ::port_net($port) $name
        }
    }
}

# PARTITIONS
for {set index 0} {$index < 4} {incr index} {
    set part_x($index) [expr {$core_x + $index * ($partition_width + $gap)}]
    lappend components "- u_channel$index xta_channel + FIXED ( $part_x($index) $part_y ) N ;"
}

# SRAMS
# Three between the corridors below the partitions, and the fourth below the
# middle one.
set sram [$db findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set sram_width [$sram getWidth]
set sram_height [$sram getHeight]
set upper_y [expr {($part_y - $halo - $sram_height) / $row_height * $row_height}]
set lower_y [expr {($upper_y - 2 * $halo - $sram_height) / $row_height * $row_height}]
set srams {}
foreach {name index y} [list u_ref0 0 $upper_y u_ref1 1 $upper_y u_res0 2 $upper_y u_res1 1 $lower_y] {
    set low [expr {$part_x($index) + $adc_x(47)}]
    set high [expr {$part_x([expr {$index + 1}]) + $adc_x(0)}]
    set x [expr {($low + $high - $sram_width) / 2 / $site_width * $site_width}]
    lappend components "- $name.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( $x $y ) N ;"
    lappend srams [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $sram_width + $halo}] [expr {$y + $sram_height + $halo}]]
}

# STRIP CELLS
# Scan flops come first, then the two clock cells, then buffers, spaced along
# each row to 62% of the row length left free by the SRAM halos.
set flops_per_chain 40
set flop_count [expr {4 * $flops_per_chain}]
set sequence {}
for {set k 0} {$k < $flop_count} {incr k} {
    lappend sequence [list scan_flop_$k sg13g2_sdfrbpq_1]
}
lappend sequence {core_clock_root sg13g2_buf_8} {fab_clock_gate sg13g2_slgcp_1}
set flops {}
set placed 0
set rows {}
for {set row 0} {$row < $row_count} {incr row} {
    set y [expr {$core_y + $row * $row_height}]
    set orient [expr {$row % 2 ? "FS" : "N"}]
    lappend rows "ROW ROW_$row CoreSite $core_x $y $orient DO $site_count BY 1 STEP $site_width 0 ;"
    set x $core_x
    while {1} {
        if {$placed < [llength $sequence]} {
            lassign [lindex $sequence $placed] name master_name
        } else {
            set name "fill_buffer_$placed"
            set master_name sg13g2_buf_16
        }
        set width [[$db findMaster $master_name] getWidth]
        set pitch [expr {int(ceil($width / 0.62 / $site_width)) * $site_width}]
        if {$x + $width > $core_x + $core_width} break
        set blocked 0
        foreach keepout $srams {
            lassign $keepout x0 y0 x1 y1
            if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $row_height > $y0} {
                set blocked 1
                set x [expr {($x1 + $site_width - 1) / $site_width * $site_width}]
                break
            }
        }
        if {$blocked} continue
        if {$placed < $flop_count} {
            lappend flops $name
        }
        component $name $master_name $x $y $orient
        incr placed
        set x [expr {$x + $pitch}]
    }
}

# CLOCKS
# The fabric clock passes a clock gate on its way to its flops.
set core_sinks [list "( core_clock_root X )"]
for {set index 0} {$index < 4} {incr index} {
    lappend core_sinks "( u_channel$index core_clk )"
}
set fab_sinks {}
foreach name $flops {
    regexp {(\d+)$} $name -> number
    if {$number < 3 * $flops_per_chain} {
        lappend core_sinks "( $name CLK )"
    } else {
        lappend fab_sinks "( $name CLK )"
    }
}
net core_clk "( PIN core_clk )" "( core_clock_root A )"
net core_tree {*}$core_sinks
net fab_clk "( PIN fab_clk )" "( fab_clock_gate CLK )"
net fab_tree "( fab_clock_gate GCLK )" {*}$fab_sinks

# SCAN CHAINS
# Chains 16 to 18 are on core_clk and chain 19 on fab_clk. The fabric chain's
# next-to-last flop is the first stage of a synchronizer fed by a core flop,
# and its last flop is the second stage.
set synchronizer [lindex $flops [expr {4 * $flops_per_chain - 2}]]
set last [lindex $flops end]
for {set chain 0} {$chain < 4} {incr chain} {
    set port [expr {16 + $chain}]
    set previous "( PIN scan_in\[$port\] )"
    set net_name "scan_in\[$port\]"
    for {set k 0} {$k < $flops_per_chain} {incr k} {
        set name [lindex $flops [expr {$chain * $flops_per_chain + $k}]]
        net $net_name $previous "( $name SCD )"
        set previous "( $name Q )"
        set net_name "scan_${port}_[expr {$k + 1}]"
    }
    net "scan_out\[$port\]" $previous "( PIN scan_out\[$port\] )"
}
set components [lmap line $components {
    if {[string match "- $synchronizer *" $line]} {
        string map [list $synchronizer u_fab_if.u_sync_ready.stage_a] $line
    } else {
        set line
    }
}]
set nets [lmap line $nets {
    string map [list "( $synchronizer " "( u_fab_if.u_sync_ready.stage_a "] $line
}]
set nets [lmap line $nets {
    if {[string match "- scan_16_1 *" $line]} {
        string map {" ;" " ( u_fab_if.u_sync_ready.stage_a D ) ;"} $line
    } elseif {[string match "- scan_19_39 *" $line]} {
        string map [list " ;" " ( $last D ) ;"] $line
    } else {
        set line
    }
}]

# Partition chains pass straight through on scan_in[4i+j].
for {set index 0} {$index < 4} {incr index} {
    for {set bit 0} {$bit < 4} {incr bit} {
        set port [expr {4 * $index + $bit}]
        net "scan_in\[$port\]" "( PIN scan_in\[$port\] )" "( u_channel$index scan_in\[$bit\] )"
        net "scan_out\[$port\]" "( u_channel$index scan_out\[$bit\] )" "( PIN scan_out\[$port\] )"
    }
}

# PINS
# Ports that the clocks and chains leave alone get a net of their own.
proc pin {name direction x} {
    if {![info exists ::port_net($name)]} {
        net $name "( PIN $name )"
    }
    lappend ::pins "- $name + NET $name + DIRECTION $direction + USE SIGNAL\n  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( $x 0 ) N ;"
}

for {set index 0} {$index < 4} {incr index} {
    for {set bit 0} {$bit < 48} {incr bit} {
        pin "adc_pair$index\[$bit\]" INPUT [expr {$part_x($index) + $adc_x($bit)}]
    }
}

set middle_ports {
    core_clk INPUT core_rst_n INPUT
    pulse_fire[0] OUTPUT pulse_fire[1] OUTPUT pulse_fire[2] OUTPUT pulse_fire[3] OUTPUT pulse_phase OUTPUT
    fab_clk INPUT fab_rst_n INPUT cmd_valid INPUT cmd_ready OUTPUT
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend middle_ports "cmd_data\[$bit\]" INPUT
}
lappend middle_ports res_valid OUTPUT res_ready INPUT
for {set bit 0} {$bit < 32} {incr bit} {
    lappend middle_ports "res_data\[$bit\]" OUTPUT
}
lappend middle_ports scan_en INPUT scan_mode INPUT
for {set bit 0} {$bit < 20} {incr bit} {
    lappend middle_ports "scan_in\[$bit\]" INPUT "scan_out\[$bit\]" OUTPUT
}
set middle [expr {$core_x + $core_width / 2}]
set x [expr {$middle - [llength $middle_ports] / 2 * [dbu 2.0] / 2}]
foreach {name direction} $middle_ports {
    pin $name $direction $x
    set x [expr {$x + [dbu 2.0]}]
}

# DEF
set handle [open $::env(OUT_DEF) w]
puts $handle "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN xta_top ;\nUNITS DISTANCE MICRONS $dbu ;"
puts $handle "DIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $handle [join $rows "\n"]
puts $handle "COMPONENTS [llength $components] ;\n[join $components "\n"]\nEND COMPONENTS"
puts $handle "PINS [llength $pins] ;\n[join $pins "\n"]\nEND PINS"
puts $handle "NETS [llength $nets] ;\n[join $nets "\n"]\nEND NETS"
puts $handle "END DESIGN"
close $handle
