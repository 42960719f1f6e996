{
  "top": "syrk_tile",
  "files": [
    "rtl/syrk_clock_gate.sv",
    "rtl/syrk_booth_mult.sv",
    "rtl/syrk_mac.sv",
    "rtl/syrk_lane_buffer.sv",
    "rtl/syrk_tile_drain.sv",
    "rtl/syrk_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "syrk_tb",
    "files": [
      "rtl/syrk_pkg.sv",
      "rtl/syrk_jobs_pkg.sv",
      "rtl/syrk_sync.sv",
      "rtl/syrk_reset_sync.sv",
      "rtl/syrk_clkrst.sv",
      "rtl/syrk_sram_sp256.sv",
      "rtl/syrk_rf_128.sv",
      "rtl/syrk_rf_64.sv",
      "rtl/syrk_convert.sv",
      "rtl/syrk_exp_table.sv",
      "rtl/syrk_slicer.sv",
      "rtl/syrk_banks.sv",
      "rtl/syrk_xbar.sv",
      "rtl/syrk_sched.sv",
      "rtl/syrk_fp_convert.sv",
      "rtl/syrk_fp_scale.sv",
      "rtl/syrk_fp_add.sv",
      "rtl/syrk_fp_lane.sv",
      "rtl/syrk_fpacc.sv",
      "rtl/syrk_result_skid.sv",
      "rtl/syrk_mirror.sv",
      "rtl/syrk_regs.sv",
      "rtl/syrk_ahb.sv",
      "rtl/syrk_tap.sv",
      "rtl/syrk_mbist.sv",
      "rtl/syrk_top.sv",
      "sim/macros/fakeram_256x64.v",
      "sim/macros/fakeregfile_128x64.v",
      "sim/macros/fakeregfile_64x64.v",
      "tb/syrk_tb_source.sv",
      "tb/syrk_tb_sink.sv",
      "tb/syrk_tb_ahb.sv",
      "tb/syrk_tb_tap.sv",
      "tb/syrk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/syrk_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/platform.mk",
    "sdc": [
      "constraints/syrk_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
