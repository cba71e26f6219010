# global placement, scan stitching, repair and legal placement

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

read_db $build/floorplan.odb
design_settings
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set block [ord::get_db_block]

global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach step $place_steps {
  source $::env(FLOW_DIR)/$step
}

source $::env(FLOW_DIR)/scan_stitch.tcl

# every port gets its own buffer, so no port meets logic directly
buffer_ports -inputs -outputs
foreach step $port_steps {
  source $::env(FLOW_DIR)/$step
}

estimate_parasitics -placement
repair_design
repair_timing -setup {*}$setup_repair_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $build/place_setup.rpt
report_worst_slack -max > $build/place_wns.rpt
report_tns > $build/place_tns.rpt
check_setup -verbose > $build/place_check_setup.rpt

source $::env(FLOW_DIR)/checks.tcl

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
