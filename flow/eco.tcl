# eco on the routed database: slew repair of the nets that case analysis hides from the stage repairs,
# and hold repair of the input ports with a guard band

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

read_db $build/$eco_start.odb
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment

# scan_en is held by case analysis in both modes, so no earlier repair saw its slew
unset_case_analysis [get_ports {scan_en scan_mode}]

remove_fillers
global_route -start_incremental
time_extracted $build/route.spef
repair_design

# port hold with a guard band: sign-off takes each corner's budgets from a reference register of its own,
# which can sit a few ps from the one that this two-corner session picks, so input ports are held here to
# minimum delays $port_hold_guard ps below their budgets of 0
set clk_inputs [get_ports {vtx_valid vtx_slot[*] vtx_pos[*] tri_valid tri_slot0[*] tri_slot1[*] tri_slot2[*] tri_tag[*] tri_cull[*] ret_ready ps_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_guard}] $clk_inputs
set_input_delay {*}[at_mean_arrival pclk] -min [expr {-$port_hold_guard}] $pclk_inputs
repair_hold -hold_margin $hold_margin -setup_margin $eco_setup_margin

detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build/eco_drc.rpt -verbose 0
filler_placement $fill_cells
global_connect
check_placement

read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/checks.tcl

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

time_extracted $build/final.spef
report_worst_slack -max > $build/eco_wns.rpt
report_worst_slack -min > $build/eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/eco_electrical.rpt
