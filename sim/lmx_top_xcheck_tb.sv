`timescale 1ns/1ps

module lmx_top_xcheck_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real FCLK_PERIOD = 1.0;
  localparam real SERDES_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 4.0;
  localparam real SAMPLE_STEP = 0.05;
  localparam int RESET_EDGES = 4;
  localparam int HCLK_CYCLES = 300;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_UPDATE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_IDLE_LO = 12'h010;
  localparam logic [11:0] REG_IDLE_HI = 12'h014;
  localparam logic [11:0] REG_START_LEVEL = 12'h018;
  localparam logic [11:0] REG_PRBS_CTRL = 12'h020;
  localparam logic [11:0] REG_PRBS_COUNT = 12'h024;
  localparam logic [11:0] REG_RX_CTRL = 12'h100;
  localparam logic [31:0] PRBS_GO = 32'h0001_0000;
  localparam logic [31:0] PRBS_BUSY = 32'h0001_0000;
  localparam logic [31:0] PRBS_DONE = 32'h0002_0000;

  logic          core_clk = 1'b0;
  logic [3:0]    fclk = '0;
  logic          serdes_tx_clk = 1'b0;
  logic          hclk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic [3:0]    fclk_rst_n = '0;
  logic          serdes_tx_rst_n = 1'b0;
  logic          hresetn = 1'b0;

  wire  [1023:0] serdes_tx_data;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  wire           ahb_hreadyout;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hresp;
  wire  [255:0]  pt_out_data;
  wire           pt_out_valid;
  wire  [43:0]   scan_out;

  bit            checking = 0;
  int            failures = 0;
  int            samples = 0;
  int            reads = 0;
  string         reported [$];

  // idle receive lanes carry no marker code, so every cycle is an idle cycle
  lmx_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fclk0           (fclk[0]),
    .fclk1           (fclk[1]),
    .fclk2           (fclk[2]),
    .fclk3           (fclk[3]),
    .fclk0_rst_n     (fclk_rst_n[0]),
    .fclk1_rst_n     (fclk_rst_n[1]),
    .fclk2_rst_n     (fclk_rst_n[2]),
    .fclk3_rst_n     (fclk_rst_n[3]),
    .serdes_tx_clk   (serdes_tx_clk),
    .serdes_tx_rst_n (serdes_tx_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ucie0_rx_data   ('0),
    .ucie0_rx_valid  (1'b0),
    .ucie1_rx_data   ('0),
    .ucie1_rx_valid  (1'b0),
    .ucie2_rx_data   ('0),
    .ucie2_rx_valid  (1'b0),
    .ucie3_rx_data   ('0),
    .ucie3_rx_valid  (1'b0),
    .serdes_tx_data  (serdes_tx_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (3'b000),
    .ahb_hprot       (4'b0011),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .pt_in_data      ('0),
    .pt_in_valid     (1'b0),
    .pt_out_data     (pt_out_data),
    .pt_out_valid    (pt_out_valid),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // clocks, with unrelated phases
  initial begin
    #(0.17);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  for (genvar m = 0; m < 4; m++) begin : g_fclk
    initial begin
      #(0.05 + 0.23 * m);
      forever #(FCLK_PERIOD / 2.0) fclk[m] = ~fclk[m];
    end
  end

  initial begin
    #(0.31);
    forever #(SERDES_PERIOD / 2.0) serdes_tx_clk = ~serdes_tx_clk;
  end

  initial begin
    #(0.71);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // resets for their minimum length from time zero
  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    #(0.2) core_rst_n = 1'b1;
  end

  for (genvar m = 0; m < 4; m++) begin : g_fclk_reset
    initial begin
      repeat (RESET_EDGES) @(posedge fclk[m]);
      #(0.2) fclk_rst_n[m] = 1'b1;
    end
  end

  initial begin
    repeat (RESET_EDGES) @(posedge serdes_tx_clk);
    #(0.2) serdes_tx_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge hclk);
    #(1.0) hresetn = 1'b1;
  end

  // watched outputs
  // out_data and out_marker hold the head word only while out_level is not zero, a marker's data is
  // undefined, prbs_count holds a snapshot while prbs_ack is high, and ahb_hrdata is read data only
  // in a read's data phase, where the AHB master checks it
  task automatic expect_known(string name, logic unknown);
    bit seen;
    if (unknown) begin
      failures++;
      seen = 0;
      foreach (reported[i]) begin
        seen |= (reported[i] == name);
      end
      if (!seen) begin
        reported.push_back(name);
        $display("X or Z on %s from %0.3f ns", name, $realtime);
      end
    end
  endtask

  task automatic check_top();
    expect_known("ahb_hreadyout", $isunknown(ahb_hreadyout));
    expect_known("ahb_hresp", $isunknown(ahb_hresp));
    expect_known("serdes_tx_data", $isunknown(serdes_tx_data));
    expect_known("pt_out_data", $isunknown(pt_out_data));
    expect_known("pt_out_valid", $isunknown(pt_out_valid));
    expect_known("scan_out", $isunknown(scan_out));
  endtask

  task automatic check_partition(string name, logic [4:0] level, logic resync, logic marker, logic [255:0] data,
                                 logic cfg_ack, logic prbs_ack, logic [15:0] prbs_count, logic ovf_toggle,
                                 logic in_reset, logic [8:0] part_scan_out);
    expect_known({name, ".out_level"}, $isunknown(level));
    expect_known({name, ".out_resync"}, $isunknown(resync));
    expect_known({name, ".out_marker"}, level != 5'd0 && $isunknown(marker));
    expect_known({name, ".out_data"}, level != 5'd0 && marker === 1'b0 && $isunknown(data));
    expect_known({name, ".cfg_ack"}, $isunknown(cfg_ack));
    expect_known({name, ".prbs_ack"}, $isunknown(prbs_ack));
    expect_known({name, ".prbs_count"}, prbs_ack === 1'b1 && $isunknown(prbs_count));
    expect_known({name, ".ovf_toggle"}, $isunknown(ovf_toggle));
    expect_known({name, ".fclk_in_reset"}, $isunknown(in_reset));
    expect_known({name, ".scan_out"}, $isunknown(part_scan_out));
  endtask

  initial begin
    wait (core_rst_n && &fclk_rst_n && serdes_tx_rst_n && hresetn);
    $display("every reset released at %0.3f ns", $realtime);
    checking = 1;
    forever begin
      check_top();
      check_partition("u_rxpart0", dut.u_rxpart0.out_level, dut.u_rxpart0.out_resync, dut.u_rxpart0.out_marker,
                      dut.u_rxpart0.out_data, dut.u_rxpart0.cfg_ack, dut.u_rxpart0.prbs_ack, dut.u_rxpart0.prbs_count,
                      dut.u_rxpart0.ovf_toggle, dut.u_rxpart0.fclk_in_reset, dut.u_rxpart0.scan_out);
      check_partition("u_rxpart1", dut.u_rxpart1.out_level, dut.u_rxpart1.out_resync, dut.u_rxpart1.out_marker,
                      dut.u_rxpart1.out_data, dut.u_rxpart1.cfg_ack, dut.u_rxpart1.prbs_ack, dut.u_rxpart1.prbs_count,
                      dut.u_rxpart1.ovf_toggle, dut.u_rxpart1.fclk_in_reset, dut.u_rxpart1.scan_out);
      check_partition("u_rxpart2", dut.u_rxpart2.out_level, dut.u_rxpart2.out_resync, dut.u_rxpart2.out_marker,
                      dut.u_rxpart2.out_data, dut.u_rxpart2.cfg_ack, dut.u_rxpart2.prbs_ack, dut.u_rxpart2.prbs_count,
                      dut.u_rxpart2.ovf_toggle, dut.u_rxpart2.fclk_in_reset, dut.u_rxpart2.scan_out);
      check_partition("u_rxpart3", dut.u_rxpart3.out_level, dut.u_rxpart3.out_resync, dut.u_rxpart3.out_marker,
                      dut.u_rxpart3.out_data, dut.u_rxpart3.cfg_ack, dut.u_rxpart3.prbs_ack, dut.u_rxpart3.prbs_count,
                      dut.u_rxpart3.ovf_toggle, dut.u_rxpart3.fclk_in_reset, dut.u_rxpart3.scan_out);
      samples++;
      #(SAMPLE_STEP);
    end
  end

  // AHB master, one transfer at a time, standing 1 ns after an hclk edge
  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    #(1.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    #(HCLK_PERIOD - 1.5);
    rdata = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      failures++;
      $display("%s of %03h: hreadyout %b, hresp %b", write ? "write" : "read", addr, ahb_hreadyout, ahb_hresp);
    end
    expect_known($sformatf("ahb_hrdata in the read of %03h", addr), !write && $isunknown(rdata));
    @(posedge hclk);
    #(1.0);
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] rdata;
    ahb_transfer(0, addr, '0, rdata);
    reads++;
    if (rdata !== expected) begin
      failures++;
      $display("read of %03h gave %08h, reset value %08h", addr, rdata, expected);
    end
  endtask

  initial begin
    logic [31:0] rdata;
    int polls;

    wait (checking);
    repeat (20) @(posedge hclk);
    #(1.0);

    // reset values
    read_expect(REG_ID, 32'h4C4D_5801);
    read_expect(REG_UPDATE, 32'h0);
    read_expect(REG_STATUS, 32'h0);
    read_expect(REG_ERROR, 32'h0);
    read_expect(REG_IDLE_LO, 32'h0);
    read_expect(REG_IDLE_HI, 32'h0);
    read_expect(REG_START_LEVEL, 32'd16);
    read_expect(REG_PRBS_CTRL, 32'h0);
    for (int m = 0; m < 4; m++) begin
      read_expect(REG_RX_CTRL + 12'(32 * m), 32'h0);
    end

    // one snapshot, so that a partition drives prbs_count
    ahb_transfer(1, REG_PRBS_CTRL, PRBS_GO, rdata);
    polls = 0;
    do begin
      ahb_transfer(0, REG_PRBS_CTRL, '0, rdata);
      polls++;
    end while (!(rdata & PRBS_DONE) && polls < 50);
    if (!(rdata & PRBS_DONE) || (rdata & PRBS_BUSY)) begin
      failures++;
      $display("PRBS snapshot not done after %0d polls, PRBS_CTRL %08h", polls, rdata);
    end
    read_expect(REG_PRBS_COUNT, 32'h0);

    repeat (HCLK_CYCLES) @(posedge hclk);
    checking = 0;
    if (failures == 0 && samples > 0) begin
      $display("PASS: no X or Z on %0d samples of the control outputs, %0d register reads", samples, reads);
      $finish;
    end
    $fatal(1, "FAIL: %0d X or Z samples or wrong reads", failures);
  end

endmodule
