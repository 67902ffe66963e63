`timescale 1ns/1ps

module lmx_rxpart_scan_tb;

  logic [1:0] clocks;
  logic [8:0] scan_in;
  wire  [8:0] scan_out;

  // resets stay asserted, since test_mode must hold them off
  lmx_rxpart dut (
    .fclk          (clocks[0]),
    .fclk_rst_n    (1'b0),
    .rx_data       ('0),
    .rx_valid      (1'b0),
    .core_clk      (clocks[1]),
    .core_rst_n    (1'b0),
    .pop           (1'b0),
    .out_data      (),
    .out_marker    (),
    .out_level     (),
    .out_resync    (),
    .cfg_data      ('0),
    .cfg_req       (1'b0),
    .cfg_ack       (),
    .prbs_lane     ('0),
    .prbs_clear    (1'b0),
    .prbs_req      (1'b0),
    .prbs_ack      (),
    .prbs_count    (),
    .ovf_toggle    (),
    .fclk_in_reset (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift #(.CHAINS(9), .CLOCKS(2)) u_shift (
    .clocks   (clocks),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
