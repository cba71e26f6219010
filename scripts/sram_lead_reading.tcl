# lead of each sram clock pin over the mean clock arrival at the clk registers, one corner a session, from a
# routed layout and its spef; arrivals midway between early and late, as sign-off takes them

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(READING_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(READING_SPEF)
set corner [lindex $corners 0]
set block [ord::get_db_block]

proc midway {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set values {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [$block findInst [file dirname [get_full_name $pin]]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  lappend values [midway $pin]
}
if {[llength $values] == 0} {
  error "sram lead: no clk registers"
}
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

set fh [open $::env(READING_REPORT) w]
puts $fh "corner $corner"
puts $fh [format "clk registers %d mean %.1f" [llength $values] $mean]
set leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_clock]} continue
    set lead [expr {$mean - [midway $pin]}]
    lappend leads $lead
    puts $fh [format "%s/%s lead %.1f" [$inst getName] [[$iterm getMTerm] getName] $lead]
  }
}
# five two-port register files with two clocks each and two single-port macros: twelve clock pins
if {[llength $leads] != 12} {
  error "sram lead: [llength $leads] sram clock pins where twelve are expected"
}
set leads [lsort -real $leads]
puts $fh [format "sram_lead_ps min %.1f max %.1f over %d pins" [lindex $leads 0] [lindex $leads end] [llength $leads]]
close $fh
