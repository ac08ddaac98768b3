source flow/common.tcl
set out $::env(OUT)
file mkdir $out/reports

read_db $out/4_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# INPUT DIODES
# The top sees this partition through an abstract without antenna values, so
# its long wires to our inputs pass its own check unprotected. Every input
# gets a diode a row above its pin.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set inst [odb::dbInst_create $block $diode input_diode_$diodes]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + round(3.78 * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}
puts "input diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# ROUTING CAPACITY
# Metal2 carries the cell pins' escapes and Metal3 the rows' crossings, so
# they get less capacity than the straight upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
global_route -congestion_report_file $out/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "before repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $out/reports/5_1_antennas.rpt
check_placement -verbose

# REPORT
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/5_1_grt.odb
write_def $out/5_1_grt.def
