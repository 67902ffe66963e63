module lmx_rx_prbs_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  lane_data,
  input  logic        count_enable,
  input  logic        clear,
  output logic [15:0] count
);

  logic [30:0] history_q;
  logic [7:0]  predicted;
  logic        errored;
  logic        error_q;
  logic        increment;
  logic [15:0] count_q;

  // history_q[30] is the newest bit, history_q[0] the bit 31 positions back
  always_ff @(posedge clk) begin
    history_q <= {lane_data, history_q[30:8]};
  end

  // every tap of x^31 + x^28 + 1 lies before the byte, so all eight bits are checked at once
  assign predicted = history_q[7:0] ^ history_q[10:3];
  assign errored   = (|(lane_data ^ predicted)) | ~(|history_q);

  always_ff @(posedge clk) begin
    error_q <= errored;
  end

  // saturating error count
  assign increment = error_q & count_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else if (clear) begin
      count_q <= {15'd0, increment};
    end else if (increment & ~(&count_q)) begin
      count_q <= count_q + 16'd1;
    end
  end

  assign count = count_q;

endmodule
