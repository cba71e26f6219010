# global and detailed routing on M2 to M7 around the m7 bands, then fill

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

read_db $build/cts.odb
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment
global_route -congestion_report_file $build/route_congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup {*}$setup_repair_options
repair_hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build/route_drc.rpt -verbose 0

filler_placement $fill_cells
global_connect
check_placement

write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v

time_extracted $build/route.spef
report_worst_slack -max > $build/route_wns.rpt
report_worst_slack -min > $build/route_hold.rpt
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} > $build/route_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} > $build/route_hold_$corner.rpt
}
