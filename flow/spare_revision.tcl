# revision ties beside the id read path, after global placement
#
# Each bit's tie, a spare tie of the other value and the gate that the bit feeds stand abutting in one row,
# so a metal-only change moves the bit's wire from one tie's pin to the other's within a few tracks. All
# three and the bit's net are fixed and dont-touch, so no later step moves, buffers or removes them.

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

proc place_in_row {inst index x} {
  $inst setOrient [lindex $::spare_row_list $index 3]
  $inst setLocation $x [lindex $::spare_row_list $index 0]
  $inst setPlacementStatus FIRM
  spare_take $x [lindex $::spare_row_list $index 0] [expr {$x + [[$inst getMaster] getWidth]}] [lindex $::spare_row_list $index 1]
}

foreach tie $ties {
  set net [[spare_output $tie] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $loads [$iterm getInst]] < 0} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "revision: [$tie getName] drives [llength $loads] gates where one is expected"
  }
  set load [lindex $loads 0]
  if {[$load getPlacementStatus] eq "FIRM"} {
    error "revision: [$load getName] is fed by two revision ties"
  }
  set box [$load getBBox]
  set gx [expr {([$box xMin] + [$box xMax]) / 2}]
  set gy [expr {([$box yMin] + [$box yMax]) / 2}]

  set value [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "hi" : "lo"}]
  set other [$db findMaster [expr {$value eq "hi" ? "TIELOx1" : "TIEHIx1"}]_ASAP7_75t_$spare_vt]
  set tie_width [[$tie getMaster] getWidth]
  set width [expr {$tie_width + [$other getWidth] + [[$load getMaster] getWidth]}]
  set place [spare_nearest $gx $gy [list $width] $site [expr {10 * $micron}] [expr {10 * $micron}]]
  if {$place eq ""} {
    error "revision: no room beside [$load getName]"
  }
  lassign $place index x

  # the gate, the bit's tie, then the spare tie of the other value with its output open
  regexp {g_revision\\?\[(\d+)\\?\]} [$tie getName] -> bit
  place_in_row $load $index $x
  place_in_row $tie $index [expr {$x + [[$load getMaster] getWidth]}]
  set spare [spare_cell $block $other spare_revision_${bit}_[expr {$value eq "hi" ? "lo" : "hi"}] $index \
    [expr {$x + [[$load getMaster] getWidth] + $tie_width}]]
  foreach object [list $load $tie $spare $net] {
    $object setDoNotTouch 1
  }
  puts [format "revision: bit %s tie%s at %.3f %.3f beside %s, spare tie beside it" $bit $value \
    [expr {($x + [[$load getMaster] getWidth]) / double($micron)}] [expr {[lindex $spare_row_list $index 0] / double($micron)}] [$load getName]]
}
global_connect
