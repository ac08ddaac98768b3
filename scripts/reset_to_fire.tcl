# CORNER=slow|fast sta -no_init -no_splash -exit scripts/reset_to_fire.tcl
# Optional: TOP_NETLIST, TOP_SPEF, CHANNEL_VIEWS, OUT, CMD_READY_LIMIT.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc need {path} {
    if {![file readable $path]} { error "missing file $path" }
    return $path
}

# The SPEF holds nominal parasitics, so its capacitance unit is scaled as
# sign-off and the flat timing do (x1.12 slow, x0.88 fast).
proc scaled_spef {source target factor} {
    set in [open [need $source]]
    set text [read $in]
    close $in
    if {![regexp -indices {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $text -> number unit]} {
        error "$source has no *C_UNIT line"
    }
    set unit [format "%.6g" [expr {[string range $text {*}$number] * $factor}]]
    set out [open $target w]
    puts -nonewline $out [string replace $text {*}$number $unit]
    close $out
    return $target
}

# Reads one path of report_checks -format full -fields input_pins. Every line
# must be known, and the path must run from core_rst_n to the port.
proc read_path {file port} {
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    set arrival {}
    set pins {}
    set found 0
    foreach line $lines {
        if {[regexp {^\s*$} $line] || [regexp {^-+$} $line]
            || [regexp {^\s*Delay\s+Time\s+Description$} $line]
            || [regexp {^(Startpoint|Endpoint|Path Group|Path Type): } $line]
            || [regexp {^\(Path is unconstrained\)$} $line]} {
            if {[regexp {^Startpoint: (\S+)} $line -> start] && $start ne "core_rst_n"} {
                error "$file starts at $start"
            }
            if {[regexp {^Endpoint: (\S+)} $line -> end]} {
                if {$end ne $port} { error "$file ends at $end" }
                set found 1
            }
            continue
        }
        if {[regexp {^No paths found\.$} $line]} { continue }
        if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+input external delay$} $line]} { continue }
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time$} $line -> value]} {
            set arrival $value
            continue
        }
        if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+([v^])\s+(\S+)\s+\((\S+)\)$} $line -> edge pin cell]} {
            lappend pins $pin
            continue
        }
        error "$file: cannot read line '$line'"
    }
    if {!$found} { return {} }
    if {$arrival eq ""} { error "$file has a path without its arrival time" }
    if {[lindex $pins 0] ne "core_rst_n" || [lindex $pins end] ne $port} {
        error "$file: the path runs from [lindex $pins 0] to [lindex $pins end]"
    }

    # A clear or preset arc is a register's RESET_B or SET_B followed by its own Q.
    set clears {}
    for {set i 1} {$i < [llength $pins]} {incr i} {
        set previous [lindex $pins [expr {$i - 1}]]
        set pin [lindex $pins $i]
        if {[regexp {^(.*)/(RESET_B|SET_B)$} $previous -> instance] && $pin eq "$instance/Q"} {
            lappend clears $instance
        }
    }
    return [list $arrival $clears]
}

set role [setting CORNER slow]
switch $role {
    slow { set corner slow_1p08V_125C; set sram_corner slow_1p08V_125C; set rc_factor 1.12 }
    fast { set corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C; set rc_factor 0.88 }
    default { puts "Error: CORNER must be slow or fast"; exit 1 }
}

