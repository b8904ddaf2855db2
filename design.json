{
  "top": "rubythroat",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rubythroat_tb",
    "files": ["tb/rubythroat_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=forwarding", "+test=fullheap", "+test=stall",
                 "+test=wrap", "+test=core_reset", "+test=reg_reset", "+test=registers", "+test=soak +seed=1",
                 "+test=soak +seed=2", "+test=arbiter"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rubythroat_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": null, "sdc": ["constraints/rubythroat_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
