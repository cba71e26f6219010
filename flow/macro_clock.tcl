# sram clock pins clocked ahead of the registers
# the macros ask 50 ps of hold at every input, which the registers that feed them cannot give at FF
# when both are clocked alike; a pin that is clocked early gains that hold and gives up setup that the
# macro inputs have to spare. the tree drives each macro pin from a leaf buffer of its own behind a
# chain of small buffers that pads it to the registers' latency, so the leaf is fed from higher up the
# branch, where the fast arrival lies nearest $macro_clock_lead ps earlier, and the padding goes

proc fast_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_tree_buffer {inst} {
  set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  return [get_property $cell is_buffer]
}

proc only_macro_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set input [input_of $inst]
    set input_net [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![get_property [sta_pin $iterm] is_clock]} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]] || ![only_macro_loads [$iterm getNet]]} {
      error "macro clock: [$inst getName]/[[$iterm getMTerm] getName] has no leaf buffer of its own"
    }
    set leaf [$driver getInst]
    if {[lsearch -exact $leaves $leaf] < 0} {
      lappend leaves $leaf
    }
  }
}

set moved 0
foreach leaf $leaves {
  set leaf_input [input_of $leaf]
  set old_net [$leaf_input getNet]
  set start [fast_arrival [sta_pin [driver_of $old_net]]]
  set best ""
  set best_gap $macro_clock_lead
  set net $old_net
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
      break
    }
    set input [input_of [$driver getInst]]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
    set upper [driver_of $net]
    if {$upper eq ""} {
      break
    }
    set gap [expr {abs($start - [fast_arrival [sta_pin $upper]] - $macro_clock_lead)}]
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    continue
  }
  $leaf_input disconnect
  $leaf_input connect $best
  remove_unloaded_buffers $old_net
  incr moved
}
estimate_parasitics -placement
puts "macro clock: [llength $leaves] leaf buffers of sram clock pins, $moved fed about $macro_clock_lead ps earlier at FF"
