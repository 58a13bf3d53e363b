{
  "top": "dru",
  "files": [
    "rtl/dru_sync.sv",
    "rtl/dru_reset_sync.sv",
    "rtl/dru_clock_gate.sv",
    "rtl/dru_sram_sp.sv",
    "rtl/dru_sram_2p.sv",
    "rtl/dru_reg_fifo.sv",
    "rtl/dru_input.sv",
    "rtl/dru_subpixel.sv",
    "rtl/dru_lrcheck.sv",
    "rtl/dru_linebuf.sv",
    "rtl/dru_median.sv",
    "rtl/dru_regions.sv",
    "rtl/dru_bitscan.sv",
    "rtl/dru_label_decide.sv",
    "rtl/dru_merge_stack.sv",
    "rtl/dru_labeler.sv",
    "rtl/dru_output.sv",
    "rtl/dru_desc_cdc.sv",
    "rtl/dru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dru_tb",
    "files": [
      "tb/dru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=small,malformed,directed_pool,adjacent_merges,exhaustion,stale_alias,writeback_phase,gap_patch,stale_entry,wait_patch,border_speckle,pair_left,pair_right,pair_header,pair_runs,pair_cut,pair_stray +stall=1 +seed=5",
      "+case=small +reset=pix +seed=2",
      "+case=small +reset=fab +seed=3",
      "+case=malformed,exhaustion,directed_bins,bypass_changes,tall,directed_merges,directed_pool,adjacent_merges,table_collisions,label_reuse,wide_checkerboard,pool_sink,trailer_order,stale_alias,writeback_phase,merge_stretch,bank_cycle,follow_stretch,follow_chain,stale_entry,wait_patch,alias_sweep,border_speckle,pair_left,pair_right,pair_header,pair_runs,pair_cut,pair_stray",
      "+case=held_trailers,pool_sink,reuse_order,border_queue,border_context +desc_block=8000",
      "+case=wide_checkerboard +desc_every=10",
      "+case=trailer_order +desc_every=50",
      "+case=restart,pair_behind,pair_ahead,pair_unnumbered +reset=pix_running +stall=1 +seed=2",
      "+case=restart,restart,restart,pair_behind,pair_ahead,pair_unnumbered +reset=pix_running +skew=64,256,300 +stall=1 +seed=7",
      "+case=trailer_order,trailer_order,trailer_order,trailer_order,trailer_order +reset=pix_fifo",
      "+case=trailer_order,trailer_order,trailer_order,trailer_order,trailer_order +reset=fab_fifo"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dru_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
