{
  "top": "ncs_top",
  "files": [
    "rtl/common/ncs_pkg.sv",
    "rtl/common/ncs_sync.sv",
    "rtl/common/ncs_reset_sync.sv",
    "rtl/common/ncs_clock_gate.sv",
    "rtl/common/ncs_sram_256x128.sv",
    "rtl/walker/*.sv",
    "rtl/common/ncs_sram_256x64.sv",
    "rtl/common/ncs_sram_128x64.sv",
    "build/revb/rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncs_tb",
    "files": [
      "build/revb/tb/ncs_tb_pkg.sv",
      "build/revb/tb/ncs_tb_record_driver.sv",
      "build/revb/tb/ncs_tb_page_monitor.sv",
      "build/revb/tb/ncs_tb_register_driver.sv",
      "build/revb/tb/ncs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/revb/tests/cases/v2"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=flat +seed=1",
      "+test=deep_empty +seed=2",
      "+test=nested +seed=4",
      "+test=random_1 +seed=5",
      "+test=random_2 +seed=6",
      "+test=list_rates +seed=7 +cases=build/revb/tests/cases/v2",
      "+test=workload +seed=8 +cases=build/revb/tests/cases/v2",
      "+test=latency +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=wide_columns +seed=11 +cases=build/revb/tests/cases/v2",
      "+test=null_rates +seed=12 +cases=build/revb/tests/cases/v2",
      "+test=run_rules +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/generate.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "ncs_walker",
    "ncs_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/ncs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_leaves_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
