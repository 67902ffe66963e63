module lmx_xbar #(
  parameter int CANDIDATES = 4
) (
  input  logic [1023:0]                     lanes,
  input  logic [128*$clog2(CANDIDATES)-1:0] select,
  output logic [1023:0]                     slots
);

  localparam int SELECT_WIDTH = $clog2(CANDIDATES);
  localparam int STRIDE       = 128 / CANDIDATES;

  for (genvar s = 0; s < 128; s++) begin : g_slot
    logic [8*CANDIDATES-1:0] candidates;

    // candidate c: partition offset c mod 4, lane offset (c div 4) * STRIDE
    for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
      localparam int PARTITION = (s / 32 + c % 4) % 4;
      localparam int LANE      = (s % 32 + (c / 4) * STRIDE) % 32;

      assign candidates[8*c +: 8] = lanes[8*(32*PARTITION + LANE) +: 8];
    end

    lmx_xbar_slot #(.CANDIDATES(CANDIDATES)) u_slot (
      .candidates (candidates),
      .select     (select[SELECT_WIDTH*s +: SELECT_WIDTH]),
      .slot       (slots[8*s +: 8])
    );
  end

endmodule
