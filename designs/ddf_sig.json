{
  "top": "ddf_sig",
  "files": [
    "rtl/ddf_pkg.sv",
    "rtl/ddf_clock_gate.sv",
    "rtl/ddf_sig.sv",
    "rtl/ddf_sig_hash.sv",
    "rtl/ddf_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ddf_tb",
    "files": [
      "rtl/ddf_arbiter.sv",
      "rtl/ddf_bank.sv",
      "rtl/ddf_bank_compare.sv",
      "rtl/ddf_capture.sv",
      "rtl/ddf_coarse_time.sv",
      "rtl/ddf_decision.sv",
      "rtl/ddf_engine.sv",
      "rtl/ddf_keep.sv",
      "rtl/ddf_packet_queue.sv",
      "rtl/ddf_recent_writes.sv",
      "rtl/ddf_regs.sv",
      "rtl/ddf_reset_tree.sv",
      "rtl/ddf_scrubber.sv",
      "rtl/ddf_sequencer.sv",
      "rtl/ddf_sram_256x64.sv",
      "rtl/ddf_stash.sv",
      "rtl/ddf_sync.sv",
      "rtl/ddf_timebase.sv",
      "rtl/ddf_top.sv",
      "rtl/ddf_verdict_fifo.sv",
      "tb/ddf_tb_pkg.sv",
      "tb/ddf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=collide",
      "+test=config",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_timebase",
      "+test=reset_min",
      "+test=ages",
      "+test=framing",
      "+test=workload",
      "+test=readback",
      "+test=stash"
    ],
    "instance": "dut.u_sig",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ddf_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ddf_sig.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
