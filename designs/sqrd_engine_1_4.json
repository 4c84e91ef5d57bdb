{
  "top": "sqrd_engine",
  "files": [
    "build/release_1_4/src/rtl/sqrd_pkg.sv",
    "build/release_1_4/src/rtl/sqrd_clock_gate.sv",
    "build/release_1_4/src/rtl/sqrd_column_norm.sv",
    "build/release_1_4/src/rtl/sqrd_egress.sv",
    "build/release_1_4/src/rtl/sqrd_engine.sv",
    "build/release_1_4/src/rtl/sqrd_ingress.sv",
    "build/release_1_4/src/rtl/sqrd_lane.sv",
    "build/release_1_4/src/rtl/sqrd_norm_update.sv",
    "build/release_1_4/src/rtl/sqrd_regfile.sv",
    "build/release_1_4/src/rtl/sqrd_rsqrt.sv",
    "build/release_1_4/src/rtl/sqrd_scheduler.sv",
    "build/release_1_4/src/rtl/sqrd_select.sv",
    "build/release_1_4/src/rtl/sqrd_store.sv",
    "build/release_1_4/src/rtl/sqrd_store_bank.sv"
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
      "build/release_1_4/src/rtl/sqrd_data_reg.sv",
      "build/release_1_4/src/rtl/sqrd_est_fifo.sv",
      "build/release_1_4/src/rtl/sqrd_gather.sv",
      "build/release_1_4/src/rtl/sqrd_gather_stage.sv",
      "build/release_1_4/src/rtl/sqrd_parser.sv",
      "build/release_1_4/src/rtl/sqrd_reset.sv",
      "build/release_1_4/src/rtl/sqrd_scatter.sv",
      "build/release_1_4/src/rtl/sqrd_scatter_stage.sv",
      "build/release_1_4/src/rtl/sqrd_status.sv",
      "build/release_1_4/src/rtl/sqrd_sync.sv",
      "build/release_1_4/src/rtl/sqrd_top.sv",
      "build/release_1_4/src/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/release_1_4/src/tb/sqrd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release_1_4/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload +cases=build/release_1_4/src/tests/cases",
      "+test=block8 +cases=build/release_1_4/src/tests/cases",
      "+test=backpressure +cases=build/release_1_4/src/tests/cases",
      "+test=random +cases=build/release_1_4/src/tests/cases +seed=1",
      "+test=random +cases=build/release_1_4/src/tests/cases +seed=2",
      "+test=framing +cases=build/release_1_4/src/tests/cases",
      "+test=numeric +cases=build/release_1_4/src/tests/cases",
      "+test=reset_est +cases=build/release_1_4/src/tests/cases +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_core +cases=build/release_1_4/src/tests/cases +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +cases=build/release_1_4/src/tests/cases +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sqrd_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "build/release_1_4/src/tb/models/fakeram_256x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine_1_2.mk",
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
