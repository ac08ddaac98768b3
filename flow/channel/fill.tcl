source flow/common.tcl
set out $::env(OUT)

read_db $out/5_3_eco.odb

# FILL
# Decap cells break the kit's Metal1 spacing (M1.b) beside routed wires, so
# the rows take plain fill alone.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $out/5_4_fill.odb
write_def $out/5_4_fill.def
