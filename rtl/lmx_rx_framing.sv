module lmx_rx_framing (
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         x16,
  input  logic         x16_upper,
  input  logic [255:0] lane_data,
  input  logic         lane_valid,
  output logic [255:0] word_data,
  output logic         word_marker,
  output logic         word_valid
);

  localparam logic [7:0] MARKER_CODE = 8'hB5;

  logic [31:0]  lane_marker;
  logic         lower_marker;
  logic         upper_marker;
  logic         active_marker;
  logic         marker;
  logic         first_half;
  logic         second_half;
  logic         write;
  logic [127:0] half_data;
  logic         half_pending_q;
  logic [127:0] first_q;
  logic [255:0] data_q;
  logic         marker_q;
  logic         valid_q;

  // marker detection on every cycle, before halves are joined
  for (genvar j = 0; j < 32; j++) begin : g_lane
    assign lane_marker[j] = (lane_data[8*j+7:8*j] == MARKER_CODE);
  end

  assign lower_marker  = &lane_marker[15:0];
  assign upper_marker  = &lane_marker[31:16];
  assign active_marker = x16 ? (x16_upper ? upper_marker : lower_marker) : (lower_marker & upper_marker);
  assign marker        = ~lane_valid & active_marker;

  // x16 pairing
  assign first_half  = x16 & lane_valid & ~half_pending_q;
  assign second_half = x16 & lane_valid & half_pending_q;
  assign write       = (lane_valid & ~x16) | second_half | marker;
  assign half_data   = x16_upper ? lane_data[255:128] : lane_data[127:0];

  always_ff @(posedge clk) begin
    if (rst | restart | marker | second_half) begin
      half_pending_q <= 1'b0;
    end else if (first_half) begin
      half_pending_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_half) begin
      first_q <= half_data;
    end
  end

  // word register
  always_ff @(posedge clk) begin
    data_q[127:0]   <= x16 ? first_q : lane_data[127:0];
    data_q[255:128] <= (x16 & ~x16_upper) ? lane_data[127:0] : lane_data[255:128];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q  <= 1'b0;
      marker_q <= 1'b0;
    end else begin
      valid_q  <= write;
      marker_q <= marker;
    end
  end

  assign word_data   = data_q;
  assign word_marker = marker_q;
  assign word_valid  = valid_q;

endmodule
