{
  "top": "jpb",
  "files": [
    "rtl/common/jpb_pkg.sv",
    "rtl/common/jpb_clock_gate.sv",
    "rtl/common/jpb_sync_reset.sv",
    "rtl/common/jpb_sync_bit.sv",
    "rtl/common/jpb_sram_queue.sv",
    "rtl/common/jpb_sram_dir.sv",
    "rtl/common/jpb_sram_node.sv",
    "rtl/common/jpb_sram_rob.sv",
    "rtl/lane/jpb_lane.sv",
    "rtl/top/jpb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "jpb_tb",
    "files": ["tb/macros/fakeram7_128x64.v", "tb/macros/fakeram7_256x32.v", "tb/macros/fakeram_256x64.v", "tb/macros/fakeregfile_128x64.v", "tb/jpb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/jpb_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/jpb/config.mk", "sdc": ["constraints/jpb.func.sdc"]},
  "goal": {"figure": "bench_probes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
