module lmx_map_shadow #(
  parameter int CANDIDATES = 4
) (
  input  logic             hclk,
  input  logic             map_write,
  input  logic [3:0]       map_write_lane,
  input  logic [31:0]      map_write_data,
  output logic [128*4-1:0] map_shadow
);

  localparam int SELECT_WIDTH = $clog2(CANDIDATES);

  logic [SELECT_WIDTH-1:0] select_q [128];

  for (genvar s = 0; s < 128; s++) begin : g_slot
    always_ff @(posedge hclk) begin
      if (map_write && map_write_lane == 4'(s / 8)) begin
        select_q[s] <= map_write_data[4*(s%8) +: SELECT_WIDTH];
      end
    end

    assign map_shadow[4*s +: 4] = 4'(select_q[s]);
  end

endmodule
