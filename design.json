{
  "top": "fathom_sic",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9, "target_ns": 0.9},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "fathom_sic_tb",
    "files": ["tb/fathom_sic_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=gram_timing +seed=2",
      "+test=core_reset +seed=3",
      "+test=ahb_reset +seed=4",
      "+test=clamps",
      "+test=config_change",
      "+test=framing_errors",
      "+test=slot_pairing",
      "+test=short_reset",
      "+test=buffer_reuse",
      "+test=slot_length"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fathom.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
