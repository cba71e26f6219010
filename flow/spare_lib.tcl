# procedures of the spare steps: rows, the spans taken in them, and the nearest free place

# rows from south to north, and the spans of the fixed cells and the macro halos in each
proc spare_rows {block halo} {
  # rows cut by macros stand as several segments at one height
  set heights {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $heights $y]} {
      dict set heights $y [list [$box yMax] {} [$row getOrient]]
    }
    lassign [dict get $heights $y] high segments orient
    lappend segments [list [$box xMin] [$box xMax]]
    dict set heights $y [list $high $segments $orient]
  }
  set ::spare_row_list {}
  foreach y [lsort -integer [dict keys $heights]] {
    lassign [dict get $heights $y] high segments orient
    lappend ::spare_row_list [list $y $high [lsort -integer -index 0 $segments] $orient]
  }
  set ::spare_taken [lrepeat [llength $::spare_row_list] {}]
  set ::spare_macro_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set grown [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      lappend ::spare_macro_boxes $grown
      spare_take {*}$grown
    } else {
      spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc spare_take {x1 y1 x2 y2} {
  set index 0
  foreach row $::spare_row_list {
    lassign $row low high
    if {$low < $y2 && $y1 < $high} {
      lset ::spare_taken $index [concat [lindex $::spare_taken $index] [list [list $x1 $x2]]]
    }
    incr index
  }
}

proc spare_free {index x1 x2} {
  lassign [lindex $::spare_row_list $index] low high segments
  set inside 0
  foreach segment $segments {
    lassign $segment left right
    if {$x1 >= $left && $x2 <= $right} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span [lindex $::spare_taken $index] {
    lassign $span a b
    if {$a < $x2 && $x1 < $b} {
      return 0
    }
  }
  return 1
}

proc spare_on_macro {x y} {
  foreach box $::spare_macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# the free place nearest a point for abutting rows of the given widths, bottom row first, within the reach
# each way: {row index, x of the left edge}, or empty
proc spare_nearest {gx gy widths site reach_x reach_y} {
  set width [tcl::mathfunc::max {*}$widths]
  set lines [llength $widths]
  set best ""
  set best_distance 0
  for {set index 0} {$index + $lines <= [llength $::spare_row_list]} {incr index} {
    set centre_y [expr {([lindex $::spare_row_list $index 0] + [lindex $::spare_row_list [expr {$index + $lines - 1}] 1]) / 2}]
    set dy [expr {abs($centre_y - $gy)}]
    if {$dy > $reach_y} continue
    set left [lindex $::spare_row_list $index 2 0 0]
    set start [expr {$left + $site * round(($gx - $width / 2.0 - $left) / double($site))}]
    for {set step 0} {$step * $site <= $reach_x} {incr step} {
      if {$best ne "" && $step * $site + $dy >= $best_distance} break
      set found 0
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set fits 1
        for {set line 0} {$line < $lines} {incr line} {
          if {![spare_free [expr {$index + $line}] $x [expr {$x + [lindex $widths $line]}]]} {
            set fits 0
            break
          }
        }
        if {$fits} {
          set distance [expr {abs($x + $width / 2 - $gx) + $dy}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $index $x]
            set best_distance $distance
          }
          set found 1
          break
        }
      }
      if {$found} break
    }
  }
  return $best
}

# a fixed cell at a place in a row, in the row's orientation
proc spare_cell {block master name index x} {
  lassign [lindex $::spare_row_list $index] y high segments orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  spare_take $x $y [expr {$x + [$master getWidth]}] $high
  return $inst
}

proc spare_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no output"
}
