module lmx_top #(
  parameter int CANDIDATES = 4
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fclk0,
  input  logic          fclk1,
  input  logic          fclk2,
  input  logic          fclk3,
  input  logic          fclk0_rst_n,
  input  logic          fclk1_rst_n,
  input  logic          fclk2_rst_n,
  input  logic          fclk3_rst_n,
  input  logic          serdes_tx_clk,
  input  logic          serdes_tx_rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  input  logic [271:0]  ucie0_rx_data,
  input  logic          ucie0_rx_valid,
  input  logic [271:0]  ucie1_rx_data,
  input  logic          ucie1_rx_valid,
  input  logic [271:0]  ucie2_rx_data,
  input  logic          ucie2_rx_valid,
  input  logic [271:0]  ucie3_rx_data,
  input  logic          ucie3_rx_valid,

  output logic [1023:0] serdes_tx_data,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  input  logic [255:0]  pt_in_data,
  input  logic          pt_in_valid,
  output logic [255:0]  pt_out_data,
  output logic          pt_out_valid,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [43:0]   scan_in,
  output logic [43:0]   scan_out
);

  localparam int SELECT_WIDTH = $clog2(CANDIDATES);

  logic                        core_rst;
  logic                        tx_rst;
  logic                        core_in_reset;
  logic                        tx_in_reset;

  logic [1023:0]               part_data;
  logic [3:0]                  part_marker;
  logic [19:0]                 part_level;
  logic [3:0]                  part_resync;
  logic [3:0]                  pop;

  logic [4*86-1:0]             rx_cfg_data;
  logic [3:0]                  rx_cfg_req;
  logic [3:0]                  rx_cfg_ack;
  logic [5:0]                  prbs_lane;
  logic                        prbs_clear;
  logic [3:0]                  prbs_req;
  logic [3:0]                  prbs_ack;
  logic [4*16-1:0]             prbs_count;
  logic [3:0]                  rx_ovf_toggle;
  logic [3:0]                  fclk_in_reset;

  logic [63:0]                 staged_idle_word;
  logic [5:0]                  staged_start_level;
  logic                        tx_cfg_req;
  logic                        tx_cfg_ack;
  logic [63:0]                 idle_word;
  logic [5:0]                  start_level;

  logic                        map_write;
  logic [3:0]                  map_write_lane;
  logic [31:0]                 map_write_data;
  logic [128*4-1:0]            map_shadow;
  logic                        map_req;
  logic                        map_ack;
  logic [128*SELECT_WIDTH-1:0] map_select;

  logic                        room;
  logic                        write;
  logic                        common_marker;
  logic                        locked;
  logic                        misalign;
  logic                        marker_drop;
  logic                        tx_overflow;
  logic                        underrun;
  logic                        misalign_toggle;
  logic                        lock_lost;
  logic                        lock_lost_toggle;
  logic                        marker_drop_toggle;
  logic                        tx_overflow_toggle;
  logic                        tx_underrun_toggle;

  logic [1023:0]               slot_data;
  logic                        write_clear;
  logic                        write_run;
  logic                        read_clear;
  logic                        read_run;
  logic [6:0]                  write_pointer_gray;
  logic [6:0]                  read_pointer_gray;
  logic                        sram_write_enable;
  logic [47:0]                 sram_write_address;
  logic [1023:0]               sram_write_data;
  logic                        sram_read_enable;
  logic [47:0]                 sram_read_address;
  logic [1023:0]               sram_read_data;
  logic                        read_valid;

  // resets
  lmx_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  lmx_rst_sync u_tx_rst_sync (
    .clk       (serdes_tx_clk),
    .rst_n_in  (serdes_tx_rst_n),
    .test_mode (test_mode),
    .rst_out   (tx_rst)
  );

  lmx_in_reset u_core_in_reset (
    .clk      (core_clk),
    .rst      (core_rst),
    .in_reset (core_in_reset)
  );

  lmx_in_reset u_tx_in_reset (
    .clk      (serdes_tx_clk),
    .rst      (tx_rst),
    .in_reset (tx_in_reset)
  );

  // receive partitions
  lmx_rxpart u_rxpart0 (
    .fclk          (fclk0),
    .fclk_rst_n    (fclk0_rst_n),
    .rx_data       (ucie0_rx_data),
    .rx_valid      (ucie0_rx_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pop           (pop[0]),
    .out_data      (part_data[255:0]),
    .out_marker    (part_marker[0]),
    .out_level     (part_level[4:0]),
    .out_resync    (part_resync[0]),
    .cfg_data      (rx_cfg_data[85:0]),
    .cfg_req       (rx_cfg_req[0]),
    .cfg_ack       (rx_cfg_ack[0]),
    .prbs_lane     (prbs_lane),
    .prbs_clear    (prbs_clear),
    .prbs_req      (prbs_req[0]),
    .prbs_ack      (prbs_ack[0]),
    .prbs_count    (prbs_count[15:0]),
    .ovf_toggle    (rx_ovf_toggle[0]),
    .fclk_in_reset (fclk_in_reset[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8:0]),
    .scan_out      (scan_out[8:0])
  );

  lmx_rxpart u_rxpart1 (
    .fclk          (fclk1),
    .fclk_rst_n    (fclk1_rst_n),
    .rx_data       (ucie1_rx_data),
    .rx_valid      (ucie1_rx_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pop           (pop[1]),
    .out_data      (part_data[511:256]),
    .out_marker    (part_marker[1]),
    .out_level     (part_level[9:5]),
    .out_resync    (part_resync[1]),
    .cfg_data      (rx_cfg_data[171:86]),
    .cfg_req       (rx_cfg_req[1]),
    .cfg_ack       (rx_cfg_ack[1]),
    .prbs_lane     (prbs_lane),
    .prbs_clear    (prbs_clear),
    .prbs_req      (prbs_req[1]),
    .prbs_ack      (prbs_ack[1]),
    .prbs_count    (prbs_count[31:16]),
    .ovf_toggle    (rx_ovf_toggle[1]),
    .fclk_in_reset (fclk_in_reset[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[17:9]),
    .scan_out      (scan_out[17:9])
  );

  lmx_rxpart u_rxpart2 (
    .fclk          (fclk2),
    .fclk_rst_n    (fclk2_rst_n),
    .rx_data       (ucie2_rx_data),
    .rx_valid      (ucie2_rx_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pop           (pop[2]),
    .out_data      (part_data[767:512]),
    .out_marker    (part_marker[2]),
    .out_level     (part_level[14:10]),
    .out_resync    (part_resync[2]),
    .cfg_data      (rx_cfg_data[257:172]),
    .cfg_req       (rx_cfg_req[2]),
    .cfg_ack       (rx_cfg_ack[2]),
    .prbs_lane     (prbs_lane),
    .prbs_clear    (prbs_clear),
    .prbs_req      (prbs_req[2]),
    .prbs_ack      (prbs_ack[2]),
    .prbs_count    (prbs_count[47:32]),
    .ovf_toggle    (rx_ovf_toggle[2]),
    .fclk_in_reset (fclk_in_reset[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[26:18]),
    .scan_out      (scan_out[26:18])
  );

  lmx_rxpart u_rxpart3 (
    .fclk          (fclk3),
    .fclk_rst_n    (fclk3_rst_n),
    .rx_data       (ucie3_rx_data),
    .rx_valid      (ucie3_rx_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pop           (pop[3]),
    .out_data      (part_data[1023:768]),
    .out_marker    (part_marker[3]),
    .out_level     (part_level[19:15]),
    .out_resync    (part_resync[3]),
    .cfg_data      (rx_cfg_data[343:258]),
    .cfg_req       (rx_cfg_req[3]),
    .cfg_ack       (rx_cfg_ack[3]),
    .prbs_lane     (prbs_lane),
    .prbs_clear    (prbs_clear),
    .prbs_req      (prbs_req[3]),
    .prbs_ack      (prbs_ack[3]),
    .prbs_count    (prbs_count[63:48]),
    .ovf_toggle    (rx_ovf_toggle[3]),
    .fclk_in_reset (fclk_in_reset[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[35:27]),
    .scan_out      (scan_out[35:27])
  );

  // top chains, connected when the flow stitches them
  assign scan_out[43:36] = '0;

  // bond
  lmx_bond u_bond (
    .clk           (core_clk),
    .rst           (core_rst),
    .level         (part_level),
    .marker        (part_marker),
    .resync        (part_resync),
    .room          (room),
    .pop           (pop),
    .write         (write),
    .common_marker (common_marker),
    .locked        (locked),
    .misalign      (misalign),
    .lock_lost     (lock_lost),
    .marker_drop   (marker_drop),
    .tx_overflow   (tx_overflow)
  );

  // maps and crossbar
  lmx_map_shadow #(.CANDIDATES(CANDIDATES)) u_map_shadow (
    .hclk           (hclk),
    .map_write      (map_write),
    .map_write_lane (map_write_lane),
    .map_write_data (map_write_data),
    .map_shadow     (map_shadow)
  );

  lmx_map_active #(.CANDIDATES(CANDIDATES)) u_map_active (
    .clk           (core_clk),
    .rst           (core_rst),
    .in_reset      (core_in_reset),
    .map_req       (map_req),
    .map_shadow    (map_shadow),
    .common_marker (common_marker),
    .map_ack       (map_ack),
    .select        (map_select)
  );

  lmx_xbar #(.CANDIDATES(CANDIDATES)) u_xbar (
    .lanes  (part_data),
    .select (map_select),
    .slots  (slot_data)
  );

  // elastic buffers
  lmx_fifo_clear u_ebuf_clear (
    .a_clk   (core_clk),
    .a_rst   (core_rst),
    .b_clk   (serdes_tx_clk),
    .b_rst   (tx_rst),
    .a_clear (write_clear),
    .a_run   (write_run),
    .b_clear (read_clear),
    .b_run   (read_run)
  );

  lmx_ebuf_write u_ebuf_write (
    .clk                (core_clk),
    .clear              (write_clear),
    .run                (write_run),
    .write              (write),
    .write_data         (slot_data),
    .read_pointer_gray  (read_pointer_gray),
    .room               (room),
    .write_pointer_gray (write_pointer_gray),
    .sram_write_enable  (sram_write_enable),
    .sram_write_address (sram_write_address),
    .sram_write_data    (sram_write_data)
  );

  for (genvar n = 0; n < 16; n++) begin : g_lane
    lmx_ebuf_ram u_ebuf_ram (
      .write_clk     (core_clk),
      .write_enable  (sram_write_enable),
      .write_address (sram_write_address[6*(n/2) +: 6]),
      .write_data    (sram_write_data[64*n +: 64]),
      .read_clk      (serdes_tx_clk),
      .read_enable   (sram_read_enable),
      .read_address  (sram_read_address[6*(n/2) +: 6]),
      .read_data     (sram_read_data[64*n +: 64])
    );
  end

  lmx_ebuf_read u_ebuf_read (
    .clk                (serdes_tx_clk),
    .clear              (read_clear),
    .run                (read_run),
    .write_pointer_gray (write_pointer_gray),
    .start_level        (start_level),
    .read_pointer_gray  (read_pointer_gray),
    .sram_read_enable   (sram_read_enable),
    .sram_read_address  (sram_read_address),
    .read_valid         (read_valid),
    .underrun           (underrun)
  );

  // serdes output
  // held until the in-reset level falls, as for the partitions' configuration
  lmx_tx_config u_tx_config (
    .clk                (serdes_tx_clk),
    .rst                (tx_in_reset),
    .cfg_req            (tx_cfg_req),
    .staged_idle_word   (staged_idle_word),
    .staged_start_level (staged_start_level),
    .cfg_ack            (tx_cfg_ack),
    .idle_word          (idle_word),
    .start_level        (start_level)
  );

  lmx_tx_out u_tx_out (
    .clk        (serdes_tx_clk),
    .read_valid (read_valid),
    .read_data  (sram_read_data),
    .idle_word  (idle_word),
    .tx_data    (serdes_tx_data)
  );

  // events into hclk
  lmx_event_toggle u_misalign_toggle (
    .clk      (core_clk),
    .rst      (core_rst),
    .event_in (misalign),
    .toggle   (misalign_toggle)
  );

  lmx_event_toggle u_marker_drop_toggle (
    .clk      (core_clk),
    .rst      (core_rst),
    .event_in (marker_drop),
    .toggle   (marker_drop_toggle)
  );

  lmx_event_toggle u_tx_overflow_toggle (
    .clk      (core_clk),
    .rst      (core_rst),
    .event_in (tx_overflow),
    .toggle   (tx_overflow_toggle)
  );

  lmx_event_toggle u_lock_lost_toggle (
    .clk      (core_clk),
    .rst      (core_rst),
    .event_in (lock_lost),
    .toggle   (lock_lost_toggle)
  );

  lmx_event_toggle u_tx_underrun_toggle (
    .clk      (serdes_tx_clk),
    .rst      (tx_rst),
    .event_in (underrun),
    .toggle   (tx_underrun_toggle)
  );

  // register file
  lmx_regfile #(.CANDIDATES(CANDIDATES)) u_regfile (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .rx_cfg_data        (rx_cfg_data),
    .rx_cfg_req         (rx_cfg_req),
    .rx_cfg_ack         (rx_cfg_ack),
    .prbs_lane          (prbs_lane),
    .prbs_clear         (prbs_clear),
    .prbs_req           (prbs_req),
    .prbs_ack           (prbs_ack),
    .prbs_count         (prbs_count),
    .tx_idle_word       (staged_idle_word),
    .tx_start_level     (staged_start_level),
    .tx_cfg_req         (tx_cfg_req),
    .tx_cfg_ack         (tx_cfg_ack),
    .map_write          (map_write),
    .map_write_lane     (map_write_lane),
    .map_write_data     (map_write_data),
    .map_shadow         (map_shadow),
    .map_req            (map_req),
    .map_ack            (map_ack),
    .rx_ovf_toggle      (rx_ovf_toggle),
    .misalign_toggle    (misalign_toggle),
    .tx_overflow_toggle (tx_overflow_toggle),
    .marker_drop_toggle (marker_drop_toggle),
    .tx_underrun_toggle (tx_underrun_toggle),
    .lock_lost_toggle   (lock_lost_toggle),
    .bond_locked        (locked),
    .fclk_in_reset      (fclk_in_reset),
    .core_in_reset      (core_in_reset),
    .tx_in_reset        (tx_in_reset)
  );

  // pass-through
  lmx_passthru u_passthru (
    .clk       (core_clk),
    .in_data   (pt_in_data),
    .in_valid  (pt_in_valid),
    .out_data  (pt_out_data),
    .out_valid (pt_out_valid)
  );

endmodule
