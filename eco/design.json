{
  "top": "tsu",
  "files": [
    "build/eco/src/rtl/tsu_pkg.sv",
    "build/eco/src/rtl/tsu_clock_gate.sv",
    "build/eco/src/rtl/tsu_sync.sv",
    "build/eco/src/rtl/tsu_reset_sync.sv",
    "build/eco/src/rtl/tsu_sram_vb.sv",
    "build/eco/src/rtl/tsu_sram_wvs.sv",
    "build/eco/src/rtl/tsu_sram_psb.sv",
    "build/eco/src/rtl/tsu_fp_delay.sv",
    "build/eco/src/rtl/tsu_fp_mul.sv",
    "build/eco/src/rtl/tsu_fp_add.sv",
    "build/eco/src/rtl/tsu_fp_recip.sv",
    "build/eco/src/rtl/tsu_fp_from_int.sv",
    "build/eco/src/rtl/tsu_fp_to_fix.sv",
    "build/eco/src/rtl/tsu_input_queue.sv",
    "build/eco/src/rtl/tsu_class_unit.sv",
    "build/eco/src/rtl/tsu_vertex_buffer.sv",
    "build/eco/src/rtl/tsu_quadrant_sequencer.sv",
    "build/eco/src/rtl/tsu_scoreboard.sv",
    "build/eco/src/rtl/tsu_warp_lane.sv",
    "build/eco/src/rtl/tsu_setup_area.sv",
    "build/eco/src/rtl/tsu_setup_hold.sv",
    "build/eco/src/rtl/tsu_setup_seed.sv",
    "build/eco/src/rtl/tsu_plane_setup.sv",
    "build/eco/src/rtl/tsu_plane_buffer.sv",
    "build/eco/src/rtl/tsu_config.sv",
    "build/eco/src/rtl/tsu_apb_bridge.sv",
    "build/eco/src/rtl/tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "build/eco/src/tb/tsu_tb_pkg.sv",
      "build/eco/src/tb/tsu_tb_protocol.sv",
      "build/eco/src/tb/tsu_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "defines": {
      "CASE_FOLDER": "\"build/eco/src/tests/cases/\""
    },
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=basic +seed=1",
      "+test=basic +seed=11 +stall=40 +gap=30",
      "+test=cross +seed=2 +stall=25",
      "+test=errors +seed=3 +stall=10 +gap=20",
      "+test=interlock +seed=4 +stall=20",
      "+test=interlock +seed=14 +stall=50 +gap=40",
      "+test=config +seed=5 +stall=20",
      "+test=apply +seed=6",
      "+test=reset +seed=7",
      "+test=apbreset +seed=8",
      "+test=registers +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/tsu_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/tsu_func.sdc",
      "constraints/tsu_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_strip_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}