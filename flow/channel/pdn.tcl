# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 PITCH
# A turned bank's Metal4 supply pins run across it, but most VDD! pins reach
# only a band along its pin edge, and VDDARRAY! takes the rest. The TopMetal1
# pitch is chosen so that a VDD strap runs down the middle of that band on
# both sides of the spine, and every other VDD and VSS strap crosses the rest.
set core [$block getCoreArea]
set bank_master [$bank(0) getMaster]
set band [$bank_master getHeight]
foreach mpin [[$bank_master findMTerm VDD!] getMPins] {
    foreach box [$mpin getGeometry] {
        set band [expr {min($band, [$box yMax])}]
    }
}
set band [expr {$band / double($dbu)}]
set west_band [expr {([[$bank(1) getBBox] xMax] - [$core xMin]) / double($dbu) - $band / 2}]
set east_band [expr {([[$bank(2) getBBox] xMin] - [$core xMin]) / double($dbu) + $band / 2}]
set strap_width 3.0
set straps [expr {max(1, round(($east_band - $west_band) / 60.0))}]
set strap_pitch [expr {round(($east_band - $west_band) / $straps * 100) / 100.0}]
set strap_offset [expr {round(fmod($west_band - $strap_width / 2, $strap_pitch) * 100) / 100.0}]
puts [format "VDD! band %.2f um; TopMetal1 pitch %.3f um, offset %.3f um" $band $strap_pitch $strap_offset]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -starts_with POWER -extend_to_boundary
# Metal5 runs along the rails, and core straps there cut the rails' via
# stacks (PDN-0179), so Metal5 carries supply only over the macros.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANKS
# TopMetal1 straps cross the turned pins and reach them by via stacks.
define_pdn_grid -macro -name banks -cells RM_IHPSG13_2P_512x32_c2_bm_bist -halo $halo
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}

# TWIDDLE TABLE
# Its pins stay upright, so Metal5 stripes cross them. At a 20 um pitch both
# the VDD! band along the pin edge and the VDDARRAY! part get a VDD stripe.
define_pdn_grid -macro -name twiddle -cells RM_IHPSG13_1P_256x32_c2_bm_bist -halo $halo
add_pdn_stripe -grid twiddle -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid twiddle -layers {Metal4 Metal5}
add_pdn_connect -grid twiddle -layers {Metal5 TopMetal1}

pdngen
