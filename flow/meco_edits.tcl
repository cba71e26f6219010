# edit list of release 1.4 on release 1.3's routed database, as {cell pin kind reference}
#   net NAME: an existing net; pin {CELL PIN}: the net on that pin in the base; new NAME: a net made here
#   loads {CELL PIN}: every load of the net on that pin moves to the net named after it
# Existing nets with generated names were found by simulating the base netlist; make meco-edits checks
# each one against its function before the layout step runs.

set meco_edits {
  {spare_2_0_nor2_0 A net _031832_}
  {spare_2_0_nor2_0 B pin {u_core_reset.u_merge Y}}
  {spare_2_0_nor2_0 Y new meco_decode_live}
  {spare_2_0_nand2_0 A new meco_decode_live}
  {spare_2_0_nand2_0 B pin {u_config.xfer_error$_DFF_P_ D}}
  {spare_2_0_nand2_0 Y new meco_error_set_n}
  {spare_2_0_oai21_0 A1 net _048330_}
  {spare_2_0_oai21_0 A2 new meco_error_n}
  {spare_2_0_oai21_0 B new meco_error_set_n}
  {spare_2_0_oai21_0 Y new meco_error_d}
  {spare_2_0_flop_0 D new meco_error_d}
  {spare_2_0_flop_0 QN new meco_error_n}

  {spare_2_0_flop_0 SI pin {u_config.g_counter[0].count_q[28]$_SDFF_PP0_ SI}}
  {spare_2_0_flop_0 SE pin {u_config.g_counter[0].count_q[28]$_SDFF_PP0_ SE}}
  {u_config.g_counter[0].count_q[28]$_SDFF_PP0_ SI new meco_error_n}

  {spare_2_0_nor2_1 A net _040283_}
  {spare_2_0_nor2_1 B new meco_error_n}
  {spare_2_0_nor2_1 Y new meco_status_error}
  {spare_2_0_tiehi_0 H new meco_tie_high}
  {spare_2_0_mux_0 A1 net _046400_}
  {spare_2_0_mux_0 A2 new meco_status_error}
  {spare_2_0_mux_0 B1 pin {u_config.xfer_rdata[1]$_DFF_P_ D}}
  {spare_2_0_mux_0 B2 new meco_tie_high}
  {spare_2_0_mux_0 Y new meco_rdata_1}
  {u_config.xfer_rdata[1]$_DFF_P_ D new meco_rdata_1}

  {spare_revision_0_hi H new meco_revision_0}
  {u_config.g_revision[0].u_tie.g_low.u_cell L loads meco_revision_0}
}

# the functions that the existing nets must have, over the base's registers, for the dry run
set meco_functions {
  {_031832_ not_decode}
  {{u_core_reset.u_merge Y} reset}
  {{u_config.xfer_error$_DFF_P_ D} error}
  {_048330_ reset_or_clear}
  {_040283_ write_or_error}
  {_046400_ is_status}
}
