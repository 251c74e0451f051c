{
  "top": "ncs_lane",
  "files": [
    "rtl/common/ncs_pkg.sv",
    "rtl/common/ncs_sync.sv",
    "rtl/common/ncs_reset_sync.sv",
    "rtl/common/ncs_clock_gate.sv",
    "rtl/common/ncs_sram_256x64.sv",
    "rtl/common/ncs_sram_128x64.sv",
    "build/revb/rtl/lane/*.sv"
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
    "top": "ncs_lane_tb",
    "files": [
      "tb/lane/ncs_lane_tb_pkg.sv",
      "tb/lane/ncs_lane_tb_emit_port.sv",
      "tb/lane/ncs_lane_tb_page_port.sv",
      "tb/lane/ncs_lane_tb_config_port.sv",
      "tb/lane/ncs_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/revb/tests/cases/v2"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=refill +seed=1 +version=2",
      "+test=levels +seed=2 +version=2",
      "+test=flushes +seed=3 +version=2",
      "+test=random +seed=4 +version=2",
      "+test=back_pressure +seed=5 +version=2",
      "+test=workload +seed=6 +version=2",
      "+test=wide_list +seed=7 +version=2",
      "+test=wide_columns +seed=8 +version=2",
      "+test=null_columns +seed=9 +version=2 +cases=build/revb/tests/cases/v2",
      "+test=null_pairs +seed=10 +version=2",
      "+test=resets +seed=11 +version=2 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=registers +seed=12 +version=2"
    ]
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
