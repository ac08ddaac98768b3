foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design xta_top

# CLOCKS
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]

# PARASITICS
foreach {path spef} $::env(POWER_PARASITICS) {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
    puts "spef $path $spef"
}

# BENCH ACTIVITY
set scene [sta::cmd_scene]
set out $::env(POWER_OUT)
read_saif -scope xta_tb/dut $::env(POWER_ACTIVITY)
report_activity_annotation
report_power -format json -digits 6 > $out/bench.json
set bench [sta::design_power $scene]
puts "power bench [lindex $bench 3] [lindex $bench 19] [lindex $bench 23]"

# INPUT CONE
# Every pin from the ports to the data pins of the first registers, found
# along timing arcs, which do not run from a flop's data pin to its output.
set ports {}
foreach port [get_ports -quiet $::env(POWER_PORTS)] {
    if {[get_property $port direction] eq "input"} {
        lappend ports $port
    }
}
puts "ports [llength $ports]"

set cone_cells {}
set ends {}
if {$ports ne {}} {
    set cone_cells [get_fanout -from $ports -flat -only_cells -trace_arcs all]
    set ends [get_fanout -from $ports -flat -endpoints_only -trace_arcs all]
}
set end_cells {}
foreach pin $ends {
    dict set end_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# Buffers reached from a port through buffers alone carry the samples to the
# registers and comparators, and their power includes those wires.
set input_buffers {}
set nets {}
foreach port $ports {
    lappend nets [get_nets [get_full_name $port]]
}
while {$nets ne {}} {
    set next {}
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set instance [get_cells -of_objects $pin]
            set name [get_full_name $instance]
            set cell [$instance liberty_cell]
            if {$cell eq "NULL" || ![$cell is_buffer] || [dict exists $input_buffers $name]} {
                continue
            }
            dict set input_buffers $name 1
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                lappend next [get_nets -of_objects $output]
            }
        }
    }
    set nets $next
}

set cells {}
set instances {}
foreach instance $cone_cells {
    if {[$instance liberty_cell] eq "NULL"} {
        continue
    }
    set name [get_full_name $instance]
    if {[dict exists $end_cells $name]} {
        set group registers
    } elseif {[dict exists $input_buffers $name]} {
        set group buffers
    } else {
        set group comparators
    }
    dict set instances $name $instance
    dict set cells $name [list [get_property $instance ref_name] $group [lindex [sta::instance_power $instance $scene] 3]]
}
puts "cone [dict size $cells] cells [llength $ends] register inputs"

# Typical-corner supply
set libraries [sta::liberty_library_iterator]
set supply [[[$libraries next] default_operating_conditions] voltage]
$libraries finish

# CASES
# Reading the SAIF again puts the bench activity back on every pin before a
# case. The cone's pins are then released from the SAIF, so the power
# analysis propagates the port activity through them. A port setting alone
# leaves the SAIF's constant activity on the buffers and comparators.
foreach {case activity first last} $::env(POWER_CASES) {
    read_saif -scope xta_tb/dut $::env(POWER_ACTIVITY)
    set restored [sta::design_power $scene]
    puts "restored $case [lindex $restored 3]"

    set selected {}
    foreach port $ports {
        set name [get_full_name $port]
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        set lane_bit [expr {$bit % $::env(POWER_LANE_BITS)}]
        if {$lane_bit >= $first && $lane_bit <= $last} {
            lappend selected $port
        }
    }
    puts "case $case ports [llength $selected]"
    if {$selected eq {}} {
        continue
    }

    set released 0
    set pins [get_fanout -from $selected -flat -trace_arcs all]
    foreach pin $pins {
        if {![sta::Pin_is_top_level_port $pin]} {
            unset_power_activity -pins $pin
            incr released
        }
    }
    set density [expr {$activity / [get_property [get_clocks core_clk] period]}]
    set_power_activity -input_ports $selected -density $density -duty 0.5

    set switching 0
    foreach pin $pins {
        if {![sta::Pin_is_top_level_port $pin] && [lindex [get_property $pin activity] 0] > 0} {
            incr switching
        }
    }
    puts "case $case pins $released switching $switching"

    # Port wires are charged by the converters' drivers, outside the block.
    set port_wires 0.0
    foreach port $selected {
        set net [get_nets [get_full_name $port]]
        set capacitance [$net capacitance $scene max]
        set port_wires [expr {$port_wires + 0.5 * $capacitance * $supply * $supply * $density * 1e9}]
    }
    puts "case $case port_wires $port_wires"

    report_power -format json -digits 6 > $out/$case.json
    set power [sta::design_power $scene]
    puts "power $case [lindex $power 3] [lindex $power 19] [lindex $power 23]"
    foreach name [dict keys $cells] {
        dict lappend cells $name [lindex [sta::instance_power [dict get $instances $name] $scene] 3]
    }
}

set table [open $out/cone.tsv w]
foreach name [dict keys $cells] {
    puts $table [join [concat [list $name] [dict get $cells $name]] \t]
}
close $table
puts "POWER INPUTS written"
