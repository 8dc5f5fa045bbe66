{
  "top": "pme_part",
  "files": [
    "rtl/pme_body_walker.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_head_engine.sv",
    "rtl/pme_hit_queue.sv",
    "rtl/pme_mbist_march.sv",
    "rtl/pme_part.sv",
    "rtl/pme_part_csr.sv",
    "rtl/pme_part_input.sv",
    "rtl/pme_part_match.sv",
    "rtl/pme_sram_cm.sv",
    "rtl/pme_sram_tt.sv",
    "rtl/pme_sram_window.sv",
    "rtl/pme_stream_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pme_tb",
    "files": [
      "rtl/pme_body_bank.sv",
      "rtl/pme_csr.sv",
      "rtl/pme_match_merge.sv",
      "rtl/pme_mbist.sv",
      "rtl/pme_node_xbar.sv",
      "rtl/pme_reg_bridge.sv",
      "rtl/pme_reset_sync.sv",
      "rtl/pme_sram_bank.sv",
      "rtl/pme_stream_in.sv",
      "rtl/pme_sync.sv",
      "rtl/pme_tap.sv",
      "rtl/pme_top.sv",
      "model/pme_model.sv",
      "tb/pme_rules.sv",
      "tb/pme_port_if.sv",
      "tb/pme_bench.sv",
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=tables,revision",
      "+test=backpressure",
      "+test=flows",
      "+test=selfhit",
      "+test=bist",
      "+test=nodes",
      "+test=wrap",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "model/pme_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x21",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pme_part.mk",
    "sdc": [
      "constraints/pme_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
