# gatesyn tools/top_synth.tcl TOP SDC NETLIST CHANNEL_LIB RTL...
# The shared script with the hardened partition kept as a box timed by its Liberty view.
set channel_lib [lindex $argv 3]
set argv [lreplace $argv 3 3]

rename read_rtl read_rtl_sources
proc read_rtl {args} {
    read_liberty $::channel_lib
    read_rtl_sources -blackbox xta_channel {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
