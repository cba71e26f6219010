# functional eco on the routed database of release 1.0: the changed registers' fan-in cones from the
# patched synthesis, placed and routed around the frozen layout

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment

# start masters, to tell resized cells from the frozen ones
set start_master [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_location [$inst getName] [$inst getLocation]
}

proc report_moved {step} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_location $name] && [dict get $::start_location $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  puts "eco: after $step, [llength $moved] start cells moved: [lrange $moved 0 4]"
}

file delete $build/eco_rerouted.txt
remove_fillers
global_route -start_incremental

# edit list: cells, pins and moved register inputs
source $::env(ECO_EDITS)
set touched [dict create]

# names from the netlist, with bus brackets escaped as the database holds them
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

# an input port reaches the logic through its port buffer
proc port_logic_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match "BUF*" [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc resolve {kind args} {
  switch $kind {
    new {
      set net [$::block findNet [lindex $args 0]]
    }
    pin {
      lassign $args inst_name pin_name
      set inst [find_inst $inst_name]
      if {$inst eq "NULL"} {
        error "leaf cell $inst_name is not in the start layout"
      }
      set net [[$inst findITerm $pin_name] getNet]
    }
    port {
      set net [port_logic_net [lindex $args 0]]
    }
  }
  if {$net eq "NULL"} {
    error "no net for $kind $args"
  }
  return $net
}

foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  odb::dbInst_create $block $master $name
}
foreach pin $eco_pins {
  lassign $pin inst_name pin_name kind ref
  if {$kind eq "new" && [$block findNet $ref] eq "NULL"} {
    odb::dbNet_create $block $ref
  }
}
foreach pin $eco_pins {
  lassign $pin inst_name pin_name kind ref ref_pin
  set net [resolve $kind $ref $ref_pin]
  [[$block findInst $inst_name] findITerm $pin_name] connect $net
  touch $net
}

# register inputs onto the new cones; the old nets keep their other loads
set freed {}
foreach end $eco_ends {
  lassign $end inst_name pin_name kind ref ref_pin
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  set old_net [$iterm getNet]
  $iterm disconnect
  touch $old_net
  lappend freed [$old_net getName]
  set net [resolve $kind $ref $ref_pin]
  $iterm connect $net
  touch $net
}

# dead gates: cells whose outputs drive nothing, from the freed nets back to registers and ports
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $freed] > 0} {
  set net [$block findNet [lindex $freed end]]
  set freed [lrange $freed 0 end-1]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} continue
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match "ICG*" [$master getName]]} continue
  set busy 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set busy 1
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$busy} continue
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    touch $input
    lappend freed [$input getName]
  }
}
set fh [open $build/eco_removed.txt w]
puts $fh [join [lsort $removed] "\n"]
close $fh
puts "eco: [llength $eco_cells] cells added, [llength $removed] removed, [llength $eco_ends] register inputs moved"

# new cells start at the centre of the placed cells they connect to, then legalize with the others locked
set new_cells {}
foreach cell $eco_cells {
  lappend new_cells [$block findInst [lindex $cell 0]]
}
set placed [dict create]
for {set pass 0} {$pass < 20 && [dict size $placed] < [llength $new_cells]} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[$other_inst isPlaced] && (![string match "eco_*" $other_name] || [dict exists $placed $other_name])} {
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] < [llength $new_cells]} {
  error "[expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}

# only new and resized cells move
proc place_changed {} {
  set locked {}
  set resized {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $::start_master $name]} continue
    if {[dict get $::start_master $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
      continue
    }
    # repair_design nudges a neighbour now and then to seat its buffers; it goes back here
    set location [dict get $::start_location $name]
    if {$location ne [$inst getLocation]} {
      $inst setLocation {*}$location
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: [llength $resized] start cells resized: [lrange $resized 0 9]"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_changed
global_connect
report_moved placement

# repair touches the patch alone: every start cell, and every net that the patch left alone, is held
# while the new cones are buffered and sized
proc hold_start_cells {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_master [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$::block getNets] {
    if {$flag && [dict exists $::touched [$net getName]]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch $flag
  }
}

# nets whose pins changed are routed again
proc reroute_touched {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_master $name] && [dict get $::start_master $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
      }
    }
  }
  set fh [open $::build/eco_rerouted.txt a]
  puts $fh [join [dict keys $::touched] "\n"]
  close $fh
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer \
    -output_drc $::build/eco_patch_drc.rpt -verbose 0
}

proc slack_ps {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# the synthesized cones come without the fan-out buffers and sizes that the release flow gave its logic
hold_start_cells 1
estimate_parasitics -placement
repair_design
report_moved repair_design
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
report_moved repair_timing
repair_hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
report_moved repair_hold
place_changed
report_moved legalization
global_connect
reroute_touched
report_moved routing
time_extracted $build/eco_patch_route.spef
report_worst_slack -max > $build/eco_patch_route_wns.rpt
report_worst_slack -min > $build/eco_patch_route_hold.rpt

# a second round where a routed path still asks for it; the new paths keep about the margin that
# release 1.0's own worst paths have in this session (25 ps), since sign-off times them a little apart
set route_setup_margin 20
set setup_slack [slack_ps max]
set hold_slack [slack_ps min]
puts "eco: routed, setup slack [format %.1f $setup_slack] ps, hold slack [format %.1f $hold_slack] ps"
if {$setup_slack < $route_setup_margin || $hold_slack < $hold_margin} {
  set touched [dict create]
  global_route -start_incremental
  if {$setup_slack < $route_setup_margin} {
    repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
  }
  if {$hold_slack < $hold_margin} {
    repair_hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
  }
  place_changed
  global_connect
  reroute_touched
  time_extracted $build/eco_patch_route.spef
  puts "eco: second round, setup slack [format %.1f [slack_ps max]] ps, hold slack [format %.1f [slack_ps min]] ps"
}
hold_start_cells 0

filler_placement $fill_cells
global_connect
check_placement
report_moved fill
check_antennas -report_file $build/eco_patch_antenna.rpt

read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/checks.tcl

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

time_extracted $build/final.spef
report_worst_slack -max > $build/eco_wns.rpt
report_worst_slack -min > $build/eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/eco_electrical.rpt
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} > $build/eco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} > $build/eco_hold_$corner.rpt
}
