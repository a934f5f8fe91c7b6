{
  "top": "sag_top",
  "files": [
    "rtl/sag_pkg.sv",
    "rtl/sag_icg.sv",
    "rtl/sag_sync.sv",
    "rtl/sag_reset_sync.sv",
    "rtl/sag_line_ram.sv",
    "rtl/sag_mask_rf.sv",
    "rtl/sag_header_ram.sv",
    "rtl/sag_round_robin.sv",
    "rtl/sag_tracker.sv",
    "rtl/sag_nack_mask.sv",
    "rtl/sag_line_buffer.sv",
    "rtl/sag_bank_cpl.sv",
    "rtl/sag_bank.sv",
    "rtl/sag_credit_return.sv",
    "rtl/sag_mesh_in.sv",
    "rtl/sag_alloc.sv",
    "rtl/sag_header_store.sv",
    "rtl/sag_retry.sv",
    "rtl/sag_reissue.sv",
    "rtl/sag_cpl_merge.sv",
    "rtl/sag_csr.sv",
    "rtl/sag_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sag_tb",
    "files": [
      "tb/sag_ref_model.sv",
      "tb/sag_port_checks.sv",
      "tb/sag_ahb_master.sv",
      "tb/sag_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=nack+nack_race",
      "+test=escalation",
      "+test=core_reset",
      "+test=sender_ready",
      "+test=registers+ahb_reset",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=full_occupancy",
      "+test=cpl_credit_lock+reissue_header+throughput+allocation_stream"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/sag_ref_model.sv",
  "macros": [
    "sag_bank",
    "fakeram7_64x256",
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sag_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cpl_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
