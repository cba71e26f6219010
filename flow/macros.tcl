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

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

# vertex buffer: one column at the west edge from the north corner, mirrored so its pins face east
lassign [master_size fakeregfile_32x46] vb_width vb_height
set top $core_ury
foreach name [macros_of $block fakeregfile_32x46] {
  set top [expr {$top - $vb_height}]
  place_macro -macro_name $name -location [list $core_margin $top] -orientation MY -exact
}
set vb_bottom $top

# warped-vertex store: one column flush north between warp lane and plane setup, pins west towards the warp lane
lassign [master_size fakeregfile_128x64] wvs_width wvs_height
set wvs_x [expr {$site_width * round(($core_margin + 0.58 * $core_width) / $site_width)}]
set top $core_ury
foreach name [macros_of $block fakeregfile_128x64] {
  set top [expr {$top - $wvs_height}]
  place_macro -macro_name $name -location [list $wvs_x $top] -orientation R0 -exact
}

# plane-set buffer: one column flush with the north-east corner, pins west towards plane setup
lassign [master_size fakeram7_64x256] psb_width psb_height
set psb_x [expr {$core_urx - $psb_width}]
set top $core_ury
foreach name [macros_of $block fakeram7_64x256] {
  set top [expr {$top - $psb_height}]
  place_macro -macro_name $name -location [list $psb_x $top] -orientation R0 -exact
}
set psb_bottom $top

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
