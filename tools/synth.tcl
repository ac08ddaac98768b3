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
# A gate of synthesis takes the forced-open term of its registers' clear (below), which a
# register without a clear must not see in reset. The sample and write flags share their
# enable with the uncleared sample and write words, so they keep a multiplexer on the
# capture gate of the RTL, which is itself open in reset.
set shared_enables {
    xta_channel {
        u_capture.sample_cycle* u_capture.sample_phase u_capture.sample_first u_capture.sample_last
        u_average.write_first* u_average.write_last u_average.write_from_a* u_average.write_end
    }
}
set gating_except {}
if {[dict exists $shared_enables $top]} {
    set gating_except [dict get $shared_enables $top]
}
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -except $gating_except

# READ
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize
report_results
report_cell_usage
report_design_area

# FORCED-OPEN GATES
# Synthesis ties the test enable of its own gates low. A gate whose registers all take one
# clear gets the term that the RTL's gates carry, scan_en OR the inverted clear, so every
# register beneath sees clock edges while its reset is held, also where the reset settles
# low without an edge. The enable path is not touched. Each gate takes a NAND2B of its own:
# one net over all of them drew the gates on the ungated clock towards the ports and doubled
# that clock's tree at idle. A gate over cleared and uncleared registers, or over two
# clears, stops the run.
proc net_of {pin} {
    return [get_full_name [get_nets -of_objects $pin]]
}

proc tied {pin} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter {direction == output}]
    if {[llength $driver] != 1} {
        return 0
    }
    return [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]
}

set forced {}
set forced_registers 0
set faults {}
set gate_report {}
foreach gate [get_cells -filter {ref_name == sg13g2_slgcp_1}] {
    set gate_name [get_full_name $gate]
    set test_enable [get_pins $gate_name/SCE]
    if {![tied $test_enable]} {
        continue
    }
    set clears {}
    set cleared 0
    set uncleared 0
    set names {}
    foreach load [get_pins -of_objects [get_nets [net_of [get_pins $gate_name/GCLK]]] -filter {direction == input}] {
        set register [get_cells -of_objects $load]
        lappend names [get_full_name $register]
        set clear ""
        foreach pin [get_pins -of_objects $register] {
            if {[get_name $pin] eq "RESET_B"} {
                set clear $pin
            }
        }
        if {$clear eq "" || [tied $clear]} {
            incr uncleared
        } else {
            incr cleared
            dict set clears [net_of $clear] 1
        }
    }
    if {$cleared == 0} {
        continue
    }
    if {$uncleared > 0 || [dict size $clears] != 1} {
        lappend faults "$gate_name: $cleared cleared and $uncleared uncleared registers, clears [dict keys $clears]: $names"
        continue
    }
    set clear [lindex [dict keys $clears] 0]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $gate_name] || ![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $clear]} {
        lappend faults "$gate_name: a name that needs escaping ($gate_name, $clear)"
        continue
    }
    dict set forced $gate_name [list [net_of $test_enable] $clear ${gate_name}_force_open]
    incr forced_registers $cleared
    lappend gate_report "$gate_name\t$cleared\t$clear\t${gate_name}_force_open"
}
if {[llength $faults] > 0} {
    error "clock gates that cannot be held open in reset:\n[join $faults \n]"
}

# WRITE
write_netlist $netlist
write_hints $out_base.hints
write_register_record $out_base.registers.tsv

set channel [open $out_base.forced.tsv w]
puts $channel "# gate\tcleared registers\tclear\ttest enable"
puts $channel [join $gate_report \n]
close $channel

# The netlist is written again with the new test enables and their NAND2B cells.
set channel [open $netlist r]
set text [read $channel]
close $channel
set wires ""
set cells ""
dict for {gate_name nets} $forced {
    lassign $nets tie_net clear open_net
    append wires "  wire $open_net;\n"
    append cells "  sg13g2_nand2b_1 ${open_net}_cell (\n    .Y($open_net),\n    .A_N(scan_en),\n    .B($clear)\n  );\n"
    set head "sg13g2_slgcp_1 $gate_name ("
    set start [string first $head $text]
    set end [string first ");" $text $start]
    set pin [string first ".SCE($tie_net)" $text $start]
    if {$start < 0 || $pin < 0 || $pin > $end} {
        error "clock gate $gate_name not found in $netlist"
    }
    set text [string replace $text $pin [expr {$pin + [string length ".SCE($tie_net)"] - 1}] ".SCE($open_net)"]
}
set first_wire [string first "\n  wire " $text]
set end [string last "endmodule" $text]
if {$first_wire < 0 || $end < $first_wire || [string first "endmodule" $text] != $end} {
    error "$netlist is not one module with wires"
}
set text [string replace $text $end [expr {$end + 8}] "${cells}endmodule"]
set text [string replace $text $first_wire $first_wire "\n$wires"]
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts [format "FORCED OPEN: %d clock gates of synthesis over %d cleared registers take scan_en OR the inverted clear" \
    [dict size $forced] $forced_registers]
