module lmx_rx_capture (
  input  logic         clk,
  input  logic [271:0] rx_data,
  input  logic         rx_valid,
  output logic [271:0] lane_data,
  output logic         lane_valid
);

  logic [271:0] data_q;
  logic         valid_q;

  // port flops, no reset gate ahead of them to keep the lane delays matched
  always_ff @(posedge clk) begin
    data_q  <= rx_data;
    valid_q <= rx_valid;
  end

  assign lane_data  = data_q;
  assign lane_valid = valid_q;

endmodule
