# A chain must end on a flop whose reset comes from the design, so that
# scan_out is known after reset in the functional mode. A flop without one
# has its reset pin tied, through buffers and inverter pairs after repair.
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
                set driver_inst [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        if {[string match sg13g2_tie* [$driver getName]]} {
            return 0
        }
        if {![string match sg13g2_buf_* [$driver getName]] && ![string match sg13g2_inv_* [$driver getName]]} {
            return 1
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    return 0
}

proc end_on_reset {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {[has_reset $inst] && ![first_stage $inst]} {
            return [concat [lreplace $order $index $index] [list $inst]]
        }
    }
    error "scan: no flop with a reset to end a chain on"
}
