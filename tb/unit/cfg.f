rtl/tsu_pkg.sv
rtl/tsu_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.v
rtl/tsu_sync.sv
rtl/tsu_reset_sync.sv
rtl/tsu_config.sv
rtl/tsu_apb_bridge.sv
tb/unit/cfg_tb.sv
