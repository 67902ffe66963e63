module lmx_rx_fifo (
  input  logic         fclk,
  input  logic         fclk_rst,
  input  logic [255:0] write_data,
  input  logic         write_marker,
  input  logic         write_valid,
  output logic         ovf_toggle,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         pop,
  output logic [255:0] out_data,
  output logic         out_marker,
  output logic [4:0]   out_level,
  output logic         out_resync
);

  logic         write_clear;
  logic         write_run;
  logic         read_clear;
  logic         read_run;

  logic [4:0]   write_bin_q;
  logic [4:0]   write_gray_q;
  logic [15:0]  write_slot_q;
  logic [4:0]   write_count;
  logic [4:0]   write_gray_next;
  logic [4:0]   read_gray_sync;
  logic [4:0]   full_mark;
  logic         full_q;
  logic         write;
  logic         overflow;

  logic [255:0] entry_data_q [16];
  logic [15:0]  entry_marker_q;

  logic [4:0]   write_gray_sync;
  logic [4:0]   written;
  logic [4:0]   written_q;
  logic [4:0]   read_bin_q;
  logic [4:0]   read_next_q;
  logic [4:0]   read_after_q;
  logic [4:0]   read_gray_q;
  logic [15:0]  read_slot_q;
  logic [15:0]  next_slot;
  logic         head_ready_q;
  logic         next_ready_q;
  logic         level_nonzero_q;
  logic         pop_taken;
  logic [255:0] head_data;
  logic [255:0] next_data;
  logic         head_marker;
  logic         next_marker;
  logic [255:0] head_hold;
  logic [255:0] next_hold;
  logic         head_marker_hold;
  logic         next_marker_hold;
  logic [255:0] out_data_q;
  logic         out_marker_q;
  logic [4:0]   out_level_q;
  logic         overflow_sync;
  logic         overflow_last_q;
  logic         out_resync_q;

  lmx_fifo_clear u_clear (
    .a_clk   (fclk),
    .a_rst   (fclk_rst),
    .b_clk   (core_clk),
    .b_rst   (core_rst),
    .a_clear (write_clear),
    .a_run   (write_run),
    .b_clear (read_clear),
    .b_run   (read_run)
  );

  // write side
  lmx_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk (fclk),
    .d   (read_gray_q),
    .q   (read_gray_sync)
  );

  assign write           = write_valid & write_run & ~write_clear & ~full_q;
  assign overflow        = write_valid & write_run & full_q;
  assign write_count     = write_bin_q + 5'd1;
  assign write_gray_next = write_count ^ (write_count >> 1);
  assign full_mark       = {~read_gray_sync[4:3], read_gray_sync[2:0]};

  // full is registered, which keeps the compare off the entry enables and
  // sees the read pointer one cycle later, so that its jump to 0 on a core
  // reset arrives after the clear request has stopped the write side
  always_ff @(posedge fclk) begin
    if (write_clear) begin
      full_q <= (full_mark == 5'd0);
    end else if (write) begin
      full_q <= (write_gray_next == full_mark);
    end else begin
      full_q <= (write_gray_q == full_mark);
    end
  end

  always_ff @(posedge fclk) begin
    if (write_clear) begin
      write_bin_q  <= '0;
      write_gray_q <= '0;
      write_slot_q <= 16'd1;
    end else if (write) begin
      write_bin_q  <= write_count;
      write_gray_q <= write_gray_next;
      write_slot_q <= {write_slot_q[14:0], write_slot_q[15]};
    end
  end

  lmx_event_toggle #(.HOLD(14)) u_overflow_toggle (
    .clk      (fclk),
    .rst      (fclk_rst),
    .event_in (overflow),
    .toggle   (ovf_toggle)
  );

  // entries, one write enable each
  for (genvar k = 0; k < 16; k++) begin : g_entry
    always_ff @(posedge fclk) begin
      if (write & write_slot_q[k]) begin
        entry_data_q[k]   <= write_data;
        entry_marker_q[k] <= write_marker;
      end
    end
  end

  // read side pointers
  lmx_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  assign written[4] = write_gray_sync[4];

  for (genvar i = 0; i < 4; i++) begin : g_gray
    assign written[i] = written[i+1] ^ write_gray_sync[i];
  end

  always_ff @(posedge core_clk) begin
    written_q <= written;
  end

  assign pop_taken = pop & level_nonzero_q;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_bin_q   <= '0;
      read_next_q  <= 5'd1;
      read_after_q <= 5'd2;
      read_gray_q  <= '0;
      read_slot_q  <= 16'd1;
    end else if (pop_taken) begin
      read_bin_q   <= read_next_q;
      read_next_q  <= read_after_q;
      read_after_q <= read_after_q + 5'd1;
      read_gray_q  <= read_next_q ^ (read_next_q >> 1);
      read_slot_q  <= next_slot;
    end
  end

  // entries at the head and the one after it that the synchronized write
  // pointer covers, registered so that pop only selects between flops
  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      head_ready_q <= (written != 5'd0);
      next_ready_q <= (written != 5'd0) & (written != 5'd1);
    end else if (pop_taken) begin
      head_ready_q <= (written != read_next_q);
      next_ready_q <= (written != read_next_q) & (written != read_after_q);
    end else begin
      head_ready_q <= (written != read_bin_q);
      next_ready_q <= (written != read_bin_q) & (written != read_next_q);
    end
  end

  // entry reads at the head pointer and the one after it
  assign next_slot = {read_slot_q[14:0], read_slot_q[15]};

  always_comb begin
    head_data   = '0;
    next_data   = '0;
    head_marker = 1'b0;
    next_marker = 1'b0;
    for (int k = 0; k < 16; k++) begin
      head_data   = head_data | (entry_data_q[k] & {256{read_slot_q[k]}});
      next_data   = next_data | (entry_data_q[k] & {256{next_slot[k]}});
      head_marker = head_marker | (entry_marker_q[k] & read_slot_q[k]);
      next_marker = next_marker | (entry_marker_q[k] & next_slot[k]);
    end
  end

  // head registers load only entries that the synchronized write pointer
  // covers, and pop, which arrives late, makes the final select
  assign head_hold        = head_ready_q ? head_data : out_data_q;
  assign next_hold        = next_ready_q ? next_data : out_data_q;
  assign head_marker_hold = head_ready_q ? head_marker : out_marker_q;
  assign next_marker_hold = next_ready_q ? next_marker : out_marker_q;

  always_ff @(posedge core_clk) begin
    out_data_q <= pop_taken ? next_hold : head_hold;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_marker_q <= 1'b0;
    end else begin
      out_marker_q <= pop_taken ? next_marker_hold : head_marker_hold;
    end
  end

  // level already net of this cycle's pop
  always_ff @(posedge core_clk) begin
    if (core_rst | ~read_run) begin
      out_level_q     <= '0;
      level_nonzero_q <= 1'b0;
    end else if (pop_taken) begin
      out_level_q     <= written_q - read_next_q;
      level_nonzero_q <= next_ready_q;
    end else begin
      out_level_q     <= written_q - read_bin_q;
      level_nonzero_q <= head_ready_q;
    end
  end

  // resync while clearing or after an overflow
  lmx_sync #(.WIDTH(1)) u_overflow_sync (
    .clk (core_clk),
    .d   (ovf_toggle),
    .q   (overflow_sync)
  );

  always_ff @(posedge core_clk) begin
    overflow_last_q <= overflow_sync;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_resync_q <= 1'b1;
    end else begin
      out_resync_q <= ~read_run | (overflow_sync ^ overflow_last_q);
    end
  end

  assign out_data   = out_data_q;
  assign out_marker = out_marker_q;
  assign out_level  = out_level_q;
  assign out_resync = out_resync_q;

endmodule
