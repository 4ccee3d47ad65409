{
  "top": "bm_bank",
  "files": [
    "rtl/bm_pkg.sv",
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
    "rtl/bm_regfile_128x64.sv",
    "rtl/bm_regfile_64x64.sv",
    "rtl/bm_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "bm_bank_tb",
    "files": [
      "tb/bm_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=unit"
    ]
  },
  "spec": "doc/partition.rst",
  "model": "model/burin_bm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bm_bank.cfg.tcl",
    "sdc": [
      "constraints/bm_bank.func.sdc",
      "constraints/bm_bank.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A systolic database machine for relational algebra and hashing"
    ]
  }
}
