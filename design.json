{
  "top": "bayonne_me",
  "files": [
    "rtl/bayonne_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bits.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/ring_ram_128x64.sv",
    "rtl/ahb_regs.sv",
    "rtl/axi_master.sv",
    "rtl/best_select.sv",
    "rtl/cfg_handshake.sv",
    "rtl/event_sync.sv",
    "rtl/link_capture.sv",
    "rtl/link_fifo.sv",
    "rtl/matcher_ctrl.sv",
    "rtl/matcher_feed.sv",
    "rtl/matcher_fetch.sv",
    "rtl/pyramid.sv",
    "rtl/pyramid_writer.sv",
    "rtl/reset_ctrl.sv",
    "rtl/result_arb.sv",
    "rtl/sad_column.sv",
    "rtl/stream_ctrl.sv",
    "rtl/traj_recip.sv",
    "rtl/traj_table.sv",
    "rtl/traj_tracker.sv",
    "rtl/trajectory.sv",
    "rtl/bayonne_me.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "fwd_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fwd_rst_n", "active": "low", "sync": false},
    {"port": "hrst_n", "active": "low", "sync": false},
    {"port": "axi_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bayonne_me_tb",
    "files": ["tb/model/bayonne_model_pkg.sv", "tb/bayonne_bench_pkg.sv", "tb/link_driver.sv", "tb/axi_memory.sv", "tb/axi_checker.sv", "tb/ahb_master.sv", "tb/ahb_checker.sv", "tb/result_monitor.sv", "tb/bayonne_me_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=pan", "+test=core_reset", "+test=fwd_reset", "+test=h_reset", "+test=fabric_reset", "+test=link_errors", "+test=wide_rows", "+test=samples", "+test=wstall", "+test=backpressure", "+test=registers"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/bayonne_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
