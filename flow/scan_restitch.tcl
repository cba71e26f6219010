# order each scan chain by clock leaf once the tree is built, before hold repair
#
# A shift step between two flops of one leaf net shares the whole clock path, so the clock
# reconvergence credit takes back its derate and the step meets hold without a buffer.
# Each chain keeps its flops, its first flop and its ports: the flops of a leaf stay together,
# leaves in the order in which the chain first meets them, flops of a leaf in chain order.

source $::env(FLOW_DIR)/scan_lib.tcl

proc restitch_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# the chain file of the placement stage: chain index and flop name, in shift order
set fh [open $build/scan_chains.txt]
set chain_flops {}
foreach line [split [read $fh] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line index name
  dict lappend chain_flops $index $name
}
close $fh

set fh [open $build/scan_chains_cts.txt w]
set kept_steps 0
set kept_last 0
set leaf_steps 0
dict for {index names} $chain_flops {
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan restitch: $name of chain $index is not in the design"
    }
    lappend flops $inst
  }

  # sort key: the leaf's first position in the chain, then the flop's own position
  set first_seen {}
  set keyed {}
  set position 0
  foreach inst $flops {
    set leaf [restitch_leaf $inst]
    if {![dict exists $first_seen $leaf]} {
      dict set first_seen $leaf $position
    }
    lappend keyed [list [dict get $first_seen $leaf] $position $inst]
    incr position
  }
  set ordered [lmap entry [lsort -command {apply {{a b} {
    set c [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$c == 0} { set c [expr {[lindex $a 1] - [lindex $b 1]}] }
    return $c
  }}} $keyed] {lindex $entry 2}]

  # the scan output's path (its port buffer, and any buffers or inverter pairs that the repair put before it)
  # can move to the new last flop only where it serves the port alone; where repair shares a cell of it
  # with functional loads, the chain keeps its last flop
  set old_last [output_net $block [lindex $flops end]]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tap ""
  set shared 0
  set net $out_net
  for {set depth 0} {$depth < 16 && $tap eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      set shared 1
      break
    }
    if {[regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      set tap [$driver findITerm A]
      set net [$tap getNet]
      if {[$net getName] ne [$old_last getName]} {
        set tap ""
      }
    } else {
      break
    }
  }
  if {$tap eq "" && !$shared} {
    error "scan restitch: scan_out\[$index\] is not buffered from the chain's last flop"
  }
  if {$shared} {
    set ordered [concat [lsearch -all -inline -not -exact $ordered [lindex $flops end]] [lindex $flops end]]
    incr kept_last
  }

  # a synchronizer's first stage may not end a chain
  if {[first_stage [lindex $ordered end]]} {
    set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
  }
  if {[lindex $ordered 0] ne [lindex $flops 0]} {
    error "scan restitch: chain $index would start on another flop"
  }
  set new_last [output_net $block [lindex $ordered end]]

  # each flop after the first takes its scan input from the flop before it
  set previous ""
  foreach inst $ordered {
    if {$previous ne ""} {
      set si [$inst findITerm SI]
      set net [output_net $block $previous]
      if {[$si getNet] ne $net} {
        $si disconnect
        $si connect $net
      }
      if {[restitch_leaf $inst] eq [restitch_leaf $previous]} {
        incr leaf_steps
      }
      incr kept_steps
    }
    set previous $inst
    puts $fh "$index [$inst getName]"
  }
  if {$new_last ne $old_last} {
    $tap disconnect
    $tap connect $new_last
  }
}
close $fh

# buffers that fed only scan inputs before the new order are left without loads: remove them
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]] || [$inst isDoNotTouch]} continue
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    set in [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    if {$in ne "NULL" && [llength [$in getITerms]] == 0 && [llength [$in getBTerms]] == 0} {
      odb::dbNet_destroy $in
    }
    incr removed
    incr dropped
  }
}
puts "scan restitch: $leaf_steps of $kept_steps shift steps within one clock leaf, $kept_last chains kept their last flop, $dropped unloaded buffers removed"
