# HELD WIRING
# laypnr's detailed_route moves sound wires of other nets to make way (four
# neighbours in the first FIRE_LOW trial, one of which then broke the antenna
# rule). Every untouched net with wires is made special for the route, which
# the router takes as fixed shapes, and is made a signal net again before the
# checks.
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $net setSpecial
    lappend held_nets $net
}
puts "held: [llength $held_nets] untouched nets kept as fixed shapes while routing"

# DETAILED ROUTE
# laypnr's own antenna check at the end of detailed_route is stricter than
# check_antennas, its cure rerouted an untouched SRAM output net (run 138),
# and it may add a repeater. It is left out, and where check_antennas finds
# a violation a second pass cures it with jumpers alone.
detailed_route -output_drc $out/reports/7_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -skip_antennas -verbose 1
set antennas [check_antennas]
if {$antennas > 0} {
    puts "antennas: $antennas violations after routing, cured by jumpers"
    detailed_route -output_drc $out/reports/7_eco_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -bridge_antennas -verbose 1
}

foreach net $held_nets {
    $net clearSpecial
}

# ROUTER CHECKS
# detailed_route -check_only returns nothing, so its report is counted. A
# report with lines but no violation type is not taken as clean.
detailed_route -check_only -output_drc $out/reports/7_eco_drc_check.rpt
set drc 0
set drc_lines 0
set drc_report [open $out/reports/7_eco_drc_check.rpt]
while {[gets $drc_report line] >= 0} {
    incr drc [string match "violation type:*" $line]
    incr drc_lines [expr {[string trim $line] ne ""}]
}
close $drc_report
if {$drc == 0 && $drc_lines > 0} {
    error "checks: $out/reports/7_eco_drc_check.rpt holds lines but no violation type"
}
set opens [check_wiring]
