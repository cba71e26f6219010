# scan_en's tree against the capture procedure: every scan-enable and clock-gate test-enable pin,
# timed from a change of scan_en in the cycle before the capture pulse, with the clocks propagated

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(SE_DB)
set ::clock_tree_built 1
read_sdc $::env(SE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SE_SPEF)

# the capture mode holds scan_en low: free it and let it change up to SE_CHANGE_PS after the start
# of the cycle without a pulse, so that the next edge of either clock, one period later, captures it
unset_case_analysis [get_ports scan_en]
# both clocks come from the tester's cycle in phase, so the crossing bounds of the mode give way here
unset_path_exceptions -from [get_clocks clk] -to [get_clocks pclk]
unset_path_exceptions -from [get_clocks pclk] -to [get_clocks clk]
set change_ps $::env(SE_CHANGE_PS)
set_input_delay -clock clk -max $change_ps [get_ports scan_en]
set_input_delay -clock clk -min $change_ps [get_ports scan_en]

# the bad run ties one functional flop's scan enable low in this session, which the check must refuse
if {[info exists ::env(SE_BAD_TIE)] && $::env(SE_BAD_TIE) ne ""} {
  set block [ord::get_db_block]
  set victim [$block findInst $::env(SE_BAD_TIE)]
  if {$victim eq "NULL"} {
    error "scan enable bound: no instance $::env(SE_BAD_TIE) to tie"
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_enable_bad_tie]
  set tie_net [odb::dbNet_create $block scan_enable_bad_tie_net]
  [$tie findITerm L] connect $tie_net
  [$victim findITerm SE] disconnect
  [$victim findITerm SE] connect $tie_net
}

# scan flops and clock gates; only a spare flop's scan enable may be tied, and it has no path from the pin
set se_pins {}
set tied {}
foreach pin [get_pins -hierarchical */SE] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match SDFH* $master] && ![string match ICG* $master]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net -filter "direction == output"]] == 1 &&
      [string match TIE* [get_property [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]] ref_name]]} {
    lappend tied $pin
  } else {
    lappend se_pins $pin
  }
}
if {[llength $se_pins] == 0} {
  error "scan enable bound: no scan-enable pin found"
}
set tied_functional [lmap pin $tied { expr {[string match {spare_*_flop_*} [get_name [get_cells -of_objects $pin]]] ? [continue] : [get_full_name $pin]} }]
set flops 0
set gates 0
foreach pin $se_pins {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr gates
  } else {
    incr flops
  }
}

# one path to each pin, slow corner for setup and the longest delay, fast for the shortest
set corner $::env(FLOW_CORNERS)
set unreached {}
set worst_slack 1e9
set longest 0
set shortest 1e9
set worst_pin ""
foreach pin $se_pins {
  set max_path [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay max]
  set min_path [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay min]
  if {[llength $max_path] == 0 || [llength $min_path] == 0} {
    lappend unreached [get_full_name $pin]
    continue
  }
  set slack [get_property $max_path slack]
  set late [expr {[get_property $max_path arrival] - $change_ps}]
  set early [expr {[get_property $min_path arrival] - $change_ps}]
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst_pin [get_full_name $pin]
  }
  set longest [expr {max($longest, $late)}]
  set shortest [expr {min($shortest, $early)}]
}

set fh [open $::env(SE_REPORT) w]
puts $fh "corner $corner"
puts $fh "scan_enable_pins [llength $se_pins] flops $flops clock_gates $gates"
puts $fh "tied_spare_pins [expr {[llength $tied] - [llength $tied_functional]}]"
puts $fh "tied_functional_pins [llength $tied_functional]"
foreach pin [lrange $tied_functional 0 19] {
  puts $fh "tied $pin"
}
puts $fh "unreached_pins [llength $unreached]"
foreach pin [lrange $unreached 0 19] {
  puts $fh "unreached $pin"
}
puts $fh "change_after_cycle_start_ps $change_ps"
puts $fh [format "longest_delay_ps %.1f" $longest]
puts $fh [format "shortest_delay_ps %.1f" $shortest]
puts $fh [format "worst_setup_slack_ps %.1f at %s" $worst_slack $worst_pin]
close $fh
if {$worst_pin ne ""} {
  report_checks -from [get_ports scan_en] -to [get_pins $worst_pin] -path_delay max -fields {slew cap fanout} >> $::env(SE_REPORT)
}

puts [format "scan enable bound (%s): %d pins (%d flops, %d clock gates), %d tied, %d unreached, delay %.1f to %.1f ps, setup slack %.1f ps" \
  $corner [llength $se_pins] $flops $gates [llength $tied] [llength $unreached] $shortest $longest $worst_slack]
if {[llength $tied_functional] > 0} {
  error "scan enable bound: [llength $tied_functional] tied scan-enable pins on cells that are not spares, [lindex $tied_functional 0] first"
}
if {[llength $unreached] > 0} {
  error "scan enable bound: [llength $unreached] scan-enable pins have no timed path from scan_en"
}
if {$worst_slack < 0} {
  error [format "scan enable bound: setup slack %.1f ps at %s" $worst_slack $worst_pin]
}
