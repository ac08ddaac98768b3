# CONVERTER INPUTS
# Sourced by the repair on routes, after the repair and before the fill, inside an incremental global
# route. The converter inputs' target is a setup slack of at least 2.0 ns at the slow corner with buffers
# alone ahead of the first register (README, Targets and results). Hold at the fast corner needs about
# 1 ns between each converter port and its register, so the tree step's hold repair makes every port's
# buffer a delay cell. Where the register stands far from its port, that delay cell drives the long wire
# at the slow corner's pace (0.84 ns for 0.047 pF in run 166), and the input misses the target. There
# the delay cell becomes a buffer again, if the path's hold slack at the fast corner stays at or above
# HOLD_MARGIN; otherwise it is put back. The inputs whose setup slack lies below CONVERTER_SETUP_TARGET,
# the target with the flow's margin for sign-off's extraction, are taken. The procedure returns the
# nets at the changed cells, whose wires are taken off for routing again.

proc converter_port_slack {port kind} {
  set corner [expr {$kind eq "max" ? "slow" : "fast"}]
  set paths [find_timing_paths -from $port -path_delay $kind -corner $corner]
  if {[llength $paths] == 0} {
    error "converter inputs: no $kind path from [get_full_name $port]"
  }
  get_property [lindex $paths 0] slack
}

proc repair_converter_inputs {spef} {
  set target $::env(CONVERTER_SETUP_TARGET)
  set hold_margin $::env(HOLD_MARGIN)
  set buffer $::env(CONVERTER_BUFFER)
  set block [ord::get_db_block]

  # Extraction alone may leave the fast corner without parasitics, so they are written and read back.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef

  set ports [get_ports adc_pair*]
  if {[llength $ports] == 0} {
    error "converter inputs: no converter port"
  }
  set touched [dict create]
  set kept 0
  foreach port $ports {
    set name [get_full_name $port]
    set setup [converter_port_slack $port max]
    if {$setup >= $target} {
      continue
    }
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "converter inputs: $name drives [llength $loads] pins"
    }
    set inst [[lindex $loads 0] getInst]
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_dlygate* $cell]} {
      puts [format "converter inputs: %s setup %.3f ns, port cell %s %s is no delay cell, left" \
        $name $setup [$inst getName] $cell]
      incr kept
      continue
    }
    set hold_before [converter_port_slack $port min]
    replace_cell [$inst getName] $buffer
    set setup_after [converter_port_slack $port max]
    set hold_after [converter_port_slack $port min]
    if {$hold_after < $hold_margin} {
      replace_cell [$inst getName] $cell
      puts [format "converter inputs: %s setup %.3f ns, %s would leave hold %.3f ns, kept %s" \
        $name $setup [$inst getName] $hold_after $cell]
      incr kept
      continue
    }
    puts [format "converter inputs: %s %s %s -> %s, setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" \
      $name [$inst getName] $cell $buffer $setup $setup_after $hold_before $hold_after]
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
        dict set touched [$pin_net getName] $pin_net
      }
    }
  }
  puts "converter inputs: [expr {[dict size $touched] / 2}] port cells changed, $kept below the target left"
  return $touched
}
