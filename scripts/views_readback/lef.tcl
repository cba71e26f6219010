# the lef abstract with the kit's technology lef: pins on their edges, M1 to M6 closed, M7 open in the bands and closed between them

set views $::env(VIEWS_DIR)
set out [open $::env(READBACK_DIR)/lef.txt w]
set failed 0
proc result {name passed detail} {
  global out failed
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { set failed 1 }
  puts $out "$word $name $detail"
  puts "$word $name $detail"
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $views/tsu.lef
set master [[ord::get_db] findMaster tsu]
if {$master eq "NULL"} {
  error "readback: tsu.lef holds no macro tsu"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts $out "figure lef_size_um [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]"

# pins by edge, as the floorplan places them
set edges {
  west {M4 {tri_* ret_* vtx_*}}
  east {M6 {ps_*}}
  south {M5 {clk rst_n pclk presetn apb_* scan_*}}
}
set counts {west 0 east 0 south 0}
set misplaced {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set edge ""
  dict for {side rule} $edges {
    foreach pattern [lindex $rule 1] {
      if {[string match $pattern $name]} { set edge $side }
    }
  }
  if {$edge eq ""} {
    lappend misplaced "$name (no edge in the plan)"
    continue
  }
  set layer [lindex [dict get $edges $edge] 0]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set on_edge [dict get [list west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] south [expr {[$box yMin] == 0}]] $edge]
      if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
        lappend misplaced "$name ([[$box getTechLayer] getName] at [$box xMin] [$box yMin])"
      }
    }
  }
  if {!$shapes} {
    lappend misplaced "$name (no shape)"
  }
  dict incr counts $edge
}
result lef_pins [expr {![llength $misplaced]}] "west [dict get $counts west], east [dict get $counts east], south [dict get $counts south] on their edges; [llength $misplaced] elsewhere [lrange $misplaced 0 4]"
result lef_pin_counts [expr {$counts eq {west 188 east 386 south 119}}] "the plan gives west 188, east 386, south 119"
result lef_supplies [expr {[lsort $supplies] eq {VDD VSS}}] "supply pins [lsort $supplies]"

# obstructions by layer, in database units
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the x intervals in which the boxes cover the full height, merged
proc covered_columns {boxes height} {
  set cuts {}
  foreach box $boxes {
    lappend cuts [lindex $box 0] [lindex $box 2]
  }
  set cuts [lsort -integer -unique $cuts]
  set columns {}
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $low && [lindex $box 2] >= $high} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set reach 0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $reach} break
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    if {$reach >= $height} {
      if {[llength $columns] && [lindex $columns end 1] == $low} {
        lset columns end 1 $high
      } else {
        lappend columns [list $low $high]
      }
    }
  }
  return $columns
}

foreach layer {M1 M2 M3 M4 M5 M6} {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set columns [covered_columns $boxes $height]
  result lef_closed_$layer [expr {$columns eq [list [list 0 $width]]}] "[llength $boxes] obstructions, covered columns [lrange $columns 0 3]"
}

# m7 bands from the layout settings: open inside, closed between
set settings {}
set fh [open $::env(FLOW_DIR)/config.tcl]
foreach line [split [read $fh] "\n"] {
  if {[regexp {^set (m7_\w+) ([0-9.]+)$} $line -> key value]} {
    dict set settings $key [expr {round($value * $dbu)}]
  }
}
close $fh
foreach key {m7_period m7_band m7_band_start} {
  if {![dict exists $settings $key]} {
    error "readback: $key is not set in config.tcl"
  }
}
set bands {}
for {set x [dict get $settings m7_band_start]} {$x < $width} {incr x [dict get $settings m7_period]} {
  lappend bands [list $x [expr {min($x + [dict get $settings m7_band], $width)}]]
}
set m7 [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
set intruders 0
foreach box $m7 {
  foreach band $bands {
    if {[lindex $box 0] < [lindex $band 1] && [lindex $band 0] < [lindex $box 2]} {
      incr intruders
      break
    }
  }
}
set open_width 0
foreach band $bands {
  incr open_width [expr {[lindex $band 1] - [lindex $band 0]}]
}
set share [format %.2f [expr {100.0 * $open_width / $width}]]
result lef_m7_bands_open [expr {!$intruders && [llength $bands]}] "[llength $bands] bands, $share% of the width, $intruders of [llength $m7] M7 obstructions inside a band"
result lef_m7_share [expr {abs($share - 100.0 / 3) < 0.5}] "$share% of the width open to the top, against one third"
set gaps {}
set x 0
foreach band $bands {
  if {[lindex $band 0] > $x} { lappend gaps [list $x [lindex $band 0]] }
  set x [lindex $band 1]
}
if {$x < $width} { lappend gaps [list $x $width] }
set columns [covered_columns $m7 $height]
set uncovered [lmap gap $gaps {
  set inside 0
  foreach column $columns {
    if {[lindex $column 0] <= [lindex $gap 0] && [lindex $column 1] >= [lindex $gap 1]} { set inside 1 }
  }
  if {$inside} continue
  set gap
}]
result lef_m7_closed_between [expr {![llength $uncovered]}] "[llength $gaps] M7 columns between the bands, [llength $uncovered] not closed [lrange $uncovered 0 3]"
puts $out "figure m7_bands [llength $bands]"
puts $out "figure m7_open_share_pct $share"
close $out
if {$failed} {
  error "readback: the lef abstract failed a check"
}
