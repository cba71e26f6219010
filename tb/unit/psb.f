rtl/tsu_pkg.sv
rtl/tsu_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.v
tb/models/fakeram7_64x256.sv
rtl/tsu_sram_psb.sv
rtl/tsu_plane_buffer.sv
tb/unit/psb_tb.sv
