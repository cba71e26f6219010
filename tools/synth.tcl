# synthesis of the tsu at the slow corner
# argv: rtl file list, constraints, output folder

lassign $argv file_list sdc_file out_dir
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set_thread_count $threads

# slow-corner libraries: the logic's thresholds (lvt unless SYNTH_VTS names others), the rvt clock gate of
# the wrapper, then the macros
set vts [expr {[info exists ::env(SYNTH_VTS)] ? $::env(SYNTH_VTS) : "LVT"}]
foreach vt $vts {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
# the plane-set buffer's macro is the 64-entry one unless PSB_MACRO names another
set psb_macro [expr {[info exists ::env(PSB_MACRO)] ? $::env(PSB_MACRO) : "fakeram7_64x256"}]
foreach macro [list fakeregfile_32x46 fakeregfile_128x64 $psb_macro] {
  read_liberty $lib_dir/$macro.lib
}

# cells kept out: scan and reset flops come later, weak sizes, rvt apart from the gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ASYNC* DFFASRHQN* DFFL* DHL* DLL* *_ASAP7_75t_R}
unset_dont_use {ICGx1_ASAP7_75t_R}

# sources
set fh [open $file_list]
set files {}
foreach line [split [read $fh] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend files $line
}
close $fh
read_rtl -top tsu {*}$files

# registers stay as written, so the netlist pairs with the rtl register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/tsu.v
