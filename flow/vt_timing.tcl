# the swapped layout timed with the flow's own extraction, one corner and one mode a session

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set tag $::env(TIMING_TAG)
read_spef $::env(TIMING_SPEF)

report_worst_slack -max > $build/${tag}_wns.rpt
report_tns > $build/${tag}_tns.rpt
report_worst_slack -min > $build/${tag}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/${tag}_electrical.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/${tag}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $build/${tag}_hold_paths.rpt
puts [format "vt timing: %s setup %.1f ps, hold %.1f ps" $tag [sta::worst_slack -max] [sta::worst_slack -min]]
