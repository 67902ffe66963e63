module lmx_regfile #(
  parameter int CANDIDATES = 4
) (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [2:0]       ahb_hburst,
  input  logic [3:0]       ahb_hprot,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hresp,
  output logic [4*86-1:0]  rx_cfg_data,
  output logic [3:0]       rx_cfg_req,
  input  logic [3:0]       rx_cfg_ack,
  output logic [5:0]       prbs_lane,
  output logic             prbs_clear,
  output logic [3:0]       prbs_req,
  input  logic [3:0]       prbs_ack,
  input  logic [4*16-1:0]  prbs_count,
  output logic [63:0]      tx_idle_word,
  output logic [5:0]       tx_start_level,
  output logic             tx_cfg_req,
  input  logic             tx_cfg_ack,
  output logic             map_write,
  output logic [3:0]       map_write_lane,
  output logic [31:0]      map_write_data,
  input  logic [128*4-1:0] map_shadow,
  output logic             map_req,
  input  logic             map_ack,
  input  logic [3:0]       rx_ovf_toggle,
  input  logic             misalign_toggle,
  input  logic             tx_overflow_toggle,
  input  logic             marker_drop_toggle,
  input  logic             tx_underrun_toggle,
  input  logic             lock_lost_toggle,
  input  logic             bond_locked,
  input  logic [3:0]       fclk_in_reset,
  input  logic             core_in_reset,
  input  logic             tx_in_reset
);

  localparam int          SELECT_WIDTH = $clog2(CANDIDATES);
  localparam logic [31:0] ID_VALUE     = 32'h4C4D_5801;
  localparam logic [31:0] MAP_MASK     = {8{4'((1 << SELECT_WIDTH) - 1)}};

  // destinations, in the bit order of UPDATE
  localparam int TX  = 4;
  localparam int MAP = 5;

  // register targets
  localparam int REG_ID          = 0;
  localparam int REG_UPDATE      = 1;
  localparam int REG_STATUS      = 2;
  localparam int REG_ERROR       = 3;
  localparam int REG_IDLE_LO     = 4;
  localparam int REG_IDLE_HI     = 5;
  localparam int REG_START_LEVEL = 6;
  localparam int REG_PRBS_CTRL   = 7;
  localparam int REG_PRBS_COUNT  = 8;
  localparam int REG_RX          = 9;
  localparam int REG_MAP         = 10;
  localparam int REGS            = 11;

  logic                  rst;
  logic [5:0]            ack_sync;
  logic [5:0]            in_reset_sync;
  logic [3:0]            prbs_ack_sync;
  logic                  locked_sync;
  logic                  access;
  logic                  word_access;
  logic [9:0]            word;
  logic [REGS-1:0]       target;
  logic                  read_only;
  logic                  blocked;
  logic                  refused;
  logic                  read_access;
  logic                  write_access;
  logic [REGS-1:0]       read_target_q;
  logic [REGS-1:0]       write_target_q;
  logic [4:0]            address_q;
  logic                  error_first_q;
  logic                  error_second_q;
  logic [5:0]            update_block_q;
  logic [3:0]            go_block_q;
  logic                  update_error;
  logic [3:0]            go_part;
  logic                  go_error;
  logic                  data_error;
  logic                  update_fire;
  logic [5:0]            update_start;
  logic [5:0]            request_q;
  logic [5:0]            applied_q;
  logic [5:0]            pending;
  logic                  map_blocked;
  logic [3:0][85:0]      rx_program_q;
  logic [3:0][85:0]      rx_stage_q;
  logic [31:0]           idle_lo_q;
  logic [31:0]           idle_hi_q;
  logic [5:0]            start_level_q;
  logic [63:0]           idle_stage_q;
  logic [5:0]            start_stage_q;
  logic [5:0]            prbs_lane_q;
  logic [1:0]            prbs_part_q;
  logic                  prbs_clear_q;
  logic [3:0]            prbs_request_q;
  logic                  prbs_done_q;
  logic [15:0]           prbs_count_q;
  logic                  prbs_busy;
  logic                  prbs_write;
  logic                  go_start;
  logic                  prbs_blocked;
  logic [3:0]            prbs_capture;
  logic [15:0]           prbs_captured;
  logic [8:0]            error_clear;
  logic [8:0]            error_flags;
  logic [31:0]           status;
  logic [31:0]           prbs_ctrl;
  logic [16*32-1:0]      rx_view;
  logic [31:0]           map_view;
  logic [31:0]           read_data;

  // hresetn is used directly as the synchronous reset, because AHB already
  // releases it on an hclk edge. A release synchronizer would lose the first transfer.
  assign rst = ~hresetn;

  // levels from other domains
  lmx_sync #(.WIDTH(6)) u_ack_sync (
    .clk (hclk),
    .d   ({map_ack, tx_cfg_ack, rx_cfg_ack}),
    .q   (ack_sync)
  );

  lmx_sync #(.WIDTH(6)) u_in_reset_sync (
    .clk (hclk),
    .d   ({core_in_reset, tx_in_reset, fclk_in_reset}),
    .q   (in_reset_sync)
  );

  lmx_sync #(.WIDTH(4)) u_prbs_ack_sync (
    .clk (hclk),
    .d   (prbs_ack),
    .q   (prbs_ack_sync)
  );

  lmx_sync #(.WIDTH(1)) u_locked_sync (
    .clk (hclk),
    .d   (bond_locked),
    .q   (locked_sync)
  );

  // address phase decode
  assign access      = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word        = ahb_haddr[11:2];
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

  assign target[REG_ID]          = (word == 10'h000);
  assign target[REG_UPDATE]      = (word == 10'h001);
  assign target[REG_STATUS]      = (word == 10'h002);
  assign target[REG_ERROR]       = (word == 10'h003);
  assign target[REG_IDLE_LO]     = (word == 10'h004);
  assign target[REG_IDLE_HI]     = (word == 10'h005);
  assign target[REG_START_LEVEL] = (word == 10'h006);
  assign target[REG_PRBS_CTRL]   = (word == 10'h008);
  assign target[REG_PRBS_COUNT]  = (word == 10'h009);
  assign target[REG_RX]          = (word[9:5] == 5'b00010) & ~word[2];
  assign target[REG_MAP]         = (word[9:4] == 6'b010000);

  assign read_only    = target[REG_ID] | target[REG_STATUS] | target[REG_PRBS_COUNT];
  assign blocked      = (target[REG_MAP] & map_blocked) | (target[REG_PRBS_CTRL] & prbs_blocked);
  assign refused      = ~word_access | ~(|target) | (ahb_hwrite & (read_only | blocked));
  assign read_access  = access & ~ahb_hwrite & ~refused;
  assign write_access = access & ahb_hwrite & ~refused;

  // data phase state
  // the pending and busy terms include the transfer now in its data phase,
  // so a back-to-back access sees the request that this one raises
  always_ff @(posedge hclk) begin
    if (rst) begin
      read_target_q  <= '0;
      write_target_q <= '0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
      update_block_q <= '0;
      go_block_q     <= '0;
    end else begin
      read_target_q  <= {REGS{read_access}} & target;
      write_target_q <= {REGS{write_access}} & target;
      error_first_q  <= access & refused;
      error_second_q <= error_first_q | data_error;
      update_block_q <= {6{write_access & target[REG_UPDATE]}} & (pending | in_reset_sync | update_start);
      go_block_q     <= {4{write_access & target[REG_PRBS_CTRL]}} & in_reset_sync[3:0];
    end
  end

  always_ff @(posedge hclk) begin
    address_q <= word[4:0];
  end

  // response
  // UPDATE and GO are refused by their write data, so that part of the error
  // runs from ahb_hwdata to hresp and hreadyout within the data phase
  for (genvar m = 0; m < 4; m++) begin : g_go_part
    assign go_part[m] = (ahb_hwdata[9:8] == 2'(m));
  end

  assign update_error = |(ahb_hwdata[5:0] & update_block_q);
  assign go_error     = ahb_hwdata[16] & |(go_part & go_block_q);
  assign data_error   = update_error | go_error;

  assign ahb_hreadyout = ~(error_first_q | data_error);
  assign ahb_hresp     = error_first_q | error_second_q | data_error;

  // configuration transfers
  assign update_fire  = write_target_q[REG_UPDATE] & ~update_error;
  assign update_start = {6{update_fire}} & ahb_hwdata[5:0];
  // an acknowledge from a domain seen in reset is ignored: its flop keeps its
  // last or power-up value while that domain's clock is stopped
  assign pending      = request_q | (ack_sync & ~in_reset_sync);
  assign map_blocked  = pending[MAP] | update_start[MAP];

  // a domain seen in reset drops its request and clears applied
  always_ff @(posedge hclk) begin
    if (rst) begin
      request_q <= '0;
      applied_q <= '0;
    end else begin
      request_q <= ~in_reset_sync & (update_start | (request_q & ~ack_sync));
      applied_q <= ~in_reset_sync & ~update_start & (applied_q | (request_q & ack_sync));
    end
  end

  // programmed registers
  always_ff @(posedge hclk) begin
    if (rst) begin
      idle_lo_q     <= '0;
      idle_hi_q     <= '0;
      start_level_q <= 6'd16;
    end else begin
      if (write_target_q[REG_IDLE_LO]) begin
        idle_lo_q <= ahb_hwdata;
      end
      if (write_target_q[REG_IDLE_HI]) begin
        idle_hi_q <= ahb_hwdata;
      end
      if (write_target_q[REG_START_LEVEL]) begin
        start_level_q <= ahb_hwdata[5:0];
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_rx
    logic [3:0] write_rx;

    for (genvar r = 0; r < 4; r++) begin : g_write
      assign write_rx[r] = write_target_q[REG_RX] & (address_q[4:3] == 2'(m)) & (address_q[1:0] == 2'(r));
    end

    always_ff @(posedge hclk) begin
      if (rst) begin
        rx_program_q[m] <= '0;
      end else begin
        if (write_rx[0]) begin
          rx_program_q[m][3:0]   <= ahb_hwdata[3:0];
          rx_program_q[m][4]     <= ahb_hwdata[8];
          rx_program_q[m][9:5]   <= ahb_hwdata[13:9];
          rx_program_q[m][10]    <= ahb_hwdata[16];
          rx_program_q[m][15:11] <= ahb_hwdata[21:17];
        end
        if (write_rx[1]) begin
          rx_program_q[m][47:16] <= ahb_hwdata;
        end
        if (write_rx[2]) begin
          rx_program_q[m][79:48] <= ahb_hwdata;
        end
        if (write_rx[3]) begin
          rx_program_q[m][85:80] <= ahb_hwdata[5:0];
        end
      end
    end

    // register views
    assign rx_view[128*m +: 32]      = {10'b0, rx_program_q[m][15:11], rx_program_q[m][10], 2'b0,
                                       rx_program_q[m][9:5], rx_program_q[m][4], 4'b0, rx_program_q[m][3:0]};
    assign rx_view[128*m + 32 +: 32] = rx_program_q[m][47:16];
    assign rx_view[128*m + 64 +: 32] = rx_program_q[m][79:48];
    assign rx_view[128*m + 96 +: 32] = {26'b0, rx_program_q[m][85:80]};
  end

  // staging, unchanged while a transfer is pending
  always_ff @(posedge hclk) begin
    for (int m = 0; m < 4; m++) begin
      if (update_start[m]) begin
        rx_stage_q[m] <= rx_program_q[m];
      end
    end
    if (update_start[TX]) begin
      idle_stage_q  <= {idle_hi_q, idle_lo_q};
      start_stage_q <= start_level_q;
    end
  end

  // prbs snapshot
  assign prbs_busy    = |(prbs_request_q | (prbs_ack_sync & ~in_reset_sync[3:0]));
  assign prbs_write   = write_target_q[REG_PRBS_CTRL] & ~go_error;
  assign go_start     = prbs_write & ahb_hwdata[16];
  assign prbs_blocked = prbs_busy | go_start;
  assign prbs_capture = prbs_request_q & prbs_ack_sync;

  always_comb begin
    prbs_captured = '0;
    for (int m = 0; m < 4; m++) begin
      prbs_captured = prbs_captured | (prbs_count[16*m +: 16] & {16{prbs_capture[m]}});
    end
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      prbs_lane_q    <= '0;
      prbs_part_q    <= '0;
      prbs_clear_q   <= 1'b0;
      prbs_request_q <= '0;
      prbs_done_q    <= 1'b0;
      prbs_count_q   <= '0;
    end else begin
      if (prbs_write) begin
        prbs_lane_q  <= ahb_hwdata[5:0];
        prbs_part_q  <= ahb_hwdata[9:8];
        prbs_clear_q <= ahb_hwdata[12];
      end
      prbs_request_q <= ~in_reset_sync[3:0] & (({4{go_start}} & go_part) | (prbs_request_q & ~prbs_ack_sync));
      prbs_done_q    <= ~go_start & (prbs_done_q | (|prbs_capture));
      if (|prbs_capture) begin
        prbs_count_q <= prbs_captured;
      end
    end
  end

  // error flags
  assign error_clear = {9{write_target_q[REG_ERROR]}} & ahb_hwdata[8:0];

  lmx_reg_events u_events (
    .clk      (hclk),
    .rst      (rst),
    .toggle   ({lock_lost_toggle, tx_underrun_toggle, marker_drop_toggle, tx_overflow_toggle, misalign_toggle, rx_ovf_toggle}),
    .in_reset ({in_reset_sync[MAP], in_reset_sync[TX], {3{in_reset_sync[MAP]}}, in_reset_sync[3:0]}),
    .clear    (error_clear),
    .flags    (error_flags)
  );

  // read data
  // DONE shows only once the handshake has finished, so a GO right after it is taken
  assign status    = {6'b0, in_reset_sync[TX], in_reset_sync[MAP], in_reset_sync[3:0], 3'b0, locked_sync,
                      2'b0, pending, 2'b0, applied_q};
  assign prbs_ctrl = {14'b0, prbs_done_q & ~prbs_busy, prbs_busy, 3'b0, prbs_clear_q, 2'b0, prbs_part_q,
                      2'b0, prbs_lane_q};
  assign map_view  = map_shadow[32*address_q[3:0] +: 32] & MAP_MASK;

  assign read_data = ({32{read_target_q[REG_ID]}} & ID_VALUE)
                   | ({32{read_target_q[REG_STATUS]}} & status)
                   | ({32{read_target_q[REG_ERROR]}} & {23'b0, error_flags})
                   | ({32{read_target_q[REG_IDLE_LO]}} & idle_lo_q)
                   | ({32{read_target_q[REG_IDLE_HI]}} & idle_hi_q)
                   | ({32{read_target_q[REG_START_LEVEL]}} & {26'b0, start_level_q})
                   | ({32{read_target_q[REG_PRBS_CTRL]}} & prbs_ctrl)
                   | ({32{read_target_q[REG_PRBS_COUNT]}} & {16'b0, prbs_count_q})
                   | ({32{read_target_q[REG_RX]}} & rx_view[32*{address_q[4:3], address_q[1:0]} +: 32])
                   | ({32{read_target_q[REG_MAP]}} & map_view);

  assign ahb_hrdata = read_data;

  // outputs
  assign rx_cfg_data    = rx_stage_q;
  assign rx_cfg_req     = request_q[3:0];
  assign tx_idle_word   = idle_stage_q;
  assign tx_start_level = start_stage_q;
  assign tx_cfg_req     = request_q[TX];
  assign map_req        = request_q[MAP];
  assign map_write      = write_target_q[REG_MAP];
  assign map_write_lane = address_q[3:0];
  assign map_write_data = ahb_hwdata;
  assign prbs_lane      = prbs_lane_q;
  assign prbs_clear     = prbs_clear_q;
  assign prbs_req       = prbs_request_q;

endmodule
