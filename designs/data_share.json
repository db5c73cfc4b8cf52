{
  "top": "data_share",
  "files": [
    "rtl/data_share_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_ram.sv",
    "rtl/bank_alu.sv",
    "rtl/bank.sv",
    "rtl/bank_arbiter.sv",
    "rtl/request_crossbar.sv",
    "rtl/port_queue.sv",
    "rtl/response_crossbar.sv",
    "rtl/bank_group.sv",
    "rtl/sync_ff2.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_copy.sv",
    "rtl/ring_decoder.sv",
    "rtl/ring_registers.sv",
    "rtl/ring_node.sv",
    "rtl/ring_ram.sv",
    "rtl/append_queue.sv",
    "rtl/ordering_unit.sv",
    "rtl/request_stage.sv",
    "rtl/corridor_stage.sv",
    "rtl/port_stage.sv",
    "rtl/response_merge.sv",
    "rtl/data_share.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "rr_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rr_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "data_share_tb",
    "files": [
      "model/data_share_model.sv",
      "tb/data_share_bench.sv",
      "tb/data_share_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=opcodes +seed=1",
      "+test=conflicts +seed=2",
      "+test=ordered +seed=3",
      "+test=full_ring +seed=4",
      "+test=group3_burst +seed=5",
      "+test=register_ring +seed=6",
      "+test=backpressure +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=latency +seed=10",
      "+test=workload +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/data_share_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "bank_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/data_share/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_atomics_per_cycle",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
