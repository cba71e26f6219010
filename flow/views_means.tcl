# the mean clock arrival at the registers of each clock that views.tcl states, in a session of sign-off's timer of its own:
# the hand-off netlist and parasitics, the corner's kit views and the mode's constraints, timed as the reader of the views
# and sign-off time them, and measured by the sign-off command's mean_clock_arrival; one line 'CLOCK MEAN' a clock

set views $::env(VIEWS_DIR)
set tag $::env(VIEWS_CORNER)
set sdc_file $::env(VIEWS_SDC)
set clocks $::env(VIEWS_MEAN_CLOCKS)
set means_file $::env(VIEWS_MEANS)
set libs $::env(VIEWS_MEAN_LIBS)

set lef_dir $::env(PLATFORM_DIR)/lef
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set macros [list fakeregfile_32x46 fakeregfile_128x64 [expr {[info exists ::env(PSB_MACRO)] ? $::env(PSB_MACRO) : "fakeram7_64x256"}]]
# the macros' LEF makes them blocks, which mean_clock_arrival leaves out of the registers
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# the clock gates' arcs lose their when conditions in a run-time copy, as sign-off and the read-back take them:
# with scan_en held at 1 the timer otherwise passes no clock edge through them, and shift would lose the gated registers
file mkdir $libs
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {LVT RVT SLVT} {
    set library $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $tag]_nldm_$release
    if {$group eq "SEQ"} {
      set fh [open $library]
      set text [read $fh]
      close $fh
      if {![regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]} {
        error "views means: no clock gate arcs with a when condition in [file tail $library]"
      }
      set library $libs/[file tail $library]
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
# the mode's constraints with their drivers, loads, derates and case analysis, as the hand-off file keeps them; the
# budgets' reference registers are not chosen here, since input delays move no clock arrival
read_sdc $sdc_file
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $views/tsu.spef

set fh [open $means_file w]
foreach clock $clocks {
  puts $fh "$clock [mean_clock_arrival $clock]"
}
close $fh
