# the level's clock step, after the sram clock step
#
# The sram clock step hangs sram leaf buffers on the tree nets that clock them about 40 ps earlier. Where
# such a net also drives register branches, its driver was sized by the tree builder for those alone; where
# the sram leaves slow it by more than $branch_slowdown ps, they move to a copy of that driver, fed from the
# same net and placed at the leaves. Then a clock gate fed from a tree driver more than $gate_reach um away
# moves to the tree net within that reach, behind the same clock gates, whose arrival brings its registers
# nearest the mean, where that gains at least $gate_gain ps.

set micron [$block getDbUnitsPerMicron]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc late_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc sram_leaf {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [only_macro_loads [[$inst findITerm Y] getNet]]}]
}

# register clock pins below a net, through tree buffers, clock gates excluded
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
    if {[string match BUF* $master]} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $inst
    }
  }
  return $found
}

# sram leaves beside register branches
set copies 0
set seen {}
foreach leaf $leaves {
  set net [[input_of $leaf] getNet]
  if {[lsearch -exact $seen [$net getName]] >= 0} continue
  lappend seen [$net getName]
  set driver [driver_of $net]
  if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} continue
  set sram_inputs {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[sram_leaf [$iterm getInst]]} {
      lappend sram_inputs $iterm
    } else {
      incr others
    }
  }
  if {$others == 0} continue

  # the driver's own slowdown by the sram leaves, at the slow corner
  set branch [$driver getInst]
  set with [late_arrival $branch Y]
  foreach iterm $sram_inputs {
    $iterm disconnect
  }
  estimate_parasitics -placement
  set without [late_arrival $branch Y]
  foreach iterm $sram_inputs {
    $iterm connect $net
  }
  estimate_parasitics -placement
  if {$with - $without <= $branch_slowdown} {
    puts [format "level clock: %s keeps %d sram leaves, %.1f ps slower with them" [$branch getName] [llength $sram_inputs] [expr {$with - $without}]]
    continue
  }

  set x 0
  set y 0
  foreach iterm $sram_inputs {
    lassign [centre_of [$iterm getInst]] cx cy
    incr x $cx
    incr y $cy
  }
  set name sram_branch_[$branch getName]
  set copy [odb::dbInst_create $block [$branch getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[input_of $branch] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $sram_inputs {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$x / [llength $sram_inputs]}] [expr {$y / [llength $sram_inputs]}]
  $copy setPlacementStatus PLACED
  puts [format "level clock: %d sram leaves of %s (%s, %d other loads, %.1f ps slower with them) moved to %s" \
    [llength $sram_inputs] [$branch getName] [[$branch getMaster] getName] $others [expr {$with - $without}] $name]
  incr copies
}
global_connect
detailed_placement
estimate_parasitics -placement

# far clock gates; a gate moves only to a net behind the same clock gates as its own, so its clock keeps
# its enables
proc gates_above {net} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $gates
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [concat $gates [list [$inst getName]]]
    }
    if {$net eq "NULL"} {
      return $gates
    }
  }
  error "level clock: no clock root above [$net getName]"
}

set total 0.0
set count 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$total / $count}]

set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [only_macro_loads $net]} continue
  lappend tree_nets [list $net {*}[centre_of $inst] [late_arrival $inst Y] [gates_above $net]]
}

set reach [expr {$gate_reach * $micron}]
set moves {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} continue
  lassign [centre_of $inst] gx gy
  lassign [centre_of [$driver getInst]] dx dy
  if {abs($gx - $dx) + abs($gy - $dy) <= $reach} continue
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  if {[llength $registers] == 0} continue
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [late_arrival $register CLK]}]
  }
  set late [expr {$sum / [llength $registers] - $mean}]
  set now [late_arrival $inst CLK]
  set gates [gates_above $net]
  set best ""
  set best_late $late
  foreach entry $tree_nets {
    lassign $entry candidate cx cy arrival above
    if {abs($gx - $cx) + abs($gy - $cy) > $reach || $above ne $gates} continue
    set predicted [expr {$late + $arrival - $now}]
    if {abs($predicted) < abs($best_late) - $gate_gain} {
      set best $candidate
      set best_late $predicted
    }
  }
  if {$best ne ""} {
    lappend moves [list $inst $best $net]
    puts [format "level clock: %s, %.1f um from its driver, registers %.1f ps from the mean, moved to %s (%.1f ps)" \
      [$inst getName] [expr {(abs($gx - $dx) + abs($gy - $dy)) / double($micron)}] $late [$best getName] $best_late]
  }
}
foreach move $moves {
  lassign $move inst best old
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $best
  remove_unloaded_buffers $old
}
estimate_parasitics -placement
puts "level clock: $copies sram branch copies, [llength $moves] clock gates moved"
