# clock tree, then setup and hold repair against the port budgets that follow the tree

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

read_db $build/place.odb
design_settings
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# clock wires on M5, whose resistance is a third of the platform's estimate for clocks
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/macro_clock.tcl
foreach step $cts_steps {
  source $::env(FLOW_DIR)/$step
}

# scan chains ordered by clock leaf, so that shift steps need no hold buffers
source $::env(FLOW_DIR)/scan_restitch.tcl

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup {*}$setup_repair_options
repair_hold -hold_margin $hold_margin

# the shift mode's own hold paths (scan ports to the chain ends) are repaired under its constraints
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_hold -hold_margin $hold_margin
unset_case_analysis [get_ports {rst_n presetn}]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/checks.tcl

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v

estimate_parasitics -placement
report_worst_slack -max > $build/cts_wns.rpt
report_worst_slack -min > $build/cts_hold.rpt
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} > $build/cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} > $build/cts_hold_$corner.rpt
}
report_clock_skew > $build/cts_skew.rpt
report_tns > $build/cts_tns.rpt

