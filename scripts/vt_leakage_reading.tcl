# leakage of release 1.1's routed layout at one corner, as it is and with the swap list applied in memory;
# no activity is annotated, so state-dependent leakage takes the default pin probabilities

set platform $::env(PLATFORM_DIR)
set tag $::env(READING_TAG)
set out $::env(READING_OUT)
set_thread_count 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
set macros [list fakeregfile_32x46 fakeregfile_128x64 [expr {[info exists ::env(PSB_MACRO)] ? $::env(PSB_MACRO) : "fakeram7_64x256"}]]
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${tag}_nldm_*.lib*] {
    read_liberty $library
  }
}
# the macros have a typical view only
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(READING_DB)
set block [ord::get_db_block]

# leakage in mW of the standard cells and of the macros, with each instance's into a file of its own
proc leakage {file} {
  report_power -instances [get_cells *] -digits 8 > $file
  set cells 0.0
  set macros 0.0
  set rows 0
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    if {[scan $line "%g %g %g %g %s" internal switching leakage total name] != 5} {
      continue
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "leakage reading: no instance $name"
    }
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + $leakage}]
    } else {
      set cells [expr {$cells + $leakage}]
    }
    incr rows
  }
  close $fh
  if {$rows < 1000 || $macros == 0.0} {
    error "leakage reading: $file has $rows rows and no macro leakage"
  }
  return [list [expr {$cells * 1e3}] [expr {$macros * 1e3}]]
}

set fh [open $out w]
puts $fh "corner $tag"
lassign [leakage $out.before] cells macros
puts $fh [format "before | %.4f | %.4f" $cells $macros]

if {[info exists ::env(READING_LIST)]} {
  set db [ord::get_db]
  set count 0
  set list_fh [open $::env(READING_LIST)]
  while {[gets $list_fh line] >= 0} {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign $line name from to
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || ![$inst swapMaster [$db findMaster $to]]} {
      error "leakage reading: $name can't go from $from to $to"
    }
    incr count
  }
  close $list_fh
  lassign [leakage $out.after] cells_after macros_after
  puts $fh [format "after | %.4f | %.4f" $cells_after $macros_after]
  puts $fh "swapped | $count"
}
close $fh
puts "leakage reading: [string map {"\n" ", "} [string trim [exec cat $out]]]"
