set out $::env(OUT)
set views $::env(VIEWS)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $views

# CORNER
# One corner a session: with several loaded, every view takes the slow
# corner's clock to output. The SRAMs' fast view is characterised at -55 C.
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] cell_corner sram_corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $out/6_final.odb

# CONSTRAINTS
# The functional constraints without the input drivers. The model would
# count the clock port's driver into every arc, and the top drives the
# ports itself.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc $views/xta_channel.views.sdc
set sink [open $sdc w]
puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $sink
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# VIEWS
write_timing_model -library_name xta_channel_$cell_corner $views/xta_channel_$cell_corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/xta_channel.lef
}
