# setup repair of the routed layout at the slow corner alone
#
# A session with one corner takes the port budgets from that corner's own mean clock arrival, as sign-off
# does. With both corners loaded, one reference register serves both, and at SS its latency can lie 15 ps
# below the mean, so port paths look that much better than sign-off finds them.

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

read_db $build/route.odb
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment

remove_fillers
global_route -start_incremental
time_extracted $build/route_setup_start.spef
report_worst_slack -max > $build/route_setup_start_wns.rpt
repair_timing -setup {*}$setup_repair_options -setup_margin $routed_setup_margin

detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build/route_setup_drc.rpt -verbose 0
filler_placement $fill_cells
global_connect
check_placement

write_db $build/route_setup.odb
write_def $build/route_setup.def

time_extracted $build/route_setup.spef
report_worst_slack -max > $build/route_setup_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build/route_setup_setup.rpt
