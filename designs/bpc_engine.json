{
  "top": "bpc_engine",
  "files": [
    "rtl/common/bpc_pkg.sv",
    "rtl/common/bpc_clock_gate.sv",
    "rtl/common/bpc_sync.sv",
    "rtl/common/bpc_reset_sync.sv",
    "rtl/common/bpc_ring_handshake.sv",
    "rtl/common/bpc_rf_64x64.sv",
    "rtl/common/bpc_rf_128x64.sv",
    "rtl/common/bpc_sram_256x64.sv",
    "rtl/engine/bpc_eng_link_rx.sv",
    "rtl/engine/bpc_eng_lookahead.sv",
    "rtl/engine/bpc_eng_hash.sv",
    "rtl/engine/bpc_eng_head_table.sv",
    "rtl/engine/bpc_eng_chain.sv",
    "rtl/engine/bpc_eng_inserter.sv",
    "rtl/engine/bpc_eng_cand_queue.sv",
    "rtl/engine/bpc_eng_history.sv",
    "rtl/engine/bpc_eng_matcher.sv",
    "rtl/engine/bpc_eng_token_writer.sv",
    "rtl/engine/bpc_eng_match.sv",
    "rtl/engine/bpc_eng_token_buffer.sv",
    "rtl/engine/bpc_eng_token_reader.sv",
    "rtl/engine/bpc_eng_cost.sv",
    "rtl/engine/bpc_eng_code_table.sv",
    "rtl/engine/bpc_eng_packer.sv",
    "rtl/engine/bpc_eng_link_tx.sv",
    "rtl/engine/bpc_eng_ring_node.sv",
    "rtl/engine/bpc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bpc_slice_tb",
    "files": [
      "rtl/common/bpc_sram_256x256.sv",
      "rtl/slice/bpc_reg_fifo.sv",
      "rtl/slice/bpc_input.sv",
      "rtl/slice/bpc_staging.sv",
      "rtl/slice/bpc_dispatch_tx.sv",
      "rtl/slice/bpc_dispatch.sv",
      "rtl/slice/bpc_collect_rx.sv",
      "rtl/slice/bpc_collect.sv",
      "rtl/slice/bpc_output.sv",
      "rtl/slice/bpc_ring.sv",
      "rtl/slice/bpc_slice.sv",
      "tb/bpc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=short",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=tables",
      "+test=directed",
      "+test=long_stream",
      "+test=reset_latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bpc_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
