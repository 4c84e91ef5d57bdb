{
  "top": "sqrd_engine",
  "files": [
    "build/eco/src/rtl/sqrd_pkg.sv",
    "build/eco/src/rtl/sqrd_clock_gate.sv",
    "build/eco/src/rtl/sqrd_column_norm.sv",
    "build/eco/src/rtl/sqrd_egress.sv",
    "build/eco/src/rtl/sqrd_engine.sv",
    "build/eco/src/rtl/sqrd_ingress.sv",
    "build/eco/src/rtl/sqrd_lane.sv",
    "build/eco/src/rtl/sqrd_norm_update.sv",
    "build/eco/src/rtl/sqrd_regfile.sv",
    "build/eco/src/rtl/sqrd_rsqrt.sv",
    "build/eco/src/rtl/sqrd_scheduler.sv",
    "build/eco/src/rtl/sqrd_select.sv",
    "build/eco/src/rtl/sqrd_store.sv",
    "build/eco/src/rtl/sqrd_store_bank.sv"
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
      "build/eco/src/rtl/sqrd_data_reg.sv",
      "build/eco/src/rtl/sqrd_est_fifo.sv",
      "build/eco/src/rtl/sqrd_gather.sv",
      "build/eco/src/rtl/sqrd_gather_stage.sv",
      "build/eco/src/rtl/sqrd_parser.sv",
      "build/eco/src/rtl/sqrd_reset.sv",
      "build/eco/src/rtl/sqrd_scatter.sv",
      "build/eco/src/rtl/sqrd_scatter_stage.sv",
      "build/eco/src/rtl/sqrd_status.sv",
      "build/eco/src/rtl/sqrd_sync.sv",
      "build/eco/src/rtl/sqrd_top.sv",
      "build/eco/src/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/eco/src/tb/sqrd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=block8 +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=random +cases=build/eco/src/tests/cases +seed=1",
      "+test=random +cases=build/eco/src/tests/cases +seed=2",
      "+test=framing +cases=build/eco/src/tests/cases",
      "+test=numeric +cases=build/eco/src/tests/cases",
      "+test=reset_est +cases=build/eco/src/tests/cases +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_core +cases=build/eco/src/tests/cases +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +cases=build/eco/src/tests/cases +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sqrd_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "build/eco/src/tb/models/fakeram_256x64.sv"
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
