module lmx_rx_deskew (
  input  logic         clk,
  input  logic         rst,
  input  logic [271:0] in_data,
  input  logic         in_valid,
  input  logic [67:0]  lane_delay,
  input  logic [1:0]   valid_delay,
  output logic [271:0] out_data,
  output logic         out_valid
);

  logic [271:0] line1_q;
  logic [271:0] line2_q;
  logic [271:0] line3_q;
  logic [3:1]   valid_line_q;

  // delay lines
  always_ff @(posedge clk) begin
    line1_q <= in_data;
    line2_q <= line1_q;
    line3_q <= line2_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line_q <= '0;
    end else begin
      valid_line_q <= {valid_line_q[2:1], in_valid};
    end
  end

  // tap select per lane
  for (genvar l = 0; l < 34; l++) begin : g_lane
    assign out_data[8*l+7:8*l] = lane_delay[2*l+1] ? (lane_delay[2*l] ? line3_q[8*l+7:8*l] : line2_q[8*l+7:8*l])
                                                   : (lane_delay[2*l] ? line1_q[8*l+7:8*l] : in_data[8*l+7:8*l]);
  end

  assign out_valid = valid_delay[1] ? (valid_delay[0] ? valid_line_q[3] : valid_line_q[2])
                                    : (valid_delay[0] ? valid_line_q[1] : in_valid);

endmodule
