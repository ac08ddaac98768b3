# Placement's repair and design repair both break a net of thousands of asynchronous clears into a
# chain, each buffer shedding the sinks nearest to it, so the farthest clear sits 17 buffers deep.
# Such a net loses the buffers of placement's repair and is built here as a tree: its sinks are halved
# along the longer side of their box until a group fits one buffer, and every group is driven from
# its centre, so every clear is the same few levels from the root. The tree's nets are then left
# alone, since repair's rebuffering would fold them into a chain again.

proc reset_nets {least} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set clears 0
    set tied 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B" && [$iterm isInputSignal]} {
        incr clears
      }
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    if {$clears >= $least} {
      lappend found $net
    }
  }
  return $found
}

# Placement's buffers go, and their sinks return to the net.
proc strip_buffers {net} {
  set removed 0
  while 1 {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
        break
      }
    }
    if {$buffer eq ""} {
      break
    }
    set branch [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$branch ne "NULL"} {
      if {[llength [$branch getBTerms]]} {
        error "reset tree: [$branch getName] reaches a port"
      }
      foreach sink [$branch getITerms] {
        $sink disconnect
        $sink connect $net
      }
      odb::dbNet_destroy $branch
    }
    incr removed
  }
  return $removed
}

proc sink_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most $size, each a list of {iterm x y}.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sorted $half end] $size]]
}

proc build_reset_tree {net leaf_master trunk_master fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set driver_name [$net getName]
  set stripped [strip_buffers $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[sink_centre $iterm]]
    }
  }
  set count [llength $sinks]
  set level 0
  set master [$db findMaster $leaf_master]
  set buffers 0
  while {[llength $sinks] > $fanout} {
    set next {}
    set index 0
    foreach group [split_sinks $sinks $fanout] {
      set name "reset_tree_${level}_${index}_[regsub -all {[^A-Za-z0-9]} $driver_name _]"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $branch setDoNotTouch 1
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set sinks $next
    set master [$db findMaster $trunk_master]
    incr level
  }
  puts [format "reset tree: %s, %d sinks, %d buffers in %d levels, %d buffers of placement removed" \
    $driver_name $count $buffers $level $stripped]
}
