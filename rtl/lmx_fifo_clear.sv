module lmx_fifo_clear (
  input  logic a_clk,
  input  logic a_rst,
  input  logic b_clk,
  input  logic b_rst,
  output logic a_clear,
  output logic a_run,
  output logic b_clear,
  output logic b_run
);

  logic a_req_q;
  logic a_ack2_q;
  logic b_req_q;
  logic b_ack1_q;
  logic a_req_sync;
  logic a_ack2_sync;
  logic a_rst_sync;
  logic b_req_sync;
  logic b_ack1_sync;
  logic b_rst_sync;

  // each side's reset level crosses on its own, beside the request flop that
  // it sets, so the other side clears when the reset asserts, ahead of any
  // pointer change on the side in reset and whether or not that side's clock runs

  // side a
  lmx_sync #(.WIDTH(3)) u_a_sync (
    .clk (a_clk),
    .d   ({b_rst, b_req_q, b_ack1_q}),
    .q   ({b_rst_sync, b_req_sync, b_ack1_sync})
  );

  always_ff @(posedge a_clk) begin
    if (a_rst) begin
      a_req_q  <= 1'b1;
      a_ack2_q <= 1'b0;
    end else begin
      if (a_req_q & b_ack1_sync) begin
        a_req_q <= 1'b0;
      end
      a_ack2_q <= b_req_sync;
    end
  end

  assign a_clear = a_rst | a_req_q | b_req_sync | b_rst_sync;
  assign a_run   = ~a_req_q & ~b_ack1_sync & ~b_req_sync & ~b_rst_sync & ~a_ack2_q;

  // side b
  lmx_sync #(.WIDTH(3)) u_b_sync (
    .clk (b_clk),
    .d   ({a_rst, a_req_q, a_ack2_q}),
    .q   ({a_rst_sync, a_req_sync, a_ack2_sync})
  );

  always_ff @(posedge b_clk) begin
    if (b_rst) begin
      b_req_q  <= 1'b1;
      b_ack1_q <= 1'b0;
    end else begin
      if (b_req_q & a_ack2_sync) begin
        b_req_q <= 1'b0;
      end
      b_ack1_q <= a_req_sync;
    end
  end

  assign b_clear = b_rst | b_req_q | a_req_sync | a_rst_sync;
  assign b_run   = ~b_req_q & ~a_ack2_sync & ~a_req_sync & ~a_rst_sync & ~b_ack1_q;

endmodule
