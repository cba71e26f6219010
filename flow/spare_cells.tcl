# spare clusters and revision ties of the spare-cell base, by stage

# floorplan: spare clusters on a grid over the core, after the macros, taps and power grid
set floorplan_steps {spares.tcl}
set spare_columns 10
set spare_rows 7
# grid points left out beside those on macros
set spare_skip {}
# a cluster in two abutting rows: name, master and the cluster tie that holds its inputs; ties first
set spare_cluster {
  {
    {tie_0 TIELOx1 {}} {inv_0 INVx2 tie_0} {inv_1 INVx2 tie_0} {buf_0 BUFx2 tie_0} {buf_1 BUFx2 tie_0}
    {nand2_0 NAND2x1 tie_0} {nand2_1 NAND2x1 tie_0} {tie_1 TIELOx1 {}} {nor2_0 NOR2x1 tie_1} {nor2_1 NOR2x1 tie_1}
    {aoi21_0 AOI21x1 tie_1}
  }
  {
    {tie_2 TIELOx1 {}} {oai21_0 OAI21x1 tie_2} {mux_0 AO22x1 tie_2} {tie_3 TIELOx1 {}} {xor2_0 XOR2x1 tie_3}
    {flop_0 SDFHx1 tie_3} {flop_1 SDFHx1 tie_3} {tiehi_0 TIEHIx1 {}}
  }
}
set spare_vt L

# placement: each revision bit's tie beside its load, with a spare tie of the other value
set place_steps {spare_revision.tcl}
set revision_ties {u_config.g_revision*u_tie*u_cell}
