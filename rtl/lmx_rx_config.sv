module lmx_rx_config (
  input  logic        clk,
  input  logic        rst,
  input  logic [85:0] cfg_data,
  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic        load,
  output logic [85:0] config_word
);

  logic [85:0] config_q;

  lmx_cfg_load u_load (
    .clk       (clk),
    .rst       (rst),
    .req_async (cfg_req),
    .load      (load),
    .ack       (cfg_ack)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      config_q <= '0;
    end else if (load) begin
      config_q <= cfg_data;
    end
  end

  assign config_word = config_q;

endmodule
