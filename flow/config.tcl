# block settings, by stage

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# floorplan
# the outline was derived from the synthesized area at 53% and 1.4:1 and is frozen with the rtl
set frozen_core {189.756 135.540}
set utilization 0.53
set aspect 1.4
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_halo 2.16
# space between macros stacked in one column, so pins at a macro's top edge keep router access
set macro_stack_gap 0.96
# space between the plane-set buffer and the core's east edge
set psb_east_channel 0
# the plane-set buffer's macro master, the 64-entry one unless PSB_MACRO names another, and its macros in
# one column (column) or side by side with their pins facing each other across a channel of this width (pair)
set psb_macro [expr {[info exists ::env(PSB_MACRO)] ? $::env(PSB_MACRO) : "fakeram7_64x256"}]
set psb_arrangement column
set psb_middle_channel 0
# the warped-vertex store's west edge, as a share of the core's width from its west edge
set wvs_position 0.58
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# layers
set min_signal_layer M2
set max_signal_layer M7

# reservation of M7 for the top: blocked bands, one third of each period
set m7_period 4.8
set m7_band 1.6
# the first band starts clear of the m5 supply pairs, so 25 of every 75 tracks are blocked across the die
set m7_band_start 2.5

# scan
set scan_chains_clk 15
set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# placement
set place_density 0.62
set place_seed 7
# setup repair in every stage keeps the netlist's logic and pins
set setup_repair_options {-skip_pin_swap}

# clock tree: skew bounded for the port budgets, register pins kept sharp
set cts_max_skew 25
set cts_max_sink_slew 55
set clock_wire_layer M5
# sram clock pins run ahead of the registers by this much at FF, in ps, for the macros' 50 ps of hold
set macro_clock_lead 40

# hold repair
set hold_margin 2
# the kit's hold cells in rvt: one gives three to four times the delay of an lvt buffer at FF
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# input ports: the gap between the reference registers of the flow and of sign-off, in ps
set port_hold_guard 6
# setup slack that the eco's hold buffers leave in hand, in ps
set eco_setup_margin 30

# routing
set global_route_adjustment 0.25
# the routed database that the eco stage starts from
set eco_start route
# fill of every threshold flavour, since each cell's implant must meet its own kind
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# cells kept from logic, setup repair and the tree: lvt alone, with rvt only for the wrapper's clock gate
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}

# steps of a level's own, sourced from flow/ at the end of the floorplan, after global placement, after
# the port buffers are put in and after the sram clock step; none in release 1.0
set floorplan_steps {}
set place_steps {}
set port_steps {}
set cts_steps {}

# another grade's settings, from a file of its own, replace those above
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
