# the 1 GHz grade: settings that differ from release 1.0's, by stage

# cells: synthesis gives the slvt cells that the paths at 1,000 ps need, and repair may swap to slvt as well
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# scan: the slvt flops that synthesis chooses for late paths get their slvt scan twins
set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL}

# setup repair in every stage may rebuild the cones of late paths: a late input such as ps_ready must
# reach the last gates of its cone, which the netlist's own form does not give
set setup_repair_options {-skip_pin_swap -remap}

# routing: a setup repair at SS alone comes between routing and the eco stage (flow/setup_repair.tcl)
set eco_start route_setup
set routed_setup_margin 10
