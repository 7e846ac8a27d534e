{
  "top": "khojak_phy",
  "files": [
    "rtl/khojak_pkg.sv",
    "rtl/khojak_clock_gate.sv",
    "rtl/khojak_clock_mux.sv",
    "rtl/khojak_decoder_8b10b.sv",
    "rtl/khojak_deskew_control.sv",
    "rtl/khojak_encoder_8b10b.sv",
    "rtl/khojak_lane_pair.sv",
    "rtl/khojak_link_training.sv",
    "rtl/khojak_phy.sv",
    "rtl/khojak_registers.sv",
    "rtl/khojak_reset_synchronizer.sv",
    "rtl/khojak_rx_aligner.sv",
    "rtl/khojak_rx_decoder.sv",
    "rtl/khojak_rx_destriper.sv",
    "rtl/khojak_rx_fifo.sv",
    "rtl/khojak_sram_2p_256x32.sv",
    "rtl/khojak_synchronizer.sv",
    "rtl/khojak_test_clocks.sv",
    "rtl/khojak_tx_lane.sv",
    "rtl/khojak_tx_lane_slice.sv",
    "rtl/khojak_tx_striper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.0,
      "target_ns": 7.0
    },
    {
      "port": "rx_clk_0",
      "period_ns": 6.999,
      "target_ns": 6.999
    },
    {
      "port": "rx_clk_1",
      "period_ns": 6.999,
      "target_ns": 6.999
    },
    {
      "port": "rx_clk_2",
      "period_ns": 6.999,
      "target_ns": 6.999
    },
    {
      "port": "rx_clk_3",
      "period_ns": 6.999,
      "target_ns": 6.999
    },
    {
      "port": "rx_clk_4",
      "period_ns": 6.999,
      "target_ns": 6.999
    },
    {
      "port": "rx_clk_5",
      "period_ns": 6.999,
      "target_ns": 6.999
    },
    {
      "port": "rx_clk_6",
      "period_ns": 6.999,
      "target_ns": 6.999
    },
    {
      "port": "rx_clk_7",
      "period_ns": 6.999,
      "target_ns": 6.999
    },
    {
      "port": "test_clk",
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
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "khojak_phy_tb",
    "files": [
      "tb/khojak_bench_pkg.sv",
      "tb/khojak_tb_far_end.sv",
      "tb/khojak_tb_line_rx.sv",
      "tb/khojak_tb_ll_rx.sv",
      "tb/khojak_tb_ll_tx.sv",
      "tb/khojak_tb_registers.sv",
      "tb/khojak_phy_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=short +seed=1",
      "+test=gaps +seed=1",
      "+test=compensation_fast +seed=1",
      "+test=compensation_slow +seed=1",
      "+test=training +seed=1",
      "+test=errors +seed=1",
      "+test=resets +seed=1",
      "+test=shift +seed=1",
      "+test=registers +seed=1",
      "+test=lanes +seed=1",
      "+test=receive +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/khojak_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "khojak_lane_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/khojak_phy/config.mk",
    "sdc": [
      "flow/constraints/khojak_phy.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
