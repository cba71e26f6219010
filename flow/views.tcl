# hand-off views of the routed block: LEF abstract, timing model of one corner, parasitics, netlist, constraints

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/setup.tcl

set views $::env(VIEWS_DIR)
file mkdir $views
read_db $build/final.odb
set block [ord::get_db_block]

# the constraints without the port drivers, which would count into every arc of the model
set fh [open $::env(SDC_FUNC)]
set sdc_text [read $fh]
close $fh
regsub -all -line {^set_driving_cell .*$} $sdc_text "" sdc_text
set fh [open $views/tsu_views.sdc w]
puts $fh $sdc_text
close $fh

set ::clock_tree_built 1
read_sdc $views/tsu_views.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set corner [lindex $corners 0]
write_timing_model -library_name tsu_$corner -cell_name tsu $views/tsu_$corner.lib

# the first corner's session also writes the corner-free views
if {$corner eq "slow"} {
  write_spef $views/tsu.spef
  write_verilog $views/tsu.v
  write_sdc $views/tsu.sdc

  # the m7 bands leave the abstract open: the block's own blockages there go before it is written
  set m7 [[ord::get_db_tech] findLayer M7]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $views/tsu.lef
}
