{
  "top": "ormara_slice",
  "files": [
    "rtl/common/ormara_pkg.sv",
    "rtl/slice/ormara_slice_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x28.sv",
    "rtl/slice/slice_input_queue.sv",
    "rtl/slice/slice_scheduler.sv",
    "rtl/slice/color_remap.sv",
    "rtl/slice/tag_pipeline.sv",
    "rtl/slice/set_lock_table.sv",
    "rtl/slice/map_data.sv",
    "rtl/slice/slice_response_queue.sv",
    "rtl/slice/fill_flush_buffer.sv",
    "rtl/slice/migration_engine.sv",
    "rtl/slice/ormara_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ormara_mc_tb",
    "files": [
      "rtl/common/synchronizer.sv",
      "rtl/common/reset_sync.sv",
      "rtl/top/skid_buffer.sv",
      "rtl/top/round_robin_arbiter.sv",
      "rtl/top/merge_chain.sv",
      "rtl/top/request_steer.sv",
      "rtl/top/response_collect.sv",
      "rtl/top/axi_manager.sv",
      "rtl/top/migration_sequencer.sv",
      "rtl/top/ring_node.sv",
      "rtl/top/config_regs.sv",
      "rtl/top/reset_tree.sv",
      "rtl/top/ormara_mc.sv",
      "tb/ormara_ref_pkg.sv",
      "tb/request_port.sv",
      "tb/ring_master.sv",
      "tb/axi_dram.sv",
      "tb/ormara_mc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=basic",
      "+test=latency",
      "+test=workload",
      "+test=hazards",
      "+test=migration",
      "+test=errors",
      "+test=resets",
      "+test=ring",
      "+test=hotline",
      "+test=random",
      "+test=random +seed=2",
      "+test=hazards +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ormara_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/ormara_slice/config.mk", "sdc": ["constraints/ormara_slice.sdc"]},
  "goal": {"figure": "bench_lookups_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
