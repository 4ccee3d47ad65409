{
  "top": "burin_bm",
  "files": [
    "rtl/bm_pkg.sv",
    "rtl/bm_ahb_core.sv",
    "rtl/bm_ahb_slave.sv",
    "rtl/bm_allocator.sv",
    "rtl/bm_bank.sv",
    "rtl/bm_bank_arbiter.sv",
    "rtl/bm_bank_free_list.sv",
    "rtl/bm_bank_free_queue.sv",
    "rtl/bm_bank_hazard.sv",
    "rtl/bm_bank_link.sv",
    "rtl/bm_bank_link_read_queue.sv",
    "rtl/bm_bank_read_queue.sv",
    "rtl/bm_bank_return.sv",
    "rtl/bm_bank_slot_mux.sv",
    "rtl/bm_bank_write_queue.sv",
    "rtl/bm_clock_gate.sv",
    "rtl/bm_descriptor_queue.sv",
    "rtl/bm_input_stage.sv",
    "rtl/bm_output_stage.sv",
    "rtl/bm_read_engine.sv",
    "rtl/bm_regfile_128x64.sv",
    "rtl/bm_regfile_32x46.sv",
    "rtl/bm_regfile_64x64.sv",
    "rtl/bm_reset_crossing.sv",
    "rtl/bm_reset_stage.sv",
    "rtl/bm_reset_sync.sv",
    "rtl/bm_return_fifo.sv",
    "rtl/bm_ring_usage.sv",
    "rtl/bm_spine_slice.sv",
    "rtl/bm_sram_256x128.sv",
    "rtl/bm_sync.sv",
    "rtl/bm_write_engine.sv",
    "rtl/burin_bm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "burin_bm_tb",
    "files": [
      "tb/burin_bm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=quota +seed=3",
      "+test=raw,short +seed=4",
      "+test=reset_core +seed=6",
      "+test=reset_ahb +seed=7",
      "+test=reset_min +seed=8",
      "+test=ahb +seed=9",
      "+test=freehold +seed=10",
      "+test=exhaust +seed=11",
      "+test=models +seed=12",
      "+test=ahb_in_reset,starve,rx_share,half_rate,one_beat,last_free,free_after_reset +seed=13 +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/burin_bm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "bm_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/burin_bm.cfg.tcl",
    "sdc": [
      "constraints/burin_bm.func.sdc",
      "constraints/burin_bm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_rate_min",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A systolic database machine for relational algebra and hashing"
    ]
  }
}
