source flow/common.tcl
set out $::env(OUT)

# NETLIST
read_verilog $::env(NETLIST)
link_design xta_channel
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEMORIES
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
    regexp {u_bank(\d)} [get_full_name $cell] -> index
    set bank($index) [$block findInst [get_full_name $cell]]
}
set twiddle [$block findInst [get_full_name [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]]]
if {[array size bank] != 4 || ![string match *u_twiddle* [$twiddle getName]]} {
    error "expected u_bank0 to u_bank3 and u_twiddle, found [array names bank] and [$twiddle getName]"
}

# Turned 90 degrees, a bank is as wide as its LEF height.
set bank_master [$bank(0) getMaster]
set bank_width [expr {[$bank_master getHeight] / double($dbu)}]
set bank_height [expr {[$bank_master getWidth] / double($dbu)}]
set twiddle_width [expr {[[$twiddle getMaster] getWidth] / double($dbu)}]
set twiddle_height [expr {[[$twiddle getMaster] getHeight] / double($dbu)}]

# CELL AREA
# Utilization counts the layout's cells, so the netlist's area is taken with
# every register as its scan twin, and grown by 11% for the tie cells, port
# buffers, clock tree and repairs that layout adds. The first routed layout
# added 9 to 10%.
set scan_twin_of {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set layout_growth 1.11
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[dict exists $scan_twin_of [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin_of [$master getName]]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set cell_area [expr {$cell_area * $layout_growth}]

# COLUMNS
# The twiddle table fills the south-west corner with its pins facing north,
# 30 um below bank 1. Banks 1 and 0 stand on it, and banks 2 and 3 face them
# at the same heights across the spine.
set site_width 0.48
set row_height 3.78
set halo 5.0
set escape 30.0
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
set south_y [snap_up [expr {$twiddle_height + $escape}] $row_height]
set north_y [snap_up [expr {$south_y + $bank_height + 2 * $halo}] $row_height]
set core_height [snap_up [expr {$north_y + $bank_height}] $row_height]
set north_y [expr {$core_height - $bank_height}]

# OUTLINE
# Utilization is cell area over the core less the macros and their halos.
# Each macro stands against the core's edges, so only the halos on its inner
# sides lie in the core, whatever the width.
set utilization 0.62
proc keepout {width height halo sides} {
    foreach side {west south east north} {
        set inner($side) [expr {$side in $sides ? $halo : 0.0}]
    }
    expr {($width + $inner(west) + $inner(east)) * ($height + $inner(south) + $inner(north))}
}
set keepout_area [expr {
    [keepout $twiddle_width $twiddle_height $halo {east north}] +
    2 * [keepout $bank_width $bank_height $halo {east south north}] +
    2 * [keepout $bank_width $bank_height $halo {east south}]
}]
set core_width [snap_up [expr {($cell_area / $utilization + $keepout_area) / $core_height}] $site_width]
set spine [expr {$core_width - 2 * ($bank_width + $halo)}]
if {$spine < 100.0} {
    error "spine of $spine um is too narrow for the crossbar"
}
puts [format "cell area %.0f um2, keep-out %.0f um2, core %.2f x %.2f um, spine %.1f um" \
    $cell_area $keepout_area $core_width $core_height $spine]

set margin_x 4.80
set margin_y 3.78
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The kit's pitches miss the cell grid, so every routing layer takes the site
# width across and the Metal1 pitch along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
if {[info exists ::env(POST_TRACKS_TCL)] && $::env(POST_TRACKS_TCL) ne ""} {
    source $::env(POST_TRACKS_TCL)
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# MACROS
# Bit k of a west bank faces bit k of the east bank across the spine.
set west_x $margin_x
set east_x [expr {$margin_x + $core_width - $bank_width}]
set bottom [expr {$margin_y}]
foreach {inst orient x y} [list \
    $twiddle MX    $west_x $bottom \
    $bank(1) MYR90 $west_x [expr {$bottom + $south_y}] \
    $bank(0) R90   $west_x [expr {$bottom + $north_y}] \
    $bank(2) R270  $east_x [expr {$bottom + $south_y}] \
    $bank(3) MXR90 $east_x [expr {$bottom + $north_y}]] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10

# The escape channel above the twiddle table holds its pin flops and the
# wires to the spine, so cells there are kept to half density.
set box [$twiddle getBBox]
set channel [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] \
    [expr {[$box yMax] + round(($south_y - $twiddle_height) * $dbu)}]]
$channel setMaxDensity 50

# PINS
# Ports sit on the south edge east of the twiddle table, in the order in which
# data crosses the partition, with the clock near the middle. The configuration
# pins come first, so the converter pins stand far enough east for one of the
# top's SRAMs to fit west of the first converter corridor.
set pin_order {
    cfg_valid cfg_table cfg_addr[*] cfg_data[*]
    adc_data[*]
    core_clk core_rst_n
    ctl_arm ctl_window ctl_lane[*] ctl_phase ctl_first ctl_last ctl_transform ctl_abort
    ctl_busy ctl_exponent[*]
    bin_req bin_index[*] bin_valid bin_re[*] bin_im[*]
    scan_en scan_mode scan_in[*] scan_out[*]
}
set pins {}
foreach pattern $pin_order {
    lappend pins {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
set port_count [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
if {[llength $pins] != $port_count || [llength [lsort -unique $pins]] != $port_count} {
    error "pin order names [llength $pins] pins for $port_count ports"
}

set first_x [expr {$west_x + $twiddle_width + 2 * $halo}]
set last_x [expr {$margin_x + $core_width - 2 * $halo}]
set pitch [expr {($last_x - $first_x) / ([llength $pins] - 1)}]
set x $first_x
foreach pin $pins {
    place_pin -pin_name $pin -layer Metal2 -location [list $x 0.4] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts [format "%d pins from x = %.2f at %.2f um" [llength $pins] $first_x $pitch]

# SCAN HOOK
if {[info exists ::env(POST_FLOORPLAN_TCL)] && $::env(POST_FLOORPLAN_TCL) ne ""} {
    source $::env(POST_FLOORPLAN_TCL)
}

# POWER GRID
source flow/channel/pdn.tcl

# REPORT
report_design_area
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
