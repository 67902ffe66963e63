module lmx_event_toggle #(
  parameter int HOLD = 14
) (
  input  logic clk,
  input  logic rst,
  input  logic event_in,
  output logic toggle
);

  localparam int COUNT_WIDTH = $clog2(HOLD + 1);

  logic [COUNT_WIDTH-1:0] hold_q;
  logic                   pending_q;
  logic                   toggle_q;
  logic                   idle;
  logic                   flip;

  assign idle = (hold_q == '0);
  assign flip = idle & (event_in | pending_q);

  // a new event in the cycle that serves the pending one stays pending
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q    <= '0;
      pending_q <= 1'b0;
      toggle_q  <= 1'b0;
    end else begin
      if (flip) begin
        hold_q    <= COUNT_WIDTH'(HOLD - 1);
        pending_q <= pending_q & event_in;
        toggle_q  <= ~toggle_q;
      end else begin
        if (!idle) begin
          hold_q <= hold_q - 1'b1;
        end
        pending_q <= pending_q | event_in;
      end
    end
  end

  assign toggle = toggle_q;

endmodule
