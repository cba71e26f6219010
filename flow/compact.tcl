# the compact derivative of the 900 MHz block: release 1.0's settings, with a smaller outline, the spare
# clusters and revision ties of the spare-cell base, and every port buffer beside its pin

source $::env(FLOW_DIR)/spare_cells.tcl

# floorplan: 1.4:1 at about 65% starting utilization, at most 21,800 um2 of die
set frozen_core {171.612 122.580}
set utilization 0.65

# the plane-set buffer stands this far west of the core's east edge, so that the plane-set port's buffers
# and three spare clusters fit between the macro's halo and the pins
set psb_east_channel 9.12

# spare clusters: the free points of a 16 x 5 grid but three give the base's 60 clusters, some of them in
# that channel; the three left out are where the largest distance to a spare grows least
set spare_columns 16
set spare_rows 5
set spare_skip {1,1 3,1 5,1}

# placement: port buffers at their pins, at most this many um away
set place_density 0.72
set port_steps {port_buffers.tcl}
set port_buffer_reach 10
