# the router's own options for the flow's steps, sourced by flow/setup.tcl

# hold repair pads no end that already meets the margin: by default it also pads ends that meet narrowly,
# which after global routing took 967 buffers for one end below the margin
set hold_repair_options {-hold_missed_only}
