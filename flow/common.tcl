# KIT
# Cells and technology come from the flow's platform, as sign-off reads them.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_cells {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

# LEF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $sram_cells {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
}

# CORNERS
# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell $sram_cells {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}

# The plain gate has no test enable, and the others carry metal on every layer.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# WIRES
source $platform/setRC.tcl
