{
  "top": "louvar_sch",
  "files": [
    "rtl/louvar_pkg.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/pg/pg_free_list.sv",
    "rtl/pg/pg_queues.sv",
    "rtl/pg/pg_ingress.sv",
    "rtl/pg/pg_departure.sv",
    "rtl/pg/pg_credit.sv",
    "rtl/pg/louvar_pg_port.sv",
    "rtl/pg/louvar_pg.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/test_reset_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/top/ctrl_clocks.sv",
    "rtl/top/ctrl_resets.sv",
    "rtl/top/ctrl_pll_seq.sv",
    "rtl/top/ctrl_axi.sv",
    "rtl/top/ctrl_regs.sv",
    "rtl/top/ctrl_drop.sv",
    "rtl/top/louvar_ctrl.sv",
    "rtl/top/sched_wavefront.sv",
    "rtl/top/xbar.sv",
    "rtl/top/egress.sv",
    "rtl/top/louvar_sch.sv",
    "macros/louvar_pll/louvar_pll.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "louvar_tb",
    "files": [
      "tb/louvar_tb_scoreboard.sv",
      "tb/louvar_tb_ingress.sv",
      "tb/louvar_tb_egress.sv",
      "tb/louvar_tb_axi.sv",
      "tb/louvar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=latency",
      "+test=stall",
      "+test=errors",
      "+test=softreset",
      "+test=axireset",
      "+test=rstn",
      "+test=relock",
      "+test=axi",
      "+test=testmode",
      "+test=backtoback"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/louvar_model.py",
  "macros": [
    "louvar_pg",
    "louvar_pll",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/louvar_sch.mk",
    "sdc": [
      "constraints/louvar_sch.sdc"
    ]
  },
  "goal": {
    "figure": "bench_plane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
