# leakage recovery on release 1.1's routed database: the swap list, chosen by slack with the parasitics of
# flow/vt_extract.tcl, one corner and one mode a session; nothing is written back to the database
#   select  slow corner, func: candidates by class, swapped in batches of falling slack
#   hold    fast corner, func or shift: flops on paths below their hold floor go back
#   check   slow corner, func or shift: the final list against the setup floor

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(VT_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(VT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set step $::env(VT_STEP)
set mode $::env(VT_MODE)
set list_file $::env(VT_LIST)
read_spef $::env(VT_SPEF)
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]

# setup slack that every endpoint keeps at SS and hold slack at FF, in ps of the layout tool's timer, which
# reads each endpoint of release 1.1 at most 2.96 ps above sign-off's with the same parasitics; an endpoint
# below a guard at the start keeps its own slack as its floor
set setup_guard 12
set hold_guard 5
# candidates are swapped in batches by the worst slack through them, in ps
set batches {500 300 200 150 110 80 60 45 35 28 22 17 14}

proc floors {delay guard} {
  set floor [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $guard -group_path_count 100000 -endpoint_path_count 1] {
    dict set floor [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
  }
  return $floor
}

proc misses {delay guard floor} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $guard -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    if {[dict exists $floor $pin] && [$path_end slack] * 1e12 >= [dict get $floor $pin] - 0.05} {
      continue
    }
    lappend ends $path_end
  }
  return $ends
}

proc swap {name master} {
  replace_cell [get_cells $name] [get_lib_cells */$master]
}

# names as the timer prints them
proc plain {name} {
  return [string map {\\ ""} $name]
}

# swapped flops that share a clock net with the path's registers: their clock pins load the same buffer
proc clock_neighbours {path_end} {
  set names {}
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
      foreach net [get_nets -quiet -of_objects $clock_pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
          lappend names [get_full_name [get_cells -of_objects $load]]
        }
      }
    }
  }
  return $names
}

# swapped cells that load the path's nets, whose input capacitance differs from the lvt cell's
proc side_loads {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lappend names [get_full_name [get_cells -of_objects $load]]
      }
    }
  }
  return $names
}

# cells within some levels of fan-in of every pin on the path, and the cells that load their nets: the timer
# carries the worst slew of every input to a cell's output, and a load's pin capacitance slows its driver
proc near_cells {path_end levels} {
  set pins [lmap pin [[$path_end path] pins] {expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}]
  set cells [get_fanin -to $pins -flat -only_cells -levels $levels]
  set names [lmap cell $cells {get_full_name $cell}]
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction==output"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lappend names [get_full_name [get_cells -of_objects $load]]
      }
    }
  }
  return $names
}

