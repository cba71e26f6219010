# leakage of a routed layout at one corner a session, by standard cells, macros and threshold flavour
# no activity is annotated, so state-dependent leakage takes the default pin probabilities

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

report_power -digits 4 > $::env(READING_REPORT).groups
report_power -instances [get_cells *] -digits 6 > $::env(READING_REPORT).instances

# leakage by class: macros, and standard cells by the flavour suffix of their names
set class {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    set kind [dict get {SL SLVT L LVT R RVT} $suffix]
  } else {
    set kind other
  }
  dict set class [string map {\\ ""} [$inst getName]] $kind
}
set sums {}
set counts {}
set rows 0
set fh [open $::env(READING_REPORT).instances]
while {[gets $fh line] >= 0} {
  if {[scan $line "%g %g %g %g %s" internal switching leakage total name] != 5} continue
  set name [string map {\\ ""} $name]
  if {![dict exists $class $name]} {
    error "leakage reading: no instance $name"
  }
  set kind [dict get $class $name]
  if {![dict exists $sums $kind]} {
    dict set sums $kind 0.0
  }
  dict incr counts $kind
  dict set sums $kind [expr {[dict get $sums $kind] + $leakage}]
  incr rows
}
close $fh
if {!$rows || ![dict exists $sums macro]} {
  error "leakage reading: the instance report has no rows or no macros"
}

set fh [open $::env(READING_REPORT) w]
puts $fh "corner $corner"
puts $fh "layout $::env(READING_DB)"
puts $fh "# class | cells | leakage mW"
set total 0.0
set cells 0.0
foreach kind {SLVT LVT RVT other macro} {
  if {![dict exists $sums $kind]} continue
  set value [dict get $sums $kind]
  set total [expr {$total + $value}]
  if {$kind ne "macro"} {
    set cells [expr {$cells + $value}]
  }
  puts $fh [format "%s | %d | %.4f" $kind [dict get $counts $kind] [expr {$value * 1e3}]]
}
puts $fh [format "standard cells | | %.4f" [expr {$cells * 1e3}]]
puts $fh [format "total | %d | %.4f" $rows [expr {$total * 1e3}]]
close $fh
puts [format "leakage reading: %s, %.4f mW leakage at %s" [file tail $::env(READING_REPORT)] [expr {$total * 1e3}] $corner]
