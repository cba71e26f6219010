# mux-d scan flops in place of the plain ones; scan_en drives every test enable, chains are stitched after placement

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

set swapped 0
foreach inst $plain_flops {
  set old_master [[$inst getMaster] getName]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $old_master]] $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops take the scan form"