if {[catch {

    # INPUTS
    set out [setting OUT build/reset_to_fire]/$role
    file mkdir $out
    file delete {*}[glob -nocomplain $out/*.rpt] $out/summary.txt
    set top_netlist [need [setting TOP_NETLIST build/xta_top/6_final.v]]
    set top_spef [setting TOP_SPEF build/xta_top/6_final.spef]
    set views [setting CHANNEL_VIEWS build/xta_channel/views]
    set sdc [need constraints/xta_top.func.sdc]

    # LIBRARIES
    set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    read_liberty [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
    foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        read_liberty [need $srams/${sram}_$sram_corner.lib]
    }
    read_liberty [need $views/xta_channel_$corner.lib]

    # NETLIST
    read_verilog $top_netlist
    link_design xta_top
    foreach instance {u_channel0 u_channel1 u_channel2 u_channel3} {
        set cell [get_cells $instance]
        if {[llength $cell] != 1 || [get_property $cell ref_name] ne "xta_channel"} {
            error "$instance is not the partition's timing view"
        }
    }

    # PARASITICS
    set top_scaled [scaled_spef $top_spef $out/xta_top.spef $rc_factor]
    read_spef $top_scaled

    # CONSTRAINTS
    set ::clock_tree_built 1
    read_sdc $sdc
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    read_spef $top_scaled

    # The assertion of core_rst_n reaches pulse_fire only through the clear
    # arcs of the synchronizer, the reset stage and the fire flops, which the
    # timer leaves out unless asked, so sign-off never sees this path. The SDC
    # times only the release, at the clear pins' recovery checks, under a
    # bound of one period from the port and a false hold path. With the clear
    # arcs on, that false path would hide the earliest path and the bound
    # would judge the latest against the output budget, so both exceptions
    # are taken off here and the path is reported unconstrained.
    sta::set_preset_clr_arcs_enabled 1
    unset_path_exceptions -setup -from [get_ports core_rst_n]
    unset_path_exceptions -hold -from [get_ports core_rst_n]

    # PATHS
    # cmd_ready falls through the clear of the fabric's flag for the core reset and must do so
    # within its bound, so that no word is taken at a fabric edge after the fall.
    set ports [get_ports {pulse_fire[*]}]
    if {[llength $ports] != 4} { error "[llength $ports] bits of pulse_fire, 4 expected" }
    set port_names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
    if {[llength [get_ports cmd_ready]] != 1} { error "no port cmd_ready" }
    lappend port_names cmd_ready
    set ready_limit [setting CMD_READY_LIMIT 2.0]
    set missing {}
    set over {}
    set lines {}
    foreach port $port_names {
        set name [string map {[ _ ] {}} $port]
        set figures {}
        set clears {}
        foreach {side label} {min earliest max latest} {
            set file $out/${side}_$name.rpt
            report_checks -unconstrained -path_delay $side -fall_from [get_ports core_rst_n] -to [get_ports $port] \
                -format full -fields {input_pins} -digits 3 > $file
            set path [read_path $file $port]
            if {![llength $path]} {
                lappend missing "$label $port"
                dict set figures $label -
                continue
            }
            lassign $path arrival clears
            if {![llength $clears]} { error "$file: the path passes no register's clear or preset arc" }
            dict set figures $label [format %.3f $arrival]
        }
        set line [format "%-5s %-15s %-14s earliest %7s latest %7s ns" \
            $role $corner $port [dict get $figures earliest] [dict get $figures latest]]
        if {[llength $clears]} {
            append line [format "  %d clear arcs, last %s" [llength $clears] [lindex $clears end]]
        } else {
            append line "  no path"
        }
        if {$port eq "cmd_ready"} {
            set latest [dict get $figures latest]
            append line "  (limit $ready_limit)"
            if {$latest ne "-" && $latest > $ready_limit} {
                lappend over "cmd_ready latest $latest ns over $ready_limit ns"
            }
        }
        lappend lines $line
    }

    # SUMMARY
    set summary [open $out/summary.txt w]
    foreach line $lines {
        puts $line
        puts $summary $line
    }
    close $summary

} message]} {
    puts "Error: reset_to_fire $role: $message"
    exit 1
}

if {[llength $missing]} {
    puts "FAIL: reset_to_fire $corner found no path for [join $missing {, }] (reports in $out)"
    exit 1
}
if {[llength $over]} {
    puts "FAIL: reset_to_fire $corner [join $over {, }] (reports in $out)"
    exit 1
}
puts "PASS: reset_to_fire $corner, every bit of pulse_fire and cmd_ready has an earliest and a latest path, cmd_ready within $ready_limit ns"
exit 0
