source $::env(FLOW_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design xta_top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

source $::env(FLOW_DIR)/scan_swap.tcl

# INSTANCES BY MASTER
set partitions {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "xta_channel"} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {[$master isBlock]} {
    lappend srams [list [$inst getName] $inst]
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 $partitions] {lindex $pair 1}]
set srams [lmap pair [lsort -dictionary -index 0 $srams] {lindex $pair 1}]
if {[llength $partitions] != 4 || [llength $srams] != 4} {
  error "expected four partitions and four SRAMs, found [llength $partitions] and [llength $srams]"
}

# OUTLINE
set channel_master [[lindex $partitions 0] getMaster]
set part_w [um [$channel_master getWidth]]
set part_h [um [$channel_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_w [um [$sram_master getWidth]]
set sram_h [um [$sram_master getHeight]]

set halo $::env(MACRO_HALO)
# Plain channels between the partitions carry only the TopMetal2 straps.
set gap $::env(CHANNEL_WIDTH)
set margin $::env(DIE_MARGIN)

# SRAMs fit only between corridors, at most one to a gap. Where the partition's adc_data pins leave
# too little room west of the first corridor, the row of partitions moves east to make it.
set first_pin $part_w
foreach mterm [$channel_master getMTerms] {
  if {![string match "adc_data*" [$mterm getName]]} continue
  set first_pin [expr {min($first_pin, [um [[$mterm getBBox] xMin]])}]
}
set slot_w [expr {$sram_w + 2 * $halo}]
set west_pad [expr {max(0.0, ceil(($slot_w - $first_pin + $::env(CORRIDOR_MARGIN)) / $site_width) * $site_width)}]
set core_w [expr {$west_pad + 4 * $part_w + 3 * $gap}]

# The strip holds the top's cells at the target utilization, grown by the allowance for port buffers,
# the clock tree and repair, plus the SRAMs with their halos and the keep-out under the partitions.
set sram_area [expr {[llength $srams] * ($sram_w + 2 * $halo) * ($sram_h + $halo)}]
set strip_area [expr {$cell_area * $::env(CELL_GROWTH) / $::env(UTILIZATION) + $sram_area}]
set strip_rows [expr {int(ceil(($strip_area / $core_w + $halo) / $row_height))}]
set strip_h [expr {$strip_rows * $row_height}]
set part_rows [expr {int(ceil($part_h / $row_height))}]
set core_h [expr {$strip_h + $part_rows * $row_height}]

set core_lx [snap $margin $site_width]
set core_ly [snap $margin $row_height]
set core_ux [expr {$core_lx + [snap [expr {$core_w + $site_width - 1e-6}] $site_width]}]
set core_uy [expr {$core_ly + $core_h}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]

puts [format "OUTLINE die %.2f x %.2f um (%.3f mm2, %.2f:1), strip %.2f um, west pad %.2f um, top cell area %.0f um2" \
  $die_ux $die_uy [expr {$die_ux * $die_uy * 1e-6}] [expr {$die_ux / $die_uy}] $strip_h $west_pad $cell_area]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_ux $die_uy] -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(FLOW_DIR)/tracks.tcl

# PARTITIONS
set part_y [expr {$core_ly + $strip_h}]
set part_x [expr {$core_lx + $west_pad}]
set index 0
foreach inst $partitions {
  set x [expr {$part_x + $index * ($part_w + $gap)}]
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $part_y]
  $inst setPlacementStatus FIRM
  incr index
}

# Channels between partitions and a keep-out under them carry no cells.
for {set index 0} {$index < 3} {incr index} {
  set x [expr {$part_x + ($index + 1) * $part_w + $index * $gap}]
  create_blockage -region [list $x $part_y [expr {$x + $gap}] $core_uy]
}
if {$west_pad > 0} {
  create_blockage -region [list $core_lx $part_y $part_x $core_uy]
}
create_blockage -region [list $core_lx [expr {$part_y - $halo}] $core_ux $part_y]

