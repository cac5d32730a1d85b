{
  "top": "jpb",
  "files": [
    "build/jpb_eco1/src/rtl/common/jpb_pkg.sv",
    "build/jpb_eco1/src/rtl/common/jpb_clock_gate.sv",
    "build/jpb_eco1/src/rtl/common/jpb_sync_reset.sv",
    "build/jpb_eco1/src/rtl/common/jpb_sync_bit.sv",
    "build/jpb_eco1/src/rtl/common/jpb_sram_queue.sv",
    "build/jpb_eco1/src/rtl/common/jpb_sram_dir.sv",
    "build/jpb_eco1/src/rtl/common/jpb_sram_node.sv",
    "build/jpb_eco1/src/rtl/common/jpb_sram_rob.sv",
    "build/jpb_eco1/src/rtl/lane/jpb_lane_arbiter.sv",
    "build/jpb_eco1/src/rtl/lane/jpb_lane_queue.sv",
    "build/jpb_eco1/src/rtl/lane/jpb_lane_hash.sv",
    "build/jpb_eco1/src/rtl/lane/jpb_lane_directory.sv",
    "build/jpb_eco1/src/rtl/lane/jpb_lane_ready_slot.sv",
    "build/jpb_eco1/src/rtl/lane/jpb_lane_walker.sv",
    "build/jpb_eco1/src/rtl/lane/jpb_lane_node_banks.sv",
    "build/jpb_eco1/src/rtl/lane/jpb_lane_steal.sv",
    "build/jpb_eco1/src/rtl/lane/jpb_lane_result.sv",
    "build/jpb_eco1/src/rtl/lane/jpb_lane.sv",
    "build/jpb_eco1/src/rtl/top/jpb_dispatch.sv",
    "build/jpb_eco1/src/rtl/top/jpb_dispatch_stage.sv",
    "build/jpb_eco1/src/rtl/top/jpb_egress.sv",
    "build/jpb_eco1/src/rtl/top/jpb_fifo.sv",
    "build/jpb_eco1/src/rtl/top/jpb_ingress.sv",
    "build/jpb_eco1/src/rtl/top/jpb_reg_cfg.sv",
    "build/jpb_eco1/src/rtl/top/jpb_reg_core.sv",
    "build/jpb_eco1/src/rtl/top/jpb_result_fifo.sv",
    "build/jpb_eco1/src/rtl/top/jpb_result_stage.sv",
    "build/jpb_eco1/src/rtl/top/jpb_rob.sv",
    "build/jpb_eco1/src/rtl/top/jpb_rob_write.sv",
    "build/jpb_eco1/src/rtl/top/jpb_steal_arbiter.sv",
    "build/jpb_eco1/src/rtl/top/jpb_steal_crossbar.sv",
    "build/jpb_eco1/src/rtl/top/jpb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jpb_tb",
    "files": [
      "build/jpb_eco1/src/tb/macros/fakeram7_128x64.v",
      "build/jpb_eco1/src/tb/macros/fakeram7_256x32.v",
      "build/jpb_eco1/src/tb/macros/fakeram_256x64.v",
      "build/jpb_eco1/src/tb/macros/fakeregfile_128x64.v",
      "build/jpb_eco1/src/tb/jpb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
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
      "+test=clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/jpb_eco1/src/model/jpb_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "jpb_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jpb/config.mk",
    "sdc": [
      "build/jpb_eco1/src/constraints/jpb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
