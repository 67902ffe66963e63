module lmx_in_reset #(
  parameter int HOLD = 24
) (
  input  logic clk,
  input  logic rst,
  output logic in_reset
);

  localparam int COUNT_WIDTH = $clog2(HOLD + 1);

  logic [COUNT_WIDTH-1:0] count_q;
  logic                   busy_q;

  // busy_q equals (count_q != 0) but comes straight from a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= COUNT_WIDTH'(HOLD);
      busy_q  <= 1'b1;
    end else if (busy_q) begin
      count_q <= count_q - 1'b1;
      busy_q  <= (count_q > COUNT_WIDTH'(1));
    end
  end

  // the level crosses to hclk, so it is built from flop outputs only
  assign in_reset = rst | busy_q;

endmodule