# CORRIDORS
# Each corridor spans its partition's adc_data pins, so the converter lines run straight north past no SRAM.
set corridors {}
foreach inst $partitions {
  set low 1e12
  set high -1e12
  foreach iterm [$inst getITerms] {
    if {![string match "adc_data*" [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [um [$box xMin]])}]
    set high [expr {max($high, [um [$box xMax]])}]
  }
  lappend corridors [list [expr {$low - $::env(CORRIDOR_MARGIN)}] [expr {$high + $::env(CORRIDOR_MARGIN)}]]
}

# SRAMS
# Slots lie between the corridors, packed towards the middle of the die, and the four nearest the middle are used.
set middle [expr {($core_lx + $core_ux) / 2.0}]
set free {}
set start $core_lx
foreach corridor $corridors {
  lappend free [list $start [lindex $corridor 0]]
  set start [lindex $corridor 1]
}
lappend free [list $start $core_ux]
set slots {}
foreach span $free {
  lassign $span low high
  set count [expr {int(floor(($high - $low) / $slot_w))}]
  for {set k 0} {$k < $count} {incr k} {
    if {($low + $high) / 2.0 < $middle} {
      set left [expr {$high - ($k + 1) * $slot_w}]
    } else {
      set left [expr {$low + $k * $slot_w}]
    }
    lappend slots [list [expr {abs($left + $slot_w / 2.0 - $middle)}] $left]
  }
}
if {[llength $slots] < [llength $srams]} {
  error "only [llength $slots] SRAM slots outside the corridors"
}
set chosen [lsort -real [lmap slot [lrange [lsort -real -index 0 $slots] 0 [llength $srams]-1] {lindex $slot 1}]]

# Pins of an unrotated SRAM are on its south edge, facing the logic below it.
set sram_y [snap [expr {$part_y - $halo - $sram_h}] $row_height]
foreach inst $srams left $chosen {
  set x [snap [expr {$left + $halo}] $site_width]
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $sram_y]
  $inst setPlacementStatus FIRM
  create_blockage -region [list [expr {$x - $halo}] [expr {$sram_y - $halo}] \
    [expr {$x + $sram_w + $halo}] [expr {$sram_y + $sram_h + $halo}]]
}

cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] <= $part_x + 1e-3 && [um [$box yMin]] >= $part_y - $halo - 1e-3} {
    odb::dbRow_destroy $row
  }
}

# PINS
set pin_layer [$tech findLayer $::env(PIN_LAYER)]
set track_pitch [um [$pin_layer getPitchX]]
set pin_w [um [$pin_layer getWidth]]
set pin_depth $::env(PIN_DEPTH)

proc place_south {name x} {
  global pin_w pin_depth
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x [expr {$pin_depth / 2.0}]] \
    -pin_size [list $pin_w $pin_depth] -placed_status
}

# Converter pins stand under the matching adc_data pin of their partition.
set index 0
set pair_edges {}
foreach inst $partitions {
  set low 1e12
  set high -1e12
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^adc_data\[(\d+)\]$} $name -> bit]} continue
    set box [$iterm getBBox]
    set x [expr {[snap [um [expr {([$box xMin] + [$box xMax]) / 2}]] $track_pitch]}]
    place_south "adc_pair${index}\[$bit\]" $x
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
  }
  lappend pair_edges [list $low $high]
  incr index
}

# The other ports sit between pair 1 and pair 2, converter interface first, then fabric bridge and test.
set groups {
  {core_clk core_rst_n pulse_fire* pulse_phase}
  {fab_clk fab_rst_n cmd_valid cmd_ready cmd_data* res_valid res_ready res_data*}
  {scan_en scan_mode scan_in* scan_out*}
}
set names {}
foreach group $groups {
  foreach pattern $group {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
}
set pitch [expr {$::env(PIN_PITCH_TRACKS) * $track_pitch}]
set span [expr {([llength $names] - 1) * $pitch}]
set gap_low [expr {[lindex $pair_edges 1 1] + $pitch}]
set gap_high [expr {[lindex $pair_edges 2 0] - $pitch}]
if {$span > $gap_high - $gap_low} {
  error "[llength $names] control pins need $span um, and the gap between pair 1 and pair 2 has [expr {$gap_high - $gap_low}]"
}
set x [snap [expr {min(max($middle - $span / 2.0, $gap_low), $gap_high - $span)}] $track_pitch]
foreach name $names {
  place_south $name $x
  set x [expr {$x + $pitch}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] was not placed"
  }
}

