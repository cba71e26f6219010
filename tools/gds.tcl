# stream the routed design with the kit's cell layouts; the macros have no layout and stay empty

set platform $::env(PLATFORM_DIR)
read_db $::env(GDS_DB)
write_gds -tech $platform/KLayout/asap7.lyt \
  -cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds] \
  -allow_empty {fake.*} \
  $::env(GDS_OUT)
