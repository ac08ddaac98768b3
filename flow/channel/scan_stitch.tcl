# SCAN CHAINS
# The scan flops are cut into as many columns as there are chains, with equal
# counts. Each chain climbs the west half of its column and comes back down
# the east half, so that both of its ends lie near the ports on the south
# edge. Within a band of rows the order snakes in x.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set chain_limit 1200
set band [expr {round(4 * 3.78 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
if {[llength $flops] == 0} {
    error "scan: no scan flops to stitch"
}

proc snake {flops band direction} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
        set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        lappend order {*}[expr {$east ? $row : [lreverse $row]}]
        set east [expr {!$east}]
    }
    return $order
}

# A synchronizer's first stage must not end a chain, since its output would
# then reach scan_out as well as the second stage. One that lands last
# changes place with the flop ahead of it.
proc first_stage {inst} {
    string match {*.meta*} [$inst getName]
}

source flow/scan_ends.tcl

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set order [concat \
        [snake [lrange $column 0 [expr {$half - 1}]] $band up] \
        [snake [lrange $column $half end] $band down]]
    set order [end_on_reset [lmap flop $order {lindex $flop 0}]]
    if {[first_stage [lindex $order end]]} {
        error "scan: chain $chain ends on a synchronizer's first stage"
    }
    if {[llength $order] > $chain_limit} {
        error "scan: chain $chain holds [llength $order] flops, over $chain_limit"
    }

    # Scan input to the first flop, each Q to the next SCD.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $source
    }
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $source
        set output [$inst findITerm Q]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $source
        }
    }

    # The last Q takes the place of the tie behind the scan output's buffer.
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] getType] ne "CORE" || [$driver findITerm A] eq "NULL"} {
        error "scan: scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [$driver findITerm A]
    $buffer_input disconnect
    $buffer_input connect $source
    lappend lengths [llength $order]
}
puts "scan: $chain_count chains of [join $lengths {, }] flops"
