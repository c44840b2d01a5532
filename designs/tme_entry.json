{
  "top": "tme_entry",
  "files": [
    "rtl/tme_pkg.sv",
    "rtl/tme_sram_256x128.sv",
    "rtl/tme_clock_gate.sv",
    "rtl/tme_entry_hash.sv",
    "rtl/tme_entry_queue.sv",
    "rtl/tme_entry_ingress.sv",
    "rtl/tme_entry_issue.sv",
    "rtl/tme_entry_regs.sv",
    "rtl/tme_entry_replay.sv",
    "rtl/tme_entry_ring.sv",
    "rtl/tme_entry_store.sv",
    "rtl/tme_entry_verify.sv",
    "rtl/tme_entry_compact.sv",
    "rtl/tme_entry.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_match",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_match_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tme_tb",
    "files": [
      "rtl/tme_sync.sv",
      "rtl/tme_slice_prefix.sv",
      "rtl/tme_slice_group.sv",
      "rtl/tme_slice_find.sv",
      "rtl/tme_slice_bitmap.sv",
      "rtl/tme_slice_hold.sv",
      "rtl/tme_slice_table.sv",
      "rtl/tme_slice.sv",
      "rtl/tme_top_local_start.sv",
      "rtl/tme_top_command_station.sv",
      "rtl/tme_top_merge.sv",
      "rtl/tme_top_result_queue.sv",
      "rtl/tme_top_csr_port.sv",
      "rtl/tme_top_csr_access.sv",
      "rtl/tme_top_pass_station.sv",
      "rtl/tme_top.sv",
      "tb/tme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_entry",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency,wildcard +seed=3",
      "+test=alias +seed=2",
      "+test=full_ring",
      "+test=backpressure +seed=4",
      "+test=registers +seed=5",
      "+test=passthrough +seed=6",
      "+test=reset_alone +seed=7",
      "+test=reset_together +seed=8",
      "+test=reset_csr_cycles",
      "+test=order +seed=9",
      "+test=compaction +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tme_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tme_entry.tcl",
    "sdc": [
      "constraints/tme_entry.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
