proc trunk_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trunk_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Net names differ from the cells' names, since a net and an instance of one name lose their
# parasitics when the static timer reads the SPEF.
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_cell {name master input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {[trunk_dbu $x] - [[$inst getMaster] getWidth] / 2}] [trunk_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Returns the trunk's own nets and the four tap nets, one for each partition.
proc build_core_trunk {port_name partition_master partition_pin root_cell stage_cell} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set clock_net [$port getNet]
  set core [$block getCoreArea]
  set row_height [trunk_um [[[lindex [$block getRows] 0] getSite] getHeight]]

  # PARTITION CLOCK PINS
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [[$inst findITerm $partition_pin] getBBox]
    lappend pins [list [trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]] [trunk_um [$box yMin]] $inst]
  }
  set pins [lsort -real -index 0 $pins]
  if {[llength $pins] != 4} {
    error "core trunk: expected four partitions, found [llength $pins]"
  }
  set pin_x [lmap pin $pins {lindex $pin 0}]
  set partition_y [trunk_um [[[lindex $pins 0 2] getBBox] yMin]]

  # KEEP-OUT AND SRAMS
  set keepout_y $partition_y
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[trunk_um [$box yMax]] == $partition_y} {
      set keepout_y [expr {min($keepout_y, [trunk_um [$box yMin]])}]
    }
  }
  set halo [expr {$partition_y - $keepout_y}]
  set sram_bottom [trunk_um [$core yMax]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $partition_master} {
      set sram_bottom [expr {min($sram_bottom, [trunk_um [[$inst getBBox] yMin]])}]
    }
  }
  if {$halo <= 0 || $sram_bottom >= $keepout_y} {
    error "core trunk: no keep-out under the partitions or no SRAM in the strip"
  }

  # The horizontal runs lie halfway between the core's edge and the SRAMs' halos, so no SRAM stands
  # over them, and each leaf sits in the last row below the keep-out, under its partition's pin.
  set trunk_y [expr {([trunk_um [$core yMin]] + $sram_bottom - $halo) / 2.0}]
  set leaf_y [expr {$keepout_y - $row_height}]

  # TAPS
  # Every sink of the port's net moves to the tap of the partition nearest to it along the strip.
  set taps {}
  foreach pin $pins {
    lappend taps [trunk_net core_clock_tap_[[lindex $pin 2] getName]]
  }
  set bounds {}
  for {set k 0} {$k < 3} {incr k} {
    lappend bounds [expr {([lindex $pin_x $k] + [lindex $pin_x $k+1]) / 2.0}]
  }
  set moved 0
  foreach iterm [$clock_net getITerms] {
    set box [$iterm getBBox]
    set x [trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set index 0
    while {$index < 3 && $x > [lindex $bounds $index]} {
      incr index
    }
    $iterm disconnect
    $iterm connect [lindex $taps $index]
    incr moved
  }

  # TRUNK CELLS
  # Root, centre, pair and leaf stages all invert, so every tap carries the clock in phase.
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set root_x [trunk_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set trunk_nets {}
  lappend trunk_nets [set root_out [trunk_net core_clock_root]]
  trunk_cell core_trunk_root $root_cell $clock_net $root_out $root_x [trunk_um [$core yMin]]
  lappend trunk_nets [set center_out [trunk_net core_clock_center]]
  trunk_cell core_trunk_center $stage_cell $root_out $center_out [lindex $bounds 1] $trunk_y
  foreach side {west east} x [list [lindex $bounds 0] [lindex $bounds 2]] {
    lappend trunk_nets [set side_net($side) [trunk_net core_clock_$side]]
    trunk_cell core_trunk_$side $stage_cell $center_out $side_net($side) $x $trunk_y
  }
  foreach pin $pins tap $taps side {west west east east} {
    trunk_cell core_trunk_leaf_[[lindex $pin 2] getName] $stage_cell $side_net($side) $tap [lindex $pin 0] $leaf_y
  }
  puts [format "core trunk: %d sinks on four taps, runs at y %.1f um, leaves at y %.1f um" $moved $trunk_y $leaf_y]
  return [list [lmap net $trunk_nets {$net getName}] [lmap net $taps {$net getName}]]
}

# The tree builder keeps the phase at the trunk's root by putting a pair of inverters in front of
# it, which adds two stages to every register. The pair is taken out and the port drives the root.
proc remove_root_pair {port_name root_name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set root [$block findInst $root_name]
  set root_input [$root findITerm A]
  set extras {}
  set net [$root_input getNet]
  while {$net ne $port_net} {
    set inst [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] != 2 || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      error "core trunk: [$net getName] ahead of $root_name is not a plain inverter chain"
    }
    lappend extras $inst
    set net [[$inst findITerm A] getNet]
  }
  if {[llength $extras] % 2} {
    error "core trunk: an odd number of cells stands ahead of $root_name"
  }
  $root setDoNotTouch 0
  $root_input disconnect
  $root_input connect $port_net
  $root setDoNotTouch 1
  foreach inst $extras {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "core trunk: removed [llength $extras] cells ahead of $root_name"
}

# A root at the pin and one strong stage beside it, which drives the tree of every sink of the port.
proc build_clock_stem {port_name root_cell stage_cell} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set clock_net [$port getNet]
  set core [$block getCoreArea]
  set row_height [trunk_um [[[lindex [$block getRows] 0] getSite] getHeight]]

  set tap [trunk_net ${port_name}_clock_tap]
  set moved 0
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $tap
    incr moved
  }

  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [trunk_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [trunk_um [$core yMin]]
  set root_out [trunk_net ${port_name}_clock_root]
  trunk_cell ${port_name}_stem_root $root_cell $clock_net $root_out $x $y
  trunk_cell ${port_name}_stem $stage_cell $root_out $tap $x [expr {$y + 2 * $row_height}]
  puts "clock stem: $port_name drives $moved sinks through ${port_name}_stem"
  return [list [$root_out getName]]
}
