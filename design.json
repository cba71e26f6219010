{
  "top": "tsu",
  "files": [
    "rtl/tsu_pkg.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_sync.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_sram_vb.sv",
    "rtl/tsu_sram_wvs.sv",
    "rtl/tsu_sram_psb.sv",
    "rtl/tsu_fp_delay.sv",
    "rtl/tsu_fp_mul.sv",
    "rtl/tsu_fp_add.sv",
    "rtl/tsu_fp_recip.sv",
    "rtl/tsu_fp_from_int.sv",
    "rtl/tsu_fp_to_fix.sv",
    "rtl/tsu_input_queue.sv",
    "rtl/tsu_class_unit.sv",
    "rtl/tsu_vertex_buffer.sv",
    "rtl/tsu_quadrant_sequencer.sv",
    "rtl/tsu_scoreboard.sv",
    "rtl/tsu_warp_lane.sv",
    "rtl/tsu_setup_area.sv",
    "rtl/tsu_setup_hold.sv",
    "rtl/tsu_setup_seed.sv",
    "rtl/tsu_plane_setup.sv",
    "rtl/tsu_plane_buffer.sv",
    "rtl/tsu_config.sv",
    "rtl/tsu_apb_bridge.sv",
    "rtl/tsu.sv"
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
      "tb/tsu_tb_pkg.sv",
      "tb/tsu_tb_protocol.sv",
      "tb/tsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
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
  "model": "model/tsu_model.py",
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