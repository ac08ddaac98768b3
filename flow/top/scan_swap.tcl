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
# Synthesis ties the test enable of the gates that it inferred low.
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr joined
  }
}

remove_idle_ties
puts "SCAN $swapped registers swapped, test enable of $joined clock gates joined to scan_en"
