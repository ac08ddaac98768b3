foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
source flow/unloaded.tcl
if {[catch {check_unloaded_drivers [file tail $::env(DEF)]} message]} {
    puts [format "FAIL  %-12s %s" unloaded $message]
    exit 1
}
puts "PASS  unloaded"
