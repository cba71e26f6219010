# revision ties beside the id read path, each with a spare tie of the other value, after global placement
#
# A metal-only change of a revision bit moves the bit's wire from its tie's pin to the neighbour's. Both ties
# are fixed and dont-touch, and so is the bit's net, so no later step moves, buffers or removes them.

source $::env(FLOW_DIR)/spare_lib.tcl

set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $micron)}]
spare_rows $block [expr {round($macro_halo * $micron)}]

set ties {}
foreach inst [$block getInsts] {
  if {[string match $revision_ties [$inst getName]]} {
    lappend ties $inst
  }
}
if {[llength $ties] != 8} {
  error "revision: [llength $ties] revision ties where eight are expected"
}

foreach tie $ties {
  set net [[spare_output $tie] getNet]
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      break
    }
  }
  if {$load eq ""} {
    error "revision: [$tie getName] drives no gate"
  }
  set box [$load getBBox]
  set gx [expr {([$box xMin] + [$box xMax]) / 2}]
  set gy [expr {([$box yMin] + [$box yMax]) / 2}]

  set value [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "hi" : "lo"}]
  set other [$db findMaster [expr {$value eq "hi" ? "TIELOx1" : "TIEHIx1"}]_ASAP7_75t_$spare_vt]
  set width [expr {[[$tie getMaster] getWidth] + [$other getWidth]}]
  set place [spare_nearest $gx $gy [list $width] $site [expr {10 * $micron}] [expr {10 * $micron}]]
  if {$place eq ""} {
    error "revision: no room beside the load of [$tie getName]"
  }
  lassign $place index x

  # the bit's tie keeps its name and its net; the spare tie of the other value abuts it, output open
  set orient [lindex $spare_row_list $index 3]
  $tie setOrient $orient
  $tie setLocation $x [lindex $spare_row_list $index 0]
  $tie setPlacementStatus FIRM
  spare_take $x [lindex $spare_row_list $index 0] [expr {$x + [[$tie getMaster] getWidth]}] [lindex $spare_row_list $index 1]
  regexp {g_revision\\?\[(\d+)\\?\]} [$tie getName] -> bit
  set spare [spare_cell $block $other spare_revision_${bit}_[expr {$value eq "hi" ? "lo" : "hi"}] $index [expr {$x + [[$tie getMaster] getWidth]}]]
  $tie setDoNotTouch 1
  $spare setDoNotTouch 1
  $net setDoNotTouch 1
  puts [format "revision: bit %s tie%s at %.3f %.3f, spare tie beside it, load %s" $bit $value [expr {$x / double($micron)}] [expr {[lindex $spare_row_list $index 0] / double($micron)}] [$load getName]]
}
global_connect
