# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP AND DIE
# TopMetal2 straps cross the whole die at 10 um, 10 um apart and 60 um pitch, which keeps TM2.bR.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# The partitions' TopMetal2 straps reach the strip only through TopMetal1 in
# the channels, so the TopMetal1 pitch divides the partition period and one
# stripe of each net stands in every channel, 8 um clear of both partitions,
# since the grid stops a stripe that comes closer to a partition's keep-out.
set strap_period [expr {$part_w + $gap}]
set strap_pitch 0.0
foreach count {20 19 21 18 22 17 23} {
    set pitch [expr {$strap_period / $count}]
    if {abs($pitch * 200.0 - round($pitch * 200.0)) < 1e-6} {
        set strap_pitch $pitch
        break
    }
}
if {$strap_pitch == 0.0} {
    error "no TopMetal1 pitch near 45 um on the 5 nm grid divides the partition period of $strap_period um"
}
set strap_offset [expr {fmod($part_x + $part_w + 10.0 - $core_lx, $strap_pitch)}]
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAMS
# Metal5 stripes cross the upright Metal4 supply pins and carry them up to the strip's TopMetal1.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITIONS
define_pdn_grid -name channel -macro -cells xta_channel -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid channel -layers {TopMetal1 TopMetal2}

pdngen
