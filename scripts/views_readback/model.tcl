# the timing model of one corner with the lef abstract: pins, port arcs, and the block timed as a black box against its ports

set views $::env(VIEWS_DIR)
set readback $::env(READBACK_DIR)
set tag $::env(READBACK_CORNER)
set library tsu_func_$tag
set out [open $readback/model_$tag.txt w]
set failed 0
proc result {name passed detail} {
  global out failed
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { set failed 1 }
  puts $out "$word $name $detail"
  puts "$word $name $detail"
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $views/tsu.lef
# the driver cell that the constraints name
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_[string toupper $tag]_nldm_220122.lib.gz
read_liberty $views/$library.lib
set cell [get_lib_cells $library/tsu]
if {$cell eq ""} {
  error "readback: $library.lib has no cell tsu"
}

# the mode stands in the file
set fh [open $views/$library.lib]
set head [read $fh 2000]
close $fh
result model_mode [regexp {comment : "functional mode} $head] "library $library, [lindex [regexp -inline {comment : "[^"]*"} $head] 0]"

# pins of the lef and the liberty agree in name and direction
set master [[ord::get_db] findMaster tsu]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set lib_pins {}
foreach pin [get_lib_pins $library/tsu/*] {
  if {[$pin is_bus]} continue
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
set differ {}
foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
  set in_lef [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "none"}]
  set in_lib [expr {[dict exists $lib_pins $name] ? [dict get $lib_pins $name] : "none"}]
  if {$in_lef ne $in_lib} { lappend differ "$name lef $in_lef liberty $in_lib" }
}
result model_pins [expr {![llength $differ] && [dict size $lib_pins]}] "[dict size $lib_pins] liberty pins, [dict size $lef_pins] lef pins, [llength $differ] differ [lrange $differ 0 3]"

# port arcs: every data input has setup and hold to its own clock, every output a clock-to-output arc
set arcs {}
foreach set [$cell timing_arc_sets] {
  if {[$set from] eq "NULL"} continue
  dict lappend arcs [[$set to] name] [list [[$set from] name] [$set role]]
}
proc domain {name} {
  expr {[string match apb_* $name] || $name in {scan_in[15] scan_out[15] presetn} ? "pclk" : "clk"}
}
set expected_extra {rst_n {{clk setup} {pclk setup}} presetn {{pclk setup}}}
set missing {}
set counted {input 0 output 0}
dict for {name direction} $lib_pins {
  if {$name in {clk pclk}} continue
  set found [expr {[dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {}}]
  set clock [domain $name]
  if {$name in {scan_en scan_mode}} {
    set want {}
  } elseif {[dict exists $expected_extra $name]} {
    set want [dict get $expected_extra $name]
  } elseif {$direction eq "input"} {
    set want [list [list $clock hold] [list $clock setup]]
  } else {
    set want [list [list $clock {Reg Clk to Q}]]
  }
  if {$found ne [lsort $want]} {
    lappend missing "$name has {$found}, wants {$want}"
  } else {
    dict incr counted $direction
  }
}
result model_arcs [expr {![llength $missing]}] "[dict get $counted input] inputs and [dict get $counted output] outputs with the arcs of their clock; [llength $missing] otherwise [lrange $missing 0 2]"

# a top of one instance, with a port for each pin of the abstract
set buses {}
foreach name [dict keys $lef_pins] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [dict get $lef_pins [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
  set range ""
  if {[llength $bits]} {
    set bits [lsort -integer $bits]
    if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} {
      error "readback: the bits of $base are not 0 to [expr {[llength $bits] - 1}]"
    }
    set range "\[[lindex $bits end]:0\] "
  }
  lappend declarations "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
set fh [open $readback/top_$tag.v w]
puts $fh "module tsu_top ([join [dict keys $buses] {, }]);"
puts $fh [join $declarations "\n"]
puts $fh "  tsu u_tsu ([join $connections {, }]);"
puts $fh "endmodule"
close $fh
read_verilog $readback/top_$tag.v
link_design tsu_top

# the hand-off constraints of the corner, as a top reads them with the model; the model's delay arcs hold
# no derate, so the constraints' derates apply to it as to any cell
read_sdc $views/tsu_func_$tag.sdc

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} { return "none" }
  format %.1f [get_property [lindex $paths 0] slack]
}
set inputs [lmap port [all_inputs] { if {[get_name $port] in {clk pclk}} continue; set port }]
foreach {group selection} [list inputs [list -from $inputs] outputs [list -to [all_outputs]]] {
  puts $out "figure model_${tag}_${group}_setup_ps [worst max {*}$selection]"
  puts $out "figure model_${tag}_${group}_hold_ps [worst min {*}$selection]"
}
foreach port $inputs {
  puts $out "port [get_name $port] [worst max -from $port] [worst min -from $port]"
}
foreach port [all_outputs] {
  puts $out "port [get_name $port] [worst max -to $port] [worst min -to $port]"
}
close $out
if {$failed} {
  error "readback: the timing model failed a check"
}
