# the router's own options for the flow's steps, sourced by flow/setup.tcl

# hold repair pads no end that already meets the margin: by default it also pads ends that meet narrowly,
# which after global routing took 967 buffers for one end below the margin
set hold_repair_options {-hold_missed_only}

# where setup repair may rebuild cones, ports keep their own buffers: rebuilt logic otherwise took one input
# port's net straight to a gate of its cone, and sign-off wants a buffer on every port
proc design_settings {} {
  if {"-remap" in $::setup_repair_options} {
    set_opt_config -keep_port_buffers 1
  }
}
