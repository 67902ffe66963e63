module lmx_ebuf_write (
  input  logic          clk,
  input  logic          clear,
  input  logic          run,
  input  logic          write,
  input  logic [1023:0] write_data,
  input  logic [6:0]    read_pointer_gray,
  output logic          room,
  output logic [6:0]    write_pointer_gray,
  output logic          sram_write_enable,
  output logic [47:0]   sram_write_address,
  output logic [1023:0] sram_write_data
);

  logic [6:0]    read_sync;
  logic [6:0]    read_pointer_q;
  logic [6:0]    read_pointer;
  logic [6:0]    write_pointer_q;
  logic [6:0]    written_q;
  logic [6:0]    write_gray_q;
  logic          full;
  logic          enable_q;
  logic [1023:0] data_q;

  lmx_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clk (clk),
    .d   (read_pointer_gray),
    .q   (read_sync)
  );

  // read pointer to binary
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_pointer[i] = ^(read_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    read_pointer_q <= read_pointer;
  end

  // room, counting the words still in the write pipeline
  assign full = (write_pointer_q[5:0] == read_pointer_q[5:0]) & (write_pointer_q[6] != read_pointer_q[6]);
  assign room = run & ~clear & ~full;

  // write pointer, published in gray code the cycle after the sram write
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer_q <= '0;
      written_q       <= '0;
      write_gray_q    <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + {6'd0, write};
      written_q       <= write_pointer_q;
      write_gray_q    <= written_q ^ (written_q >> 1);
    end
  end

  assign write_pointer_gray = write_gray_q;

  // write registers, the end of the crossbar path
  always_ff @(posedge clk) begin
    enable_q <= write;
    data_q   <= write_data;
  end

  assign sram_write_enable = enable_q;
  assign sram_write_data   = data_q;

  // address counter of each sram pair, placed at the pair
  for (genvar j = 0; j < 8; j++) begin : g_pair
    logic [5:0] address_q;

    always_ff @(posedge clk) begin
      if (clear) begin
        address_q <= '0;
      end else begin
        address_q <= address_q + {5'd0, enable_q};
      end
    end

    assign sram_write_address[6*j +: 6] = address_q;
  end

endmodule
