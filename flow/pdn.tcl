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
# M8 straps stay narrower than M6's widest allowed shape, because each M5 stack leaves an M6 pad as tall as the strap
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 1.8 -pitch 4.8 -offset 1.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 9.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: m5 pairs of their own over each macro join its m4 supply straps to the m8 mesh; the
# offsets from each macro's edge keep the pairs in the open part of the m7 periods
proc macro_grid {name cells offset} {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo {2.16 2.16 2.16 2.16}
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.6 -pitch 4.8 -offset $offset
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M8} -cut_pitch {0.078 0.078}
}
macro_grid vertex_buffer fakeregfile_32x46 0.4
macro_grid warped_store fakeregfile_128x64 0.4
macro_grid plane_buffer $psb_macro 0.4

pdngen
