module lmx_ebuf_read (
  input  logic        clk,
  input  logic        clear,
  input  logic        run,
  input  logic [6:0]  write_pointer_gray,
  input  logic [5:0]  start_level,
  output logic [6:0]  read_pointer_gray,
  output logic        sram_read_enable,
  output logic [47:0] sram_read_address,
  output logic        read_valid,
  output logic        underrun
);

  logic [6:0] write_sync;
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_q;
  logic [6:0] read_pointer_q;
  logic [6:0] read_gray_q;
  logic [5:0] wait_count_q;
  logic       started_q;
  logic       filled;
  logic       empty;
  logic       reached;
  logic       waited;
  logic       read;
  logic       enable_q;
  logic       valid_q;

  lmx_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk (clk),
    .d   (write_pointer_gray),
    .q   (write_sync)
  );

  // write pointer to binary
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_pointer[i] = ^(write_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    write_pointer_q <= write_pointer;
  end

  // start: the read pointer is still 0, so the write pointer is the fill
  assign filled  = (write_pointer_q != '0);
  assign reached = (write_pointer_q >= {1'b0, start_level});
  assign waited  = filled & (wait_count_q == 6'd63);

  always_ff @(posedge clk) begin
    if (~run | started_q | ~filled) begin
      wait_count_q <= '0;
    end else begin
      wait_count_q <= wait_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~run) begin
      started_q <= 1'b0;
    end else if (reached | waited) begin
      started_q <= 1'b1;
    end
  end

  // read whenever a word is there
  // clear rises with the reset before run falls, and a read in that cycle would fetch a stale word
  assign empty    = (write_pointer_q == read_pointer_q);
  assign read     = run & ~clear & started_q & ~empty;
  assign underrun = run & ~clear & started_q & empty;

  // read pointer, published in gray code the cycle after it moves
  always_ff @(posedge clk) begin
    if (clear) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
    end else begin
      read_pointer_q <= read_pointer_q + {6'd0, read};
      read_gray_q    <= read_pointer_q ^ (read_pointer_q >> 1);
    end
  end

  assign read_pointer_gray = read_gray_q;

  // sram read enable, and read data valid in the cycle after
  always_ff @(posedge clk) begin
    enable_q <= read;
    valid_q  <= enable_q;
  end

  assign sram_read_enable = enable_q;
  assign read_valid       = valid_q;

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

    assign sram_read_address[6*j +: 6] = address_q;
  end

endmodule
