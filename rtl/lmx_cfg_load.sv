module lmx_cfg_load (
  input  logic clk,
  input  logic rst,
  input  logic req_async,
  output logic load,
  output logic ack
);

  logic req_sync;
  logic req_last_q;
  logic ack_q;

  lmx_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req_sync)
  );

  // req_last_q is set in reset, so a request left high across the reset is not taken
  always_ff @(posedge clk) begin
    if (rst) begin
      req_last_q <= 1'b1;
      ack_q      <= 1'b0;
    end else begin
      req_last_q <= req_sync;
      ack_q      <= load | (ack_q & req_sync);
    end
  end

  assign load = req_sync & ~req_last_q & ~rst;
  assign ack  = ack_q;

endmodule
