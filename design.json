{
  "top": "lmx_top",
  "files": [
    "rtl/lmx_sync.sv",
    "rtl/lmx_rst_sync.sv",
    "rtl/lmx_in_reset.sv",
    "rtl/lmx_event_toggle.sv",
    "rtl/lmx_cfg_load.sv",
    "rtl/lmx_fifo_clear.sv",
    "rtl/lmx_rx_capture.sv",
    "rtl/lmx_rx_config.sv",
    "rtl/lmx_rx_deskew.sv",
    "rtl/lmx_rx_prbs_lane.sv",
    "rtl/lmx_rx_prbs.sv",
    "rtl/lmx_rx_repair.sv",
    "rtl/lmx_rx_framing.sv",
    "rtl/lmx_rx_fifo.sv",
    "rtl/lmx_rxpart.sv",
    "rtl/lmx_reg_events.sv",
    "rtl/lmx_regfile.sv",
    "rtl/lmx_map_shadow.sv",
    "rtl/lmx_map_active.sv",
    "rtl/lmx_bond.sv",
    "rtl/lmx_xbar_slot.sv",
    "rtl/lmx_xbar.sv",
    "rtl/lmx_ebuf_ram.sv",
    "rtl/lmx_ebuf_write.sv",
    "rtl/lmx_ebuf_read.sv",
    "rtl/lmx_tx_config.sv",
    "rtl/lmx_tx_out.sv",
    "rtl/lmx_passthru.sv",
    "rtl/lmx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fclk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "serdes_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fclk0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fclk1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fclk2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fclk3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "serdes_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lmx_tb",
    "files": [
      "model/lmx_ref_model.sv",
      "tb/lmx_tb_traffic.sv",
      "tb/lmx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=remap",
      "+test=repair",
      "+test=x16_traffic",
      "+test=prbs",
      "+test=ppm +ppm=200",
      "+test=ppm +ppm=-200",
      "+test=skew_markers",
      "+test=resets",
      "+test=reset_sweep",
      "+test=ahb",
      "+test=lock_lost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lmx_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "lmx_rxpart"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lmx_top.mk",
    "sdc": [
      "constraints/lmx_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_delivered_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
