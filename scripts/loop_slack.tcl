# slack of the scoreboard loop: every path into and out of its state registers, with no exception on the way

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(LOOP_DB)
set routed [expr {[info exists ::env(LOOP_SPEF)] && $::env(LOOP_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(LOOP_SPEF)
} else {
  estimate_parasitics -placement
}

set state [get_cells -hierarchical {u_scoreboard.g_quad*state_q*}]
if {[llength $state] == 0} {
  error "loop slack: no scoreboard state registers found"
}
# the loop closes through the state registers: every register-to-register path into or out of them counts
set into [find_timing_paths -from [all_registers] -to $state -path_delay max -sort_by_slack]
set out_of [find_timing_paths -from $state -to [all_registers] -path_delay max -sort_by_slack]
if {[llength $into] == 0 || [llength $out_of] == 0} {
  error "loop slack: no timed path into or out of the state registers"
}
set slack [expr {min([get_property [lindex $into 0] slack], [get_property [lindex $out_of 0] slack])}]

report_checks -from [all_registers] -to $state -path_delay max -fields {slew cap fanout} > $::env(LOOP_REPORT)
report_checks -from $state -to [all_registers] -path_delay max -fields {slew cap fanout} >> $::env(LOOP_REPORT)
set fh [open $::env(LOOP_REPORT) a]
puts $fh [format "loop_slack_ps %.1f" $slack]
puts $fh "state_registers [llength $state]"
close $fh
puts [format "scoreboard loop: %d state registers, worst slack %.1f ps" [llength $state] $slack]
if {[info exists ::env(LOOP_REQUIRE_MET)] && $::env(LOOP_REQUIRE_MET) && $slack < 0} {
  error "loop slack: [format %.1f $slack] ps is below zero"
}