proc read_list {} {
  set swapped [dict create]
  set fh [open $::list_file]
  while {[gets $fh line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    lassign $line name from to batch
    dict set swapped $name [list $from $to $batch]
  }
  close $fh
  return $swapped
}

proc write_list {swapped header} {
  set fh [open $::list_file.new w]
  puts $fh "# $header"
  puts $fh "# instance | lvt master | rvt master | batch"
  foreach name [lsort [dict keys $swapped]] {
    puts $fh "$name [dict get $swapped $name]"
  }
  close $fh
  file rename -force $::list_file.new $::list_file
}

if {$step eq "select"} {
  # classes kept as they are
  set kept [dict create]
  proc keep {name class} {
    if {![dict exists $::kept $name]} {
      dict set ::kept $name $class
    }
  }

  # the clock tree: every cell that drives a clock net, clock gates included
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        keep [plain [$inst getName]] clock
      }
    }
  }

  # ties, taps, fill and decap; spare cells stay in the flavour of their plan
  foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [[$inst getMaster] getName]]} {
      keep [plain [$inst getName]] physical
    } elseif {[string match spare_* [$inst getName]]} {
      keep [plain [$inst getName]] spare
    } elseif {[$inst isDoNotTouch]} {
      keep [plain [$inst getName]] "dont touch"
    }
  }

  # every synchronizer: both stages, the logic from the first stage to the second, and from a reset
  # synchronizer's last stage to its merge cell, since a slower first stage or path shortens the time that
  # the first stage has to resolve
  set sync_cells {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {(^|\.)u_(core|apb)_reset\.|_sync\.(meta|q)\$} $name]} {
      keep $name synchronizer
      lappend sync_cells $name
    }
  }
  foreach name $sync_cells {
    if {[regexp {\.meta\$} $name]} {
      set cells [get_fanout -from [get_pins -of_objects [get_cells $name] -filter "direction==output"] -flat -only_cells -trace_arcs all]
    } elseif {[regexp {_reset\.u_merge$} $name]} {
      set cells [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction==input"] -flat -only_cells -trace_arcs all]
    } else {
      continue
    }
    foreach cell $cells {
      if {[get_full_name $cell] ne "" && ![get_property [get_property $cell liberty_cell] is_sequential]} {
        keep [get_full_name $cell] synchronizer
      }
    }
  }

  # the port boundary: the logic between each port and its first or last register, and those registers for
  # the functional and scan ports, so that the timing models keep their arcs; the resets and the scan
  # enable and mode reach registers only through logic that test mode selects
  proc functional_port {name} {
    foreach pattern {vtx_* tri_* ret_* ps_* apb_* scan_in* scan_out*} {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }
  proc keep_boundary {port cells} {
    set registers_too [functional_port [get_full_name $port]]
    foreach cell $cells {
      if {[get_full_name $cell] eq ""} {
        continue
      }
      if {$registers_too || ![get_property [get_property $cell liberty_cell] is_sequential]} {
        keep [get_full_name $cell] port
      }
    }
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk}} {
      keep_boundary $port [get_fanout -from $port -flat -only_cells -trace_arcs all]
    }
  }
  foreach port [all_outputs] {
    keep_boundary $port [get_fanin -to $port -flat -only_cells -trace_arcs all]
  }

  # candidates: lvt cells outside the kept classes whose rvt twin has the same outline and pin shapes
  proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    return [lsort $shapes]
  }
  set twins [dict create]
  set candidates [dict create]
  set class_counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [plain [$inst getName]]
    if {[dict exists $kept $name]} {
      dict incr class_counts [dict get $kept $name]
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
      dict incr class_counts [expr {[string match *_ASAP7_75t_R [$master getName]] ? "rvt" : "other"}]
      continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL"} {
      dict incr class_counts "no twin"
      continue
    }
    if {![dict exists $twins [$master getName]]} {
      if {[$master getWidth] != [$twin getWidth] || [$master getHeight] != [$twin getHeight]
          || [pin_shapes $master] ne [pin_shapes $twin]} {
        error "vt swap: [$twin getName] differs from [$master getName] in outline or pins"
      }
      dict set twins [$master getName] [$twin getName]
    }
    dict set candidates $name [list [$master getName] [$twin getName]]
    dict incr class_counts candidate
  }
  set fh [open $build/vt_classes.txt w]
  dict for {name class} $kept {
    puts $fh "$name $class"
  }
  close $fh
  dict for {class count} $class_counts {
    puts "vt swap: $class $count"
  }

  # worst setup slack through a cell, in ps
  proc cell_slack {name} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  # a path below its floor takes back the swapped cells on it, those of the newest batch first, and with
  # none on it those that share its registers' clock nets
  set floor [floors max $setup_guard]
  puts "vt swap: [dict size $floor] endpoints start below the setup guard"
  set swapped [dict create]
  set blocked [dict create]
  proc restore {name} {
    swap $name [lindex [dict get $::swapped $name] 0]
    dict unset ::swapped $name
    dict set ::blocked $name 1
  }
  # every miss of a round is traced before any cell changes, since a path object is stale after an edit
  proc restore_setup {batch} {
    set rounds 0
    while {[llength [set ends [misses max $::setup_guard $::floor]]]} {
      incr rounds
      set chosen {}
      set older 0
      foreach path_end $ends {
        set on_path {}
        foreach pin [[$path_end path] pins] {
          set name [get_full_name [$pin instance]]
          if {[dict exists $::swapped $name] && $name ni $on_path} {
            lappend on_path $name
          }
        }
        # the path met the guard before this batch, so a cell of this batch caused the miss: on the path,
        # loading its nets, on its registers' clock nets or in its fan-in, nearest first
        set newest [lmap name $on_path {expr {[lindex [dict get $::swapped $name] 2] == $batch ? $name : [continue]}}]
        set levels 0
        set near_swapped {}
        while {![llength $newest] && $levels < 6} {
          incr levels
          set near [concat [side_loads $path_end] [clock_neighbours $path_end] [near_cells $path_end $levels]]
          set near_swapped [lmap name [lsort -unique $near] {expr {[dict exists $::swapped $name] ? $name : [continue]}}]
          set newest [lmap name $near_swapped {expr {[lindex [dict get $::swapped $name] 2] == $batch ? $name : [continue]}}]
        }
        if {[llength $newest]} {
          lappend chosen {*}$newest
        } else {
          incr older
          lappend chosen {*}[expr {[llength $on_path] ? $on_path : $near_swapped}]
        }
      }
      set chosen [lsort -unique $chosen]
      if {![llength $chosen]} {
        set first [lindex $ends 0]
        set pin [get_full_name [$first pin]]
        report_checks -to [$first pin] -fields {cap slew input_pins} -digits 2 > $::build/vt_setup_miss.rpt
        error [format "vt swap: %d endpoints below the setup floor with no swapped cell to take back, first %s at %.2f ps" \
          [llength $ends] $pin [expr {[$first slack] * 1e12}]]
      }
      foreach name $chosen {
        restore $name
      }
      puts "vt swap: batch $batch round $rounds, [llength $ends] setup misses ($older from earlier batches), [llength $chosen] cells taken back"
    }
  }

  # batches of falling slack, each chosen after the one before was timed
  set batch 0
  foreach threshold $batches {
    incr batch
    set chosen {}
    dict for {name masters} $candidates {
      if {![dict exists $swapped $name] && ![dict exists $blocked $name] && [cell_slack $name] >= $threshold} {
        lappend chosen $name
      }
    }
    foreach name $chosen {
      swap $name [lindex [dict get $candidates $name] 1]
      dict set swapped $name [list {*}[dict get $candidates $name] $batch]
    }
    restore_setup $batch
    set kept_now [llength [lmap name $chosen {expr {[dict exists $swapped $name] ? $name : [continue]}}]]
    puts [format "vt swap: batch %d from %s ps, %d chosen, %d kept, %d in all, worst setup slack %.1f ps" \
      $batch $threshold [llength $chosen] $kept_now [dict size $swapped] [sta::worst_slack -max]]
  }
  write_list $swapped "chosen at the slow corner, func, setup guard $setup_guard ps, batches from $batches ps"
  puts "vt swap: [dict size $swapped] of [dict size $candidates] candidates swapped"
  exit
}

