module lmx_rx_repair (
  input  logic         clk,
  input  logic         rst,
  input  logic [271:0] lane_data,
  input  logic         lane_valid,
  input  logic         reverse,
  input  logic         spare_a_enable,
  input  logic [4:0]   spare_a_lane,
  input  logic         spare_b_enable,
  input  logic [4:0]   spare_b_lane,
  output logic [255:0] repaired_data,
  output logic         repaired_valid
);

  logic [31:0] skip_a;
  logic [32:0] above_b;
  logic [31:0] skip_b;
  logic [1:0]  shift [32];
  logic [5:0]  select_q [32];
  logic [255:0] data_q;
  logic         valid_q;

  // spare shift of each logical lane, from thermometer codes of the failed lanes
  assign skip_a  = {32{spare_a_enable}} & ({32{1'b1}} << spare_a_lane);
  assign above_b = {33{1'b1}} << spare_b_lane;

  for (genvar i = 0; i < 32; i++) begin : g_shift
    assign skip_b[i] = spare_b_enable & (skip_a[i] ? above_b[i+1] : above_b[i]);
    assign shift[i]  = {1'b0, skip_a[i]} + {1'b0, skip_b[i]};
  end

  // one-hot source select per output lane, registered so that the
  // data path sees only a six-way and-or: bits 2:0 pick physical lane
  // j+shift, bits 5:3 pick 31-j+shift for reversal
  for (genvar j = 0; j < 32; j++) begin : g_select
    always_ff @(posedge clk) begin
      select_q[j][0] <= ~reverse & (shift[j] == 2'd0);
      select_q[j][1] <= ~reverse & (shift[j] == 2'd1);
      select_q[j][2] <= ~reverse & (shift[j] == 2'd2);
      select_q[j][3] <= reverse & (shift[31-j] == 2'd0);
      select_q[j][4] <= reverse & (shift[31-j] == 2'd1);
      select_q[j][5] <= reverse & (shift[31-j] == 2'd2);
    end
  end

  // lane mux
  for (genvar j = 0; j < 32; j++) begin : g_lane
    always_ff @(posedge clk) begin
      data_q[8*j+7:8*j] <= (lane_data[8*j+7:8*j]           & {8{select_q[j][0]}})
                         | (lane_data[8*(j+1)+7:8*(j+1)]   & {8{select_q[j][1]}})
                         | (lane_data[8*(j+2)+7:8*(j+2)]   & {8{select_q[j][2]}})
                         | (lane_data[8*(31-j)+7:8*(31-j)] & {8{select_q[j][3]}})
                         | (lane_data[8*(32-j)+7:8*(32-j)] & {8{select_q[j][4]}})
                         | (lane_data[8*(33-j)+7:8*(33-j)] & {8{select_q[j][5]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= lane_valid;
    end
  end

  assign repaired_data  = data_q;
  assign repaired_valid = valid_q;

endmodule
