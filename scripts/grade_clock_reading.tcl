# clock arrival at the port registers of a routed layout, one corner a session: each register's latency
# midway between early and late, as sign-off takes it, against the mean of all registers of its clock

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
set micron [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc midway {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sinks_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# clock path from the register back to the port: one entry per cell, leaf first
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock reading: [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set pin [get_pins [$cell getName]/[[$driver getMTerm] getName]]
    lappend path [list [$cell getName] $master [centre $cell] [sinks_of $net] [midway $pin]]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
  }
  return $path
}

proc write_path {trace label register value} {
  puts $trace "$label $register at [format %.1f $value] ps, placed [centre [$::block findInst $register]]"
  foreach stage [dict get $::paths $register] {
    lassign $stage name master place sinks arrival
    puts $trace [format "  %-40s %-22s %6s %6s sinks %3d out %.1f" $name $master {*}$place $sinks $arrival]
  }
}

# registers of each clock, as sign-off counts them: no macros, no clock gates
set latency {}
set paths {}
foreach clock {clk pclk} {
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [file dirname [get_full_name $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock reading: no instance for $name"
    }
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    dict set latency $clock $name [midway $pin]
    dict set paths $name [clock_path $inst]
  }
  if {![dict exists $latency $clock]} {
    error "clock reading: no registers on $clock"
  }
}
foreach clock {clk pclk} {
  set values [dict values [dict get $latency $clock]]
  dict set mean $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# port registers by interface: inputs to their first registers, outputs from their last
set members {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk pclk scan_mode scan_en}} continue
  regsub {\[\d+\]$} $name "" group
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    set register [file dirname [get_full_name $pin]]
    foreach clock {clk pclk} {
      if {[dict exists $latency $clock $register]} {
        dict set members "$clock $group" $register $name
      }
    }
  }
}
if {![dict exists $members "clk scan_in"] || ![dict exists $members "clk ps_data"]} {
  error "clock reading: no port registers found on scan_in or ps_data"
}

set fh [open $::env(READING_REPORT) w]
set table [open $::env(READING_REPORT).registers w]
set trace [open $::env(READING_REPORT).paths w]
puts $fh "corner $corner"
puts $fh "layout $::env(READING_DB)"
puts $table "clock\tinterface\tport\tregister\tlatency_ps\tlevels\tleaf\tleaf_cell\tleaf_sinks\tleaf_x\tleaf_y\tregister_x\tregister_y"

# whole tree
foreach clock {clk pclk} {
  set values [lsort -real [dict values [dict get $latency $clock]]]
  set count [llength $values]
  puts $fh [format "%s registers %d mean %.1f min %.1f p1 %.1f p99 %.1f max %.1f" $clock $count [dict get $mean $clock] \
    [lindex $values 0] [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count * 99 / 100}]] [lindex $values end]]
}
set cells {}
set levels {}
set leaf_sinks {}
dict for {register path} $paths {
  dict incr levels [llength $path]
  dict set leaf_sinks [lindex $path 0 0] [lindex $path 0 3]
  set depth [llength $path]
  foreach stage $path {
    dict set cells [lindex $stage 0] [list [lindex $stage 1] [lindex $stage 2] [lindex $stage 3] $depth]
    incr depth -1
  }
}
puts $fh "levels of all registers: [lsort -integer -stride 2 -index 0 $levels]"
set masters {}
dict for {name entry} $cells {
  dict incr masters [lindex $entry 0]
}
puts $fh "clock cells [dict size $cells]: [lsort -stride 2 -index 0 $masters]"
set fanout {}
foreach count [dict values $leaf_sinks] {
  dict incr fanout $count
}
puts $fh "leaves [dict size $leaf_sinks], sinks per leaf: [lsort -integer -stride 2 -index 0 $fanout]"
set cell_file [open $::env(READING_REPORT).cells w]
foreach name [lsort [dict keys $cells]] {
  lassign [dict get $cells $name] master place sinks level
  puts $cell_file "$name\t$master\t[join $place \t]\t$sinks\t$level"
}
close $cell_file

# port registers
set worst {}
puts $fh "# clock interface | registers | min ps | max ps | worst offset ps | earliest | latest"
foreach key [lsort [dict keys $members]] {
  lassign $key clock group
  set ranked {}
  dict for {register port} [dict get $members $key] {
    set value [dict get $latency $clock $register]
    lappend ranked [list $value $register]
    set path [dict get $paths $register]
    lassign [lindex $path 0] leaf leaf_cell leaf_place leaf_count
    puts $table [join [list $clock $group $port $register [format %.2f $value] [llength $path] $leaf $leaf_cell $leaf_count \
      {*}$leaf_place {*}[centre [$block findInst $register]]] \t]
    set offset [expr {abs($value - [dict get $mean $clock])}]
    if {![dict exists $worst $clock] || $offset > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $offset $register $value]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  lassign [lindex $ranked 0] low early
  lassign [lindex $ranked end] high late
  set offset [expr {max(abs($low - [dict get $mean $clock]), abs($high - [dict get $mean $clock]))}]
  puts $fh [format "%s %s | %d | %.1f | %.1f | %.1f | %s | %s" $clock $group [llength $ranked] $low $high $offset $early $late]
  write_path $trace "$clock $group earliest" $early [dict get $latency $clock $early]
  write_path $trace "$clock $group latest" $late [dict get $latency $clock $late]
}
foreach clock {clk pclk} {
  foreach key [dict keys $members "$clock *"] {
    foreach register [dict keys [dict get $members $key]] {
      dict set counted $clock $register 1
    }
  }
  lassign [dict get $worst $clock] offset register value
  puts $fh [format "%s port_skew_ps %.2f at %s (%.1f, mean %.1f), %d port registers" $clock $offset $register $value \
    [dict get $mean $clock] [dict size [dict get $counted $clock]]]
}

# registers asked for by name
if {[info exists ::env(READING_TRACE)]} {
  foreach pattern [regexp -all -inline {\S+} $::env(READING_TRACE)] {
    set found [lsearch -all -inline -glob [dict keys $paths] $pattern]
    if {![llength $found]} {
      error "clock reading: no register matches $pattern"
    }
    foreach register $found {
      set clock [expr {[dict exists $latency clk $register] ? "clk" : "pclk"}]
      write_path $trace "$clock asked" $register [dict get $latency $clock $register]
    }
  }
}
close $trace
close $table
close $fh
puts "clock reading: [file tail $::env(READING_REPORT)] written"
