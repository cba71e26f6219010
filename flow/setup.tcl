# libraries, views and parasitics; the slow corner alone, or slow and fast from the clock tree on

set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro [list fakeregfile_32x46 fakeregfile_128x64 $psb_macro] {
  read_lef $lef_dir/$macro.lef
}

set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
set corner_tag {slow SS fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  # the macros have a typical view only, which both corners take; the second corner reads a
  # renamed run-time copy, because a library name can be read only once in a session
  foreach macro [list fakeregfile_32x46 fakeregfile_128x64 $psb_macro] {
    set view $lib_dir/$macro.lib
    if {$corner ne [lindex $corners 0]} {
      file mkdir $build/libs
      set fh [open $view]
      set text [read $fh]
      close $fh
      regsub {library\s*\(\s*\w+\s*\)} $text "library (${macro}_$corner)" text
      set view $build/libs/${macro}_$corner.lib
      set fh [open $view w]
      puts -nonewline $fh $text
      close $fh
    }
    read_liberty {*}$corner_args $view
  }
}

set_dont_use $dont_use_cells

# options of the router's own for hold repair, and its settings on a loaded design, from its hook file when
# there is one
set hold_repair_options {}
proc design_settings {} {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# hold repair with the hold cells alone, which the other steps never use
proc repair_hold {args} {
  set buffers [get_lib_cells {*/BUFx*_ASAP7_75t_L}]
  set_dont_use $buffers
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args {*}$::hold_repair_options
  set_dont_use $::hold_cells
  unset_dont_use $buffers
}

# extracted parasitics reach the timer through a spef file, read once for each corner
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
