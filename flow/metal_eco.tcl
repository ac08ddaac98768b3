source $::env(LOAD)
source flow/unloaded.tcl
set out $::env(OUT)
file mkdir $out/reports
set spare_pattern $::env(SPARE_PATTERN)
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer

read_db $::env(START)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS)

# ROUTING CAPACITY
# As in the global route of both levels, so the changed nets see the same
# congestion.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

# PLACEMENT RECORD
# A metal-only change keeps every cell, its master and its place. The record
# is taken again after routing and the stage stops if anything differs.
proc placement_record {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend rows [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $rows]
}

proc compare_placement {before after} {
    if {$before eq $after} {
        puts "placement: [llength $after] cells, none added, removed, moved or changed"
        return
    }
    set old [dict create]
    foreach row $before {
        dict set old [lindex $row 0] $row
    }
    set new [dict create]
    foreach row $after {
        dict set new [lindex $row 0] $row
    }
    set faults {}
    dict for {name row} $old {
        if {![dict exists $new $name]} {
            lappend faults "removed: $row"
        } elseif {[dict get $new $name] ne $row} {
            lappend faults "changed: $row -> [dict get $new $name]"
        }
    }
    dict for {name row} $new {
        if {![dict exists $old $name]} {
            lappend faults "added: $row"
        }
    }
    foreach fault [lrange $faults 0 19] {
        puts "placement: $fault"
    }
    error "placement: [llength $faults] cells were added, removed, moved or changed by a metal-only change"
}

set placement_before [placement_record]

# TIES AND SPARES
proc is_tie {inst} {
    string match sg13g2_tie* [[$inst getMaster] getName]
}

# A tie net is a supply net, or a net driven by tie cells alone.
proc tie_net {net} {
    if {[$net getSigType] in {POWER GROUND}} {
        return 1
    }
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {![is_tie [$iterm getInst]]} {
                return 0
            }
            incr drivers
        }
    }
    expr {$drivers > 0}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && ![tie_net $net]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [has_load $iterm]} {
            return 0
        }
    }
    return 1
}

# The type is the word that the spare's name carries (inv, nand2) or its
# master (sg13g2_inv_1).
proc spare_of_type {inst type} {
    global spare_pattern
    set name [$inst getName]
    if {[string match [format $spare_pattern $type] $name]} {
        return 1
    }
    expr {[string match [format $spare_pattern *] $name] && [string match $type [[$inst getMaster] getName]]}
}

set taken [dict create]
proc take_spare {type anchor} {
    global spare_pattern taken
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare_of_type $inst $type]} {
            continue
        }
        if {[dict exists $taken [$inst getName]] || ![free_spare $inst]} {
            continue
        }
        set gap [distance $inst $anchor]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "change: no free spare of type $type ([format $spare_pattern $type])"
    }
    dict set taken [$best getName] 1
    return $best
}

# Inputs that a change frees are tied to the nearest tie cell of the asked
# polarity that drives fewer than eight inputs, the kit's fanout limit.
proc tie_loads {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                incr loads [$other isInputSignal]
            }
        }
    }
    return $loads
}

proc nearest_tie {level anchor} {
    set master [expr {$level eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || [tie_loads $inst] >= 8} {
            continue
        }
        set gap [distance $inst $anchor]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "change: the design has no $master with a free output"
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] "eco_tie_[$best getName]"]
                $iterm connect $net
            }
            return [$iterm getNet]
        }
    }
    error "change: $master has no output"
}

# EDITS
set touched [dict create]
set held [dict create]
proc touch {net} {
    global touched held
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        return
    }
    if {[$net isDoNotTouch]} {
        dict set held [$net getName] 1
        $net setDoNotTouch 0
    }
    dict set touched [$net getName] $net
}

proc release {inst} {
    global held_cells
    if {[$inst isDoNotTouch]} {
        dict set held_cells [$inst getName] $inst
        $inst setDoNotTouch 0
    }
}
set held_cells [dict create]

# Names from the netlist keep their escaped brackets in the database
# (word\[3\]), so a name written plainly is tried in that form too.
proc escaped {name} {
    if {[string first "\\" $name] >= 0} {
        return $name
    }
    string map {[ \\[ ] \\]} $name
}

