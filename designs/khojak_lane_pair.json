{
  "top": "khojak_lane_pair",
  "files": [
    "rtl/khojak_pkg.sv",
    "rtl/khojak_clock_mux.sv",
    "rtl/khojak_clock_gate.sv",
    "rtl/khojak_synchronizer.sv",
    "rtl/khojak_reset_synchronizer.sv",
    "rtl/khojak_sram_2p_256x32.sv",
    "rtl/khojak_encoder_8b10b.sv",
    "rtl/khojak_decoder_8b10b.sv",
    "rtl/khojak_tx_lane.sv",
    "rtl/khojak_rx_aligner.sv",
    "rtl/khojak_rx_decoder.sv",
    "rtl/khojak_rx_fifo.sv",
    "rtl/khojak_lane_pair.sv"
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
      "port": "test_phase_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    }
  ],
  "bench": {
    "top": "khojak_phy_tb",
    "files": [
      "rtl/khojak_deskew_control.sv",
      "rtl/khojak_link_training.sv",
      "rtl/khojak_phy.sv",
      "rtl/khojak_registers.sv",
      "rtl/khojak_rx_destriper.sv",
      "rtl/khojak_test_clocks.sv",
      "rtl/khojak_tx_lane_slice.sv",
      "rtl/khojak_tx_striper.sv",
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
    "instance": "dut.u_lane_pair_0",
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
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/khojak_lane_pair/config.mk",
    "sdc": [
      "flow/constraints/khojak_lane_pair.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
