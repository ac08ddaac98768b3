# SCAN CHAINS
# Chains 16 to 18 take the core-domain flops and chain 19 the fabric-domain flops. Each domain's flops
# are cut into columns of equal count, one a chain, and a chain snakes through its column in 20 um
# strips. The partitions' own chains run from scan_in[4i+j] to scan_out[4i+j].
set block [ord::get_db_block]
set strip [expr {round(20.0 * [$block getDbUnitsPerMicron])}]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The scan_out ports are driven by buffers whose inputs the RTL ties low.
proc output_driver {name} {
  foreach iterm [[port_net $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return $input
        }
      }
    }
  }
  error "scan: no buffer drives $name"
}

proc output_net {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_net_[incr ::scan_nets]"]
  }
  return [$iterm getNet]
}

proc join_output {name net} {
  set input [output_driver $name]
  $input disconnect
  $input connect $net
}

# A synchronizer's first stage must not end a chain, because its input is not timed in shift mode.
proc first_stage {inst} {
  string match {*_sync.meta*} [$inst getName]
}

source flow/scan_ends.tcl

set domains {}
foreach clock {core_clk fab_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  dict set domains $clock [lsort -integer -index 1 $flops]
}

set chains {core_clk {16 17 18} fab_clk {19}}
set lengths {}
dict for {clock ports} $chains {
  set flops [dict get $domains $clock]
  set count [llength $ports]
  for {set k 0} {$k < $count} {incr k} {
    set column [lrange $flops [expr {$k * [llength $flops] / $count}] [expr {($k + 1) * [llength $flops] / $count - 1}]]
    set strips {}
    foreach flop $column {
      dict lappend strips [expr {[lindex $flop 1] / $strip}] $flop
    }
    set order {}
    set up 1
    foreach key [lsort -integer [dict keys $strips]] {
      set part [lmap flop [lsort -integer -index 2 [dict get $strips $key]] {lindex $flop 0}]
      lappend order {*}[expr {$up ? $part : [lreverse $part]}]
      set up [expr {!$up}]
    }
    set order [end_on_reset $order]
    set chain [lindex $ports $k]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net [$inst findITerm Q]]
    }
    join_output "scan_out\[$chain\]" $previous
    lappend lengths [llength $order]
  }
}

# PARTITION CHAINS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xta_channel"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set index 0
foreach pair [lsort -dictionary -index 0 $partitions] {
  set inst [lindex $pair 1]
  for {set j 0} {$j < 4} {incr j} {
    join_output "scan_out\[[expr {4 * $index + $j}]\]" [output_net [$inst findITerm "scan_out\[$j\]"]]
  }
  incr index
}

remove_idle_ties
puts "SCAN chains of [join $lengths {, }] flops, and four partition chains each to its own scan_out"
