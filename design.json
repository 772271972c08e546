{
  "top": "jimenor_rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/pix_in.sv",
    "rtl/line_ctrl.sv",
    "rtl/line_bank.sv",
    "rtl/window.sv",
    "rtl/classifier.sv",
    "rtl/coef_bank.sv",
    "rtl/mac_array.sv",
    "rtl/pix_out.sv",
    "rtl/stall_ctrl.sv",
    "rtl/ahb_regs.sv",
    "rtl/coef_cdc.sv",
    "rtl/jimenor_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jimenor_rce_tb",
    "files": [
      "model/rce_model.sv",
      "tb/rce_tb_pkg.sv",
      "tb/rce_ahb_master.sv",
      "tb/rce_pixel_source.sv",
      "tb/rce_pixel_sink.sv",
      "tb/rce_scoreboard.sv",
      "tb/jimenor_rce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=extreme",
      "+test=live",
      "+test=restart",
      "+test=pixreset",
      "+test=pixreset +hclk_ns=25",
      "+test=fabreset",
      "+test=minreset +seed=3",
      "+test=regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rce_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/jimenor_rce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": 960
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
