# a metal-only stepping of the revision field on the routed base: one bit moves from its tie to the spare
# tie of the other value beside it, and only the bit's nets are routed again
#
# Every cell, fill included, keeps its master and place, so the base layers stay as they are. The router
# refuses to connect to dont-touch nets and cells, so the touched ones are freed for the change and held again.

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STEPPING_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment

set bit $::env(STEPPING_BIT)
set tie NULL
foreach value {low high} {
  set found [$block findInst "u_config.g_revision\\\[$bit\\\].u_tie.g_$value.u_cell"]
  if {$found ne "NULL"} {
    set tie $found
    set high [expr {$value eq "high"}]
  }
}
if {$tie eq "NULL"} {
  error "stepping: no revision tie of bit $bit"
}
set spare [$block findInst spare_revision_${bit}_[expr {$high ? "lo" : "hi"}]]
if {$spare eq "NULL"} {
  error "stepping: no spare tie beside bit $bit"
}
set old_net [[$tie findITerm [expr {$high ? "H" : "L"}]] getNet]
set loads {}
foreach iterm [$old_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set held [list $old_net $tie $spare]
foreach iterm $loads {
  lappend held [$iterm getInst]
}
foreach object $held {
  $object setDoNotTouch 0
}

# the loads leave the old tie, whose output stays open, for the spare tie
global_route -start_incremental
set new_net [odb::dbNet_create $block revision_${bit}_net]
[$spare findITerm [expr {$high ? "L" : "H"}]] connect $new_net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $new_net
}
odb::dbWire_destroy [$old_net getWire]
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $::env(STEPPING_OUT)/stepping_drc.rpt -verbose 0

foreach object [concat $held [list $new_net]] {
  $object setDoNotTouch 1
}
write_def $::env(STEPPING_OUT)/stepping.def
write_verilog $::env(STEPPING_OUT)/stepping.v
puts "stepping: bit $bit moved from [$tie getName] to [$spare getName], [llength $loads] pins"
