{
  "top": "syrk_top",
  "files": [
    "build/eco/src/rtl/syrk_pkg.sv",
    "build/eco/src/rtl/syrk_jobs_pkg.sv",
    "build/eco/src/rtl/syrk_sync.sv",
    "build/eco/src/rtl/syrk_reset_sync.sv",
    "build/eco/src/rtl/syrk_clock_gate.sv",
    "build/eco/src/rtl/syrk_clkrst.sv",
    "build/eco/src/rtl/syrk_sram_sp256.sv",
    "build/eco/src/rtl/syrk_rf_128.sv",
    "build/eco/src/rtl/syrk_rf_64.sv",
    "build/eco/src/rtl/syrk_convert.sv",
    "build/eco/src/rtl/syrk_exp_table.sv",
    "build/eco/src/rtl/syrk_slicer.sv",
    "build/eco/src/rtl/syrk_banks.sv",
    "build/eco/src/rtl/syrk_xbar.sv",
    "build/eco/src/rtl/syrk_booth_mult.sv",
    "build/eco/src/rtl/syrk_mac.sv",
    "build/eco/src/rtl/syrk_lane_buffer.sv",
    "build/eco/src/rtl/syrk_tile_drain.sv",
    "build/eco/src/rtl/syrk_tile.sv",
    "build/eco/src/rtl/syrk_sched.sv",
    "build/eco/src/rtl/syrk_fp_convert.sv",
    "build/eco/src/rtl/syrk_fp_scale.sv",
    "build/eco/src/rtl/syrk_fp_add.sv",
    "build/eco/src/rtl/syrk_fp_lane.sv",
    "build/eco/src/rtl/syrk_fpacc.sv",
    "build/eco/src/rtl/syrk_result_skid.sv",
    "build/eco/src/rtl/syrk_mirror.sv",
    "build/eco/src/rtl/syrk_regs.sv",
    "build/eco/src/rtl/syrk_ahb.sv",
    "build/eco/src/rtl/syrk_tap.sv",
    "build/eco/src/rtl/syrk_mbist.sv",
    "build/eco/src/rtl/syrk_top.sv"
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
      "build/eco/src/sim/macros/fakeram_256x64.v",
      "build/eco/src/sim/macros/fakeregfile_128x64.v",
      "build/eco/src/sim/macros/fakeregfile_64x64.v",
      "build/eco/src/tb/syrk_tb_source.sv",
      "build/eco/src/tb/syrk_tb_sink.sv",
      "build/eco/src/tb/syrk_tb_ahb.sv",
      "build/eco/src/tb/syrk_tb_tap.sv",
      "build/eco/src/tb/syrk_tb.sv"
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
