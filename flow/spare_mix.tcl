# ISLAND MIX
# Type, cell and count of one island at each level.
set spare_mix(xta_channel) {
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    inv sg13g2_inv_1 2
    mux2 sg13g2_mux2_1 1
    buf2 sg13g2_buf_2 1
    buf4 sg13g2_buf_4 1
    flop sg13g2_sdfrbpq_1 2
    gate sg13g2_slgcp_1 1
}
set spare_mix(xta_top) {
    nand2 sg13g2_nand2_1 1
    nor2 sg13g2_nor2_1 1
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    inv sg13g2_inv_1 2
    mux2 sg13g2_mux2_1 1
    buf2 sg13g2_buf_2 1
    buf4 sg13g2_buf_4 1
    flop sg13g2_sdfrbpq_1 1
    gate sg13g2_slgcp_1 1
}

# TIES
# The reset stays inactive; every other input is held low.
set spare_high_pins {RESET_B}
set spare_tie_fanout 8 ;# the kit's fanout limit

# GRID
set spare_pitch 180.0
set spare_min_free 0.05 ;# share of a tile that must hold free rows
set spare_reach 150.0

set spare_pattern {^spare_(r[0-9]+c[0-9]+)_([a-z0-9]+)_([0-9]+)$}
