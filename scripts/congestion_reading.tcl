# the global route of the route stage again, on the tree's database, with its guides written out

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(READING_DB)
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment
global_route -guide_file $::env(READING_GUIDES) -congestion_report_file $::env(READING_GUIDES).congestion.rpt
