{
  "top": "lmx_rxpart",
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
    "rtl/lmx_rxpart.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "fclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lmx_tb",
    "files": [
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
      "rtl/lmx_top.sv",
      "model/lmx_ref_model.sv",
      "tb/lmx_tb_traffic.sv",
      "tb/lmx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_rxpart0",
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
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lmx_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lmx_rxpart.mk",
    "sdc": [
      "constraints/lmx_rxpart.sdc"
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
