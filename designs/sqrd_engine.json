{
  "top": "sqrd_engine",
  "files": [
    "rtl/sqrd_pkg.sv",
    "rtl/sqrd_clock_gate.sv",
    "rtl/sqrd_egress.sv",
    "rtl/sqrd_engine.sv",
    "rtl/sqrd_ingress.sv",
    "rtl/sqrd_lane.sv",
    "rtl/sqrd_norm_update.sv",
    "rtl/sqrd_regfile.sv",
    "rtl/sqrd_rsqrt.sv",
    "rtl/sqrd_scheduler.sv",
    "rtl/sqrd_select.sv",
    "rtl/sqrd_store.sv",
    "rtl/sqrd_store_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sqrd_top_tb",
    "files": [
      "rtl/sqrd_data_reg.sv",
      "rtl/sqrd_est_fifo.sv",
      "rtl/sqrd_gather.sv",
      "rtl/sqrd_gather_stage.sv",
      "rtl/sqrd_parser.sv",
      "rtl/sqrd_reset.sv",
      "rtl/sqrd_scatter.sv",
      "rtl/sqrd_scatter_stage.sv",
      "rtl/sqrd_status.sv",
      "rtl/sqrd_sync.sv",
      "rtl/sqrd_top.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/sqrd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=block8",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=framing",
      "+test=numeric",
      "+test=reset_est +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sqrd_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sqrd_engine.mk",
    "sdc": [
      "constraints/sqrd_engine.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
