# pins by interface, in the written order along each edge

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# places pins in order from start to end of one edge, evenly spaced
proc place_edge {pins edge layer start end} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $pins]
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list [expr {[$die xMax] / 1000.0}] $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# west: triangle and credit beside the sequencer, then vertices, all below the vertex buffer on M4
set west_pins [concat tri_valid tri_ready [bus tri_slot0 5] [bus tri_slot1 5] [bus tri_slot2 5] [bus tri_tag 16] [bus tri_cull 2] \
  ret_valid ret_ready [bus ret_tag 16] \
  vtx_valid vtx_ready [bus vtx_slot 5] [bus vtx_pos 128]]
place_edge [lreverse $west_pins] west M4 [expr {$core_margin + 2.0}] [expr {$vb_bottom - 2.0}]

# east: the plane-set bus on M6, in front of the plane-set buffer
set east_pins [concat ps_valid ps_ready [bus ps_data 384]]
place_edge $east_pins east M6 [expr {$psb_bottom + 1.0}] [expr {$core_ury - 1.0}]

# south on M5: scan inputs and test controls, apb requests, the core clock near the middle, apb answers, scan outputs
set south_pins [concat [bus scan_in 16] scan_mode scan_en rst_n \
  pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  clk [bus apb_prdata 32] apb_pready apb_pslverr \
  [bus scan_out 16]]
place_edge $south_pins south M5 [expr {$core_margin + 8.0}] [expr {$core_urx - 8.0}]
