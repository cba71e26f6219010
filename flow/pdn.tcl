# power grid: m1/m2 rails, m5 straps between the m7 bands, m8/m9 mesh, macros joined on m4-m5

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# m5 pairs sit in the open part of each m7 period, so the stacks up to m8 never enter a band
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch $m7_period -offset 0.5
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.2 -pitch 12.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.2 -pitch 12.0 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: their m4 supply straps join the m5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
