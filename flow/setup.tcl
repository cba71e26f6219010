# libraries, views and parasitics of the slow corner

set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256} {
  read_lef $lef_dir/$macro.lef
}

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# rvt stays for the clock gate of the wrapper; slvt is kept for the scoreboard loop and late repairs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}
