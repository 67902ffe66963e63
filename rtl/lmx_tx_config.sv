module lmx_tx_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_req,
  input  logic [63:0] staged_idle_word,
  input  logic [5:0]  staged_start_level,
  output logic        cfg_ack,
  output logic [63:0] idle_word,
  output logic [5:0]  start_level
);

  logic        load;
  logic [63:0] idle_word_q;
  logic [5:0]  start_level_q;

  lmx_cfg_load u_load (
    .clk       (clk),
    .rst       (rst),
    .req_async (cfg_req),
    .load      (load),
    .ack       (cfg_ack)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_word_q   <= '0;
      start_level_q <= 6'd16;
    end else if (load) begin
      idle_word_q   <= staged_idle_word;
      start_level_q <= staged_start_level;
    end
  end

  assign idle_word   = idle_word_q;
  assign start_level = start_level_q;

endmodule
