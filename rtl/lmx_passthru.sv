module lmx_passthru (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  logic [255:0] stage1_data_q;
  logic         stage1_valid_q;
  logic [255:0] stage2_data_q;
  logic         stage2_valid_q;

  // no reset, so the port takes a word in every cycle
  always_ff @(posedge clk) begin
    stage1_data_q  <= in_data;
    stage1_valid_q <= in_valid;
    stage2_data_q  <= stage1_data_q;
    stage2_valid_q <= stage1_valid_q;
  end

  assign out_data  = stage2_data_q;
  assign out_valid = stage2_valid_q;

endmodule
