# leakage recovery: the swap list applied to release 1.1's routed database; only masters change, between
# flavours of one cell and drive, so every place, pin and wire stays as it is

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(VT_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# the database holds bus brackets escaped
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

set count 0
set fh [open $::env(VT_LIST)]
while {[gets $fh line] >= 0} {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name from to
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "vt swap: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "vt swap: $name is a [[$inst getMaster] getName], not the listed $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "vt swap: $name can't take $to"
  }
  incr count
}
close $fh
puts "vt swap: $count cells swapped"

source $::env(FLOW_DIR)/checks.tcl
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
