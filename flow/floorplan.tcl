# outline, macros, pins, m7 reservation, taps, power grid and scan flops

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design tsu
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# area after scan substitution
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_flop_map $name]} {
    set twin [$db findMaster [dict get $scan_flop_map $name]]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline at the starting utilization, 1.4:1, or the frozen outline if one is given
if {[info exists frozen_core] && [llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_target / $aspect)}]
  set core_height [expr {2 * $row_height * round($core_height / (2 * $row_height))}]
  set core_width [expr {$site_width * round($core_height * $aspect / $site_width)}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

set fh [open $build/floorplan.txt w]
puts $fh [format "cell_area_um2 %.1f" $cell_area]
puts $fh [format "macro_area_um2 %.1f" $macro_area]
puts $fh [format "core_um %.3f %.3f" $core_width $core_height]
puts $fh [format "die_um %.3f %.3f" $die_width $die_height]
puts $fh [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $fh

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/m7_reservation.tcl

# taps, kept clear of the macro halos
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/pdn.tcl
foreach step $floorplan_steps {
  source $::env(FLOW_DIR)/$step
}

# checks run before the scan swap, because open scan inputs stay unconstrained until the chains are stitched
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
write_verilog $build/floorplan.v
