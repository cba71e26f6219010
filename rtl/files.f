rtl/tsu_pkg.sv
rtl/tsu_clock_gate.sv
rtl/tsu_sync.sv
rtl/tsu_reset_sync.sv
rtl/tsu_sram_vb.sv
rtl/tsu_sram_wvs.sv
rtl/tsu_sram_psb.sv
rtl/tsu_fp_delay.sv
rtl/tsu_fp_mul.sv
rtl/tsu_fp_add.sv
rtl/tsu_fp_recip.sv
rtl/tsu_fp_from_int.sv
rtl/tsu_fp_to_fix.sv
rtl/tsu_input_queue.sv
rtl/tsu_class_unit.sv
rtl/tsu_vertex_buffer.sv
rtl/tsu_quadrant_sequencer.sv
rtl/tsu_scoreboard.sv
rtl/tsu_warp_lane.sv
rtl/tsu_setup_area.sv
rtl/tsu_setup_hold.sv
rtl/tsu_setup_seed.sv
rtl/tsu_plane_setup.sv
rtl/tsu_plane_buffer.sv
rtl/tsu_config.sv
rtl/tsu_apb_bridge.sv
rtl/tsu.sv
