# every endpoint's worst slack in the flow's timer, one corner and one mode a session, with the swap's own
# extraction, for the comparison with sign-off's slack by endpoint

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(GUARD_DB)
set ::clock_tree_built 1
read_sdc $::env(GUARD_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(GUARD_SPEF)

set fh [open $::env(GUARD_OUT) w]
foreach delay {max min} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 500] {
    puts $fh [format "%s\t%s\t%.3f" $delay [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
}
close $fh
