{
  "top": "jpb_lane",
  "files": [
    "rtl/common/jpb_pkg.sv",
    "rtl/common/jpb_clock_gate.sv",
    "rtl/common/jpb_sram_queue.sv",
    "rtl/common/jpb_sram_dir.sv",
    "rtl/common/jpb_sram_node.sv",
    "rtl/lane/jpb_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/jpb_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/jpb_lane/config.mk", "sdc": ["constraints/jpb_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