set labels [dict create]
proc find_inst {name} {
    global labels
    if {[dict exists $labels $name]} {
        return [dict get $labels $name]
    }
    foreach form [list $name [escaped $name]] {
        set inst [[ord::get_db_block] findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "change: no instance or label $name"
}

proc find_pin {path} {
    set cut [string last / $path]
    if {$cut < 1} {
        error "change: $path is not INSTANCE/PIN"
    }
    set inst [find_inst [string range $path 0 [expr {$cut - 1}]]]
    set iterm [$inst findITerm [string range $path [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
        error "change: [$inst getName] ([[$inst getMaster] getName]) has no pin [string range $path [expr {$cut + 1}] end]"
    }
    return $iterm
}

proc find_net {name} {
    foreach form [list $name [escaped $name]] {
        set net [[ord::get_db_block] findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "change: no net $name"
}

# A cut input is tied once every statement has run, so that the ties which
# the change's spares have left get their room counted.
set untied {}
proc cut_pin {iterm level} {
    global untied
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set inst [$iterm getInst]
    release $inst
    touch $net
    $iterm disconnect
    puts "change: cut [$inst getName]/[[$iterm getMTerm] getName] from [$net getName]"
    if {[$iterm isInputSignal]} {
        lappend untied [list $iterm $level]
    }
}

proc tie_cut_inputs {} {
    global untied
    foreach entry $untied {
        lassign $entry iterm level
        if {[$iterm getNet] ne "NULL"} {
            continue
        }
        set inst [$iterm getInst]
        set tie [nearest_tie $level $inst]
        touch $tie
        $iterm connect $tie
        puts "change: tied [$inst getName]/[[$iterm getMTerm] getName] $level on [$tie getName]"
    }
}

proc connect_pin {iterm net} {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            error "change: $pin is already on [$net getName]"
        }
        if {![tie_net $old]} {
            error "change: $pin drives or reads [$old getName]; cut it first"
        }
    }
    if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                error "change: [$net getName] is driven by [[$other getInst] getName] already"
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                error "change: [$net getName] is driven by port [$bterm getName] already"
            }
        }
    }
    release $inst
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    touch $net
    $iterm connect $net
    puts "change: joined $pin to [$net getName]"
}

# CHANGE FILE
# One statement a line, words apart by blanks, '#' to the line's end is a
# comment:
#   remove INSTANCE [low|high]      cut every pin, tie the inputs
#   cut INSTANCE/PIN [low|high]     cut one pin, tie it if an input
#   spare LABEL TYPE near INSTANCE  take the nearest free spare of a type
#   net NAME                        make a new signal net
#   connect INSTANCE/PIN NET        join a pin, cutting it from its tie
# A label names its spare in the statements after it.
global_route -start_incremental

set change [open $::env(CHANGE)]
set number 0
set statements 0
while {[gets $change line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 0} {
        continue
    }
    incr statements
    set where "$::env(CHANGE):$number"
    set arguments [lrange $words 1 end]
    switch -- [lindex $words 0] {
        remove {
            if {[llength $arguments] ni {1 2}} {
                error "$where: remove INSTANCE \[low|high\]"
            }
            set inst [find_inst [lindex $arguments 0]]
            set level [expr {[llength $arguments] == 2 ? [lindex $arguments 1] : "low"}]
            if {$level ni {low high}} {
                error "$where: the tie level is low or high"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {POWER GROUND}} {
                    cut_pin $iterm $level
                }
            }
            puts "change: removed [$inst getName] ([[$inst getMaster] getName]), left in place"
        }
        cut {
            if {[llength $arguments] ni {1 2}} {
                error "$where: cut INSTANCE/PIN \[low|high\]"
            }
            set level [expr {[llength $arguments] == 2 ? [lindex $arguments 1] : "low"}]
            if {$level ni {low high}} {
                error "$where: the tie level is low or high"
            }
            cut_pin [find_pin [lindex $arguments 0]] $level
        }
        spare {
            if {[llength $arguments] != 4 || [lindex $arguments 2] ne "near"} {
                error "$where: spare LABEL TYPE near INSTANCE"
            }
            lassign $arguments label type - anchor
            if {[dict exists $labels $label] || [$block findInst $label] ne "NULL"} {
                error "$where: $label is taken already"
            }
            set anchor [find_inst $anchor]
            set inst [take_spare $type $anchor]
            dict set labels $label $inst
            puts [format "change: %s is %s (%s), %.2f um from %s" $label [$inst getName] \
                [[$inst getMaster] getName] [expr {double([distance $inst $anchor]) / [$block getDbUnitsPerMicron]}] \
                [$anchor getName]]
        }
        net {
            if {[llength $arguments] != 1} {
                error "$where: net NAME"
            }
            if {[$block findNet $arguments] ne "NULL"} {
                error "$where: net $arguments exists already"
            }
            odb::dbNet_create $block $arguments
            puts "change: new net $arguments"
        }
        connect {
            if {[llength $arguments] != 2} {
                error "$where: connect INSTANCE/PIN NET"
            }
            connect_pin [find_pin [lindex $arguments 0]] [find_net [lindex $arguments 1]]
        }
        default {
            error "$where: unknown statement [lindex $words 0]"
        }
    }
}
close $change
if {$statements == 0} {
    error "change: $::env(CHANGE) holds no statement"
}
tie_cut_inputs

# TOUCHED NETS
# Each touched net must end with one driver, and every net but a tie with a
# load. Their old wires go, so that only they are routed again.
set report [open $out/reports/7_eco_nets.txt w]
dict for {name net} $touched {
    set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
    incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    incr loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
    if {$drivers + $loads == 0} {
        puts "nets: $name has no pin left"
    } elseif {$drivers != 1} {
        error "nets: $name has $drivers drivers"
    } elseif {$loads == 0 && ![tie_net $net]} {
        error "nets: $name has no load"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $report $name
}
close $report
puts "nets: [dict size $touched] touched, wires taken off"

dict for {name flag} $held {
    [$block findNet $name] setDoNotTouch 1
}
dict for {name inst} $held_cells {
    $inst setDoNotTouch 1
}

# ROUTING
# The router's hook routes the touched nets without adding a cell and sets
# drc and opens, the router's violation count and its count of open wiring.
global_route -end_incremental
source $::env(ROUTE_HOOK)
compare_placement $placement_before [placement_record]

# CHECKS
set antennas [check_antennas -report_file $out/reports/7_eco_antennas.rpt]
puts "checks: router violations $drc, antenna violations $antennas, wiring faults $opens"

# DATABASE AND NETLIST
# Extraction drops the router's patches from the database, so the layout is
# written first.
write_db $out/7_eco.odb
write_def $out/7_eco.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/7_eco.v

# TIMING
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/7_eco.spef
read_spef $out/7_eco.spef
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$drc + $antennas + $opens > 0} {
    error "checks: the change leaves $drc router violations, $antennas antenna violations and $opens wiring faults"
}
