# the deep-buffer derivative of the 900 MHz block: release 1.6's settings, with the two 256-entry plane-set
# macros side by side, facing each other across the channel of the buffer's registers

source $::env(FLOW_DIR)/spare_cells.tcl

if {$psb_macro ne "fakeram7_256x256"} {
  error "deep: the level's plane-set macro is fakeram7_256x256, PSB_MACRO gives $psb_macro"
}

# floorplan: 1.4:1 at about 65% starting utilization, at most 25,600 um2 of die
set frozen_core {185.976 132.840}
set utilization 0.65

# plane-set buffer: the pair's east macro stands this far west of the core's east edge, as in release 1.6,
# so that the port's buffers, spare clusters and one M5 supply pair fit between its halo and the pins;
# the channel between the two macros takes the output, skid and holding registers and both macros' pins,
# and is a whole number of M5 periods plus 0.96 um so that the west macro's M5 pairs keep clear of the M7 bands
set psb_arrangement pair
set psb_east_channel 9.12
set psb_middle_channel 20.16

# warped-vertex store: 21.36 um west of the pair's west macro, as far as from the plane-set buffer in 1.6
set wvs_position 0.325

# spare clusters: the free points of a 16 x 6 grid but seven give the base's 60 clusters, some of them in the
# east channel and in the middle channel; the seven left out are every second point of the south row, where
# the grid is densest
set spare_columns 16
set spare_rows 6
set spare_skip {1,0 3,0 5,0 7,0 9,0 11,0 13,0}

# placement: port buffers at their pins, at most this many um away
set place_density 0.72
set port_steps {port_buffers.tcl}
set port_buffer_reach 10
