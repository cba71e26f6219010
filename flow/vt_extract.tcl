# parasitics of a routed layout for the swap's timer sessions, by OpenROAD's extraction from the DEF with
# the platform's cut resistances; the layout tool's own extraction read release 1.1's worst endpoint 11.7 ps
# below sign-off

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro [list fakeregfile_32x46 fakeregfile_128x64 [expr {[info exists ::env(PSB_MACRO)] ? $::env(PSB_MACRO) : "fakeram7_64x256"}]] {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)
source $::env(FLOW_DIR)/vt_cuts.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