# the later steps start from the list as it stands
set floor_setup [floors max $setup_guard]
set floor_hold [floors min $hold_guard]
set swapped [read_list]
dict for {name masters} $swapped {
  swap $name [lindex $masters 1]
}

if {$step eq "hold"} {
  # a path below its hold floor takes back the swapped cells on its registers' clock nets and those that
  # load its nets: data cells only slow down, so a hold miss comes from a register's hold time, a clock pin's
  # load or a lighter load on the path; each round is traced before any cell changes
  set rounds 0
  set restored_all 0
  while {[llength [set ends [misses min $hold_guard $floor_hold]]]} {
    incr rounds
    set chosen {}
    foreach path_end $ends {
      foreach name [concat [clock_neighbours $path_end] [side_loads $path_end]] {
        if {[dict exists $swapped $name]} {
          lappend chosen $name
        }
      }
    }
    set chosen [lsort -unique $chosen]
    foreach name $chosen {
      swap $name [lindex [dict get $swapped $name] 0]
      dict unset swapped $name
    }
    set restored [llength $chosen]
    if {!$restored} {
      set first [lindex $ends 0]
      set pin [get_full_name [$first pin]]
      report_checks -path_delay min -to [$first pin] -fields {cap slew input_pins} -digits 2 > $build/vt_hold_miss.rpt
      error [format "vt swap: %d endpoints below the hold floor in %s with no swapped cell to take back, first %s at %.2f ps, floor %s" \
        [llength $ends] $mode $pin [expr {[$first slack] * 1e12}] [expr {[dict exists $floor_hold $pin] ? [dict get $floor_hold $pin] : "none"}]]
    }
    incr restored_all $restored
    puts "vt swap: hold in $mode round $rounds, [llength $ends] misses, $restored cells taken back"
  }
  write_list $swapped "after hold at the fast corner in $mode: $restored_all taken back"
  puts [format "vt swap: hold in %s, %d cells kept swapped, worst hold slack %.1f ps" $mode [dict size $swapped] [sta::worst_slack -min]]
  exit
}

# check: no endpoint below its setup floor
set ends [misses max $setup_guard $floor_setup]
if {[llength $ends]} {
  error "vt swap: [llength $ends] endpoints below the setup floor in $mode"
}
puts [format "vt swap: check in %s, %d cells swapped, worst setup slack %.1f ps, worst hold slack at the slow corner %.1f ps" \
  $mode [dict size $swapped] [sta::worst_slack -max] [sta::worst_slack -min]]