# POWER
source $::env(FLOW_DIR)/pdn.tcl

# FEED POINTS
# Sign-off's configuration holds the points, and the floorplan checks them against the grid it has
# just built. Only power.sources is read, as one array of [layer, x, y] a rail.
set feed_config [expr {[info exists ::env(SIGNOFF_CONFIG)] ? $::env(SIGNOFF_CONFIG) : "signoff/xta_top.toml"}]
set point_pattern {\[\s*"([^"]*)"\s*,\s*([^],\s]+)\s*,\s*([^],\s]+)\s*\]}
set sources {}
set table ""
set rail ""
set config_file [open $feed_config]
while {[gets $config_file line] >= 0} {
  regsub {^((?:[^"#]|"[^"]*")*)#.*$} $line {\1} line
  if {$rail ne ""} {
    append value " $line"
  } elseif {[regexp {^\s*\[+([^][]+)\]+\s*$} $line -> table]} {
    set table [string trim $table]
    continue
  } elseif {!($table eq "power" && [regexp {^\s*sources\.(\w+)\s*=(.*)$} $line -> rail value]
      || $table eq "power.sources" && [regexp {^\s*(\w+)\s*=(.*)$} $line -> rail value])} {
    continue
  }
  if {[regexp -all {\[} $value] == [regexp -all {\]} $value]} {
    if {![regexp {^\s*\[(.*)\]\s*$} $value -> inner] || [regsub -all "$point_pattern|\[\\s,\]" $inner {}] ne ""} {
      error "$feed_config: power.sources.$rail is not an array of \[layer, x, y\]: $value"
    }
    dict set sources $rail [lmap {match layer x y} [regexp -all -inline $point_pattern $inner] {list $layer $x $y}]
    set rail ""
  }
}
close $config_file
if {$rail ne ""} {
  error "$feed_config: power.sources.$rail has no closing bracket"
}

# Each rail needs six points on TopMetal2, one in each sixth of the die's length, each on a strap of
# its own net.
set die [$block getDieArea]
set sixth [expr {[um [$die dx]] / 6.0}]
set misses 0
foreach name {VDD VSS} {
  if {![dict exists $sources $name]} {
    error "$feed_config gives no power.sources.$name"
  }
  set points [dict get $sources $name]
  if {[llength $points] != 6} {
    error "$feed_config gives [llength $points] feed points for $name, not six"
  }
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set k 0
  foreach point $points {
    lassign $point layer x y
    if {![string is double -strict $x] || ![string is double -strict $y]} {
      error "$feed_config: feed point [expr {$k + 1}] of $name has no numeric position: $point"
    }
    set on_strap 0
    foreach strap $straps {
      lassign $strap low_x low_y high_x high_y
      if {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
        set on_strap 1
        break
      }
    }
    set low [expr {[um [$die xMin]] + $k * $sixth}]
    set high [expr {$low + $sixth}]
    set errors {}
    if {$layer ne "TopMetal2"} {
      lappend errors "is on $layer, not TopMetal2"
    } elseif {!$on_strap} {
      lappend errors "lies on no TopMetal2 strap of $name"
    }
    if {$x < $low || $x > $high} {
      lappend errors [format "lies outside its sixth of the die, %.2f to %.2f um" $low $high]
    }
    foreach message $errors {
      puts "FEED ERROR $name point [expr {$k + 1}] ($x, $y) $message"
    }
    if {[llength $errors] > 0} {
      incr misses
    }
    incr k
  }
  puts "FEED $name = \[[join [lmap point $points {format {["%s", %.2f, %.2f]} {*}$point}] {, }]\]"
}
if {$misses > 0} {
  error "feed points off the grid in $feed_config: $misses"
}

# UTILIZATION
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
puts [format "STRIP rows %.0f um2, synthesized cells at %.1f%% of it" $free_area [expr {100.0 * $cell_area / $free_area}]]

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
