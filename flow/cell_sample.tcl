# sample layout of cells that the flow keeps out, with the block's settings from floorplan to detailed route

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

# the cells under test are allowed again, and the control's cells, which the flow keeps out, are only instantiated
set sample_cells $::env(SAMPLE_CELLS)
if {$::env(SAMPLE_ALLOWED) ne ""} {
  unset_dont_use $::env(SAMPLE_ALLOWED)
}

read_verilog $::env(SAMPLE_NETLIST)
link_design cell_sample
create_clock -name clk -period 1111 [get_ports clk]
source $platform/setRC.tcl

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sample_cells} {
    $inst setDoNotTouch 1
  }
}

# outline at the block's placed utilization, two rows to a step
set sample_utilization 0.575
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_height [expr {sqrt($cell_area / $sample_utilization / $aspect)}]
set core_height [expr {2 * $row_height * round($core_height / (2 * $row_height))}]
set core_width [expr {$site_width * round($cell_area / $sample_utilization / $core_height / $site_width)}]
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
source $::env(FLOW_DIR)/m7_reservation.tcl

# taps and the block's own power grid, whose macro grids find no macros here
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance
source $::env(FLOW_DIR)/pdn.tcl
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}
place_pins -hor_layers M4 -ver_layers M5

# placement
global_placement -density $place_density -random_seed $place_seed
detailed_placement
check_placement -verbose

# clock tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew
set_propagated_clock [all_clocks]
detailed_placement

# every other sampled cell is mirrored in its row, because the block's placement leaves some of its
# buffers mirrored too (FN and S) and the pins must be reached that way as well
set count {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $sample_cells} continue
  dict incr count $name
  if {[dict get $count $name] % 2 == 0} {
    $inst setLocationOrient [dict get {R0 MY MX R180} [$inst getOrient]]
  }
}
check_placement -verbose

# neighbours of the sampled cells in their rows, before fill
set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
}
set sides {}
dict for {y row} $rows {
  set row [lsort -integer -index 0 $row]
  for {set index 0} {$index < [llength $row]} {incr index} {
    lassign [lindex $row $index] x1 x2 name
    if {$name ni $sample_cells} continue
    foreach neighbour [list [lindex $row [expr {$index - 1}]] [lindex $row [expr {$index + 1}]]] edge [list $x1 $x2] {
      set kind open
      if {$neighbour ne "" && ([lindex $neighbour 1] == $edge || [lindex $neighbour 0] == $edge)} {
        set kind [expr {[lindex $neighbour 2] in $sample_cells ? "sampled" : "ordinary"}]
      }
      dict incr sides "$name $kind"
    }
  }
}

# routing
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment
global_route -congestion_report_file $build/route_congestion.rpt
pin_access
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build/route_drc.rpt -verbose 1

# pin access of each sampled cell, and the sides that its neighbours abut before fill
set flop DFFHQNx1_ASAP7_75t_L
set fh [open $build/access.txt w]
puts $fh "cell instances pins no_access open_sides sampled_sides ordinary_sides"
foreach name [concat $sample_cells $flop] {
  set instances 0
  set pins 0
  set no_access 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $name} continue
    incr instances
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      incr pins
      if {![llength [$iterm getPrefAccessPoints]]} {
        incr no_access
      }
    }
  }
  set counts {}
  foreach kind {open sampled ordinary} {
    lappend counts [expr {[dict exists $sides "$name $kind"] ? [dict get $sides "$name $kind"] : "-"}]
  }
  puts $fh "$name $instances $pins $no_access [join $counts]"
}
close $fh

filler_placement $fill_cells
global_connect
check_placement

# the router's own check on the filled layout, with the markers that touch a sampled cell
drt::check_drc -output_file $build/check_drc.rpt -marker_name sample_check
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sample_cells} {
    lappend boxes [$inst getBBox]
  }
}
set category [$block findMarkerCategory sample_check]
set found [$category getMarkers]
foreach rule [$category getMarkerCategories] {
  lappend found {*}[$rule getMarkers]
}
set on_sampled 0
foreach marker $found {
  set box [$marker getBBox]
  foreach cell $boxes {
    if {[$box xMin] <= [$cell xMax] && [$cell xMin] <= [$box xMax] && [$box yMin] <= [$cell yMax] && [$cell yMin] <= [$box yMax]} {
      incr on_sampled
      break
    }
  }
}
set fh [open $build/route_drc.rpt]
set route_violations [regexp -all -line {^violation type:} [read $fh]]
close $fh
set fh [open $build/route_checks.txt w]
puts $fh "route_violations $route_violations"
puts $fh "check_violations [llength $found]"
puts $fh "check_violations_on_sampled $on_sampled"
close $fh

write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v
