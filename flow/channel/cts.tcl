source flow/common.tcl
source flow/unloaded.tcl
set out $::env(OUT)

read_db $out/3_place.odb
read_sdc $::env(SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. The tree may clock a
# register up to 0.5 ns apart from the rest where a data path gains by it,
# which it spends on the SRAMs' read paths, and no further, so that the flops
# at the ports stay near the mean arrival that their budgets count from.
# Left to itself the tree builder keeps to buffers alone, which made the
# tree 0.29 ns longer at this stage. It is given the inverters as well.
set clock_cells {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -sink_clustering_size 8 -useful_skew 0.5 -max_skew 0.5 -buf_list $clock_cells
estimate_parasitics -placement

# EARLY SRAM CLOCKS
# Each SRAM port should be clocked about 0.5 ns ahead of the flops that take
# its read data. The step stops on a lead outside 0.25 to 0.75 ns, which
# sign-off would not notice.
proc rise_arrival {pin} {
    get_property $pin arrival_max_rise
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    foreach clock_pin [get_pins $name/?_CLK] {
        set port [string index [get_property $clock_pin lib_pin_name] 0]
        set flop_arrivals {}
        foreach endpoint [get_fanout -from [get_pins $name/${port}_DOUT*] -endpoints_only -flat -levels 2] {
            set flop_clock [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock == 1"]
            if {[llength $flop_clock] == 1} {
                lappend flop_arrivals [rise_arrival $flop_clock]
            }
        }
        if {[llength $flop_arrivals] == 0} {
            error "no read-data flops behind [get_full_name $clock_pin]"
        }
        set lead [expr {[mean $flop_arrivals] - [rise_arrival $clock_pin]}]
        puts [format "early clock: %s at %.3f ns, %.3f ns ahead of %d read-data flops" \
            [get_full_name $clock_pin] [rise_arrival $clock_pin] $lead [llength $flop_arrivals]]
        if {$lead < 0.25 || $lead > 0.75} {
            error [format "%s is clocked %.3f ns ahead of its read-data flops" [get_full_name $clock_pin] $lead]
        }
    }
}

# PORT FLOPS
set register_arrivals [lmap pin [get_pins -hierarchical -filter "is_register_clock == 1"] {rise_arrival $pin}]
set port_flops [get_cells -of_objects [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -levels 3] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -levels 3]]]
set port_arrivals [lsort -real [lmap pin [get_pins -of_objects $port_flops -filter "is_register_clock == 1"] {rise_arrival $pin}]]
puts [format "port flops: %d from %.3f to %.3f ns, mean arrival of all registers %.3f ns" \
    [llength $port_arrivals] [lindex $port_arrivals 0] [lindex $port_arrivals end] [mean $register_arrivals]]

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPAIR
# Hold into the SRAMs needs a margin of about 0.1 ns to survive routing.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_unloaded_drivers "clock tree"
write_db $out/4_cts.odb
write_def $out/4_cts.def
