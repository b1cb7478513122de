{
  "top": "jhd_slice",
  "files": [
    "rtl/jhd_clock_gate.sv",
    "rtl/jhd_reset_sync.sv",
    "rtl/jhd_sram_256x128.sv",
    "rtl/jhd_sram_256x64.sv",
    "rtl/jhd_sram_64x256.sv",
    "rtl/jhd_value_extend.sv",
    "rtl/jhd_symbol_decoder.sv",
    "rtl/jhd_code_registers.sv",
    "rtl/jhd_coefficient_step.sv",
    "rtl/jhd_bit_source.sv",
    "rtl/jhd_ingress.sv",
    "rtl/jhd_bank_array.sv",
    "rtl/jhd_skim.sv",
    "rtl/jhd_dispatch.sv",
    "rtl/jhd_lane.sv",
    "rtl/jhd_reorder.sv",
    "rtl/jhd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jhd_slice_tb",
    "files": [
      "tb/jhd_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=layouts",
      "+test=layouts +gap_pct=30 +ready_pct=60 +mix=random +seed=2",
      "+test=errors",
      "+test=errors +gap_pct=20 +ready_pct=50 +mix=random +seed=3",
      "+test=bad_tables +ready_pct=70 +seed=4",
      "+test=dc_walk +gap_pct=10 +ready_pct=80 +seed=5",
      "+test=bits",
      "+test=stall",
      "+test=workload",
      "+test=reset",
      "+test=room",
      "+test=small +gap_pct=50 +ready_pct=25 +mix=random +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/jhd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jhd_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
