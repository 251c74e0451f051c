{
  "top": "ncs_lane",
  "files": [
    "rtl/common/ncs_pkg.sv",
    "rtl/common/ncs_sync.sv",
    "rtl/common/ncs_reset_sync.sv",
    "rtl/common/ncs_clock_gate.sv",
    "rtl/common/ncs_sram_256x64.sv",
    "rtl/common/ncs_sram_128x64.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ncs_tb",
    "files": [
      "rtl/common/ncs_sram_256x128.sv",
      "rtl/walker/*.sv",
      "rtl/top/*.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/ncs_tb_pkg.sv",
      "tb/ncs_tb_record_driver.sv",
      "tb/ncs_tb_page_monitor.sv",
      "tb/ncs_tb_register_driver.sv",
      "tb/ncs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=flat +seed=1",
      "+test=deep_empty +seed=2",
      "+test=nested +seed=4",
      "+test=random_1 +seed=5",
      "+test=random_2 +seed=6",
      "+test=wide_list +seed=7",
      "+test=workload +seed=8",
      "+test=latency +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=wide_columns +seed=11",
      "+test=null_columns +seed=12",
      "+test=null_pairs +seed=3"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "model/generate.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane.mk",
    "sdc": [
      "constraints/ncs_lane.sdc"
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
