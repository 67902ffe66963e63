module lmx_map_active #(
  parameter int CANDIDATES = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              in_reset,
  input  logic                              map_req,
  input  logic [128*4-1:0]                  map_shadow,
  input  logic                              common_marker,
  output logic                              map_ack,
  output logic [128*$clog2(CANDIDATES)-1:0] select
);

  localparam int SELECT_WIDTH = $clog2(CANDIDATES);

  logic                        req_sync;
  logic                        req_last_q;
  logic                        pending_q;
  logic                        ack_q;
  logic                        swap;
  logic [128*SELECT_WIDTH-1:0] shadow_select;
  logic [128*SELECT_WIDTH-1:0] select_q;

  lmx_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (map_req),
    .q   (req_sync)
  );

  // swap request, taken at a common marker
  // req_last_q is set until the in-reset level falls, so a request still high then waits until it has been seen low
  assign swap = pending_q & common_marker;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      req_last_q <= 1'b1;
      pending_q  <= 1'b0;
      ack_q      <= 1'b0;
    end else begin
      req_last_q <= req_sync;
      pending_q  <= req_sync & ~swap & (pending_q | ~req_last_q);
      ack_q      <= req_sync & (ack_q | swap);
    end
  end

  // active map
  always_comb begin
    for (int s = 0; s < 128; s++) begin
      shadow_select[SELECT_WIDTH*s +: SELECT_WIDTH] = map_shadow[4*s +: SELECT_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= '0;
    end else if (swap) begin
      select_q <= shadow_select;
    end
  end

  assign map_ack = ack_q;
  assign select  = select_q;

endmodule
