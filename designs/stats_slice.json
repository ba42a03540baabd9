{
  "top": "stats_slice",
  "files": [
    "rtl/stats_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/mem_hist_bank.sv",
    "rtl/mem_zone_store.sv",
    "rtl/slice_input.sv",
    "rtl/slice_zone.sv",
    "rtl/slice_bpf.sv",
    "rtl/slice_color.sv",
    "rtl/slice_hist.sv",
    "rtl/slice_zone_store.sv",
    "rtl/slice_readout.sv",
    "rtl/slice_clock.sv",
    "rtl/stats_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stats_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/mem_row_buffer.sv",
      "rtl/mem_result.sv",
      "rtl/top_pixel_pipe.sv",
      "rtl/pd_input.sv",
      "rtl/pd_corr.sv",
      "rtl/pd_fit.sv",
      "rtl/stats_stream.sv",
      "rtl/ring_node.sv",
      "rtl/reg_block.sv",
      "rtl/mbist_ctrl.sv",
      "rtl/jtag_tap.sv",
      "rtl/revision_cells.sv",
      "rtl/stats_top.sv",
      "tb/models/mem_fault_pkg.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/bench_pkg.sv",
      "tb/pixel_source.sv",
      "tb/stats_sink.sv",
      "tb/ring_master.sv",
      "tb/tap_master.sv",
      "tb/stats_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=hist_hits",
      "+test=small_zones",
      "+test=config_change",
      "+test=overrun",
      "+test=abort",
      "+test=ring",
      "+test=bist",
      "+test=bist_fault"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/stats_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stats_slice/config.mk",
    "sdc": [
      "flow/sdc/stats_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
