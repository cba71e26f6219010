# release 1.4 on release 1.3's routed database: the edit list connects spare cells and ties, and only the
# nets whose pins change are routed again
#
# No cell is added, removed, resized or moved, fill included, so the base layers stay as they are. The
# router refuses to connect to dont-touch nets and cells, so the touched ones are freed for the change
# and held again after it.

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(MECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment

source $::env(MECO_EDITS)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "meco: no cell $name in the base"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "meco: no pin $pin on $name"
  }
  return $iterm
}

# references resolve on the base, before any edit
set moves {}
set touched [dict create]
foreach edit $meco_edits {
  lassign $edit name pin kind reference
  switch $kind {
    net {
      set net [$block findNet $reference]
      if {$net eq "NULL"} {
        error "meco: no net $reference in the base"
      }
      lappend moves [list [find_iterm $name $pin] $net]
    }
    pin {
      set net [[find_iterm {*}$reference] getNet]
      if {$net eq "NULL"} {
        error "meco: $reference is unconnected in the base"
      }
      lappend moves [list [find_iterm $name $pin] $net]
    }
    new {
      lappend moves [list [find_iterm $name $pin] $reference]
    }
    loads {
      set source [[find_iterm $name $pin] getNet]
      dict set touched [$source getName] $source
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend moves [list $iterm $reference]
        }
      }
    }
  }
}

# the touched cells and nets are freed for the change, and their own dont-touch state is kept for after
set held_cells [dict create]
foreach move $moves {
  lassign $move iterm target
  set inst [$iterm getInst]
  if {![dict exists $held_cells [$inst getName]]} {
    dict set held_cells [$inst getName] [list $inst [$inst isDoNotTouch]]
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
  }
}
set held_nets [dict create]
dict for {name net} $touched {
  dict set held_nets $name [$net isDoNotTouch]
  $net setDoNotTouch 0
}

global_route -start_incremental
foreach move $moves {
  lassign $move iterm target
  if {[string match "*dbNet" $target]} {
    set net $target
  } else {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $target]
    }
  }
  $net setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# nets whose pins changed lose their wires and are routed again; every other net keeps its wiring
set fh [open $build/meco_rerouted.txt w]
dict for {name net} $touched {
  puts $fh $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $fh
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build/meco_drc.rpt -verbose 0
check_antennas -report_file $build/meco_antenna.rpt

# cells and nets return to their state in the base; a new net that a tie drives is held, as the base
# holds its tie nets
dict for {name entry} $held_cells {
  lassign $entry inst flag
  $inst setDoNotTouch $flag
}
dict for {name net} $touched {
  if {[dict exists $held_nets $name]} {
    $net setDoNotTouch [dict get $held_nets $name]
    continue
  }
  set tie 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
      set tie 1
    }
  }
  $net setDoNotTouch $tie
}
puts "meco: [llength $moves] pins moved, [dict size $touched] nets routed again"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing of the stepping at both corners, in both modes
time_extracted $build/final.spef
report_worst_slack -max > $build/meco_wns.rpt
report_worst_slack -min > $build/meco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/meco_electrical.rpt
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} > $build/meco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} > $build/meco_hold_$corner.rpt
  report_checks -path_delay max -corner $corner -through [get_nets meco_*] -group_path_count 10 -fields {slew cap} \
    > $build/meco_changed_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -through [get_nets meco_*] -group_path_count 10 -fields {slew cap} \
    > $build/meco_changed_hold_$corner.rpt
}

# a spare flop whose output now feeds a chain flop's scan input joins the chain ahead of that flop
set inserted [dict create]
foreach move $moves {
  lassign $move iterm target
  if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "SI"} continue
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match "spare_*" [[$driver getInst] getName]]} {
      dict set inserted [[$iterm getInst] getName] [[$driver getInst] getName]
    }
  }
}
set fh [open $::env(MECO_BASE_CHAINS)]
set lines [split [string trim [read $fh]] "\n"]
close $fh
set out [open $build/scan_chains_cts.txt w]
foreach line $lines {
  lassign [split $line " "] chain flop
  if {[dict exists $inserted $flop]} {
    puts $out "$chain [dict get $inserted $flop]"
  }
  puts $out $line
}
close $out
set links $inserted
foreach line $lines {
  lassign [split $line " "] chain flop
  if {[dict exists $inserted $flop]} {
    dict unset inserted $flop
  }
}
if {[dict size $inserted]} {
  error "meco: flops on no chain of the base: [dict keys $inserted]"
}

# both scan links of the used flop, into its SI and out of its QN
foreach corner $corners {
  dict for {next flop} $links {
    report_checks -path_delay min -corner $corner -to [get_pins $flop/SI] -fields {slew cap} > $build/meco_link_in_$corner.rpt
    report_checks -path_delay min -corner $corner -through [get_pins $flop/QN] -to [get_pins $next/SI] -fields {slew cap} \
      > $build/meco_link_out_$corner.rpt
  }
}

