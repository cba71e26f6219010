# cell count of each unit: the synthesis of synth.tcl with the units kept apart
# argv: rtl file list, constraints, output folder

lassign $argv file_list sdc_file out_dir
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set_thread_count $threads

# slow-corner libraries: lvt logic, the rvt clock gate of the wrapper, then the macros
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256} {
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
set_keep_hierarchy -across tsu_input_queue tsu_vertex_buffer tsu_quadrant_sequencer tsu_scoreboard tsu_warp_lane tsu_plane_setup tsu_plane_buffer tsu_config tsu_apb_bridge
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir
synthesize -effort medium

report_results > $out_dir/results_by_unit.txt
report_cell_usage > $out_dir/cell_usage_by_unit.txt
