`timescale 1ns/1ps

module lmx_top_scan_tb;

  logic [6:0]  clocks;
  logic [43:0] scan_in;
  wire  [43:0] scan_out;

  // resets stay asserted, since test_mode must hold them off
  lmx_top dut (
    .fclk0           (clocks[0]),
    .fclk1           (clocks[1]),
    .fclk2           (clocks[2]),
    .fclk3           (clocks[3]),
    .core_clk        (clocks[4]),
    .serdes_tx_clk   (clocks[5]),
    .hclk            (clocks[6]),
    .core_rst_n      (1'b0),
    .fclk0_rst_n     (1'b0),
    .fclk1_rst_n     (1'b0),
    .fclk2_rst_n     (1'b0),
    .fclk3_rst_n     (1'b0),
    .serdes_tx_rst_n (1'b0),
    .hresetn         (1'b0),
    .ucie0_rx_data   ('0),
    .ucie0_rx_valid  (1'b0),
    .ucie1_rx_data   ('0),
    .ucie1_rx_valid  (1'b0),
    .ucie2_rx_data   ('0),
    .ucie2_rx_valid  (1'b0),
    .ucie3_rx_data   ('0),
    .ucie3_rx_valid  (1'b0),
    .serdes_tx_data  (),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       ('0),
    .ahb_hburst      ('0),
    .ahb_hprot       ('0),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hrdata      (),
    .ahb_hresp       (),
    .pt_in_data      ('0),
    .pt_in_valid     (1'b0),
    .pt_out_data     (),
    .pt_out_valid    (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift #(.CHAINS(44), .CLOCKS(7)) u_shift (
    .clocks   (clocks),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
