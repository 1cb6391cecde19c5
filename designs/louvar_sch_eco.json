{
  "top": "louvar_sch",
  "files": [
    "build/louvar_sch_eco/src/rtl/louvar_pkg.sv",
    "build/louvar_sch_eco/src/rtl/common/sram_256x128.sv",
    "build/louvar_sch_eco/src/rtl/pg/pg_free_list.sv",
    "build/louvar_sch_eco/src/rtl/pg/pg_queues.sv",
    "build/louvar_sch_eco/src/rtl/pg/pg_ingress.sv",
    "build/louvar_sch_eco/src/rtl/pg/pg_departure.sv",
    "build/louvar_sch_eco/src/rtl/pg/pg_credit.sv",
    "build/louvar_sch_eco/src/rtl/pg/louvar_pg_port.sv",
    "build/louvar_sch_eco/src/rtl/pg/louvar_pg.sv",
    "build/louvar_sch_eco/src/rtl/common/clock_mux.sv",
    "build/louvar_sch_eco/src/rtl/common/reset_sync.sv",
    "build/louvar_sch_eco/src/rtl/common/test_reset_gate.sv",
    "build/louvar_sch_eco/src/rtl/common/sync_bit.sv",
    "build/louvar_sch_eco/src/rtl/common/regfile_128x64.sv",
    "build/louvar_sch_eco/src/rtl/top/ctrl_clocks.sv",
    "build/louvar_sch_eco/src/rtl/top/ctrl_resets.sv",
    "build/louvar_sch_eco/src/rtl/top/ctrl_pll_seq.sv",
    "build/louvar_sch_eco/src/rtl/top/ctrl_axi.sv",
    "build/louvar_sch_eco/src/rtl/top/ctrl_regs.sv",
    "build/louvar_sch_eco/src/rtl/top/ctrl_drop.sv",
    "build/louvar_sch_eco/src/rtl/top/louvar_ctrl.sv",
    "build/louvar_sch_eco/src/rtl/top/sched_wavefront.sv",
    "build/louvar_sch_eco/src/rtl/top/xbar.sv",
    "build/louvar_sch_eco/src/rtl/top/egress.sv",
    "build/louvar_sch_eco/src/rtl/top/louvar_sch.sv",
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
      "build/louvar_sch_eco/src/tb/louvar_tb_scoreboard.sv",
      "build/louvar_sch_eco/src/tb/louvar_tb_ingress.sv",
      "build/louvar_sch_eco/src/tb/louvar_tb_egress.sv",
      "build/louvar_sch_eco/src/tb/louvar_tb_axi.sv",
      "build/louvar_sch_eco/src/tb/louvar_tb.sv"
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
  "model": "build/louvar_sch_eco/src/model/louvar_model.py",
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
