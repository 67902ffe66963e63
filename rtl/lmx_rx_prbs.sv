module lmx_rx_prbs (
  input  logic         clk,
  input  logic         rst,
  input  logic [271:0] lane_data,
  input  logic         enable,
  input  logic         snapshot,
  input  logic [5:0]   snapshot_lane,
  input  logic         snapshot_clear,
  output logic [15:0]  snapshot_count
);

  logic [2:0]  fill_q;
  logic        count_enable;
  logic [33:0] lane_clear;
  logic [15:0] lane_count [34];
  logic [15:0] selected;
  logic [15:0] snapshot_q;

  // start blanking: the first four bytes after enable only fill the
  // history, and the error flag lags the byte by one cycle, so five
  // cycles are blanked here
  always_ff @(posedge clk) begin
    if (rst | ~enable) begin
      fill_q <= '0;
    end else if (fill_q != 3'd5) begin
      fill_q <= fill_q + 3'd1;
    end
  end

  assign count_enable = enable & (fill_q == 3'd5);

  // checkers
  for (genvar l = 0; l < 34; l++) begin : g_lane
    assign lane_clear[l] = snapshot & snapshot_clear & (snapshot_lane == 6'(l));

    lmx_rx_prbs_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .lane_data    (lane_data[8*l+7:8*l]),
      .count_enable (count_enable),
      .clear        (lane_clear[l]),
      .count        (lane_count[l])
    );
  end

  // snapshot of one counter, taken before its clear
  always_comb begin
    selected = '0;
    for (int l = 0; l < 34; l++) begin
      selected = selected | (lane_count[l] & {16{snapshot_lane == 6'(l)}});
    end
  end

  // held data without reset: a reset right after the snapshot leaves its
  // value, which the register file may still take with the acknowledge
  always_ff @(posedge clk) begin
    if (snapshot) begin
      snapshot_q <= selected;
    end
  end

  assign snapshot_count = snapshot_q;

endmodule
