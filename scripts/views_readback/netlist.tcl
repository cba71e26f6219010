# the netlist with its parasitics and the hand-off constraints of one mode and corner, in a session of their own

set views $::env(VIEWS_DIR)
set readback $::env(READBACK_DIR)
set mode $::env(READBACK_MODE)
set tag $::env(READBACK_CORNER)
# the project's own constraints may stand in for the hand-off ones, to part the constraints' effect from the parasitics'
set project [expr {[info exists ::env(READBACK_SDC)] && $::env(READBACK_SDC) ne ""}]
set name [expr {$project ? "project" : "netlist"}]_${mode}_$tag
set out [open $readback/$name.txt w]
set failed 0
proc result {name passed detail} {
  global out failed
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { set failed 1 }
  puts $out "$word $name $detail"
  puts "$word $name $detail"
}

# kit views of the corner, and the macros' typical views
set lef_dir $::env(PLATFORM_DIR)/lef
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set macros [list fakeregfile_32x46 fakeregfile_128x64 [expr {[info exists ::env(PSB_MACRO)] ? $::env(PSB_MACRO) : "fakeram7_64x256"}]]
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# the clock gates' arcs lose their when conditions in a run-time copy: with scan_en held at 1 the timer
# otherwise passes no clock edge through them, and shift leaves every gated register untimed
file mkdir $readback/libs_$name
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {LVT RVT SLVT} {
    set library $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $tag]_nldm_$release
    if {$group eq "SEQ"} {
      set fh [open $library]
      set text [read $fh]
      close $fh
      set freed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      if {!$freed} {
        error "readback: no clock gate arcs with a when condition in [file tail $library]"
      }
      set library $readback/libs_$name/[file tail $library]
      set fh [open $library w]
      puts -nonewline $fh $text
      close $fh
    }
    read_liberty $library
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $views/tsu.v
link_design tsu
if {$project} {
  # as sign-off reads them: parasitics first, so that the reference registers are chosen on the routed timing
  read_spef $views/tsu.spef
  set ::clock_tree_built 1
  read_sdc $::env(READBACK_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $views/tsu_${mode}_$tag.sdc
}
read_spef $views/tsu.spef

# every net with a load has parasitics from the file; unused macro read bits and adder carries drive none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "readback: no count of unannotated drivers in: $annotation"
}
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} continue
  set pin [get_pins $driver]
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $driver
  }
}
result ${name}_annotated [expr {![llength $loaded]}] "$unannotated drivers without parasitics, [llength $loaded] of them with a load [lrange $loaded 0 3]"

# no register goes unclocked and no endpoint untimed
with_output_to_variable setup_report { check_setup -unconstrained_endpoints -no_clock }
set setup_lines [lsearch -all -inline -not [split [string trim $setup_report] "\n"] {}]
result ${name}_constrained [expr {![llength $setup_lines]}] "[llength $setup_lines] lines from check_setup [lrange $setup_lines 0 2]"

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} { return "none" }
  format %.1f [get_property [lindex $paths 0] slack]
}
puts $out "figure ${name}_setup_ps [worst max]"
puts $out "figure ${name}_hold_ps [worst min]"
set inputs [lmap port [all_inputs] { if {[get_name $port] in {clk pclk}} continue; set port }]
foreach {group selection} [list inputs [list -from $inputs] outputs [list -to [all_outputs]]] {
  puts $out "figure ${name}_${group}_setup_ps [worst max {*}$selection]"
  puts $out "figure ${name}_${group}_hold_ps [worst min {*}$selection]"
}

# slack at each port, for the comparison with the timing model
if {$mode eq "func"} {
  foreach port $inputs {
    puts $out "port [get_name $port] [worst max -from $port] [worst min -from $port]"
  }
  foreach port [all_outputs] {
    puts $out "port [get_name $port] [worst max -to $port] [worst min -to $port]"
  }
}

# the means that the file states, against the sign-off command's mean_clock_arrival on this session
if {!$project} {
  set fh [open $views/tsu_${mode}_$tag.sdc]
  set stated [regexp -all -inline -line {^set (\w+)_mean ([0-9.]+)$} [read $fh]]
  close $fh
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  foreach {line clock value} $stated {
    set measured [mean_clock_arrival $clock]
    result ${name}_${clock}_mean [expr {abs($measured - $value) <= 0.1}] "stated $value ps, measured [format %.2f $measured] ps"
  }
  result ${name}_means [expr {[llength $stated] == 6}] "[expr {[llength $stated] / 3}] means stated"
}
close $out
if {$failed} {
  error "readback: the netlist failed a check"
}
