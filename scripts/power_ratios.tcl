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

# WINDOWS
# Every window's activity replaces the last one on the same pins, because all
# of them come from runs of the same netlists.
foreach {window activity} $::env(POWER_WINDOWS) {
    read_saif -scope xta_tb/dut $activity
    report_activity_annotation
    report_power -format json > $::env(POWER_OUT)/$window.json
    puts "POWER $window written"
}
