# tclsh scripts/handoff_views.tcl VIEW LOG CORNER MODE
# The log is that of the session that wrote VIEW.

set corners {
    slow {tags {slow_1p08V_125C} voltage 1.08 temperature 125}
    typ  {tags {typ_1p20V_25C} voltage 1.20 temperature 25}
    fast {tags {fast_1p32V_m40C fast_1p32V_m55C} voltage 1.32 temperature -40}
}

proc fail {message} {
    puts "FAIL  views  $message"
    exit 1
}

proc text_of {path} {
    if {![file isfile $path] || [file size $path] == 0} { fail "$path is missing or empty" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Lines that set a driving cell, also in files that the SDC sources.
proc drivers_in {path} {
    set found {}
    foreach line [split [text_of $path] "\n"] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            lappend found "$path: [string trim $line]"
        } elseif {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file isfile $sourced]} {
            lappend found {*}[drivers_in $sourced]
        }
    }
    return $found
}

# The value at which a mode's SDC holds scan_en, also in files that it
# sources.
proc scan_enable_in {path} {
    foreach line [split [text_of $path] "\n"] {
        if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\}?\]} $line -> value]} { return $value }
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file isfile $sourced]} {
            set value [scan_enable_in $sourced]
            if {$value ne ""} { return $value }
        }
    }
    return ""
}

lassign $argv view log corner mode
if {![dict exists $corners $corner]} { fail "unknown corner '$corner'" }
if {![dict exists {func 0 shift 1} $mode]} { fail "unknown mode '$mode'" }
set tags [dict get $corners $corner tags]

# VIEW HEADER
set header [string range [text_of $view] 0 4000]
if {![regexp {library\s*\(\s*"?([^\s")]+)} $header -> library]} { fail "$view has no library group" }
if {[string first [lindex $tags 0] $library] < 0} { fail "$view is library $library, not of $corner" }
if {($mode eq "shift") != [string match *_shift_* $library]} { fail "$view is library $library, not of mode $mode" }
foreach {key expected} [list nom_voltage [dict get $corners $corner voltage] nom_temperature [dict get $corners $corner temperature]] {
    if {![regexp "$key\\s*:\\s*(\[-0-9.eE+\]+)" $header -> value]} { fail "$view has no $key" }
    if {abs($value - $expected) > 1e-6} { fail "$view has $key $value, expected $expected at $corner" }
}

# LIBERTY READ IN THE SESSION
set libraries {}
set constraints {}
foreach line [split [text_of $log] "\n"] {
    if {[regexp {^read (\S+\.lib)\M} $line -> path]} { lappend libraries $path }
    if {[regexp {^read (\S+\.sdc)\M} $line -> path]} { lappend constraints $path }
}
if {![llength $libraries]} { fail "$log names no Liberty file read" }
foreach path $libraries {
    set matched 0
    foreach tag $tags { if {[string first $tag [file tail $path]] >= 0} { set matched 1 } }
    if {!$matched} { fail "$log: the session that wrote $view also read $path, not of $corner" }
}

# CONSTRAINTS READ IN THE SESSION
if {![llength $constraints]} { fail "$log names no SDC read" }
foreach path $constraints {
    set drivers [drivers_in $path]
    if {[llength $drivers]} { fail "$view was written from an SDC with set_driving_cell ([lindex $drivers 0])" }
    set expected [dict get {func 0 shift 1} $mode]
    set value [scan_enable_in $path]
    if {$value ne $expected} {
        fail "$view was written from $path, which holds scan_en at '$value', not at $expected as the $mode mode does"
    }
}

puts "views  $view: [llength $libraries] Liberty files, all of $corner; $mode SDC [join $constraints {, }] without set_driving_cell"
