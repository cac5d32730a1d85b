{
  "top": "jpb_lane",
  "files": [
    "rtl/common/jpb_pkg.sv",
    "rtl/common/jpb_clock_gate.sv",
    "rtl/common/jpb_sram_queue.sv",
    "rtl/common/jpb_sram_dir.sv",
    "rtl/common/jpb_sram_node.sv",
    "rtl/lane/jpb_lane_arbiter.sv",
    "rtl/lane/jpb_lane_queue.sv",
    "rtl/lane/jpb_lane_hash.sv",
    "rtl/lane/jpb_lane_directory.sv",
    "rtl/lane/jpb_lane_ready_slot.sv",
    "rtl/lane/jpb_lane_walker.sv",
    "rtl/lane/jpb_lane_node_banks.sv",
    "rtl/lane/jpb_lane_steal.sv",
    "rtl/lane/jpb_lane_result.sv",
    "rtl/lane/jpb_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "jpb_tb",
    "files": [
      "rtl/common/jpb_sync_reset.sv",
      "rtl/common/jpb_sync_bit.sv",
      "rtl/common/jpb_sram_rob.sv",
      "rtl/top/*.sv",
      "tb/macros/fakeram7_128x64.v",
      "tb/macros/fakeram7_256x32.v",
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeregfile_128x64.v",
      "tb/jpb_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=split",
      "+test=steal_queue",
      "+test=rob_conflict",
      "+test=reload",
      "+test=tag_wrap",
      "+test=lanes",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jpb_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/jpb_lane/config.mk", "sdc": ["constraints/jpb_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
