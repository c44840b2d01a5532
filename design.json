{
  "top": "tme_top",
  "files": [
    "rtl/tme_pkg.sv",
    "rtl/tme_sram_256x128.sv",
    "rtl/tme_clock_gate.sv",
    "rtl/tme_sync.sv",
    "rtl/tme_slice.sv",
    "rtl/tme_entry.sv",
    "rtl/tme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_match", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_pass", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_csr", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_match_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_pass_n", "active": "low", "sync": false},
    {"port": "rst_csr_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tme_tb",
    "files": ["tb/tme_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tme_ref_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/tme_top.mk", "sdc": ["constraints/tme_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
