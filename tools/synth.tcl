# ARGUMENTS
# Liberty files among the sources are the views of hardened blocks.
lassign $argv top sdc netlist
set sources {}
set blocks {}
foreach file [lrange $argv 3 end] {
    if {[file extension $file] eq ".lib"} {
        lappend blocks $file
    } else {
        lappend sources $file
    }
}
set out_base [file rootname $netlist]

set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $blocks {
    read_liberty $lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# The plain gate has no test enable, so scan could not open it.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# READ
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize
report_results
report_cell_usage
report_design_area

# WRITE
write_netlist $netlist
write_hints $out_base.hints
