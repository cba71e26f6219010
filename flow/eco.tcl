# eco on the routed database: slew repair of the nets that case analysis hides from the stage repairs

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

read_db $build/route.odb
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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
repair_design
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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max > $build/eco_wns.rpt
report_worst_slack -min > $build/eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/eco_electrical.rpt
