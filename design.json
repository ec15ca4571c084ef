{
  "top": "exi_top",
  "files": [
    "rtl/exi_pkg.sv",
    "rtl/exi_bist_collar.sv",
    "rtl/exi_bist_ctrl.sv",
    "rtl/exi_bist_pipe.sv",
    "rtl/exi_clock_gate.sv",
    "rtl/exi_cmd_path.sv",
    "rtl/exi_engine.sv",
    "rtl/exi_flop_queue.sv",
    "rtl/exi_hash.sv",
    "rtl/exi_ingress.sv",
    "rtl/exi_lane.sv",
    "rtl/exi_lock_partition.sv",
    "rtl/exi_reg_block.sv",
    "rtl/exi_sram_master.sv",
    "rtl/exi_sram_node.sv",
    "rtl/exi_sram_queue.sv",
    "rtl/exi_sram_timer.sv",
    "rtl/exi_sync.sv",
    "rtl/exi_timer.sv",
    "rtl/exi_top.sv",
    "rtl/exi_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "exi_tb",
    "files": [
      "tb/exi_tb_pkg.sv",
      "tb/exi_ref_pkg.sv",
      "tb/exi_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,commands",
      "+test=hotkey",
      "+test=races",
      "+test=races_timer",
      "+test=limits",
      "+test=hash,long_walks",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=mbist",
      "+test=random +seeds=16",
      "+test=random +seed=17 +seeds=16"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/exi_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
