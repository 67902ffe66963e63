module lmx_rxpart (
  input  logic         fclk,
  input  logic         fclk_rst_n,
  input  logic [271:0] rx_data,
  input  logic         rx_valid,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pop,
  output logic [255:0] out_data,
  output logic         out_marker,
  output logic [4:0]   out_level,
  output logic         out_resync,
  input  logic [85:0]  cfg_data,
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic [5:0]   prbs_lane,
  input  logic         prbs_clear,
  input  logic         prbs_req,
  output logic         prbs_ack,
  output logic [15:0]  prbs_count,
  output logic         ovf_toggle,
  output logic         fclk_in_reset,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic         fclk_rst;
  logic         core_rst;
  logic         config_load;
  logic [85:0]  config_word;
  logic         prbs_snapshot;
  logic [271:0] capture_data;
  logic         capture_valid;
  logic [271:0] deskew_data;
  logic         deskew_valid;
  logic [255:0] repaired_data;
  logic         repaired_valid;
  logic [255:0] word_data;
  logic         word_marker;
  logic         word_valid;

  // resets
  lmx_rst_sync u_fclk_rst_sync (
    .clk       (fclk),
    .rst_n_in  (fclk_rst_n),
    .test_mode (test_mode),
    .rst_out   (fclk_rst)
  );

  lmx_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  lmx_in_reset u_fclk_in_reset (
    .clk      (fclk),
    .rst      (fclk_rst),
    .in_reset (fclk_in_reset)
  );

  // configuration
  // requests are ignored until the in-reset level falls, so that a request raised
  // while the register file had not yet seen this reset is never loaded
  lmx_rx_config u_config (
    .clk         (fclk),
    .rst         (fclk_in_reset),
    .cfg_data    (cfg_data),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .load        (config_load),
    .config_word (config_word)
  );

  lmx_cfg_load u_prbs_load (
    .clk       (fclk),
    .rst       (fclk_in_reset),
    .req_async (prbs_req),
    .load      (prbs_snapshot),
    .ack       (prbs_ack)
  );

  // fclk pipeline
  lmx_rx_capture u_capture (
    .clk        (fclk),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .lane_data  (capture_data),
    .lane_valid (capture_valid)
  );

  lmx_rx_deskew u_deskew (
    .clk         (fclk),
    .rst         (fclk_rst),
    .in_data     (capture_data),
    .in_valid    (capture_valid),
    .lane_delay  (config_word[83:16]),
    .valid_delay (config_word[85:84]),
    .out_data    (deskew_data),
    .out_valid   (deskew_valid)
  );

  lmx_rx_prbs u_prbs (
    .clk            (fclk),
    .rst            (fclk_rst),
    .lane_data      (deskew_data),
    .enable         (config_word[3]),
    .snapshot       (prbs_snapshot),
    .snapshot_lane  (prbs_lane),
    .snapshot_clear (prbs_clear),
    .snapshot_count (prbs_count)
  );

  lmx_rx_repair u_repair (
    .clk            (fclk),
    .rst            (fclk_rst),
    .lane_data      (deskew_data),
    .lane_valid     (deskew_valid),
    .reverse        (config_word[0]),
    .spare_a_enable (config_word[4]),
    .spare_a_lane   (config_word[9:5]),
    .spare_b_enable (config_word[10]),
    .spare_b_lane   (config_word[15:11]),
    .repaired_data  (repaired_data),
    .repaired_valid (repaired_valid)
  );

  lmx_rx_framing u_framing (
    .clk         (fclk),
    .rst         (fclk_rst),
    .restart     (config_load),
    .x16         (config_word[1]),
    .x16_upper   (config_word[2]),
    .lane_data   (repaired_data),
    .lane_valid  (repaired_valid),
    .word_data   (word_data),
    .word_marker (word_marker),
    .word_valid  (word_valid)
  );

  // clock crossing into core_clk
  lmx_rx_fifo u_fifo (
    .fclk         (fclk),
    .fclk_rst     (fclk_rst),
    .write_data   (word_data),
    .write_marker (word_marker),
    .write_valid  (word_valid),
    .ovf_toggle   (ovf_toggle),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .pop          (pop),
    .out_data     (out_data),
    .out_marker   (out_marker),
    .out_level    (out_level),
    .out_resync   (out_resync)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
