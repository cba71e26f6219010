# the stepping's paths at one corner with the routed parasitics: the worst setup and hold path through each
# used spare, with the delay of every stage

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DELAYS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(DELAYS_SPEF)

set report $::env(DELAYS_REPORT)
file delete $report
foreach spare $::env(DELAYS_SPARES) {
  set outputs [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
  if {[llength $outputs] == 0} {
    error "delays: no output pin on $spare"
  }
  foreach min_max {max min} {
    report_checks -path_delay $min_max -through $outputs -fields {slew cap input_pins} >> $report
  }
}
