# static timing of a routed layout under other constraints, one corner a session: setup by path class, hold,
# failing ends and tns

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

# a start or end point as its kind and unit: register, clock gate or macro by the instance's first two
# name levels, port by its name without the bit index
proc point_class {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    regsub {\[\d+\]$} $name "" name
    return "port $name"
  }
  set inst [$::block findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    error "period reading: no instance for $name"
  }
  set master [[$inst getMaster] getName]
  set levels [split [file dirname $name] "."]
  regsub -all {\[\d+\]} [join [lrange $levels 0 1] "."] "" unit
  if {[[$inst getMaster] isBlock]} {
    return "macro $master [lindex $levels 0]"
  }
  if {[string match "ICG*" $master]} {
    return "gate $unit"
  }
  return "register $unit"
}

# cell and wire delay, logic levels and the launch arrival of one path
proc path_figures {path} {
  set points [get_property $path points]
  set cell 0.0
  set wire 0.0
  set levels 0
  set previous ""
  foreach point $points {
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $arrival - $previous}]
        incr levels
      } else {
        set wire [expr {$wire + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  set launch [get_property [lindex $points 0] arrival]
  return [list $levels $cell $wire $launch]
}

set fh [open $::env(READING_REPORT) w]
puts $fh "corner $corner"
puts $fh "sdc [file tail $::env(SDC_FUNC)]"

# setup: every failing end once, grouped by the classes of its start and end
foreach check {max min} {
  set kind [dict get {max setup min hold} $check]
  set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set worst [get_property [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0] slack]
  set total 0.0
  set classes {}
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set key "[point_class [get_property $path startpoint]] -> [point_class [get_property $path endpoint]]"
    if {![dict exists $classes $key]} {
      set figures [path_figures $path]
      dict set classes $key [list 0 0.0 $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] {*}$figures]
    }
    set entry [dict get $classes $key]
    lset entry 0 [expr {[lindex $entry 0] + 1}]
    lset entry 1 [expr {[lindex $entry 1] + $slack}]
    dict set classes $key $entry
  }
  puts $fh [format "%s_worst_ps %.1f" $kind $worst]
  puts $fh [format "%s_tns_ps %.1f" $kind $total]
  puts $fh "${kind}_failing_ends [llength $paths]"
  puts $fh "${kind}_classes [dict size $classes]"
  puts $fh "# $kind class | ends | tns ps | worst ps | levels | cell ps | wire ps | launch ps | worst start | worst end"
  foreach key [dict keys $classes] {
    lassign [dict get $classes $key] count sum slack start end levels cell wire launch
    puts $fh [format "%s class %s | %d | %.1f | %.1f | %d | %.1f | %.1f | %.1f | %s | %s" $kind $key $count $sum $slack $levels $cell $wire $launch $start $end]
  }
}

# the sram and port paths, failing or not: worst setup slack into and out of each
proc worst_setup {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return "untimed"
  }
  set path [lindex $paths 0]
  lassign [path_figures $path] levels cell wire launch
  return [format "%.1f | %d | %.1f | %.1f | %s -> %s" [get_property $path slack] $levels $cell $wire \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $fh "# boundary | worst ps | levels | cell ps | wire ps | path"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {![llength $macros]} {
  error "period reading: no macros found"
}
foreach inst [lsort $macros] {
  puts $fh "boundary read $inst | [worst_setup -from [get_cells $inst]]"
  puts $fh "boundary write $inst | [worst_setup -to [get_cells $inst]]"
}
foreach group {vtx tri ret ps apb} {
  puts $fh "boundary input ${group}_* | [worst_setup -from [get_ports -quiet ${group}_* -filter {direction == input}]]"
  puts $fh "boundary output ${group}_* | [worst_setup -to [get_ports -quiet ${group}_* -filter {direction == output}]]"
}

# worst paths in full
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $::env(READING_REPORT).paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $::env(READING_REPORT).paths
close $fh
puts "period reading: [file tail $::env(READING_REPORT)] written"
