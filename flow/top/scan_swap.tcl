# SCAN FLOPS
# A scan flop has two pins more than its plain twin, so each register is made again as its twin under
# its own name and on the same nets, with its test enable on scan_en. The chains are stitched after
# the first global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set twin [[ord::get_db] findMaster [string map {_dfrbpq_ _sdfrbpq_} [[$inst getMaster] getName]]]
  if {$twin eq "NULL" || $twin eq [$inst getMaster]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of a gate low where none of its registers has a clear, and those join
# scan_en. The gates of the RTL (u_cell) and the gates of synthesis over cleared registers keep their
# own test enable, scan_en OR the inverted clear, which also holds them open in reset.
proc tied_low {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc reads_scan_en {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getName] eq "scan_en"} {
        return 1
      }
    }
  }
  return 0
}

set joined 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm SCE]
  if {[tied_low [$enable getNet]]} {
    if {[string match *u_cell [$inst getName]]} {
      error "clock gate [$inst getName] has no test enable of its own"
    }
    $enable disconnect
    $enable connect $scan_enable
    incr joined
  } elseif {[reads_scan_en [$enable getNet]]} {
    incr kept
  } else {
    error "clock gate [$inst getName] has a test enable that does not take scan_en"
  }
}

remove_idle_ties
puts "SCAN $swapped registers swapped, test enable of $joined clock gates joined to scan_en, $kept kept"
