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
