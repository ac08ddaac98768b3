# SCAN FLOPS
# A scan flop has two more pins than its plain twin, so the master cannot be
# swapped in place. Each register is made again under its own name, on the
# same nets, with its test enable on scan_en. Test inputs are joined by the
# stitching after the first global placement.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

set registers {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}

foreach inst $registers {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
}

# CLOCK GATES
# Synthesis ties the test enable of a gate low where none of its registers has
# a clear, and those join scan_en. The gates of the RTL (u_cell) and the gates
# of synthesis over cleared registers keep their own test enable, scan_en OR
# the inverted clear, which also holds them open in reset.
proc tied_low {net} {
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc reads_scan_en {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getName] eq "scan_en"} {
                return 1
            }
        }
    }
    return 0
}

set gates_joined 0
set gates_kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set enable [$inst findITerm SCE]
    if {[tied_low [$enable getNet]]} {
        if {[string match *u_cell [$inst getName]]} {
            error "clock gate [$inst getName] has no test enable of its own"
        }
        $enable disconnect
        $enable connect $scan_enable
        incr gates_joined
    } elseif {[reads_scan_en [$enable getNet]]} {
        incr gates_kept
    } else {
        error "clock gate [$inst getName] has a test enable that does not take scan_en"
    }
}
puts [format "scan: %d registers swapped, test enable of %d clock gates joined to scan_en, %d kept" \
    [llength $registers] $gates_joined $gates_kept]
