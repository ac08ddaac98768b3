set out $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds

read_db $out/6_final.odb

# STREAM
# Cells come from the platform's library, the SRAMs from the PDK and the partition from its own
# flow. The SRAMs' bit-cell kit cells carry no layout of their own.
set cells [list $platform/gds/sg13g2_stdcell.gds $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
  $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $::env(CHANNEL_GDS)]
write_gds -tech $platform/sg13g2.lyt -layer_map $platform/sg13g2.map -cells $cells \
  -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
  $out/6_final.gds
