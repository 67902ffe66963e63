module lmx_xbar_slot #(
  parameter int CANDIDATES = 4
) (
  input  logic [8*CANDIDATES-1:0]       candidates,
  input  logic [$clog2(CANDIDATES)-1:0] select,
  output logic [7:0]                    slot
);

  localparam int SELECT_WIDTH = $clog2(CANDIDATES);

  logic [7:0] choice [2**SELECT_WIDTH];

  // selects beyond the last candidate give a zero byte
  for (genvar c = 0; c < 2**SELECT_WIDTH; c++) begin : g_choice
    if (c < CANDIDATES) begin : g_candidate
      assign choice[c] = candidates[8*c +: 8];
    end else begin : g_unused
      assign choice[c] = 8'd0;
    end
  end

  assign slot = choice[select];

endmodule
