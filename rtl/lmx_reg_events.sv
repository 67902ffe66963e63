module lmx_reg_events (
  input  logic       clk,
  input  logic       rst,
  input  logic [8:0] toggle,
  input  logic [8:0] in_reset,
  input  logic [8:0] clear,
  output logic [8:0] flags
);

  logic [8:0] toggle_sync;
  logic [8:0] toggle_delay_q;
  logic [8:0] toggle_last_q;
  logic [8:0] event_seen;
  logic [8:0] flags_q;

  lmx_sync #(.WIDTH(9)) u_toggle_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // toggles take one stage more than the in-reset levels, so the flip that a
  // domain reset causes is seen only after that domain's in-reset level
  always_ff @(posedge clk) begin
    toggle_delay_q <= toggle_sync;
    toggle_last_q  <= toggle_delay_q;
  end

  assign event_seen = (toggle_delay_q ^ toggle_last_q) & ~in_reset;

  // an event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      flags_q <= '0;
    end else begin
      flags_q <= (flags_q & ~clear) | event_seen;
    end
  end

  assign flags = flags_q;

endmodule
