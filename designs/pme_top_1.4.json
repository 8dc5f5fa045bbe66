{
  "top": "pme_top",
  "files": [
    "build/eco-1.4/src/rtl/pme_body_bank.sv",
    "build/eco-1.4/src/rtl/pme_body_walker.sv",
    "build/eco-1.4/src/rtl/pme_clock_gate.sv",
    "build/eco-1.4/src/rtl/pme_csr.sv",
    "build/eco-1.4/src/rtl/pme_head_engine.sv",
    "build/eco-1.4/src/rtl/pme_hit_queue.sv",
    "build/eco-1.4/src/rtl/pme_match_merge.sv",
    "build/eco-1.4/src/rtl/pme_mbist.sv",
    "build/eco-1.4/src/rtl/pme_mbist_march.sv",
    "build/eco-1.4/src/rtl/pme_node_xbar.sv",
    "build/eco-1.4/src/rtl/pme_part.sv",
    "build/eco-1.4/src/rtl/pme_part_csr.sv",
    "build/eco-1.4/src/rtl/pme_part_input.sv",
    "build/eco-1.4/src/rtl/pme_part_match.sv",
    "build/eco-1.4/src/rtl/pme_reg_bridge.sv",
    "build/eco-1.4/src/rtl/pme_reset_sync.sv",
    "build/eco-1.4/src/rtl/pme_sram_bank.sv",
    "build/eco-1.4/src/rtl/pme_sram_cm.sv",
    "build/eco-1.4/src/rtl/pme_sram_tt.sv",
    "build/eco-1.4/src/rtl/pme_sram_window.sv",
    "build/eco-1.4/src/rtl/pme_stream_in.sv",
    "build/eco-1.4/src/rtl/pme_stream_window.sv",
    "build/eco-1.4/src/rtl/pme_sync.sv",
    "build/eco-1.4/src/rtl/pme_tap.sv",
    "build/eco-1.4/src/rtl/pme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pme_tb",
    "files": [
      "build/eco-1.4/src/model/pme_model.sv",
      "build/eco-1.4/src/tb/pme_rules.sv",
      "build/eco-1.4/src/tb/pme_port_if.sv",
      "build/eco-1.4/src/tb/pme_bench.sv",
      "build/eco-1.4/src/tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets,access_resets,access_bist,ack_cut",
      "+test=tables,revision",
      "+test=backpressure",
      "+test=flows",
      "+test=selfhit",
      "+test=bist,bist_hold",
      "+test=nodes,walk_visits",
      "+test=wrap",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco-1.4/src/model/pme_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x21",
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "pme_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pme_top.mk",
    "sdc": [
      "constraints/pme_top_1.4.sdc"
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
