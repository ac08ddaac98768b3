# gatesyn tools/top_synth.tcl TOP SDC NETLIST CHANNEL_LIB RTL...
# The shared script with the hardened partition kept as a box timed by its Liberty view.
# Unpacked arrays are read as bits named the way sign-off's RTL reader names them (copy 0 in the
# top bit); word naming pairs the top's per-partition flag copies 3-k with k in its comparison.
set channel_lib [lindex $argv 3]
set argv [lreplace $argv 3 3]

rename read_rtl read_rtl_sources
proc read_rtl {args} {
    read_liberty $::channel_lib
    read_rtl_sources -blackbox xta_channel -arrays bits {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
