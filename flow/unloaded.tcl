# UNLOADED DRIVERS
# A cell is unloaded when it has signal outputs and none of them reaches a
# cell input or an output port.
proc has_load {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            return 1
        }
    }
    return 0
}

proc signal_outputs {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

# Spare cells keep their outputs open by design and are left alone.
proc spare {inst} {
    string match spare_* [$inst getName]
}

proc unloaded_drivers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare $inst]} {
            continue
        }
        set outputs [signal_outputs $inst]
        if {[llength $outputs] == 0} {
            continue
        }
        set loaded 0
        foreach iterm $outputs {
            if {[has_load $iterm]} {
                set loaded 1
                break
            }
        }
        if {!$loaded} {
            lappend found $inst
        }
    }
    return $found
}

# Buffers and inverters by their Liberty function, ties by having no signal
# input at all.
proc removable {master} {
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    if {$inputs == 0} {
        return 1
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# Taking out one cell can leave the cell ahead of it without a load, so the
# sweep repeats until nothing more goes.
proc remove_unloaded_buffers {} {
    set removed {}
    while 1 {
        set idle [lmap inst [unloaded_drivers] {
            expr {[removable [$inst getMaster]] ? $inst : [continue]}
        }]
        if {[llength $idle] == 0} {
            break
        }
        foreach inst $idle {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
                    lappend nets [$iterm getNet]
                }
            }
            lappend removed "[$inst getName] ([[$inst getMaster] getName])"
            odb::dbInst_destroy $inst
            foreach net [lsort -unique $nets] {
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    puts "unloaded: removed [llength $removed] buffers, inverters and ties[expr {[llength $removed] ? ": [join $removed {, }]" : ""}]"
}

proc check_unloaded_drivers {stage} {
    set found [unloaded_drivers]
    foreach inst $found {
        set nets [lmap iterm [signal_outputs $inst] {
            expr {[$iterm getNet] eq "NULL" ? "[$iterm getName] open" : [[$iterm getNet] getName]}
        }]
        puts "unloaded: [$inst getName] ([[$inst getMaster] getName]) drives nothing on [join $nets {, }]"
    }
    if {[llength $found] > 0} {
        error "$stage left [llength $found] cells whose outputs drive nothing"
    }
    set spares [llength [lmap inst [[ord::get_db_block] getInsts] {expr {[spare $inst] ? $inst : [continue]}}]]
    puts "unloaded: every driver of $stage has a load, $spares spare cells left open"
}
