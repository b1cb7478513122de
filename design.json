{
  "top": "jhd_slice",
  "files": [
    "rtl/jhd_clock_gate.sv",
    "rtl/jhd_reset_sync.sv",
    "rtl/jhd_sram_256x128.sv",
    "rtl/jhd_sram_256x64.sv",
    "rtl/jhd_sram_64x256.sv",
    "rtl/jhd_ingress.sv",
    "rtl/jhd_bank_array.sv",
    "rtl/jhd_skim.sv",
    "rtl/jhd_dispatch.sv",
    "rtl/jhd_lane.sv",
    "rtl/jhd_reorder.sv",
    "rtl/jhd_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "jhd_slice_tb",
    "files": ["tb/jhd_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=small"]
  },
  "spec": "doc/specification.rst",
  "model": "model/jhd_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/jhd_slice.sdc"]},
  "goal": {"figure": "bench_symbols_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
