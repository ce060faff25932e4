{
  "top": "sobralia",
  "files": [
    "rtl/bin_mult.sv",
    "rtl/booth_product.sv",
    "rtl/booth_rows.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/comma_align.sv",
    "rtl/complex_mult.sv",
    "rtl/dec8b10b.sv",
    "rtl/delay_flops.sv",
    "rtl/delay_sram.sv",
    "rtl/dh_unit.sv",
    "rtl/ebuf_read.sv",
    "rtl/estimator.sv",
    "rtl/fft_bf2i.sv",
    "rtl/fft_bf2ii.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fitter.sv",
    "rtl/gated_register.sv",
    "rtl/hop_seq.sv",
    "rtl/lane_rx.sv",
    "rtl/link_align.sv",
    "rtl/loop_seq.sv",
    "rtl/mac_unit.sv",
    "rtl/out_stream.sv",
    "rtl/regfile.sv",
    "rtl/reset_hold.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sample_capture.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/steering.sv",
    "rtl/sync_2ff.sv",
    "rtl/sobralia.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "lane_clk0",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "lane_clk1",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "lane_clk2",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "lane_clk3",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sobralia_tb",
    "files": [
      "tb/sobralia_model_pkg.sv",
      "tb/sobralia_tb_pkg.sv",
      "tb/core_clock_gen.sv",
      "tb/lane_tx.sv",
      "tb/ring_master.sv",
      "tb/rx_path_model.sv",
      "tb/dac_checker.sv",
      "tb/tap_monitor.sv",
      "tb/sobralia_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_far",
      "+test=restart",
      "+test=resets",
      "+test=lane_errors",
      "+test=settings",
      "+test=idle_gap",
      "+test=ring",
      "+test=exact",
      "+test=exact_edge",
      "+test=link_stop",
      "+test=link_release"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/loop.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sobralia_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_recursion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
