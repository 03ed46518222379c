{
  "top": "vac_top",
  "files": [
    "rtl/vac_pkg.sv",
    "rtl/vac_clock_gate.sv",
    "rtl/vac_reset_reg.sv",
    "rtl/vac_sram_256x128.sv",
    "rtl/vac_sram_256x32.sv",
    "rtl/vac_sram_64x256.sv",
    "rtl/vac_mbist.sv",
    "rtl/vac_lane_input_queue.sv",
    "rtl/vac_lane_hash.sv",
    "rtl/vac_lane_match.sv",
    "rtl/vac_lane_token_build.sv",
    "rtl/vac_lane_token_fifo.sv",
    "rtl/vac_lane.sv",
    "rtl/vac_test_access.sv",
    "rtl/vac_top_ingress.sv",
    "rtl/vac_top_token_slots.sv",
    "rtl/vac_top_packer.sv",
    "rtl/vac_top_staging.sv",
    "rtl/vac_top_egress.sv",
    "rtl/vac_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vac_tb",
    "files": [
      "tb/vac_port_monitor.sv",
      "tb/vac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=exact_stream",
      "+test=mixed_sizes",
      "+test=lane_burst",
      "+test=config_order",
      "+test=stalls",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=bank0:9:255:1,bank1:13:130:0,lane0.hist:17:18:1,lane0.head:60:23:1,lane1.hist:101:8:1,lane1.head:140:4:1,lane2.hist:187:44:1,lane2.head:3:29:0,lane3.hist:90:66:0,lane3.head:200:14:0",
      "+test=mbist_fault +sram_fault=lane3.head:2:7:1,lane3.hist:41:127:1,lane2.head:88:17:1,lane2.hist:130:104:1,lane1.head:177:31:1,lane1.hist:229:52:1,lane0.head:55:9:0,lane0.hist:255:117:0",
      "+test=literals",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vac_model.py",
  "macros": [
    {
      "name": "vac_lane"
    },
    {
      "name": "fakeram7_64x256",
      "model": "sram/fakeram7_64x256.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "sram/fakeram_256x128.v"
    },
    {
      "name": "fakeram7_256x32",
      "model": "sram/fakeram7_256x32.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/vac_top.func.sdc",
      "constraints/vac_top.drivers.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
