# macros by query, flush with the core edges, pins towards the logic they serve

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# place_macro moves a macro onto the routing tracks of its pins; where that pushes it past the
# core edge it is placed again lower or further west by the overshoot, so it stays flush within a track
proc place_flush {name x y orientation} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [[$block findInst $name] getBBox]
  set over_x [expr {max(0, [$box xMax] - [$core xMax]) / 1000.0}]
  set over_y [expr {max(0, [$box yMax] - [$core yMax]) / 1000.0}]
  if {$over_x > 0 || $over_y > 0} {
    set pitch 0.048
    set x [expr {$x - $pitch * ceil($over_x / $pitch)}]
    set y [expr {$y - $pitch * ceil($over_y / $pitch)}]
    [$block findInst $name] setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  set box [[$block findInst $name] getBBox]
  return [expr {[$box yMin] / 1000.0}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

# vertex buffer: one column at the west edge from the north corner, mirrored so its pins face east
lassign [master_size fakeregfile_32x46] vb_width vb_height
set top $core_ury
foreach name [macros_of $block fakeregfile_32x46] {
  set top [expr {[place_flush $name $core_margin [expr {$top - $vb_height}] MY] - $macro_stack_gap}]
}
set vb_bottom [expr {$top + $macro_stack_gap}]

# warped-vertex store: one column flush north between warp lane and plane setup, pins west towards the warp lane
lassign [master_size fakeregfile_128x64] wvs_width wvs_height
set wvs_x [expr {$site_width * round(($core_margin + $wvs_position * $core_width) / $site_width)}]
set top $core_ury
foreach name [macros_of $block fakeregfile_128x64] {
  set top [expr {[place_flush $name $wvs_x [expr {$top - $wvs_height}] R0] - $macro_stack_gap}]
}

# plane-set buffer: one column flush with the north-east corner, pins west towards plane setup; or a pair
# flush north, the first macro mirrored with its pins east and the second with its pins west, facing each
# other across the channel that holds the buffer's registers
lassign [master_size $psb_macro] psb_width psb_height
set psb_x [expr {$core_urx - $psb_width - $psb_east_channel}]
if {$psb_arrangement eq "pair"} {
  set psb_names [macros_of $block $psb_macro]
  if {[llength $psb_names] != 2} {
    error "macros: the pair arrangement takes two $psb_macro macros, the netlist has [llength $psb_names]"
  }
  lassign $psb_names psb_west psb_east
  set psb_west_x [expr {$psb_x - $psb_middle_channel - $psb_width}]
  set psb_bottom [place_flush $psb_east $psb_x [expr {$core_ury - $psb_height}] R0]
  set psb_bottom [expr {min($psb_bottom, [place_flush $psb_west $psb_west_x [expr {$core_ury - $psb_height}] MY])}]
} elseif {$psb_arrangement eq "column"} {
  set top $core_ury
  foreach name [macros_of $block $psb_macro] {
    set top [expr {[place_flush $name $psb_x [expr {$top - $psb_height}] R0] - $macro_stack_gap}]
  }
  set psb_bottom [expr {$top + $macro_stack_gap}]
} else {
  error "macros: psb_arrangement is column or pair, not $psb_arrangement"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
