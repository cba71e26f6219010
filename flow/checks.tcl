# stage checks: constraints, macros and supplies; any failure stops the stage

set problems {}

# every endpoint constrained, no clock missing, no loop
set setup_file [file join $build checks_setup.rpt]
check_setup -verbose > $setup_file
set fh [open $setup_file]
set setup_text [read $fh]
close $fh
if {[string trim $setup_text] ne ""} {
  lappend problems "check_setup:\n$setup_text"
}

# macros inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro [$inst getName] is not fixed"
  }
  foreach other $macro_boxes {
    lassign $other name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend problems "macro [$inst getName] overlaps $name"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macro_boxes] != 7} {
  lappend problems "[llength $macro_boxes] macros where seven are planned"
}

# supplies: every supply pin on its net, each net in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend problems "$unconnected supply pins are not connected"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    lappend problems "power grid $supply: $message"
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "CHECK FAIL $problem"
  }
  error "stage checks failed: [llength $problems] problems"
}
puts "stage checks passed"
