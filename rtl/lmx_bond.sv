module lmx_bond (
  input  logic        clk,
  input  logic        rst,
  input  logic [19:0] level,
  input  logic [3:0]  marker,
  input  logic [3:0]  resync,
  input  logic        room,
  output logic [3:0]  pop,
  output logic        write,
  output logic        common_marker,
  output logic        locked,
  output logic        misalign,
  output logic        lock_lost,
  output logic        marker_drop,
  output logic        tx_overflow
);

  logic [3:0] head;
  logic [3:0] marker_head;
  logic [3:0] data_head;
  logic       any_resync;
  logic       any_marker;
  logic       all_heads;
  logic       all_markers;
  logic       all_data;
  logic       mixed;
  logic       data_word;
  logic       locked_q;
  logic       locked_last_q;
  logic [2:0] window_count_q;
  logic       window_end_q;

  // heads of the four partitions
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      head[m] = |level[5*m +: 5];
    end
  end

  assign marker_head   = head & marker;
  assign data_head     = head & ~marker;
  assign any_resync    = |resync;
  assign any_marker    = |marker_head;
  assign all_heads     = &head;
  assign all_markers   = &marker_head;
  assign all_data      = &data_head;
  assign mixed         = all_heads & ~all_markers & ~all_data;
  assign common_marker = all_markers & ~any_resync;
  assign data_word     = locked_q & all_data & ~any_resync;

  // pop travels back to the partitions, so it depends on their output flops and bond state only
  always_comb begin
    if (locked_q) begin
      pop = {4{~any_resync & (all_markers | all_data)}};
    end else begin
      pop = data_head | (marker_head & {4{common_marker | window_end_q}});
    end
  end

  // aligning and locked
  always_ff @(posedge clk) begin
    if (rst) begin
      locked_q <= 1'b0;
    end else if (locked_q) begin
      locked_q <= ~any_resync & ~mixed;
    end else begin
      locked_q <= common_marker;
    end
  end

  // leaving the locked state, a cycle late; the event toggle ignores it in reset
  always_ff @(posedge clk) begin
    locked_last_q <= locked_q;
  end

  // marker window, opened by the first held marker
  always_ff @(posedge clk) begin
    if (rst | locked_q | common_marker | window_end_q) begin
      window_count_q <= '0;
      window_end_q   <= 1'b0;
    end else begin
      if ((window_count_q != '0) | any_marker) begin
        window_count_q <= window_count_q + 1'b1;
      end
      window_end_q <= (window_count_q == 3'd6);
    end
  end

  // words and events
  assign write       = data_word & room;
  assign tx_overflow = data_word & ~room;
  assign misalign    = locked_q & mixed & ~any_resync;
  assign lock_lost   = locked_last_q & ~locked_q;
  assign marker_drop = ~locked_q & window_end_q & ~common_marker & any_marker;
  assign locked      = locked_q;

endmodule
