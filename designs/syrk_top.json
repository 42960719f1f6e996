{
  "top": "syrk_top",
  "files": [
    "rtl/syrk_pkg.sv",
    "rtl/syrk_jobs_pkg.sv",
    "rtl/syrk_sync.sv",
    "rtl/syrk_reset_sync.sv",
    "rtl/syrk_clock_gate.sv",
    "rtl/syrk_clkrst.sv",
    "rtl/syrk_sram_sp256.sv",
    "rtl/syrk_rf_128.sv",
    "rtl/syrk_rf_64.sv",
    "rtl/syrk_convert.sv",
    "rtl/syrk_exp_table.sv",
    "rtl/syrk_slicer.sv",
    "rtl/syrk_banks.sv",
    "rtl/syrk_xbar.sv",
    "rtl/syrk_booth_mult.sv",
    "rtl/syrk_mac.sv",
    "rtl/syrk_lane_buffer.sv",
    "rtl/syrk_tile_drain.sv",
    "rtl/syrk_tile.sv",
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
    "rtl/syrk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "hclk",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "syrk_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=backpressure",
      "+test=stalls",
      "+test=small",
      "+test=special",
      "+test=backtoback",
      "+test=resets",
      "+test=ahb",
      "+test=bist",
      "+test=bist_fault +sram_fault=g_buffer[1].u_buffer.u_macro +sram_fault_kind=stuck +sram_fault_word=63 +sram_fault_bit=63 +sram_fault_value=0 +bist_expect=10000000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/syrk_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "syrk_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/platform.mk",
    "sdc": [
      "constraints/syrk_top.func.sdc"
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
