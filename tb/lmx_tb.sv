`timescale 1ns/1ps

module lmx_tb;
  import lmx_ref_model::*;
  import lmx_tb_traffic::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_UPDATE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_IDLE_LO = 12'h010;
  localparam logic [11:0] REG_IDLE_HI = 12'h014;
  localparam logic [11:0] REG_START_LEVEL = 12'h018;
  localparam logic [11:0] REG_PRBS_CTRL = 12'h020;
  localparam logic [11:0] REG_PRBS_COUNT = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4C4D_5801;

  localparam int STATUS_TX_APPLIED = 4;
  localparam int STATUS_MAP_APPLIED = 5;
  localparam int STATUS_TX_PENDING = 12;
  localparam int STATUS_MAP_PENDING = 13;
  localparam int STATUS_CORE_RESET = 24;
  localparam int STATUS_TX_RESET = 25;
  localparam logic [31:0] STATUS_RESETS = 32'h03F0_0000;

  localparam int ERROR_TX_UNDERRUN = 7;
  localparam int ERROR_LOCK_LOST = 8;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  function automatic logic [11:0] reg_rx_ctrl(int m);
    return 12'h100 + 12'(32 * m);
  endfunction

  function automatic logic [11:0] reg_deskew(int m, int index);
    return 12'h104 + 12'(32 * m) + 12'(4 * index);
  endfunction

  function automatic logic [11:0] reg_map(int lane);
    return 12'h400 + 12'(4 * lane);
  endfunction

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          sel;
  } ahb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
  } ahb_result_t;

  // ports
  logic          core_clk;
  logic          core_rst_n;
  logic [3:0]    fclk;
  logic [3:0]    fclk_rst_n;
  logic          serdes_tx_clk;
  logic          serdes_tx_rst_n;
  logic          hclk;
  logic          hresetn;
  logic [271:0]  rx_data [4];
  logic [3:0]    rx_valid;
  wire [1023:0]  serdes_tx_data;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  wire           ahb_hreadyout;
  wire [31:0]    ahb_hrdata;
  wire           ahb_hresp;
  logic [255:0]  pt_in_data;
  logic          pt_in_valid;
  wire [255:0]   pt_out_data;
  wire           pt_out_valid;
  logic          scan_en;
  logic          test_mode;
  logic [43:0]   scan_in;
  wire [43:0]    scan_out;

  // single slave on the bus, so its own hreadyout is the bus hready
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
    .ucie0_rx_data   (rx_data[0]),
    .ucie1_rx_data   (rx_data[1]),
    .ucie2_rx_data   (rx_data[2]),
    .ucie3_rx_data   (rx_data[3]),
    .ucie0_rx_valid  (rx_valid[0]),
    .ucie1_rx_valid  (rx_valid[1]),
    .ucie2_rx_valid  (rx_valid[2]),
    .ucie3_rx_valid  (rx_valid[3]),
    .serdes_tx_data  (serdes_tx_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .pt_in_data      (pt_in_data),
    .pt_in_valid     (pt_in_valid),
    .pt_out_data     (pt_out_data),
    .pt_out_valid    (pt_out_valid),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  lmx_traffic traffic = new();
  string test_name = "workload";

  // clocks; each edge time is accumulated so that an offset in ppm is kept exactly
  localparam real HCLK_PERIOD = 4.0;
  real core_period = 0.941;
  real fclk_period [4] = '{1.0, 1.0, 1.0, 1.0};
  real serdes_period = 1.0;
  bit  fclk_running [4] = '{1, 1, 1, 1};
  bit  serdes_running = 1;
  bit  core_running = 1;

  initial begin : core_clock
    real edge_ns;
    core_clk = 0;
    #(0.3);
    edge_ns = $realtime;
    forever begin
      if (!core_running && !core_clk) begin
        while (!core_running) begin
          #(0.25);
        end
        edge_ns = $realtime;
      end
      edge_ns += core_period / 2.0;
      #(edge_ns - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : serdes_clock
    real edge_ns;
    serdes_tx_clk = 0;
    #(0.193);
    edge_ns = $realtime;
    forever begin
      if (!serdes_running && !serdes_tx_clk) begin
        while (!serdes_running) begin
          #(0.25);
        end
        edge_ns = $realtime;
      end
      edge_ns += serdes_period / 2.0;
      #(edge_ns - $realtime);
      serdes_tx_clk = ~serdes_tx_clk;
    end
  end

  initial begin : fabric_clock
    hclk = 0;
    #(0.71);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_module
    initial begin
      real edge_ns;
      fclk[m] = 0;
      #(0.089 + 0.107 * real'((m * 5) % 4));
      edge_ns = $realtime;
      forever begin
        if (!fclk_running[m] && !fclk[m]) begin
          while (!fclk_running[m]) begin
            #(0.25);
          end
          edge_ns = $realtime;
        end
        edge_ns += fclk_period[m] / 2.0;
        #(edge_ns - $realtime);
        fclk[m] = ~fclk[m];
      end
    end

    // far die of module m
    always @(negedge fclk[m]) begin
      if (traffic.drivers_on) begin
        traffic.far_die_cycle(m);
        rx_data[m] = traffic.lanes_out[m];
        rx_valid[m] = traffic.valid_out[m];
        if (traffic.failure != "") begin
          bench_fail(traffic.failure);
        end
      end
    end
  end

  always @(negedge serdes_tx_clk) begin
    serdes_cycle(serdes_tx_data);
  end

  always @(negedge core_clk) begin
    core_cycle({pt_out_valid, pt_out_data});
  end

  // verdict
  bit failed = 0;
  real watchdog_ns = 100000.0;

  function automatic void bench_fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic void expect_true(bit condition, string reason);
    if (!condition) begin
      bench_fail(reason);
    end
  endfunction

  // AHB master
  ahb_request_t ahb_queue [$];
  ahb_result_t  ahb_results [$];

  // idle cycles carry noise, so that a slave that ignores hsel or htrans is caught
  function automatic void ahb_drive_idle();
    ahb_hsel = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
  endfunction

  function automatic void ahb_push(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = HSIZE_WORD,
                                   logic [1:0] trans = HTRANS_NONSEQ, bit sel = 1);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.size = size;
    request.trans = trans;
    request.sel = sel;
    ahb_queue.push_back(request);
  endfunction

  // one process runs the queued transfers back to back, so that its code exists once
  int ahb_requested = 0;
  int ahb_finished = 0;
  bit ahb_aligned = 0;

  // aligned means the caller stands 1 ns after an hclk edge
  task automatic ahb_run(bit aligned = 0);
    ahb_aligned = aligned;
    ahb_requested++;
    wait (ahb_finished == ahb_requested);
  endtask

  initial begin : ahb_master
    ahb_request_t address;
    ahb_request_t data;
    bit have_address;
    bit have_data;
    bit error_first;
    logic ready;
    logic response;
    logic [31:0] read_data;
    forever begin
      wait (ahb_requested != ahb_finished);
      have_address = 0;
      have_data = 0;
      error_first = 0;
      if (!ahb_aligned) begin
        @(posedge hclk);
        #(1.0);
      end
      while (have_address || have_data || ahb_queue.size() > 0) begin
        if (!have_address && ahb_queue.size() > 0) begin
          address = ahb_queue.pop_front();
          have_address = 1;
        end
        if (have_address) begin
          ahb_hsel = address.sel;
          ahb_haddr = address.addr;
          ahb_htrans = address.trans;
          ahb_hwrite = address.write;
          ahb_hsize = address.size;
          ahb_hburst = 3'b000;
          ahb_hprot = 4'b0011;
        end else begin
          ahb_drive_idle();
        end
        ahb_hwdata = (have_data && data.write) ? data.wdata : $urandom;
        #(HCLK_PERIOD - 1.5);
        ready = ahb_hreadyout;
        response = ahb_hresp;
        read_data = ahb_hrdata;
        if (have_data) begin
          if (ready === 1'b1 && response === 1'b0) begin
            expect_true(!error_first, $sformatf("AHB: OKAY after a first error cycle at %03h", data.addr));
            ahb_results.push_back('{read_data, 0});
            have_data = 0;
          end else if (ready === 1'b0 && response === 1'b1 && !error_first) begin
            error_first = 1;
          end else if (ready === 1'b1 && response === 1'b1 && error_first) begin
            ahb_results.push_back('{32'h0, 1});
            have_data = 0;
            error_first = 0;
          end else begin
            bench_fail($sformatf("AHB: hreadyout %b with hresp %b in the data phase of %03h", ready, response, data.addr));
          end
        end else if (ready !== 1'b1 || response !== 1'b0) begin
          bench_fail($sformatf("AHB: hreadyout %b hresp %b with no transfer in its data phase", ready, response));
        end
        if (ready === 1'b1 && have_address) begin
          data = address;
          have_address = 0;
          have_data = 1;
        end
        @(posedge hclk);
        #(1.0);
      end
      ahb_drive_idle();
      ahb_finished = ahb_requested;
    end
  end

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size, output logic [31:0] rdata,
                            output bit error);
    ahb_result_t result;
    ahb_push(write, addr, wdata, size);
    ahb_run();
    result = ahb_results.pop_front();
    rdata = result.rdata;
    error = result.error;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value, bit want_error = 0);
    logic [31:0] unused;
    bit error;
    reg_access(1, addr, value, HSIZE_WORD, unused, error);
    expect_true(error == want_error, $sformatf("write of %08h to %03h: response %s, expected %s", value, addr,
                                               error ? "ERROR" : "OKAY", want_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value, input bit want_error = 0);
    bit error;
    reg_access(0, addr, 32'h0, HSIZE_WORD, value, error);
    expect_true(error == want_error, $sformatf("read of %03h: response %s, expected %s", addr, error ? "ERROR" : "OKAY",
                                               want_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF, string what = "");
    logic [31:0] value;
    reg_read(addr, value);
    expect_true((value & mask) === (want & mask), $sformatf("%s register %03h reads %08h, expected %08h under mask %08h", what, addr,
                                                            value, want, mask));
  endtask

  function automatic void results_expect(int count, string what);
    expect_true(ahb_results.size() == count, $sformatf("%s: %0d AHB results, expected %0d", what, ahb_results.size(), count));
  endfunction

  function automatic ahb_result_t result_pop(bit want_error, string what);
    ahb_result_t result;
    result = ahb_results.pop_front();
    expect_true(result.error == want_error, $sformatf("%s: response %s, expected %s", what, result.error ? "ERROR" : "OKAY",
                                                      want_error ? "ERROR" : "OKAY"));
    return result;
  endfunction

  task automatic wait_status(logic [31:0] mask, logic [31:0] want, real timeout_ns, string what);
    logic [31:0] value;
    real limit;
    limit = $realtime + timeout_ns;
    reg_read(REG_STATUS, value);
    while ((value & mask) !== (want & mask)) begin
      if ($realtime > limit) begin
        bench_fail($sformatf("%s: STATUS %08h, waiting for %08h under mask %08h", what, value, want, mask));
      end
      reg_read(REG_STATUS, value);
    end
  endtask

  task automatic wait_sent(real timeout_ns = 200000.0);
    real limit;
    limit = $realtime + timeout_ns;
    while (traffic.queued_items() > 0 || traffic.second_pending[0] || traffic.second_pending[1] || traffic.second_pending[2] || traffic.second_pending[3]) begin
      if ($realtime > limit) begin
        bench_fail("far die did not finish its queue");
      end
      #(10.0);
    end
    #(6.0);
  endtask

  // every registered word has left on the serdes lanes
  task automatic wait_delivered(real timeout_ns, string what);
    real limit;
    wait_sent();
    limit = $realtime + timeout_ns;
    while (traffic.sb.next_g != traffic.next_word) begin
      if ($realtime > limit) begin
        bench_fail($sformatf("%s: %0d of %0d words delivered, next expected %0d", what, traffic.sb.delivered, traffic.next_word, traffic.sb.next_g));
      end
      #(5.0);
    end
  endtask

  // serdes lanes against the scoreboard
  bit monitor_on = 0;
  real error_clear_ns = 0.0;
  real underrun_after_clear_ns = -1.0;
  int  underruns_at_clear = 0;
  real underrun_margin_ns = 60.0;
  real last_word_ns = -1.0;

  function automatic void serdes_cycle(logic [1023:0] serdes_tx_data);
    int delivered;
    if (!monitor_on) begin
      return;
    end
    delivered = traffic.sb.delivered;
    traffic.sb.observe(serdes_tx_data, $realtime);
    if (traffic.sb.delivered != delivered) begin
      last_word_ns = $realtime;
    end
    if (traffic.sb.failure != "") begin
      bench_fail(traffic.sb.failure);
    end
    if (traffic.sb.underruns != underruns_at_clear && underrun_after_clear_ns < 0.0) begin
      underrun_after_clear_ns = traffic.sb.last_underrun_ns;
    end
  endfunction

  // pass-through: random words every core cycle, compared two cycles later
  passthrough_line passthrough = new();
  bit passthrough_on = 0;
  longint passthrough_words = 0;

  function automatic void core_cycle(logic [256:0] passthrough_out);
    logic [256:0] expected;
    logic [256:0] next_input;
    next_input = {1'($urandom), traffic.random256()};
    if (passthrough_on) begin
      if (passthrough.step(next_input, expected)) begin
        if (passthrough_out !== expected) begin
          bench_fail($sformatf("pass-through: valid %b data %h, expected valid %b data %h", passthrough_out[256], passthrough_out[63:0],
                               expected[256], expected[63:0]));
        end
        passthrough_words++;
      end
    end
    {pt_in_valid, pt_in_data} = next_input;
  endfunction

  // error flags, with TX_UNDERRUN judged from the idle words seen
  task automatic clear_errors();
    reg_write(REG_ERROR, 32'h1FF);
    traffic.sb.lock.clear(9'h1FF);
    error_clear_ns = $realtime;
    underrun_after_clear_ns = -1.0;
    underruns_at_clear = traffic.sb.underruns;
  endtask

  // bits in must are set, bits outside must and may are clear; then all are cleared
  task automatic check_errors(logic [7:0] must, logic [7:0] may, string what);
    logic [31:0] value;
    logic [8:0] must_all;
    logic [8:0] may_all;
    must_all = traffic.sb.lock.must(must);
    may_all = must_all | traffic.sb.lock.may(must | may);
    if (underrun_after_clear_ns >= 0.0 && underrun_after_clear_ns < $realtime - underrun_margin_ns) begin
      must_all[ERROR_TX_UNDERRUN] = 1;
    end
    if (traffic.sb.last_underrun_ns >= 0.0 && traffic.sb.last_underrun_ns > error_clear_ns - underrun_margin_ns) begin
      may_all[ERROR_TX_UNDERRUN] = 1;
    end
    reg_read(REG_ERROR, value);
    if ((value[8:0] & must_all) !== must_all || (value[8:0] & ~may_all) !== 9'h000 || value[31:9] !== 23'h0) begin
      bench_fail($sformatf("%s: ERROR reads %08h, must have %03h, may have %03h", what, value, must_all, may_all));
    end
    clear_errors();
  endtask

  // resets
  function automatic void on_fclk_reset(int m);
    traffic.reset_module(m);
    traffic.sb.lock.resync($realtime);
  endfunction

  function automatic void on_core_reset();
    traffic.sb.core_reset($realtime);
    traffic.sb.restart($realtime);
  endfunction

  function automatic void on_serdes_reset();
    traffic.sb.set_idle(64'h0, 1);
    traffic.sb.restart($realtime);
  endfunction

  // the release waits for an hclk edge when at_hclk is set, so that an access can follow in the first cycle
  task automatic fclk_reset(int m, int edges = 4, bit at_hclk = 0, real extra_ns = 0.0);
    @(negedge fclk[m]);
    fclk_rst_n[m] = 0;
    on_fclk_reset(m);
    repeat (edges) @(posedge fclk[m]);
    #(extra_ns);
    if (at_hclk) begin
      @(posedge hclk);
      #(1.0);
    end else begin
      #(0.2);
    end
    fclk_rst_n[m] = 1;
  endtask

  task automatic core_reset(int edges = 4, bit at_hclk = 0, real extra_ns = 0.0);
    @(negedge core_clk);
    core_rst_n = 0;
    on_core_reset();
    repeat (edges) @(posedge core_clk);
    #(extra_ns);
    if (at_hclk) begin
      @(posedge hclk);
      #(1.0);
    end else begin
      #(0.2);
    end
    core_rst_n = 1;
  endtask

  task automatic serdes_reset(int edges = 4, bit at_hclk = 0, real extra_ns = 0.0);
    @(negedge serdes_tx_clk);
    serdes_tx_rst_n = 0;
    on_serdes_reset();
    repeat (edges) @(posedge serdes_tx_clk);
    #(extra_ns);
    if (at_hclk) begin
      @(posedge hclk);
      #(1.0);
    end else begin
      #(0.2);
    end
    serdes_tx_rst_n = 1;
  endtask

  // hresetn for its minimum of four hclk edges, released 1 ns after the last
  task automatic fabric_reset(int edges = 4);
    @(posedge hclk);
    #(1.0);
    hresetn = 0;
    traffic.sb.lock.clear(9'h1FF);
    repeat (edges) @(posedge hclk);
    #(1.0);
    hresetn = 1;
  endtask

  task automatic wait_out_of_reset();
    wait_status(STATUS_RESETS, 32'h0, 400.0, "domains leaving reset");
  endtask

  // configuration
  task automatic program_rx(int m, rx_config_t cfg);
    reg_write(reg_rx_ctrl(m), rx_ctrl_value(cfg));
    for (int i = 0; i < 3; i++) begin
      reg_write(reg_deskew(m, i), deskew_value(cfg, i));
    end
  endtask

  task automatic update(logic [5:0] bits, bit want_error = 0);
    reg_write(REG_UPDATE, 32'(bits), want_error);
  endtask

  task automatic wait_applied(logic [5:0] bits, string what);
    logic [31:0] mask;
    logic [31:0] want;
    mask = 32'(bits) | (32'(bits) << 8);
    want = 32'(bits);
    wait_status(mask, want, 600.0, what);
  endtask

  // new receive configurations while the far die sends idles; the far die follows once they are applied
  task automatic apply_rx(logic [3:0] which, rx_config_t cfgs [4]);
    wait_sent();
    for (int m = 0; m < 4; m++) begin
      if (which[m]) begin
        program_rx(m, cfgs[m]);
      end
    end
    update({2'b00, which});
    wait_applied({2'b00, which}, "receive configuration");
    for (int m = 0; m < 4; m++) begin
      if (which[m]) begin
        traffic.queue_config(m, cfgs[m]);
      end
    end
    traffic.queue_gap(6);
  endtask

  task automatic apply_tx(logic [63:0] idle, int start_level);
    reg_write(REG_IDLE_LO, idle[31:0]);
    reg_write(REG_IDLE_HI, idle[63:32]);
    reg_write(REG_START_LEVEL, 32'(start_level));
    traffic.sb.set_idle(idle, 1);
    update(6'b01_0000);
    wait_applied(6'b01_0000, "transmit configuration");
    traffic.sb.idle_before_allowed = 0;
  endtask

  task automatic write_map(lane_map map);
    for (int w = 0; w < 16; w++) begin
      reg_write(reg_map(w), map.register_value(w));
    end
  endtask

  task automatic check_map(lane_map map);
    for (int w = 0; w < 16; w++) begin
      reg_check(reg_map(w), map.register_value(w), 32'hFFFF_FFFF, "MAP");
    end
  endtask

  // start of every run
  task automatic start_up(bit first_access = 0);
    logic [31:0] value;
    for (int m = 0; m < 4; m++) begin
      rx_data[m] = traffic.random272();
      rx_valid[m] = 0;
      traffic.far_cfg[m] = '0;
      traffic.queued_cfg[m] = '0;
      traffic.second_pending[m] = 0;
      traffic.second_gap[m] = 0;
      traffic.prbs_mode[m] = 0;
      traffic.flip_mask[m] = '0;
      traffic.stuck_low[m] = '0;
      traffic.stuck_high[m] = '0;
      traffic.current_period[m] = -1;
      traffic.current_index[m] = -1;
      traffic.valid_cycles[m] = 0;
      traffic.model[m] = new();
      for (int j = 0; j < 4; j++) begin
        traffic.ring[m][j] = traffic.aligned_idle('0);
      end
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        traffic.generators[m][l] = new(31'($urandom));
      end
    end
    traffic.sb = new(8);
    core_rst_n = 0;
    fclk_rst_n = 4'h0;
    serdes_tx_rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ahb_drive_idle();
    ahb_hwdata = '0;
    passthrough_on = 1;
    traffic.drivers_on = 1;
    #(30.0);
    core_rst_n = 1;
    #(1.3);
    serdes_tx_rst_n = 1;
    for (int m = 0; m < 4; m++) begin
      #(0.7);
      fclk_rst_n[m] = 1;
    end
    @(posedge hclk);
    #(1.0);
    hresetn = 1;
    if (first_access) begin
      first_access_after_fabric_reset();
    end
    wait_out_of_reset();
    reg_write(reg_map(0), 32'hFFFF_FFFF);
    reg_read(reg_map(0), value);
    traffic.candidates = int'(value[3:0]) + 1;
    expect_true(value == {8{value[3:0]}} && (traffic.candidates == 4 || traffic.candidates == 8 || traffic.candidates == 16),
                $sformatf("MAP select width: all ones read back as %08h", value));
    traffic.sb = new(traffic.candidates);
    for (int w = 0; w < 16; w++) begin
      reg_write(reg_map(w), 32'h0);
    end
    #(20.0);
    monitor_on = 1;
    check_errors(8'h00, 8'h00, "after reset");
    reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
  endtask

  // one write and two reads, the first in the cycle in which hresetn is first seen high
  task automatic first_access_after_fabric_reset();
    logic [31:0] value;
    ahb_result_t result;
    value = $urandom;
    ahb_push(1, REG_IDLE_LO, value);
    ahb_push(0, REG_ID, 32'h0);
    ahb_push(0, REG_IDLE_LO, 32'h0);
    ahb_run(1);
    results_expect(3, "first accesses after hresetn");
    void'(result_pop(0, "write in the first cycle after hresetn"));
    result = result_pop(0, "ID read after hresetn");
    expect_true(result.rdata == ID_VALUE, $sformatf("ID reads %08h", result.rdata));
    result = result_pop(0, "IDLE_LO read after hresetn");
    expect_true(result.rdata == value, $sformatf("write in the first cycle after hresetn lost: IDLE_LO reads %08h, wrote %08h",
                                                 result.rdata, value));
    reg_write(REG_IDLE_LO, 32'h0);
  endtask

  // links not up: fclk0, fclk1, fclk3 and core_clk idle from power-up with their resets low
  task automatic idle_from_power_up();
    lane_map map;
    int count;
    core_running = 0;
    fclk_running = '{0, 0, 1, 0};
    for (int m = 0; m < 4; m++) begin
      rx_data[m] = traffic.random272();
      rx_valid[m] = 0;
    end
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ahb_drive_idle();
    ahb_hwdata = '0;
    hresetn = 0;

    // each reset falls once, since a simulated asynchronous reset acts on its edge and these clocks never run
    core_rst_n = 1;
    fclk_rst_n = 4'hF;
    serdes_tx_rst_n = 1;
    #(1.0);
    core_rst_n = 0;
    fclk_rst_n = 4'h0;
    serdes_tx_rst_n = 0;
    fork
      begin
        repeat (4) @(posedge fclk[2]);
        #(0.2);
        fclk_rst_n[2] = 1;
      end
      begin
        repeat (4) @(posedge serdes_tx_clk);
        #(0.2);
        serdes_tx_rst_n = 1;
      end
      begin
        repeat (4) @(posedge hclk);
        #(1.0);
        hresetn = 1;
      end
    join
    wait_status(STATUS_RESETS, 32'h01B0_0000, 400.0, "domains idle from power-up");

    // nothing pending towards the idle domains, whatever their acknowledge flops powered up with
    reg_check(REG_STATUS, 32'h01B0_0000, 32'hFFFE_FFFF, "STATUS with clocks idle from power-up");
    reg_check(REG_PRBS_CTRL, 32'h0, 32'hFFFF_FFFF, "PRBS_CTRL with clocks idle from power-up");
    prbs_snapshot(2, 3, 0, count);
    expect_true(count == 0, $sformatf("snapshot of partition 2 with other clocks idle: count %0d, expected 0", count));
    reg_write(REG_PRBS_CTRL, 32'h0001_0003, 1);
    reg_write(REG_UPDATE, 32'h01, 1);
    reg_write(REG_UPDATE, 32'h20, 1);
    update(6'b01_0100);
    wait_applied(6'b01_0100, "RX2 and TX with other clocks idle");

    // the shadow map takes writes while core_clk has never run
    traffic.candidates = 4;
    map = traffic.random_map();
    write_map(map);
    check_map(map);
    reg_check(REG_STATUS, 32'h01B0_0014, 32'hFFFE_FFFF, "STATUS after transfers with clocks idle from power-up");
    core_running = 1;
    fclk_running = '{1, 1, 1, 1};
  endtask

  // jumps since a mark, for scenarios that expect a given loss
  int jump_mark = 0;

  function automatic void mark_jumps();
    jump_mark = traffic.sb.jumps.size();
  endfunction

  function automatic void expect_jump(int from_g, int to_g, string what);
    expect_true(traffic.sb.jumps.size() == jump_mark + 1, $sformatf("%s: %0d realignments, expected one", what, traffic.sb.jumps.size() - jump_mark));
    expect_true(traffic.sb.jumps[jump_mark].from_g == from_g && traffic.sb.jumps[jump_mark].to_g == to_g,
                $sformatf("%s: words resumed at %0d after %0d, expected %0d after %0d", what, traffic.sb.jumps[jump_mark].to_g,
                          traffic.sb.jumps[jump_mark].from_g, to_g, from_g));
  endfunction

  function automatic void expect_no_jump(string what);
    expect_true(traffic.sb.jumps.size() == jump_mark, $sformatf("%s: words were lost (%0d realignments)", what, traffic.sb.jumps.size() - jump_mark));
  endfunction

  // the first word of traffic after reset is the first word of the first period
  task automatic begin_traffic(int skew_max = 0);
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    for (int m = 0; m < 4; m++) begin
      traffic.queue_idle(m, (skew_max > 0) ? $urandom_range(skew_max) : 0);
    end
  endtask

  task automatic wait_index_fed(int low, int high, int words);
    real limit;
    limit = $realtime + 20000.0;
    while (traffic.current_index[0] < low || traffic.current_index[0] > high) begin
      traffic.feed(words);
      if ($realtime > limit) begin
        bench_fail("traffic did not reach the wanted word");
      end
      #(1.0);
    end
    traffic.feed(words, 2 * words + 10);
  endtask

  // until word g has left
  task automatic wait_word(int g);
    real limit;
    limit = $realtime + 20000.0;
    while (traffic.sb.next_g <= g) begin
      if ($realtime > limit) begin
        bench_fail($sformatf("word %0d never left", g));
      end
      #(2.0);
    end
  endtask

  task automatic wait_words(int count, real timeout_ns = 20000.0);
    real limit;
    limit = $realtime + timeout_ns;
    while (traffic.sb.delivered < count) begin
      if ($realtime > limit) begin
        bench_fail($sformatf("only %0d of %0d words delivered", traffic.sb.delivered, count));
      end
      #(5.0);
    end
  endtask

  function automatic void expect_jump_to(int to_g, string what);
    expect_true(traffic.sb.jumps.size() == jump_mark + 1, $sformatf("%s: %0d realignments, expected one", what, traffic.sb.jumps.size() - jump_mark));
    expect_true(traffic.sb.jumps[jump_mark].to_g == to_g, $sformatf("%s: words resumed at %0d, expected %0d", what,
                                                            traffic.sb.jumps[jump_mark].to_g, to_g));
  endfunction

  function automatic void expect_resume_by(int period, string what);
    expect_true(traffic.sb.jumps.size() >= jump_mark + 1, $sformatf("%s: words never resumed", what));
    expect_true(traffic.sb.period_of[traffic.sb.jumps[traffic.sb.jumps.size() - 1].to_g] <= period,
                $sformatf("%s: words resumed only in period %0d, expected by %0d", what,
                          traffic.sb.period_of[traffic.sb.jumps[traffic.sb.jumps.size() - 1].to_g], period));
  endfunction

  task automatic prbs_snapshot(int m, int lane, bit clear, output int count);
    logic [31:0] control;
    logic [31:0] value;
    real limit;
    control = 32'(lane) | (32'(m) << 8) | (32'(clear) << 12);
    reg_write(REG_PRBS_CTRL, control | 32'h0001_0000);
    limit = $realtime + 600.0;
    reg_read(REG_PRBS_CTRL, value);
    while (value[16] || !value[17]) begin
      if ($realtime > limit) begin
        bench_fail($sformatf("PRBS snapshot of partition %0d lane %0d never done: PRBS_CTRL %08h", m, lane, value));
      end
      reg_read(REG_PRBS_CTRL, value);
    end
    expect_true((value & 32'h0000_133F) == control, $sformatf("PRBS_CTRL reads %08h after a snapshot of %08h", value, control));
    reg_read(REG_PRBS_COUNT, value);
    expect_true(value[31:16] == 16'h0, $sformatf("PRBS_COUNT upper bits %08h", value));
    count = int'(value[15:0]);
  endtask

  task automatic prbs_expect(int m, int lane, string what);
    int count;
    int model_count;
    prbs_snapshot(m, lane, 1, count);
    model_count = traffic.model[m].checkers[lane].snapshot(1);
    expect_true(count == model_count, $sformatf("%s: partition %0d lane %0d counted %0d errored bytes, expected %0d", what, m, lane,
                                                count, model_count));
    if (count > 0) begin
      $display("PRBS %s: partition %0d lane %0d, %0d errored bytes", what, m, lane, count);
    end
  endtask

  // domain d: fclk0..3, then core_clk, then serdes_tx_clk
  task automatic check_in_reset_level(int domain);
    ahb_result_t result;
    real release_ns;
    real base_ns;
    real sample_ns;
    real fall_ns;
    int index;
    index = 20 + domain;
    if (domain < 4) begin
      fclk_reset(domain);
    end else if (domain == 4) begin
      core_reset();
    end else begin
      serdes_reset();
    end
    release_ns = $realtime;
    @(posedge hclk);
    #(1.0);
    base_ns = $realtime;
    for (int i = 0; i < 24; i++) begin
      ahb_push(0, REG_STATUS, 32'h0);
    end
    ahb_run(1);
    fall_ns = -1.0;
    for (int i = 0; i < 24; i++) begin
      result = result_pop(0, "STATUS after a reset");
      sample_ns = base_ns + HCLK_PERIOD * real'(i + 1) - 1.0;
      if (sample_ns < release_ns + 20.0) begin
        expect_true(result.rdata[index], $sformatf("STATUS bit %0d low %0.1f ns after its reset ended", index, sample_ns - release_ns));
      end
      if (fall_ns < 0.0 && !result.rdata[index]) begin
        fall_ns = sample_ns - release_ns;
      end
      if (fall_ns >= 0.0) begin
        expect_true(!result.rdata[index], $sformatf("STATUS bit %0d high again after it fell", index));
      end
    end
    $display("in-reset level of domain %0d seen low %0.1f ns after its reset ended", domain, fall_ns);
    expect_true(fall_ns >= 0.0 && fall_ns < 56.0, $sformatf("STATUS bit %0d still high %0.1f ns after its reset ended", index,
                                                            base_ns + HCLK_PERIOD * 24.0 - release_ns));
  endtask

  // until one STATUS bit reads level
  task automatic wait_status_bit(int index, bit level, string what);
    wait_status(32'h1 << index, 32'(level) << index, 400.0, what);
  endtask

  // domain as in check_in_reset_level. a clock generator still gives an edge that is already due, so the clock is stopped
  // just after a rising edge, with its reset falling in the same instant, and the synchronous resets behind it find no edge
  task automatic stop_in_reset(int domain);
    if (domain < 4) begin
      @(posedge fclk[domain]);
      #(0.1);
      fclk_running[domain] = 0;
      fclk_rst_n[domain] = 0;
      on_fclk_reset(domain);
    end else if (domain == 4) begin
      @(posedge core_clk);
      #(0.1);
      core_running = 0;
      core_rst_n = 0;
      on_core_reset();
    end else begin
      @(posedge serdes_tx_clk);
      #(0.1);
      serdes_running = 0;
      serdes_tx_rst_n = 0;
      on_serdes_reset();
    end
  endtask

  // sustained workload: all four modules at full rate behind a random map
  task automatic test_workload();
    lane_map map;
    real figure;
    int words;
    int periods;
    watchdog_ns = 60000.0;
    start_up();
    map = traffic.random_map();
    write_map(map);
    update(6'b10_0000);
    traffic.sb.request_swap(map, 0, 0);
    apply_tx(traffic.random64(), 16);
    begin_traffic(3);
    traffic.count_valid = 1;
    words = 1000;
    periods = 20;
    traffic.queue_periods(periods, words);
    wait_words(words);
    reg_check(REG_STATUS, 32'h0001_0030, 32'hFFFF_FFFF, "STATUS in traffic");
    clear_errors();
    wait_words(words * (periods - 2));
    check_errors(8'h00, 8'h00, "sustained traffic");
    wait_delivered(1000.0, "workload");
    traffic.count_valid = 0;
    mark_jumps();
    expect_true(traffic.sb.jumps.size() == 1 && traffic.sb.jumps[0].to_g == 0, "workload: traffic did not start at its first word");
    figure = 1024.0 * real'(traffic.sb.delivered) / real'(traffic.valid_cycles[0]);
    $display("FIGURE delivered_bits_per_cycle %0.1f", figure);
    $display("workload: %0d words, %0d valid fclk cycles, %0d pass-through words", traffic.sb.delivered, traffic.valid_cycles[0], passthrough_words);
    expect_true(traffic.sb.delivered == traffic.next_word && traffic.valid_cycles[0] == longint'(traffic.next_word), "workload: words lost");
    #(200.0);
    check_errors(8'h80, 8'h00, "after the burst");
  endtask

  // map swaps at common markers
  task automatic test_remap();
    lane_map map;
    lane_map other;
    ahb_result_t result;
    logic [31:0] value;
    int words;
    int period;
    watchdog_ns = 90000.0;
    start_up();
    begin_traffic(2);
    words = 150;
    traffic.queue_periods(2, words);
    for (int step = 1; step < traffic.candidates + 2; step++) begin
      map = (step < traffic.candidates) ? traffic.rotated_map(step) : traffic.random_map();
      write_map(map);
      wait_index_fed(20, 60, words);
      period = traffic.current_period[0];
      ahb_push(1, REG_UPDATE, 32'h20);
      ahb_push(1, reg_map(step % 16), ~map.register_value(step % 16));
      ahb_push(0, REG_STATUS, 32'h0);
      ahb_push(1, REG_UPDATE, 32'h20);
      ahb_push(1, REG_UPDATE, 32'h30);
      ahb_push(0, REG_STATUS, 32'h0);
      ahb_run();
      traffic.sb.request_swap(map, period + 1, period + 1);
      results_expect(6, "map swap request");
      void'(result_pop(0, "UPDATE of MAP"));
      void'(result_pop(1, "MAP write while the swap is pending"));
      result = result_pop(0, "STATUS read");
      expect_true(result.rdata[STATUS_MAP_PENDING] && !result.rdata[STATUS_MAP_APPLIED],
                  $sformatf("STATUS %08h right after UPDATE of MAP", result.rdata));
      void'(result_pop(1, "second UPDATE of MAP while pending"));
      void'(result_pop(1, "UPDATE of TX and MAP while MAP is pending"));
      result = result_pop(0, "STATUS read");
      expect_true(!result.rdata[STATUS_TX_PENDING], "a refused UPDATE started the TX transfer");
      check_map(map);
      wait_applied(6'b10_0000, "map swap");
      traffic.feed(words);
    end
    wait_delivered(2000.0, "swaps in traffic");
    expect_true(traffic.sb.swaps_seen == traffic.candidates + 1, $sformatf("%0d swaps seen, %0d requested", traffic.sb.swaps_seen, traffic.candidates + 1));
    check_errors(8'h00, 8'h00, "swaps in traffic");

    // a swap requested while no marker comes waits for the next one
    map = traffic.random_map();
    write_map(map);
    update(6'b10_0000);
    #(300.0);
    reg_check(REG_STATUS, 32'h1 << STATUS_MAP_PENDING, 32'h3 << STATUS_MAP_APPLIED, "STATUS with a swap waiting for a marker");
    traffic.sb.request_swap(map, traffic.next_period, traffic.next_period);
    void'(traffic.queue_period(words));
    wait_applied(6'b10_0000, "map swap after a gap");
    wait_delivered(2000.0, "swap after a gap");

    // a core reset abandons a pending swap and returns to the identity map
    other = traffic.random_map();
    write_map(other);
    update(6'b10_0000);
    #(100.0);
    reg_check(REG_STATUS, 32'h1 << STATUS_MAP_PENDING, 32'h3 << STATUS_MAP_APPLIED, "STATUS before the core reset");
    traffic.sb.rule = JUMP_TO_PERIOD;
    mark_jumps();
    core_reset(4, 1, 16.0);
    ahb_push(1, REG_UPDATE, 32'h20);
    ahb_push(0, REG_STATUS, 32'h0);
    ahb_run(1);
    void'(result_pop(1, "UPDATE of MAP in the first cycle after core_rst_n"));
    result = result_pop(0, "STATUS after core_rst_n");
    expect_true(result.rdata[STATUS_CORE_RESET] && !result.rdata[STATUS_MAP_APPLIED],
                $sformatf("STATUS %08h in the first cycle after core_rst_n", result.rdata));
    wait_out_of_reset();
    reg_check(REG_STATUS, 32'h0, 32'h3 << STATUS_MAP_APPLIED, "STATUS after the core reset");
    check_map(other);
    traffic.queue_periods(2, words);
    wait_delivered(2000.0, "identity map after core reset");
    expect_jump_to(traffic.sb.first_of_period[traffic.next_period - 2], "identity map after core reset");
    expect_true(traffic.sb.current == traffic.sb.identity, "active map is not the identity after core_rst_n");

    // and the map path works again
    map = traffic.random_map();
    write_map(map);
    traffic.queue_periods(1, words);
    wait_index_fed(20, 60, words);
    period = traffic.current_period[0];
    update(6'b10_0000);
    traffic.sb.request_swap(map, period + 1, period + 1);
    wait_applied(6'b10_0000, "map swap after core reset");
    wait_delivered(2000.0, "swap after core reset");
    check_errors(8'h00, 8'h00, "end of remap");
  endtask

  // repair modes and deskew, each alone and combined
  task automatic apply_phase(rx_config_t cfgs [4], int next_module, rx_config_t next_cfg);
    ahb_result_t result;
    wait_sent();
    for (int m = 0; m < 4; m++) begin
      program_rx(m, cfgs[m]);
    end
    ahb_push(1, REG_UPDATE, 32'h0F);
    ahb_push(1, reg_rx_ctrl(next_module), rx_ctrl_value(next_cfg));
    ahb_push(1, reg_deskew(next_module, 0), deskew_value(next_cfg, 0));
    ahb_push(0, REG_STATUS, 32'h0);
    ahb_run();
    results_expect(4, "UPDATE followed by a configuration write");
    void'(result_pop(0, "UPDATE of RX"));
    void'(result_pop(0, "RX_CTRL write while its transfer runs"));
    void'(result_pop(0, "DESKEW0 write while its transfer runs"));
    result = result_pop(0, "STATUS");
    expect_true(result.rdata[11:8] == 4'hF && result.rdata[3:0] == 4'h0, $sformatf("STATUS %08h right after UPDATE of RX", result.rdata));
    wait_applied(6'b00_1111, "receive configuration");
    reg_check(reg_rx_ctrl(next_module), rx_ctrl_value(next_cfg), 32'hFFFF_FFFF, "RX_CTRL written after UPDATE");
    reg_check(reg_deskew(next_module, 0), deskew_value(next_cfg, 0), 32'hFFFF_FFFF, "DESKEW0 written after UPDATE");
    for (int m = 0; m < 4; m++) begin
      traffic.queue_config(m, cfgs[m]);
    end
    traffic.queue_gap(6);
  endtask

  task automatic test_repair();
    rx_config_t cfgs [4];
    rx_config_t next_cfgs [4];
    int words;
    watchdog_ns = 90000.0;
    start_up();
    begin_traffic(0);
    words = 48;
    for (int m = 0; m < 4; m++) begin
      next_cfgs[m] = traffic.phase_config(0, m);
    end

    // idle cycles that miss the marker code on one active lane only must not frame as markers
    traffic.near_idle = 1;
    for (int phase = 0; phase < 14; phase++) begin
      cfgs = next_cfgs;
      for (int m = 0; m < 4; m++) begin
        next_cfgs[m] = traffic.phase_config(phase + 1, m);
      end
      apply_phase(cfgs, phase % 4, next_cfgs[phase % 4]);
      traffic.queue_periods(3, words);
      wait_delivered(3000.0, $sformatf("repair phase %0d", phase));
      traffic.split_halves = phase[0];
    end
    $display("repair: %0d idle cycles with one active lane off the marker code", traffic.near_sent);
    expect_true(traffic.sb.jumps.size() == 1, "repair: words lost between phases");
    check_errors(8'h00, 8'h00, "repair phases");
  endtask

  task automatic switch_in_traffic(rx_config_t cfgs [4], int words, string what);
    int period;
    for (int m = 0; m < 4; m++) begin
      program_rx(m, cfgs[m]);
    end
    period = traffic.queue_period(words);
    for (int m = 0; m < 4; m++) begin
      traffic.queue_config(m, cfgs[m]);
    end
    traffic.queue_periods(2, words);
    while (traffic.current_period[0] != period || traffic.current_index[0] < 20) begin
      #(1.0);
    end
    traffic.sb.rule = JUMP_GARBAGE;
    traffic.sb.strict_after_jump = 1;
    mark_jumps();
    update(6'b00_1111);
    wait_applied(6'b00_1111, what);
    wait_delivered(3000.0, what);
    expect_jump_to(traffic.sb.first_of_period[period + 1], what);
    check_errors(8'h00, 8'h9F, what);
  endtask

  task automatic test_x16_traffic();
    rx_config_t cfgs [4];
    int words;
    int period;
    int landed;
    watchdog_ns = 90000.0;
    start_up();
    begin_traffic(0);
    words = 120;
    traffic.queue_periods(2, words);
    wait_words(words);

    for (int m = 0; m < 4; m++) begin
      cfgs[m] = '0;
      cfgs[m].x16 = 1;
      cfgs[m].x16_upper = m[0];
    end
    switch_in_traffic(cfgs, words, "x16 switched on in traffic");

    // reloads that land between the halves of a word
    landed = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      traffic.queue_gap(1);
      period = traffic.queue_period(words);
      traffic.queue_periods(1, words);
      while (traffic.current_period[0] != period || traffic.current_index[0] < 30) begin
        #(1.0);
      end
      traffic.sb.rule = JUMP_GARBAGE;
      traffic.sb.strict_after_jump = 1;
      mark_jumps();
      traffic.sb.garbage = 0;
      #(real'(attempt) * 1.3);
      update(6'b00_1111);
      wait_applied(6'b00_1111, "x16 reload");
      wait_delivered(3000.0, "x16 reload");
      if (traffic.sb.jumps.size() > jump_mark) begin
        expect_jump_to(traffic.sb.first_of_period[period + 1], "x16 reload between halves");
        landed++;
      end else begin
        expect_true(traffic.sb.garbage == 0, "x16 reload: wrong words and no realignment");
      end
      traffic.sb.rule = JUMP_NONE;
      check_errors(8'h00, 8'h50, "x16 reload");
    end
    $display("x16 reloads: %0d of 6 landed between the halves of a word", landed);
    expect_true(landed > 0, "x16 reload: no reload landed between the halves of a word");

    // a word cut by a marker is lost, and only it
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    mark_jumps();
    period = traffic.next_period;
    traffic.queue_period_cut(words, 2);
    traffic.queue_periods(2, words);
    wait_delivered(3000.0, "x16 word cut by a marker");
    expect_jump(traffic.sb.first_of_period[period] + words - 1, traffic.sb.first_of_period[period + 1], "x16 word cut by a marker");
    check_errors(8'h10, 8'h00, "x16 word cut by a marker");

    for (int m = 0; m < 4; m++) begin
      cfgs[m] = '0;
    end
    switch_in_traffic(cfgs, words, "x32 switched back in traffic");
  endtask

  // PRBS checkers and counters
  task automatic test_prbs();
    rx_config_t cfgs [4];
    rx_config_t counting;
    logic [31:0] value;
    int count_a;
    int count_b;
    int total;
    int low;
    int high;
    int ended [2];
    real limit;
    ahb_result_t result;
    watchdog_ns = 160000.0;
    start_up();
    for (int m = 0; m < 4; m++) begin
      cfgs[m] = traffic.random_deskew('0);
    end
    apply_rx(4'hF, cfgs);
    wait_sent();
    for (int m = 0; m < 4; m++) begin
      traffic.prbs_mode[m] = 1;
    end
    #(40.0);

    // the same load moves every lane's deskew, so each stream breaks in exactly the four bytes that the fill leaves uncounted
    for (int m = 0; m < 4; m++) begin
      rx_config_t moved;
      moved = cfgs[m];
      moved.prbs_en = 1;
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        moved.deskew[2 * l +: 2] = cfgs[m].deskew[2 * l +: 2] + 2'($urandom_range(1, 3));
      end
      program_rx(m, moved);
    end
    update(6'b00_1111);
    wait_applied(6'b00_1111, "PRBS enable");
    for (int m = 0; m < 4; m++) begin
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        traffic.model[m].checkers[l].enable(1);
      end
    end
    #(40.0);

    // clean streams count nothing
    for (int l = 0; l < PHYSICAL_LANES; l++) begin
      prbs_expect(0, l, "clean stream");
    end
    for (int m = 1; m < 4; m++) begin
      prbs_expect(m, 0, "clean stream");
      prbs_expect(m, 33, "clean stream");
    end

    // single bit errors and stuck lanes
    traffic.flip_mask[0][8 * 5 + 0] = 1;
    traffic.flip_mask[1][8 * 33 + 7] = 1;
    traffic.flip_mask[3][8 * 32 + 1] = 1;
    #(3.0);
    traffic.flip_mask[2][8 * 12 + 3] = 1;
    traffic.flip_mask[0][8 * 17 + 2] = 1;
    traffic.flip_mask[0][8 * 17 + 5] = 1;
    #(10.0);
    traffic.flip_mask[2][8 * 12 + 3] = 1;
    traffic.stuck_low[0][8 * 20 +: 8] = 8'hFF;
    traffic.stuck_high[1][8 * 3 +: 8] = 8'hFF;
    #(40.0);
    traffic.stuck_low[0] = '0;
    traffic.stuck_high[1] = '0;
    #(60.0);
    prbs_expect(0, 5, "single bit error");
    prbs_expect(0, 17, "two bit errors in a byte");
    prbs_expect(1, 33, "single bit error on a spare lane");
    prbs_expect(2, 12, "two single bit errors");
    prbs_expect(3, 32, "single bit error on a spare lane");
    prbs_expect(0, 20, "lane stuck at 0");
    prbs_expect(1, 3, "lane stuck at 1");
    prbs_expect(0, 4, "beside an errored lane");
    prbs_expect(0, 21, "beside a stuck lane");
    prbs_expect(1, 2, "beside a stuck lane");
    prbs_expect(1, 4, "beside a stuck lane");
    prbs_expect(2, 11, "beside an errored lane");
    prbs_expect(0, 20, "after a clear");
    prbs_expect(1, 3, "after a clear");

    // a clear while the lane errs in every cycle keeps the error of that cycle
    traffic.stuck_high[2][8 * 7 +: 8] = 8'hFF;
    #(100.0);
    prbs_snapshot(2, 7, 1, count_a);
    #(60.0);
    traffic.stuck_high[2] = '0;
    #(80.0);
    prbs_snapshot(2, 7, 1, count_b);
    total = traffic.model[2].checkers[7].snapshot(1);
    expect_true(count_a > 0 && count_b > 0 && count_a + count_b == total,
                $sformatf("clear against increment: snapshots %0d and %0d, expected a sum of %0d", count_a, count_b, total));

    // snapshot requests that are refused
    ahb_push(1, REG_PRBS_CTRL, 32'h0001_0100);
    ahb_push(1, REG_PRBS_CTRL, 32'h0001_0200);
    ahb_push(0, REG_PRBS_CTRL, 32'h0);
    ahb_run();
    void'(result_pop(0, "PRBS GO"));
    void'(result_pop(1, "PRBS_CTRL write while busy"));
    result = result_pop(0, "PRBS_CTRL read while busy");
    expect_true(result.rdata[16] && !result.rdata[17] && result.rdata[9:8] == 2'd1,
                $sformatf("PRBS_CTRL reads %08h during a snapshot", result.rdata));
    #(100.0);
    reg_check(REG_PRBS_CTRL, 32'h0002_0100, 32'h0003_133F, "PRBS_CTRL after the refused write");
    reg_write(REG_PRBS_COUNT, 32'h1, 1);

    // a partition in reset refuses a snapshot and comes back with clear counters
    traffic.flip_mask[1][8 * 9 + 4] = 1;
    #(40.0);
    fclk_rst_n[1] = 0;
    on_fclk_reset(1);
    wait_status_bit(21, 1, "fclk1 in reset");
    reg_write(REG_PRBS_CTRL, 32'h0001_0109, 1);
    prbs_expect(0, 9, "other partition during a reset");
    reg_write(REG_UPDATE, 32'h02, 1);
    @(negedge fclk[1]);
    fclk_rst_n[1] = 1;
    wait_out_of_reset();
    reg_check(REG_STATUS, 32'h0000_000D, 32'h0000_0F0F, "STATUS after fclk1 reset");
    prbs_expect(1, 9, "counter after fclk reset");

    // with PRBS off nothing is counted, and counting restarts when it is on again
    traffic.flip_mask[1][8 * 4 + 1] = 1;
    #(40.0);
    prbs_expect(1, 4, "PRBS off");
    reg_write(reg_rx_ctrl(1), 32'h8);
    for (int i = 0; i < 3; i++) begin
      reg_write(reg_deskew(1, i), 32'h0);
    end
    update(6'b00_0010);
    wait_applied(6'b00_0010, "PRBS enable of partition 1");
    for (int l = 0; l < PHYSICAL_LANES; l++) begin
      traffic.model[1].checkers[l].enable(1);
    end
    #(20.0);
    traffic.flip_mask[1][8 * 4 + 1] = 1;
    traffic.flip_mask[1][8 * 30 + 6] = 1;
    #(60.0);
    prbs_expect(1, 4, "PRBS on again");
    prbs_expect(1, 30, "PRBS on again");

    // an fclk0 reset at each point of a snapshot of a stuck lane ends it with DONE at 0 or with the count that it took
    fclk_reset(0);
    wait_out_of_reset();
    counting = '0;
    counting.prbs_en = 1;
    program_rx(0, counting);
    ended = '{0, 0};
    for (int delay = 0; delay < 16; delay++) begin
      update(6'b00_0001);
      wait_applied(6'b00_0001, "PRBS enable of partition 0");
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        traffic.model[0].checkers[l].enable(1);
      end
      #(10.0);
      traffic.stuck_low[0][8 * 22 +: 8] = 8'hFF;
      #(60.0);
      reg_write(REG_PRBS_CTRL, 32'h0001_0016);

      // the partition counts each byte a few cycles after the far die sends it
      low = traffic.model[0].checkers[22].count - 8;
      #(real'(delay));
      high = traffic.model[0].checkers[22].count;
      fclk_rst_n[0] = 0;
      on_fclk_reset(0);
      repeat (4) @(posedge fclk[0]);
      #(0.2);
      fclk_rst_n[0] = 1;
      traffic.stuck_low[0] = '0;
      limit = $realtime + 400.0;
      reg_read(REG_PRBS_CTRL, value);
      while (value[16]) begin
        if ($realtime > limit) begin
          bench_fail($sformatf("PRBS_CTRL %08h still busy after a reset of partition 0", value));
        end
        reg_read(REG_PRBS_CTRL, value);
      end
      ended[value[17]]++;
      if (value[17]) begin
        reg_read(REG_PRBS_COUNT, value);
        expect_true(int'(value) >= low && int'(value) <= high,
                    $sformatf("snapshot ended by a reset %0d ns after GO: DONE with a count of %0d, expected %0d to %0d", delay,
                              value, low, high));
      end
      wait_out_of_reset();
    end
    $display("PRBS snapshots ended by a reset: %0d with DONE at 0, %0d with DONE and their count", ended[0], ended[1]);
    expect_true(ended[0] > 0 && ended[1] > 0, "resets around a snapshot: DONE did not end both ways");
    update(6'b00_0001);
    wait_applied(6'b00_0001, "PRBS enable of partition 0");
    for (int l = 0; l < PHYSICAL_LANES; l++) begin
      traffic.model[0].checkers[l].enable(1);
    end
    #(20.0);

    // a different count on every lane, so that a lane select that picks another lane is seen
    for (int m = 0; m < 4; m++) begin
      traffic.stuck_high[m] = '1;
    end
    for (int l = 0; l < PHYSICAL_LANES; l++) begin
      #(2.0);
      for (int m = 0; m < 4; m++) begin
        traffic.stuck_high[m][8 * ((l + 9 * m) % PHYSICAL_LANES) +: 8] = 8'h00;
      end
    end
    #(60.0);
    for (int m = 0; m < 4; m++) begin
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        prbs_expect(m, l, "staggered stuck lanes");
      end
    end

    // every lane errs in every cycle, half stuck at 0 and half at 1, swapped halfway, until every counter saturates
    for (int m = 0; m < 4; m++) begin
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        if ((l + m) % 2 == 0) begin
          traffic.stuck_low[m][8 * l +: 8] = 8'hFF;
        end else begin
          traffic.stuck_high[m][8 * l +: 8] = 8'hFF;
        end
      end
    end
    #(32800.0);
    for (int m = 0; m < 4; m++) begin
      {traffic.stuck_low[m], traffic.stuck_high[m]} = {traffic.stuck_high[m], traffic.stuck_low[m]};
    end
    #(32800.0);
    for (int m = 0; m < 4; m++) begin
      traffic.stuck_low[m] = '0;
      traffic.stuck_high[m] = '0;
    end
    #(60.0);
    prbs_expect(3, 6, "saturated counter");
    for (int m = 0; m < 3; m++) begin
      prbs_expect(m, 5 + 11 * m, "saturated counter");
    end

    // the cleared lane restarts, every other lane keeps 65,535
    traffic.flip_mask[0][8 * 5 + 3] = 1;
    traffic.flip_mask[1][8 * 16 + 0] = 1;
    traffic.flip_mask[2][8 * 27 + 6] = 1;
    traffic.flip_mask[3][8 * 6 + 1] = 1;
    #(60.0);
    for (int m = 0; m < 4; m++) begin
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        int count;
        int model_count;
        prbs_snapshot(m, l, 0, count);
        model_count = traffic.model[m].checkers[l].snapshot(0);
        expect_true(count == model_count && (count == 65535) == (l != ((m == 3) ? 6 : 5 + 11 * m)),
                    $sformatf("after one clear per partition: partition %0d lane %0d counted %0d errored bytes, expected %0d", m, l,
                              count, model_count));
      end
    end

    // a snapshot without CLEAR leaves its counter
    for (int m = 0; m < 4; m++) begin
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        int count;
        prbs_snapshot(m, l, 0, count);
        expect_true(count == traffic.model[m].checkers[l].snapshot(0),
                    $sformatf("partition %0d lane %0d reads %0d after a snapshot without CLEAR, expected %0d", m, l, count,
                              traffic.model[m].checkers[l].snapshot(0)));
      end
    end
    check_errors(8'h00, 8'h00, "PRBS run");
  endtask

  // clock offset between fclk and serdes_tx_clk at the least marker density
  task automatic test_ppm();
    int ppm;
    int idles;
    watchdog_ns = 60000.0;
    if (!$value$plusargs("ppm=%d", ppm)) begin
      ppm = 200;
    end
    for (int m = 0; m < 4; m++) begin
      fclk_period[m] = 1.0 / (1.0 + real'(ppm) * 1.0e-6);
    end
    start_up();
    begin_traffic(2);
    traffic.queue_periods(3, 4095);
    wait_words(4095);
    reg_check(REG_STATUS, 32'h0001_0000, 32'h0001_3F3F, "STATUS in traffic");
    clear_errors();
    idles = traffic.sb.idle_count;
    wait_delivered(2000.0, $sformatf("%0d ppm", ppm));
    $display("ppm %0d: %0d words, %0d idle words while data flowed", ppm, traffic.sb.delivered, traffic.sb.idle_count - idles);
    check_errors(8'h00, 8'h00, $sformatf("%0d ppm", ppm));
  endtask

  // module skew, lost and one-sided markers, overflow events
  task automatic test_skew_markers();
    int period;
    int words;
    int underruns;
    int single_underrun;
    int flag_cycle;
    int lock_cycle;
    ahb_result_t result;
    watchdog_ns = 90000.0;
    start_up();
    begin_traffic(0);
    for (int m = 0; m < 4; m++) begin
      traffic.queue_idle(m, 2 * m);
    end
    words = 200;

    // skewed to the limit at full rate
    traffic.queue_periods(4, words);
    wait_words(words);
    clear_errors();
    wait_delivered(3000.0, "skewed modules");
    reg_check(REG_STATUS, 32'h0001_0000, 32'h0001_0000, "LOCKED with skewed modules");
    check_errors(8'h00, 8'h00, "skewed modules");

    // a lost marker costs its period
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    period = traffic.queue_period(words, 2);
    traffic.queue_periods(2, words);
    wait_delivered(3000.0, "lost marker");
    expect_jump(traffic.sb.first_of_period[period], traffic.sb.first_of_period[period + 1], "lost marker");
    check_errors(8'h50, 8'h0F, "lost marker");

    // a one-sided marker costs the rest of its period
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    period = traffic.queue_period(words, -1, 1, 80);
    traffic.queue_periods(2, words);
    wait_delivered(3000.0, "one-sided marker");
    expect_jump(traffic.sb.first_of_period[period] + 80, traffic.sb.first_of_period[period + 1], "one-sided marker");
    check_errors(8'h50, 8'h0F, "one-sided marker");
    reg_check(REG_STATUS, 32'h0001_0000, 32'h0001_0000, "LOCKED after realignment");

    // three words too many on one module: a misalignment that loses nothing
    mark_jumps();
    void'(traffic.queue_period(words));
    traffic.queue_extra_words(0, 3);
    traffic.queue_periods(2, words);
    wait_delivered(3000.0, "extra words");
    expect_no_jump("extra words");
    check_errors(8'h10, 8'h00, "extra words");

    // seventeen words on one module alone overflow its FIFO once
    for (int m = 0; m < 4; m++) begin
      mark_jumps();
      void'(traffic.queue_period(100));
      traffic.queue_extra_words(m, 17);
      traffic.queue_gap(40);
      traffic.queue_periods(1, 100);
      wait_delivered(3000.0, "partition FIFO overflow");
      expect_no_jump("partition FIFO overflow");
      check_errors(8'(1 << m), 8'h00, $sformatf("FIFO overflow of partition %0d", m));
    end

    // a second overflow during the toggle's hold flips it again when the hold ends, and sets a flag cleared in between;
    // a first burst with one overflow finds the hclk cycle in which the flag shows, and the second burst starts at the same phase
    flag_cycle = -1;
    for (int trial = 0; trial < 2; trial++) begin
      mark_jumps();
      void'(traffic.queue_period(100));
      wait_delivered(3000.0, "before an overflow burst");
      #(100.0);
      check_errors(8'h00, 8'h00, "before an overflow burst");
      @(posedge hclk);
      #(1.0);
      traffic.queue_extra_words(1, 17 + trial);
      if (trial == 0) begin
        for (int i = 0; i < 24; i++) begin
          ahb_push(0, REG_ERROR, 32'h0);
        end
        ahb_run(1);
        lock_cycle = -1;
        for (int i = 0; i < 24; i++) begin
          result = result_pop(0, "ERROR after an overflow");
          if (flag_cycle < 0 && result.rdata[1]) begin
            flag_cycle = i;
          end
          if (lock_cycle < 0 && result.rdata[ERROR_LOCK_LOST]) begin
            lock_cycle = i;
          end
          expect_true((result.rdata & ~32'h182) == 32'h0 && (lock_cycle < 0 || result.rdata[ERROR_LOCK_LOST]),
                      $sformatf("ERROR reads %08h %0d hclk cycles after an overflow burst", result.rdata, i));
        end
        expect_true(flag_cycle >= 0, "RX_OVERFLOW of partition 1 not seen within 24 hclk cycles of the burst");
        expect_true((lock_cycle >= 0) == 1'(traffic.sb.lock.must(8'h02) >> ERROR_LOCK_LOST),
                    $sformatf("LOCK_LOST first read set %0d hclk cycles after an overflow burst", lock_cycle));
      end else begin
        for (int i = 0; i <= flag_cycle; i++) begin
          ahb_push(0, REG_ID, 32'h0);
        end
        ahb_push(1, REG_ERROR, 32'h2);
        ahb_run(1);
        for (int i = 0; i <= flag_cycle + 1; i++) begin
          void'(result_pop(0, "accesses during an overflow burst"));
        end
      end
      traffic.queue_gap(40);
      traffic.queue_periods(1, 100);
      wait_delivered(3000.0, "overflow burst");
      expect_no_jump("overflow burst");
      check_errors(8'h02, 8'h00, (trial == 0) ? "one overflow" : "a second overflow while the toggle was held");
    end

    // sixteen words on one module alone fit; its next marker then finds the FIFO full and costs a period
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    void'(traffic.queue_period(100));
    traffic.queue_extra_words(2, 16);
    traffic.queue_gap(40);
    wait_delivered(3000.0, "sixteen extra words");
    #(60.0);
    check_errors(8'h00, 8'h00, "sixteen words in a partition FIFO");
    period = traffic.queue_period(100);
    traffic.queue_periods(1, 100);
    wait_delivered(3000.0, "marker after a full FIFO");
    expect_jump(traffic.sb.first_of_period[period], traffic.sb.first_of_period[period + 1], "marker after a full FIFO");
    check_errors(8'h04, 8'h50, "marker after a full FIFO");

    // while aligning, a marker 11 cycles behind the others is outside the window and is dropped
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    period = traffic.queue_period(100, 2);
    traffic.queue_idle(3, 11);
    traffic.queue_periods(1, 100);
    for (int m = 0; m < 3; m++) begin
      traffic.queue_idle(m, 11);
    end
    traffic.queue_periods(1, 100);
    wait_delivered(3000.0, "late marker while aligning");
    expect_jump(traffic.sb.first_of_period[period], traffic.sb.first_of_period[period + 2], "late marker while aligning");
    check_errors(8'h50, 8'h0F, "late marker while aligning");

    // a single idle word: the buffers restart at the start level, then a gap of growing length
    single_underrun = 0;
    for (int gap = 12; gap < 28; gap += 2) begin
      core_reset();
      wait_out_of_reset();
      traffic.sb.rule = JUMP_TO_PERIOD;
      traffic.sb.strict_after_jump = 1;
      period = traffic.queue_period(100);
      traffic.queue_gap(gap);
      void'(traffic.queue_period(400));
      wait_word(traffic.sb.first_of_period[period]);
      check_errors(8'h00, 8'h7F, "core reset before a gap");
      underruns = traffic.sb.underruns;
      wait_word(traffic.sb.first_of_period[period] + 250);
      $display("gap of %0d cycles after the start level: %0d idle words", gap, traffic.sb.underruns - underruns);
      if (traffic.sb.underruns - underruns == 1) begin
        single_underrun++;
      end
      check_errors(8'h00, 8'h00, $sformatf("gap of %0d cycles", gap));
      wait_delivered(3000.0, "gap in traffic");
    end
    expect_true(single_underrun > 0, "no gap gave a single idle word");

    // a second overflow on each partition and a second misalignment, after their flags were cleared
    for (int m = 0; m < 4; m++) begin
      mark_jumps();
      void'(traffic.queue_period(100));
      traffic.queue_extra_words(m, 17);
      traffic.queue_gap(40);
      traffic.queue_periods(1, 100);
      wait_delivered(3000.0, "second partition FIFO overflow");
      expect_no_jump("second partition FIFO overflow");
      check_errors(8'(1 << m), 8'h00, $sformatf("second FIFO overflow of partition %0d", m));
    end
    mark_jumps();
    void'(traffic.queue_period(words));
    traffic.queue_extra_words(3, 3);
    traffic.queue_periods(2, words);
    wait_delivered(3000.0, "second misalignment");
    expect_no_jump("second misalignment");
    check_errors(8'h10, 8'h00, "second misalignment");

    // serdes_tx_clk stopped: 64 words fit, the 65th is discarded
    #(100.0);
    serdes_running = 0;
    #(5.0);
    mark_jumps();
    traffic.sb.rule = JUMP_ANY;
    traffic.sb.strict_after_jump = 1;
    period = traffic.queue_period(65);
    wait_sent();
    #(100.0);
    check_errors(8'h20, 8'h00, "one word discarded");
    serdes_running = 1;
    traffic.queue_periods(1, 50);
    wait_delivered(3000.0, "one word discarded");
    expect_jump(traffic.sb.first_of_period[period] + 64, traffic.sb.first_of_period[period + 1], "one word discarded");

    // many discarded words in a row set the flag once, and it clears
    serdes_running = 0;
    #(5.0);
    mark_jumps();
    traffic.sb.rule = JUMP_ANY;
    traffic.sb.strict_after_jump = 1;
    period = traffic.queue_period(100);
    wait_sent();
    #(60.0);
    check_errors(8'h20, 8'h00, "words discarded in a row");
    check_errors(8'h00, 8'h00, "flag cleared while stopped");
    serdes_running = 1;
    traffic.queue_periods(1, 50);
    wait_delivered(3000.0, "words discarded in a row");
    expect_jump(traffic.sb.first_of_period[period] + 64, traffic.sb.first_of_period[period + 1], "words discarded in a row");
    check_errors(8'h00, 8'h00, "end of skew and markers");
  endtask

  // each reset alone in traffic, and an access in the first cycle after it
  task automatic test_resets();
    rx_config_t cfgs [4];
    lane_map map;
    logic [63:0] idle;
    logic [31:0] value;
    ahb_result_t result;
    int words;
    int period;
    int count;
    int delivered;
    real stop_ns;
    real base_ns;
    real flag_ns;
    watchdog_ns = 120000.0;
    idle_from_power_up();
    start_up();
    for (int m = 0; m < 4; m++) begin
      cfgs[m] = traffic.random_deskew('0);
      cfgs[m].reverse = (m == 1);
    end
    apply_rx(4'hF, cfgs);
    map = traffic.random_map();
    write_map(map);
    update(6'b10_0000);
    traffic.sb.request_swap(map, 0, 0);
    idle = traffic.random64();
    apply_tx(idle, 16);
    begin_traffic(2);
    words = 150;
    traffic.queue_periods(2, words);
    wait_words(words);
    clear_errors();

    // fclk1 alone
    wait_index_fed(40, 80, words);
    period = traffic.current_period[0];
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    fclk_reset(1, 4, 1, 16.0);
    ahb_push(1, REG_UPDATE, 32'h02);
    ahb_push(1, REG_PRBS_CTRL, 32'h0001_0100);
    ahb_push(0, REG_STATUS, 32'h0);
    ahb_run(1);
    void'(result_pop(1, "UPDATE of RX1 in the first cycle after fclk1_rst_n"));
    void'(result_pop(1, "PRBS GO to partition 1 in the first cycle after fclk1_rst_n"));
    result = result_pop(0, "STATUS after fclk1_rst_n");
    expect_true(result.rdata[21] && !result.rdata[1] && !result.rdata[9], $sformatf("STATUS %08h after fclk1_rst_n", result.rdata));
    wait_out_of_reset();
    traffic.feed(words);
    wait_words(traffic.sb.delivered + 10);
    expect_resume_by(period + 2, "fclk1 reset");
    check_errors(8'h00, 8'h5F, "fclk1 reset");

    // fclk2 at its minimum length: the bond realigns and sends no mixed words
    wait_index_fed(40, 80, words);
    period = traffic.current_period[0];
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    fclk_reset(2);
    wait_out_of_reset();
    traffic.feed(words);
    wait_words(traffic.sb.delivered + 10);
    expect_resume_by(period + 2, "fclk2 reset");
    check_errors(8'h00, 8'h5F, "fclk2 reset");

    // core_clk alone
    wait_index_fed(40, 80, words);
    period = traffic.current_period[0];
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    core_reset(4, 1, 16.0);
    ahb_push(1, REG_UPDATE, 32'h20);
    ahb_push(0, REG_STATUS, 32'h0);
    ahb_run(1);
    void'(result_pop(1, "UPDATE of MAP in the first cycle after core_rst_n"));
    result = result_pop(0, "STATUS after core_rst_n");
    expect_true(result.rdata[STATUS_CORE_RESET] && !result.rdata[STATUS_MAP_APPLIED],
                $sformatf("STATUS %08h after core_rst_n", result.rdata));
    wait_out_of_reset();
    traffic.feed(words);
    wait_words(traffic.sb.delivered + 10);
    expect_resume_by(period + 2, "core reset");
    expect_true(traffic.sb.current == traffic.sb.identity, "active map is not the identity after core_rst_n");
    check_errors(8'h00, 8'h7F, "core reset");
    map = traffic.random_map();
    write_map(map);
    wait_index_fed(20, 60, words);
    period = traffic.current_period[0];
    update(6'b10_0000);
    traffic.sb.request_swap(map, period + 1, period + 1);
    wait_applied(6'b10_0000, "map swap after core reset");

    // serdes_tx_clk alone
    wait_index_fed(40, 80, words);
    mark_jumps();
    traffic.sb.rule = JUMP_ANY;
    traffic.sb.strict_after_jump = 1;
    serdes_reset(4, 1, 16.0);
    ahb_push(1, REG_UPDATE, 32'h10);
    ahb_push(0, REG_STATUS, 32'h0);
    ahb_run(1);
    void'(result_pop(1, "UPDATE of TX in the first cycle after serdes_tx_rst_n"));
    result = result_pop(0, "STATUS after serdes_tx_rst_n");
    expect_true(result.rdata[STATUS_TX_RESET] && !result.rdata[STATUS_TX_APPLIED],
                $sformatf("STATUS %08h after serdes_tx_rst_n", result.rdata));
    wait_out_of_reset();
    traffic.sb.idle_before_allowed = 0;
    traffic.feed(words);
    wait_words(traffic.sb.delivered + 10);
    check_errors(8'h20, 8'h00, "serdes reset");

    // serdes_tx_clk stopped during its reset
    wait_index_fed(40, 80, words);
    mark_jumps();
    traffic.sb.rule = JUMP_ANY;
    traffic.sb.strict_after_jump = 1;
    serdes_running = 0;
    #(3.0);
    serdes_tx_rst_n = 0;
    on_serdes_reset();
    wait_status_bit(STATUS_TX_RESET, 1, "TX_RESET with serdes_tx_clk stopped");
    #(40.0);
    serdes_running = 1;
    repeat (4) @(posedge serdes_tx_clk);
    #(0.2);
    serdes_tx_rst_n = 1;
    wait_out_of_reset();
    traffic.sb.idle_before_allowed = 0;
    traffic.feed(words);
    wait_words(traffic.sb.delivered + 10);
    check_errors(8'h20, 8'h00, "serdes reset with its clock stopped");

    // fclk0 stopped during its reset
    wait_index_fed(40, 80, words);
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 0;
    fclk_running[0] = 0;
    #(2.0);
    fclk_rst_n[0] = 0;
    traffic.items[0].delete();
    on_fclk_reset(0);
    wait_status_bit(20, 1, "FCLK_RESET with fclk0 stopped");
    #(40.0);
    fclk_running[0] = 1;
    repeat (4) @(posedge fclk[0]);
    #(0.2);
    fclk_rst_n[0] = 1;
    wait_out_of_reset();
    for (int m = 1; m < 4; m++) begin
      traffic.items[m].delete();
    end
    #(60.0);
    traffic.sb.strict_after_jump = 1;
    period = traffic.next_period;
    traffic.queue_gap(8);
    traffic.queue_periods(2, words);
    wait_words(traffic.sb.delivered + 10);
    expect_true(traffic.sb.jumps.size() > jump_mark && traffic.sb.jumps[traffic.sb.jumps.size() - 1].to_g == traffic.sb.first_of_period[period],
                "fclk0 stopped in reset: words did not resume at the first period after it");
    check_errors(8'h00, 8'h7F, "fclk0 reset with its clock stopped");

    // fclk0 stops with its reset while a snapshot of partition 0 is under way, early enough in a period that no marker follows
    wait_index_fed(20, 50, words);
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 0;
    clear_errors();
    reg_write(REG_PRBS_CTRL, 32'h0001_0003);
    #(3.0);
    stop_in_reset(0);
    traffic.items[0].delete();

    // partition 0's read side clears at once, so the bond discards the other modules' words before their FIFOs fill
    #(60.0);
    reg_check(REG_ERROR, 32'h0, 32'h0000_000F, "RX_OVERFLOW with fclk0 stopped in reset");
    #(140.0);
    reg_check(REG_STATUS, 32'h0010_0000, 32'h0010_0000, "FCLK_RESET with fclk0 stopped");
    reg_read(REG_PRBS_CTRL, value);
    expect_true((value & 32'h0001_133F) == 32'h0000_0003, $sformatf("PRBS_CTRL reads %08h with fclk0 stopped in reset", value));
    if (value[17]) begin
      reg_check(REG_PRBS_COUNT, 32'h0, 32'hFFFF_FFFF, "PRBS_COUNT of a snapshot ended by a reset");
    end
    prbs_snapshot(1, 3, 0, count);
    expect_true(count == 0, $sformatf("snapshot of partition 1 with fclk0 stopped: count %0d, expected 0", count));
    fclk_running[0] = 1;
    repeat (4) @(posedge fclk[0]);
    #(0.2);
    fclk_rst_n[0] = 1;
    wait_out_of_reset();
    for (int m = 1; m < 4; m++) begin
      traffic.items[m].delete();
    end
    #(60.0);
    traffic.sb.strict_after_jump = 1;
    period = traffic.next_period;
    traffic.queue_gap(8);
    traffic.queue_periods(2, words);
    wait_words(traffic.sb.delivered + 10);
    expect_true(traffic.sb.jumps.size() > jump_mark && traffic.sb.jumps[traffic.sb.jumps.size() - 1].to_g == traffic.sb.first_of_period[period],
                "fclk0 stopped during a snapshot: words did not resume at the first period after it");
    check_errors(8'h00, 8'h7F, "fclk0 stopped during a snapshot");

    // serdes_tx_clk stops with its reset in traffic: the write side shows no room at once
    wait_index_fed(40, 80, words);
    mark_jumps();
    traffic.sb.rule = JUMP_ANY;
    traffic.sb.strict_after_jump = 1;
    clear_errors();
    stop_in_reset(5);
    stop_ns = $realtime;
    @(posedge hclk);
    #(1.0);
    base_ns = $realtime;
    for (int i = 0; i < 24; i++) begin
      ahb_push(0, REG_ERROR, 32'h0);
    end
    ahb_run(1);
    flag_ns = -1.0;
    for (int i = 0; i < 24; i++) begin
      result = result_pop(0, "ERROR after serdes_tx_clk stopped in reset");
      if (flag_ns < 0.0 && result.rdata[5]) begin
        flag_ns = base_ns + HCLK_PERIOD * real'(i + 1) - stop_ns;
      end
    end
    $display("serdes_tx_clk stopped in reset: TX_OVERFLOW first read set %0.1f ns after it", flag_ns);
    expect_true(flag_ns >= 0.0 && flag_ns < 40.0, $sformatf("TX_OVERFLOW first read set %0.1f ns after serdes_tx_clk stopped in reset",
                                                           flag_ns));
    serdes_running = 1;
    repeat (4) @(posedge serdes_tx_clk);
    #(0.2);
    serdes_tx_rst_n = 1;
    wait_out_of_reset();
    traffic.sb.idle_before_allowed = 0;
    traffic.feed(words);
    wait_words(traffic.sb.delivered + 10);
    check_errors(8'h20, 8'h00, "serdes_tx_clk stopped in reset");

    // core_clk stops with its reset while the elastic buffers hold about 48 words
    wait_delivered(3000.0, "before a start level of 48");
    serdes_reset();
    wait_out_of_reset();
    apply_tx(idle, 48);
    wait_index_fed(60, 100, words);
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    clear_errors();
    stop_in_reset(4);
    stop_ns = $realtime;
    delivered = traffic.sb.delivered;

    // the read side clears as soon as it sees the reset level, so the buffered words are dropped and no underrun follows
    #(100.0);
    $display("core_clk stopped in reset: %0d words left in the %0.1f ns after it", traffic.sb.delivered - delivered,
             last_word_ns - stop_ns);
    expect_true(last_word_ns < stop_ns + 10.0, $sformatf("a word left the serdes lanes %0.1f ns after core_clk stopped in reset",
                                                          last_word_ns - stop_ns));
    reg_check(REG_ERROR, 32'h0, 32'h0000_0080, "TX_UNDERRUN with core_clk stopped in reset");
    core_running = 1;
    repeat (4) @(posedge core_clk);
    #(0.2);
    core_rst_n = 1;
    wait_out_of_reset();
    traffic.feed(words);
    wait_words(traffic.sb.delivered + 10);
    check_errors(8'h00, 8'h7F, "core_clk stopped in reset");
    apply_tx(idle, 16);

    // a long core reset spans markers, and the partitions drop what arrives in it without an overflow event
    wait_index_fed(40, 80, words);
    period = traffic.current_period[0];
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    core_reset(200);
    wait_out_of_reset();
    traffic.feed(words);
    wait_words(traffic.sb.delivered + 10);
    expect_resume_by(period + 3, "long core reset");
    check_errors(8'h00, 8'h70, "long core reset");

    // core_clk stopped while every partition resets, each read pointer at 16: the write sides drop words until it runs again
    wait_sent();
    #(200.0);
    core_reset();
    wait_out_of_reset();
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    period = traffic.queue_period(15);
    wait_delivered(3000.0, "one marker and fifteen words");
    expect_no_jump("one marker and fifteen words");
    check_errors(8'h00, 8'h00, "one marker and fifteen words");
    core_running = 0;
    #(3.0);
    fork
      fclk_reset(0);
      fclk_reset(1);
      fclk_reset(2);
      fclk_reset(3);
    join
    for (int i = 0; i < 80; i++) begin
      for (int m = 0; m < 4; m++) begin
        traffic.queue_word(m, traffic.random256(), -2);
      end
    end
    wait_sent();
    #(40.0);
    core_running = 1;
    wait_out_of_reset();
    check_errors(8'h00, 8'h70, "partition resets with core_clk stopped");
    mark_jumps();
    traffic.sb.rule = JUMP_NONE;
    traffic.queue_gap(8);
    traffic.queue_periods(2, words);
    wait_words(traffic.sb.delivered + 10);
    expect_no_jump("partition resets with core_clk stopped");

    // test_mode holds every internal reset inactive
    wait_index_fed(40, 80, words);
    mark_jumps();
    traffic.sb.rule = JUMP_NONE;
    test_mode = 1;
    #(5.0);
    core_rst_n = 0;
    serdes_tx_rst_n = 0;
    fclk_rst_n = 4'h0;
    #(30.0);
    core_rst_n = 1;
    serdes_tx_rst_n = 1;
    fclk_rst_n = 4'hF;
    #(5.0);
    test_mode = 0;
    traffic.feed(words);
    wait_words(traffic.sb.delivered + 10);
    expect_no_jump("resets held by test_mode");
    check_errors(8'h00, 8'h00, "resets held by test_mode");

    // hresetn alone: traffic goes on untouched, registers return to their reset values
    apply_tx(idle, 24);
    program_rx(2, '0);
    wait_index_fed(40, 80, words);
    mark_jumps();
    traffic.sb.rule = JUMP_NONE;
    update(6'b00_0100);
    fabric_reset();
    ahb_push(0, REG_STATUS, 32'h0);
    ahb_push(0, REG_ERROR, 32'h0);
    ahb_push(0, REG_START_LEVEL, 32'h0);
    ahb_push(0, REG_IDLE_LO, 32'h0);
    ahb_push(0, REG_IDLE_HI, 32'h0);
    ahb_push(0, reg_rx_ctrl(1), 32'h0);
    ahb_push(0, reg_map(3), 32'h0);
    ahb_run(1);
    results_expect(7, "reads after hresetn");
    result = result_pop(0, "STATUS after hresetn");
    // a handshake stays pending until its acknowledge has fallen, so only applied bits and resets are judged here
    expect_true((result.rdata & 32'hFFFE_C0FF) == 32'h0, $sformatf("STATUS %08h after hresetn", result.rdata));
    result = result_pop(0, "ERROR after hresetn");
    expect_true(result.rdata == 32'(traffic.sb.lock.must(8'h00)), $sformatf("ERROR %08h after hresetn", result.rdata));
    result = result_pop(0, "START_LEVEL after hresetn");
    expect_true(result.rdata == 32'd16, $sformatf("START_LEVEL %08h after hresetn", result.rdata));
    result = result_pop(0, "IDLE_LO after hresetn");
    expect_true(result.rdata == 32'h0, $sformatf("IDLE_LO %08h after hresetn", result.rdata));
    result = result_pop(0, "IDLE_HI after hresetn");
    expect_true(result.rdata == 32'h0, $sformatf("IDLE_HI %08h after hresetn", result.rdata));
    result = result_pop(0, "RX_CTRL1 after hresetn");
    expect_true(result.rdata == 32'h0, $sformatf("RX_CTRL1 %08h after hresetn", result.rdata));
    result = result_pop(0, "MAP3 after hresetn");
    expect_true(result.rdata == map.register_value(3), $sformatf("MAP3 %08h after hresetn, expected %08h", result.rdata,
                                                                 map.register_value(3)));
    error_clear_ns = $realtime;
    underrun_after_clear_ns = -1.0;
    underruns_at_clear = traffic.sb.underruns;
    #(200.0);
    reg_check(REG_STATUS, 32'h0001_0000, 32'h0001_3F3F, "STATUS after hresetn");
    traffic.queue_gap(60);
    traffic.queue_periods(1, words);
    wait_delivered(3000.0, "hresetn in traffic");
    expect_no_jump("hresetn in traffic");
    expect_true(traffic.sb.idle_now_seen > 0, "no idle word after hresetn");
    check_errors(8'h00, 8'h00, "end of resets");
  endtask

  // resets at their minimum length at each point of a transfer between clocks
  task automatic test_reset_sweep();
    rx_config_t cfg;
    lane_map map;
    lane_map other;
    ahb_result_t result;
    logic [63:0] idle;
    int period;
    int words;
    watchdog_ns = 150000.0;
    start_up();
    begin_traffic(0);
    words = 16;
    traffic.queue_periods(1, words);
    wait_delivered(2000.0, "first traffic");

    // receive configuration against fclk0_rst_n
    cfg = traffic.random_deskew('0);
    cfg.reverse = 1;
    cfg.spare_a_en = 1;
    cfg.spare_a_lane = 5'd5;
    program_rx(0, cfg);
    for (int offset = 0; offset < 32; offset++) begin
      period = traffic.queue_period(24);
      traffic.sb.loosen(0, period);
      #(12.0);
      traffic.sb.rule = JUMP_TO_PERIOD;
      traffic.sb.strict_after_jump = 1;
      @(posedge hclk);
      #(1.0);
      ahb_push(1, REG_UPDATE, 32'h01);
      fork
        ahb_run(1);
        begin
          #(real'(offset));
          fclk_reset(0);
        end
      join
      void'(ahb_results.pop_front());
      wait_out_of_reset();
      wait_status(32'h0000_0101, 32'h0, 200.0, "RX0 after a reset during its transfer");
      void'(traffic.queue_period(words));
      wait_delivered(3000.0, $sformatf("fclk0 reset %0d ns into a receive transfer", offset));
      traffic.sb.loosen(-1, -1);
    end
    check_errors(8'h00, 8'h7F, "receive transfers against fclk0_rst_n");

    // transmit configuration against serdes_tx_rst_n
    for (int offset = 0; offset < 32; offset++) begin
      idle = traffic.random64();
      reg_write(REG_IDLE_LO, idle[31:0]);
      reg_write(REG_IDLE_HI, idle[63:32]);
      reg_write(REG_START_LEVEL, 32'd20);

      // the idle word may be loaded for a few cycles before the reset clears it, so it may leave until the reset has acted
      traffic.sb.idle_brief = idle;
      traffic.sb.idle_brief_allowed = 1;
      void'(traffic.queue_period(24));
      #(12.0);
      traffic.sb.rule = JUMP_ANY;
      traffic.sb.strict_after_jump = 1;
      @(posedge hclk);
      #(1.0);
      ahb_push(1, REG_UPDATE, 32'h10);
      fork
        ahb_run(1);
        begin
          #(real'(offset));
          serdes_reset();
          traffic.sb.idle_brief_allowed = 0;
        end
      join
      void'(ahb_results.pop_front());
      wait_out_of_reset();
      traffic.sb.idle_before_allowed = 0;
      wait_status(32'h0000_1010, 32'h0, 200.0, "TX after a reset during its transfer");
      void'(traffic.queue_period(words));
      wait_delivered(3000.0, $sformatf("serdes reset %0d ns into a transmit transfer", offset));
      #(30.0);
    end
    check_errors(8'h00, 8'h7F, "transmit transfers against serdes_tx_rst_n");

    // map swap against core_rst_n, around the marker that takes it
    for (int offset = 0; offset < 40; offset += 2) begin
      map = traffic.random_map();
      write_map(map);
      void'(traffic.queue_period(0));
      traffic.queue_gap(4);
      traffic.sb.rule = JUMP_TO_PERIOD;
      traffic.sb.strict_after_jump = 1;
      @(posedge hclk);
      #(1.0);
      ahb_push(1, REG_UPDATE, 32'h20);
      fork
        ahb_run(1);
        begin
          #(real'(offset));
          core_reset();
        end
      join
      void'(ahb_results.pop_front());
      wait_out_of_reset();
      wait_status(32'h0000_2020, 32'h0, 200.0, "MAP after a core reset during its swap");
      void'(traffic.queue_period(words));
      wait_delivered(3000.0, $sformatf("core reset %0d ns into a map swap", offset));
      expect_true(traffic.sb.current == traffic.sb.identity, "active map is not the identity after core_rst_n");
    end
    check_errors(8'h00, 8'h7F, "map swaps against core_rst_n");

    // core_clk stops with its reset around the marker that takes a swap, also while the swap's acknowledge is high
    for (int offset = 0; offset < 32; offset += 2) begin
      map = traffic.random_map();
      write_map(map);
      update(6'b10_0000);
      #(30.0);
      period = traffic.queue_period(0);
      traffic.queue_gap(4);
      while (traffic.current_period[0] != period) begin
        @(negedge fclk[0]);
        #(0.1);
      end
      #(real'(offset));
      stop_in_reset(4);
      wait_status_bit(STATUS_CORE_RESET, 1, "CORE_RESET with core_clk stopped");
      other = traffic.random_map();
      for (int w = 0; w < 16; w++) begin
        ahb_push(1, reg_map(w), other.register_value(w));
      end
      ahb_run();
      for (int w = 0; w < 16; w++) begin
        void'(result_pop(0, $sformatf("MAP %0d write with core_clk stopped in reset %0d ns after a marker", w, offset)));
      end
      reg_check(REG_STATUS, 32'h1 << STATUS_CORE_RESET, 32'h0100_2020, "STATUS with core_clk stopped in reset");
      reg_check(reg_map(offset % 16), other.register_value(offset % 16), 32'hFFFF_FFFF, "MAP written with core_clk stopped");
      core_running = 1;
      repeat (4) @(posedge core_clk);
      #(0.2);
      core_rst_n = 1;
      wait_out_of_reset();
      traffic.sb.rule = JUMP_TO_PERIOD;
      traffic.sb.strict_after_jump = 1;
      void'(traffic.queue_period(words));
      wait_delivered(3000.0, $sformatf("core_clk stopped in reset %0d ns after a marker", offset));
      expect_true(traffic.sb.current == traffic.sb.identity, "active map is not the identity after core_clk stopped in reset");
    end
    check_errors(8'h00, 8'h7F, "map swaps against a stopped core_clk");

    // core_rst_n at each point of a marker's way through the partition FIFOs
    for (int offset = 0; offset < 16; offset += 2) begin
      traffic.sb.rule = JUMP_TO_PERIOD;
      traffic.sb.strict_after_jump = 1;
      traffic.current_index[0] = -1;
      void'(traffic.queue_period(words));
      while (traffic.current_index[0] < 0) begin
        #(0.5);
      end
      #(real'(offset));
      core_reset();
      wait_out_of_reset();
      void'(traffic.queue_period(words));
      wait_delivered(3000.0, $sformatf("core reset %0d ns after a marker", offset));
    end
    check_errors(8'h00, 8'h7F, "core resets in the partition FIFOs");

    // every reset together at its minimum length, from traffic
    for (int trial = 0; trial < 3; trial++) begin
      traffic.queue_periods(2, 40);
      #(real'(30 + 17 * trial));
      traffic.sb.rule = JUMP_TO_PERIOD;
      traffic.sb.strict_after_jump = 1;
      @(posedge hclk);
      #(1.0);
      hresetn = 0;
      core_rst_n = 0;
      serdes_tx_rst_n = 0;
      fclk_rst_n = 4'h0;
      traffic.sb.lock.clear(9'h1FF);
      on_core_reset();
      on_serdes_reset();
      for (int m = 0; m < 4; m++) begin
        on_fclk_reset(m);
      end
      fork
        begin
          repeat (4) @(posedge hclk);
          #(1.0);
          hresetn = 1;
        end
        begin
          repeat (4) @(posedge core_clk);
          #(0.2);
          core_rst_n = 1;
        end
        begin
          repeat (4) @(posedge serdes_tx_clk);
          #(0.2);
          serdes_tx_rst_n = 1;
        end
        begin
          repeat (4) @(posedge fclk[0]);
          #(0.2);
          fclk_rst_n[0] = 1;
        end
        begin
          repeat (4) @(posedge fclk[1]);
          #(0.2);
          fclk_rst_n[1] = 1;
        end
        begin
          repeat (4) @(posedge fclk[2]);
          #(0.2);
          fclk_rst_n[2] = 1;
        end
        begin
          repeat (4) @(posedge fclk[3]);
          #(0.2);
          fclk_rst_n[3] = 1;
        end
      join
      error_clear_ns = $realtime;
      underrun_after_clear_ns = -1.0;
      underruns_at_clear = traffic.sb.underruns;
      wait_out_of_reset();
      traffic.sb.idle_before_allowed = 0;
      reg_check(REG_STATUS, 32'h0, 32'hFFFE_FFFF, "STATUS after every reset");
      reg_check(REG_START_LEVEL, 32'd16, 32'hFFFF_FFFF, "START_LEVEL after every reset");
      reg_check(REG_IDLE_LO, 32'h0, 32'hFFFF_FFFF, "IDLE_LO after every reset");
      reg_check(reg_rx_ctrl(0), 32'h0, 32'hFFFF_FFFF, "RX_CTRL0 after every reset");
      wait_sent();
      void'(traffic.queue_period(words));
      wait_delivered(3000.0, "every reset together");
      expect_true(traffic.sb.current == traffic.sb.identity, "active map is not the identity after every reset");
      check_errors(8'h00, 8'h7F, "every reset together");
    end

    // hresetn alone at its minimum length in traffic
    traffic.queue_periods(3, 60);
    wait_words(traffic.sb.delivered + 30);
    mark_jumps();
    traffic.sb.rule = JUMP_NONE;
    fabric_reset();
    wait_delivered(3000.0, "hresetn at its minimum length");
    expect_no_jump("hresetn at its minimum length");
    reg_check(REG_START_LEVEL, 32'd16, 32'hFFFF_FFFF, "START_LEVEL after hresetn");
  endtask

  // registers, error responses, start level and idle word
  task automatic measure_start(int level, int words, output real delay, input bit serdes_side = 0);
    int period;
    if (level != 16) begin
      apply_tx(traffic.sb.idle_now, level);
    end
    if (serdes_side) begin
      serdes_reset();
    end else begin
      core_reset();
    end
    wait_out_of_reset();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    period = traffic.queue_period(words);
    wait_delivered(3000.0, $sformatf("start level %0d", level));
    delay = traffic.sb.first_data_ns - traffic.sb.arrival_ns[traffic.sb.first_of_period[period]];
    $display("start level %0d, %0d words: first word out %0.3f ns after it arrived", level, words, delay);
    #(120.0);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] pattern;
    ahb_result_t result;
    logic [11:0] bad_addresses [$];
    logic [11:0] rw_addresses [$];
    logic [31:0] rw_masks [$];
    real delay16;
    real delay40;
    real delay4;
    real delay_short;
    real delay_serdes;
    logic [63:0] idle;
    watchdog_ns = 60000.0;
    start_up(1);

    // reset values
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_UPDATE, 32'h0);
    reg_check(REG_IDLE_LO, 32'h0);
    reg_check(REG_IDLE_HI, 32'h0);
    reg_check(REG_START_LEVEL, 32'd16);
    reg_check(REG_PRBS_CTRL, 32'h0);
    reg_check(REG_PRBS_COUNT, 32'h0);
    for (int m = 0; m < 4; m++) begin
      reg_check(reg_rx_ctrl(m), 32'h0);
      for (int i = 0; i < 3; i++) begin
        reg_check(reg_deskew(m, i), 32'h0);
      end
    end

    // in-reset level of each domain after a minimum reset
    for (int domain = 0; domain < 6; domain++) begin
      check_in_reset_level(domain);
    end
    wait_out_of_reset();

    // read and write masks
    rw_addresses = '{REG_IDLE_LO, REG_IDLE_HI, REG_START_LEVEL};
    rw_masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_003F};
    for (int m = 0; m < 4; m++) begin
      rw_addresses.push_back(reg_rx_ctrl(m));
      rw_masks.push_back(32'h003F_3F0F);
      rw_addresses.push_back(reg_deskew(m, 0));
      rw_masks.push_back(32'hFFFF_FFFF);
      rw_addresses.push_back(reg_deskew(m, 1));
      rw_masks.push_back(32'hFFFF_FFFF);
      rw_addresses.push_back(reg_deskew(m, 2));
      rw_masks.push_back(32'h0000_003F);
    end
    for (int w = 0; w < 16; w++) begin
      rw_addresses.push_back(reg_map(w));
      rw_masks.push_back({8{4'(traffic.candidates - 1)}});
    end
    foreach (rw_addresses[i]) begin
      pattern = $urandom;
      ahb_push(1, rw_addresses[i], pattern);
      ahb_push(0, rw_addresses[i], 32'h0);
      ahb_push(1, rw_addresses[i], ~pattern);
      ahb_push(0, rw_addresses[i], 32'h0);
      ahb_run();
      void'(result_pop(0, "register write"));
      result = result_pop(0, "register read");
      expect_true(result.rdata == (pattern & rw_masks[i]), $sformatf("register %03h reads %08h after a write of %08h", rw_addresses[i],
                                                                      result.rdata, pattern));
      void'(result_pop(0, "register write"));
      result = result_pop(0, "register read");
      expect_true(result.rdata == (~pattern & rw_masks[i]), $sformatf("register %03h reads %08h after a write of %08h",
                                                                       rw_addresses[i], result.rdata, ~pattern));
    end
    reg_write(REG_PRBS_CTRL, 32'h0000_1321);
    reg_check(REG_PRBS_CTRL, 32'h0000_1321, 32'hFFFF_FFFF, "PRBS_CTRL fields");
    reg_write(REG_PRBS_CTRL, 32'h0000_0000);
    for (int m = 0; m < 4; m++) begin
      program_rx(m, '0);
    end
    for (int w = 0; w < 16; w++) begin
      reg_write(reg_map(w), 32'h0);
    end
    reg_write(REG_START_LEVEL, 32'd16);

    // transfers that must not act: unselected, IDLE and BUSY
    reg_write(REG_IDLE_LO, 32'h1234_5678);
    ahb_push(1, REG_IDLE_LO, 32'hDEAD_0001, HSIZE_WORD, HTRANS_NONSEQ, 0);
    ahb_push(1, REG_IDLE_LO, 32'hDEAD_0002, HSIZE_WORD, HTRANS_IDLE, 1);
    ahb_push(1, REG_IDLE_LO, 32'hDEAD_0003, HSIZE_WORD, HTRANS_BUSY, 1);
    ahb_push(0, REG_IDLE_LO, 32'h0);
    ahb_run();
    for (int i = 0; i < 3; i++) begin
      void'(result_pop(0, "transfer that must not act"));
    end
    result = result_pop(0, "IDLE_LO read");
    expect_true(result.rdata == 32'h1234_5678, $sformatf("IDLE_LO %08h after unselected, IDLE and BUSY transfers", result.rdata));

    // error responses, and nothing changes
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_push(1, REG_IDLE_LO, 32'hBAD0_0000 | size, 3'(size));
        ahb_push(0, REG_IDLE_LO, 32'h0, 3'(size));
      end
    end
    ahb_run();
    for (int i = 0; i < 14; i++) begin
      void'(result_pop(1, "access of another size than a word"));
    end
    reg_check(REG_IDLE_LO, 32'h1234_5678, 32'hFFFF_FFFF, "IDLE_LO after refused writes");
    bad_addresses = '{12'h01C, 12'h028, 12'h02C, 12'h0FC, 12'h110, 12'h11C, 12'h130, 12'h16C + 12'h4, 12'h180, 12'h200,
                      12'h3FC, 12'h440, 12'h7FC, 12'hFFC, 12'h011, 12'h402, 12'h105};
    foreach (bad_addresses[i]) begin
      ahb_push(1, bad_addresses[i], 32'hFFFF_FFFF);
      ahb_push(0, bad_addresses[i], 32'h0);
    end
    ahb_run();
    foreach (bad_addresses[i]) begin
      void'(result_pop(1, $sformatf("write to unlisted address %03h", bad_addresses[i])));
      void'(result_pop(1, $sformatf("read of unlisted address %03h", bad_addresses[i])));
    end
    reg_write(REG_ID, 32'h0, 1);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 1);
    reg_write(REG_PRBS_COUNT, 32'hFFFF_FFFF, 1);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 32'h0);
    for (int m = 0; m < 4; m++) begin
      reg_check(reg_rx_ctrl(m), 32'h0);
      reg_check(reg_deskew(m, 2), 32'h0);
    end
    reg_check(reg_map(0), 32'h0);
    reg_check(REG_ERROR, 32'h0);
    reg_check(REG_UPDATE, 32'h0);
    reg_write(REG_UPDATE, 32'h0);
    reg_check(REG_STATUS, 32'h0);

    // UPDATE refused while a transfer is pending or its domain is in reset
    update(6'b10_0000);
    #(100.0);
    reg_check(REG_STATUS, 32'h1 << STATUS_MAP_PENDING, 32'hFFFF_FFFF, "STATUS with a swap and no marker");
    reg_write(REG_UPDATE, 32'h30, 1);
    reg_write(REG_UPDATE, 32'h21, 1);
    reg_write(reg_map(7), 32'h1, 1);
    reg_check(reg_map(7), 32'h0);
    reg_check(REG_STATUS, 32'h1 << STATUS_MAP_PENDING, 32'hFFFF_FFFF, "STATUS after refused UPDATEs");
    fclk_rst_n[2] = 0;
    on_fclk_reset(2);
    wait_status_bit(22, 1, "FCLK_RESET of partition 2");
    reg_write(REG_UPDATE, 32'h05, 1);
    reg_write(REG_PRBS_CTRL, 32'h0001_0200, 1);
    reg_check(REG_STATUS, 32'h1 << STATUS_MAP_PENDING, 32'h0000_3F3F, "STATUS after a refused UPDATE of a partition in reset");
    reg_write(REG_PRBS_CTRL, 32'h0001_0000);
    #(60.0);
    reg_check(REG_PRBS_CTRL, 32'h0002_0000, 32'h0003_133F, "PRBS_CTRL after a snapshot");
    ahb_push(1, REG_PRBS_CTRL, 32'h0001_0001);
    ahb_push(1, REG_PRBS_CTRL, 32'h0000_0002);
    ahb_run();
    void'(result_pop(0, "PRBS GO"));
    void'(result_pop(1, "PRBS_CTRL write while busy"));
    @(negedge fclk[2]);
    fclk_rst_n[2] = 1;
    wait_out_of_reset();

    // a second UPDATE of a pending destination is refused
    reg_write(REG_IDLE_LO, 32'h0);
    reg_write(REG_IDLE_HI, 32'h0);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      ahb_push(1, REG_UPDATE, 32'h1 << bit_index);
      ahb_push(1, REG_UPDATE, 32'h1 << bit_index);
      ahb_push(0, REG_STATUS, 32'h0);
      ahb_run();
      void'(result_pop(0, $sformatf("UPDATE bit %0d", bit_index)));
      void'(result_pop(1, $sformatf("second UPDATE bit %0d while pending", bit_index)));
      result = result_pop(0, "STATUS");
      expect_true(result.rdata[8 + bit_index], $sformatf("STATUS %08h: UPDATE bit %0d not pending", result.rdata, bit_index));
      wait_status(32'h0000_1F1F, (32'h2 << bit_index) - 32'h1, 600.0, $sformatf("UPDATE bit %0d applied", bit_index));

      // STATUS right behind an UPDATE shows it pending before any acknowledge can return, and so does the next UPDATE
      ahb_push(1, REG_UPDATE, 32'h1 << bit_index);
      ahb_push(0, REG_STATUS, 32'h0);
      ahb_push(1, REG_UPDATE, 32'h1 << bit_index);
      ahb_push(0, REG_STATUS, 32'h0);
      ahb_run();
      void'(result_pop(0, $sformatf("UPDATE bit %0d again", bit_index)));
      result = result_pop(0, "STATUS right after UPDATE");
      expect_true(result.rdata[8 + bit_index] && !result.rdata[bit_index],
                  $sformatf("STATUS %08h in the cycle after UPDATE bit %0d", result.rdata, bit_index));
      void'(result_pop(1, $sformatf("UPDATE bit %0d two transfers after the first", bit_index)));
      result = result_pop(0, "STATUS");
      expect_true(result.rdata[8 + bit_index], $sformatf("STATUS %08h: UPDATE bit %0d not pending", result.rdata, bit_index));
      wait_status(32'h0000_1F1F, (32'h2 << bit_index) - 32'h1, 600.0, $sformatf("UPDATE bit %0d applied again", bit_index));
    end

    // the pending swap is taken at the first marker
    apply_tx(traffic.random64(), 16);
    begin_traffic(0);
    traffic.sb.request_swap(traffic.sb.identity, 0, 0);
    void'(traffic.queue_period(32));
    wait_applied(6'b10_0000, "swap at the first marker");
    wait_delivered(2000.0, "first traffic");
    check_errors(8'h00, 8'h00, "first traffic");

    // W1C: writing zeros keeps a flag, writing a one clears it
    void'(traffic.queue_period(64));
    traffic.queue_extra_words(3, 3);
    traffic.queue_periods(1, 64);
    wait_delivered(2000.0, "extra words");
    #(100.0);
    reg_check(REG_ERROR, 32'(traffic.sb.lock.must(8'h10)), 32'h17F, "ERROR after a misalignment");
    reg_write(REG_ERROR, 32'hFFFF_FF6F);
    traffic.sb.lock.clear(9'h16F);
    reg_check(REG_ERROR, 32'(traffic.sb.lock.must(8'h00)) | 32'h10, 32'h17F, "ERROR after writing zero to MISALIGN");
    reg_write(REG_ERROR, 32'h10);
    reg_check(REG_ERROR, 32'(traffic.sb.lock.must(8'h00)), 32'h17F, "ERROR after writing one to MISALIGN");
    clear_errors();

    // start level after a core reset, and the first short burst
    measure_start(16, 200, delay16);
    measure_start(40, 200, delay40);
    measure_start(4, 200, delay4);
    apply_tx(traffic.sb.idle_now, 16);
    measure_start(16, 4, delay_short);
    expect_true(delay16 > 12.0 && delay16 < 64.0, $sformatf("start level 16: first word after %0.3f ns", delay16));
    expect_true(delay40 - delay16 > 20.0 && delay40 - delay16 < 28.0,
                $sformatf("start level 40 starts %0.3f ns after level 16, expected about 24", delay40 - delay16));
    expect_true(delay16 - delay4 > 8.0 && delay16 - delay4 < 16.0,
                $sformatf("start level 4 starts %0.3f ns before level 16, expected about 12", delay16 - delay4));
    measure_start(40, 200, delay_serdes, 1);
    expect_true(delay_serdes - delay16 > -4.0 && delay_serdes - delay16 < 4.0,
                $sformatf("after serdes_tx_rst_n the start level is not 16: first word after %0.3f ns", delay_serdes));
    apply_tx(traffic.random64(), 16);
    expect_true(delay_short - delay16 > 44.0 && delay_short - delay16 < 54.0,
                $sformatf("a short burst starts %0.3f ns after a long one, expected about 49", delay_short - delay16));
    check_errors(8'h00, 8'h7F, "start level");

    // idle word and start level changed while traffic runs with gaps
    for (int i = 0; i < 4; i++) begin
      void'(traffic.queue_period(30));
      traffic.queue_gap(40);
    end
    wait_words(traffic.sb.delivered + 40);
    idle = traffic.random64();
    apply_tx(idle, 33);
    for (int i = 0; i < 3; i++) begin
      void'(traffic.queue_period(30));
      traffic.queue_gap(40);
    end
    traffic.sb.idle_now_seen = 0;
    wait_delivered(3000.0, "idle word changed in traffic");
    #(60.0);
    expect_true(traffic.sb.idle_now_seen > 0, "the new idle word never appeared");
    reg_check(REG_START_LEVEL, 32'd33, 32'hFFFF_FFFF, "START_LEVEL");
    check_errors(8'h00, 8'h00, "idle word changed in traffic");

    // writes while a transmit transfer waits for serdes_tx_clk do not reach that transfer
    idle = traffic.random64();
    reg_write(REG_IDLE_LO, idle[31:0]);
    reg_write(REG_IDLE_HI, idle[63:32]);
    reg_write(REG_START_LEVEL, 32'd24);
    serdes_running = 0;
    #(5.0);
    ahb_push(1, REG_UPDATE, 32'h10);
    ahb_push(1, REG_IDLE_LO, ~idle[31:0]);
    ahb_push(1, REG_IDLE_HI, ~idle[63:32]);
    ahb_push(1, REG_START_LEVEL, 32'd40);
    ahb_run();
    for (int i = 0; i < 4; i++) begin
      void'(result_pop(0, "UPDATE of TX and writes behind it"));
    end
    traffic.sb.set_idle(idle, 1);
    #(20.0);
    serdes_running = 1;
    wait_applied(6'b01_0000, "transmit configuration with later writes");
    traffic.sb.idle_before_allowed = 0;
    for (int i = 0; i < 3; i++) begin
      void'(traffic.queue_period(30));
      traffic.queue_gap(40);
    end
    traffic.sb.idle_now_seen = 0;
    wait_delivered(3000.0, "idle word staged before later writes");
    #(60.0);
    expect_true(traffic.sb.idle_now_seen > 0, "the staged idle word never appeared");
    reg_check(REG_IDLE_LO, ~idle[31:0], 32'hFFFF_FFFF, "IDLE_LO written behind an UPDATE");
    check_errors(8'h00, 8'h00, "writes behind a transmit transfer");
  endtask

  // LOCK_LOST: each cause, short losses of lock, a resync against a mixture, what leaves it clear, and a clear against an event
  real slot_base_ns = 0.0;

  // 941 ns is a whole number of core_clk and fclk periods, and 3,764 ns also of hclk periods
  task automatic wait_slot(real slot_ns, real offset_ns);
    real next_ns;
    next_ns = slot_base_ns + offset_ns;
    while (next_ns < $realtime + 1.0) begin
      next_ns += slot_ns;
    end
    #(next_ns - $realtime);
  endtask

  // partition 1 overflows while the other modules' heads reach the bond around its resync
  task automatic lock_trial(int lead, bit mixture, real offset_ns, output bit lost, output int period);
    wait_sent();
    #(60.0);
    wait_slot(941.0, offset_ns);
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    period = traffic.queue_period_overflow(40, 1, lead, mixture);
    void'(traffic.queue_period(40));
    wait_delivered(3000.0, $sformatf("overflow with the other modules %0d cycles behind", lead));
    lost = (traffic.sb.jumps.size() > jump_mark);
    if (lost) begin
      expect_jump_to(traffic.sb.first_of_period[period + 1], "overflow against the other markers");
    end
  endtask

  task automatic test_lock_lost();
    ahb_result_t result;
    logic [31:0] value;
    int period;
    int words;
    int kept;
    int flag_cycle;
    bit lost;
    bit mixture_lost;
    watchdog_ns = 120000.0;
    start_up();
    begin_traffic(0);
    words = 100;
    traffic.queue_periods(2, words);
    wait_delivered(3000.0, "first traffic");
    check_errors(8'h00, 8'h00, "first traffic");

    // fclk3 reset in traffic, and an access in the first cycle after it
    traffic.queue_periods(3, words);
    wait_words(traffic.sb.delivered + 30);
    period = traffic.current_period[0];
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    fclk_reset(3, 4, 1, 30.0);
    ahb_push(0, REG_ERROR, 32'h0);
    ahb_push(0, REG_STATUS, 32'h0);
    ahb_run(1);
    result = result_pop(0, "ERROR in the first cycle after fclk3_rst_n");
    expect_true(result.rdata[ERROR_LOCK_LOST], $sformatf("ERROR %08h in the first cycle after fclk3_rst_n", result.rdata));
    result = result_pop(0, "STATUS in the first cycle after fclk3_rst_n");
    expect_true(result.rdata[23] && !result.rdata[16], $sformatf("STATUS %08h in the first cycle after fclk3_rst_n", result.rdata));
    wait_out_of_reset();
    wait_delivered(3000.0, "fclk3 reset");
    expect_resume_by(period + 2, "fclk3 reset");
    check_errors(8'h00, 8'h40, "fclk3 reset in traffic");

    // an rx overflow, then a misalignment
    mark_jumps();
    traffic.sb.rule = JUMP_NONE;
    void'(traffic.queue_period(words));
    traffic.queue_extra_words(2, 17);
    traffic.queue_gap(40);
    traffic.queue_periods(1, words);
    wait_delivered(3000.0, "partition FIFO overflow");
    expect_no_jump("partition FIFO overflow");
    check_errors(8'h04, 8'h00, "FIFO overflow of partition 2");
    void'(traffic.queue_period(words));
    traffic.queue_extra_words(0, 3);
    traffic.queue_periods(2, words);
    wait_delivered(3000.0, "misalignment");
    expect_no_jump("misalignment");
    check_errors(8'h10, 8'h00, "misalignment");

    // markers that reach the bond before the resync are popped, and the period is lost. from the cycle of
    // the resync on, the bond locks again at once or within the marker window and no word is lost, so the
    // loss of lock is one or a few core cycles long. each slot shifts hclk by 1 ns against the other clocks,
    // and each sweep moves fclk against core_clk. the same timing with an extra word ahead of the other
    // markers makes a mixture, which is a misalignment only where it comes before the resync.
    slot_base_ns = $realtime;
    kept = 0;
    for (int sweep = 0; sweep < 3; sweep++) begin
      for (int lead = 12; lead < 18; lead++) begin
        lock_trial(lead, 0, 5.0 * real'(sweep), lost, period);
        if (!lost) begin
          kept++;
        end
        check_errors(8'h02, 8'h00, $sformatf("overflow with markers %0d cycles behind", lead));
        lock_trial(lead, 1, 5.0 * real'(sweep), mixture_lost, period);
        check_errors(lost ? 8'h12 : 8'h02, 8'h00, $sformatf("overflow with a mixture %0d cycles behind", lead));
        $display("lock_lost sweep %0d lead %0d: markers %s, mixture %s", sweep, lead, lost ? "lost the period" : "kept every word",
                 mixture_lost ? "lost the period" : "kept every word");
      end
    end
    $display("lock_lost: %0d of 18 overflows against markers kept every word", kept);
    expect_true(kept > 0 && kept < 18, "overflow against markers: no trial on each side of the resync");

    // a core_clk reset drops the lock and sets nothing, and an access in the first cycle after it
    traffic.queue_periods(3, words);
    wait_words(traffic.sb.delivered + 30);
    period = traffic.current_period[0];
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    core_reset(4, 1, 16.0);
    ahb_push(0, REG_ERROR, 32'h0);
    ahb_push(0, REG_STATUS, 32'h0);
    ahb_run(1);
    result = result_pop(0, "ERROR in the first cycle after core_rst_n");
    expect_true(!result.rdata[ERROR_LOCK_LOST], $sformatf("ERROR %08h in the first cycle after core_rst_n", result.rdata));
    result = result_pop(0, "STATUS in the first cycle after core_rst_n");
    expect_true(result.rdata[STATUS_CORE_RESET] && !result.rdata[16], $sformatf("STATUS %08h in the first cycle after core_rst_n", result.rdata));
    wait_out_of_reset();
    wait_delivered(3000.0, "core reset in traffic");
    expect_resume_by(period + 2, "core reset in traffic");
    check_errors(8'h00, 8'h60, "core reset in traffic");

    // a resync and dropped words while core_clk is in reset
    traffic.queue_periods(2, words);
    wait_words(traffic.sb.delivered + 30);
    mark_jumps();
    traffic.sb.rule = JUMP_TO_PERIOD;
    traffic.sb.strict_after_jump = 1;
    @(negedge core_clk);
    core_rst_n = 0;
    on_core_reset();
    wait_status_bit(STATUS_CORE_RESET, 1, "CORE_RESET");
    fclk_reset(0);
    traffic.queue_extra_words(2, 20);
    #(60.0);
    reg_check(REG_ERROR, 32'h0, 32'h17F, "ERROR while core_clk is in reset");
    @(negedge core_clk);
    core_rst_n = 1;
    wait_out_of_reset();
    traffic.queue_periods(1, words);
    wait_delivered(3000.0, "resync while core_clk is in reset");
    check_errors(8'h00, 8'h60, "resync while core_clk is in reset");

    // a receive UPDATE that keeps framing
    traffic.queue_periods(3, words);
    wait_words(traffic.sb.delivered + 30);
    mark_jumps();
    traffic.sb.rule = JUMP_NONE;
    for (int m = 0; m < 4; m++) begin
      program_rx(m, '0);
    end
    update(6'b00_1111);
    wait_applied(6'b00_1111, "receive UPDATE in traffic");
    wait_delivered(3000.0, "receive UPDATE in traffic");
    expect_no_jump("receive UPDATE in traffic");
    check_errors(8'h00, 8'h00, "receive UPDATE that keeps framing");

    // a resync while locked and idle sets the flag, a second one while aligning does not
    wait_sent();
    #(100.0);
    fclk_reset(0);
    wait_out_of_reset();
    #(40.0);
    check_errors(8'h00, 8'h00, "resync while locked");
    fclk_reset(2);
    wait_out_of_reset();
    #(40.0);
    check_errors(8'h00, 8'h00, "resync while aligning");

    // a write of 1 at the edge that sets the flag leaves it set, one an edge later clears it
    slot_base_ns = $realtime;
    flag_cycle = -1;
    for (int trial = 0; trial < 3; trial++) begin
      mark_jumps();
      traffic.sb.rule = JUMP_NONE;
      void'(traffic.queue_period(20));
      wait_delivered(3000.0, "lock before a clear against an event");
      #(60.0);
      check_errors(8'h00, 8'h00, "lock before a clear against an event");
      wait_slot(3764.0, 0.0);
      @(posedge hclk);
      #(1.0);
      if (trial == 0) begin
        for (int i = 0; i < 24; i++) begin
          ahb_push(0, REG_ERROR, 32'h0);
        end
      end else begin
        for (int i = 0; i < flag_cycle - 2 + trial; i++) begin
          ahb_push(0, REG_ID, 32'h0);
        end
        ahb_push(1, REG_ERROR, 32'h100);
        for (int i = 0; i < 4; i++) begin
          ahb_push(0, REG_ERROR, 32'h0);
        end
      end
      fork
        ahb_run(1);
        fclk_reset(1);
      join
      if (trial == 0) begin
        for (int i = 0; i < 24; i++) begin
          result = result_pop(0, "ERROR after fclk1_rst_n");
          if (flag_cycle < 0 && result.rdata[ERROR_LOCK_LOST]) begin
            flag_cycle = i;
          end
          expect_true((result.rdata & ~32'h180) == 32'h0 && (flag_cycle < 0 || result.rdata[ERROR_LOCK_LOST]),
                      $sformatf("ERROR reads %08h %0d hclk cycles after fclk1_rst_n", result.rdata, i));
        end
        $display("lock_lost: LOCK_LOST first read set %0d hclk cycles after fclk1_rst_n", flag_cycle);
        expect_true(flag_cycle > 2, "LOCK_LOST not seen within 24 hclk cycles of fclk1_rst_n");
      end else begin
        for (int i = 0; i < flag_cycle - 1 + trial; i++) begin
          void'(result_pop(0, "accesses before a write to ERROR"));
        end
        for (int i = 0; i < 4; i++) begin
          result = result_pop(0, "ERROR after a write of 1 to LOCK_LOST");
          expect_true(result.rdata[ERROR_LOCK_LOST] == (trial == 1),
                      $sformatf("ERROR reads %08h after a write of 1 to LOCK_LOST %s the edge that sets it", result.rdata,
                                (trial == 1) ? "at" : "one cycle after"));
        end
        if (trial == 2) begin
          traffic.sb.lock.clear(9'h100);
        end
      end
      wait_out_of_reset();
      check_errors(8'h00, 8'h00, "clear against an event");
    end

    // serdes_tx_rst_n and hresetn, each with an access in the first cycle after it
    serdes_reset(4, 1, 16.0);
    ahb_push(0, REG_ERROR, 32'h0);
    ahb_push(0, REG_STATUS, 32'h0);
    ahb_run(1);
    result = result_pop(0, "ERROR in the first cycle after serdes_tx_rst_n");
    expect_true(!result.rdata[ERROR_LOCK_LOST], $sformatf("ERROR %08h in the first cycle after serdes_tx_rst_n", result.rdata));
    result = result_pop(0, "STATUS in the first cycle after serdes_tx_rst_n");
    expect_true(result.rdata[STATUS_TX_RESET], $sformatf("STATUS %08h in the first cycle after serdes_tx_rst_n", result.rdata));
    wait_out_of_reset();
    traffic.sb.idle_before_allowed = 0;
    fclk_reset(2);
    wait_out_of_reset();
    #(40.0);
    reg_check(REG_ERROR, 32'(traffic.sb.lock.must(8'h00)), 32'h17F, "ERROR before hresetn");
    fabric_reset();
    ahb_push(0, REG_ERROR, 32'h0);
    ahb_push(0, REG_STATUS, 32'h0);
    ahb_run(1);
    result = result_pop(0, "ERROR in the first cycle after hresetn");
    expect_true(result.rdata == 32'(traffic.sb.lock.must(8'h00)), $sformatf("ERROR %08h in the first cycle after hresetn", result.rdata));
    void'(result_pop(0, "STATUS in the first cycle after hresetn"));
    error_clear_ns = $realtime;
    underrun_after_clear_ns = -1.0;
    underruns_at_clear = traffic.sb.underruns;
    mark_jumps();
    traffic.sb.rule = JUMP_NONE;
    void'(traffic.queue_period(words));
    wait_delivered(3000.0, "end of lock_lost");
    check_errors(8'h00, 8'h00, "end of lock_lost");
  endtask

  // run selection: each run is a process of its own, which keeps the generated code of each small
  bit started = 0;
  bit known_test = 0;

  initial begin : run_workload
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_remap
    wait (started);
    if (test_name == "remap") begin
      test_remap();
      finish_run();
    end
  end

  initial begin : run_repair
    wait (started);
    if (test_name == "repair") begin
      test_repair();
      finish_run();
    end
  end

  initial begin : run_x16_traffic
    wait (started);
    if (test_name == "x16_traffic") begin
      test_x16_traffic();
      finish_run();
    end
  end

  initial begin : run_prbs
    wait (started);
    if (test_name == "prbs") begin
      test_prbs();
      finish_run();
    end
  end

  initial begin : run_ppm
    wait (started);
    if (test_name == "ppm") begin
      test_ppm();
      finish_run();
    end
  end

  initial begin : run_skew_markers
    wait (started);
    if (test_name == "skew_markers") begin
      test_skew_markers();
      finish_run();
    end
  end

  initial begin : run_resets
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin : run_reset_sweep
    wait (started);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_run();
    end
  end

  initial begin : run_ahb
    wait (started);
    if (test_name == "ahb") begin
      test_ahb();
      finish_run();
    end
  end

  initial begin : run_lock_lost
    wait (started);
    if (test_name == "lock_lost") begin
      test_lock_lost();
      finish_run();
    end
  end

  initial begin : watchdog
    #(1.0);
    #(watchdog_ns);
    bench_fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
  end

  initial begin : main
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    void'($value$plusargs("test=%s", test_name));
    if (!(test_name == "workload" || test_name == "remap" || test_name == "repair" || test_name == "x16_traffic" || test_name == "prbs" || test_name == "ppm" || test_name == "skew_markers" || test_name == "resets" || test_name == "reset_sweep" || test_name == "ahb" || test_name == "lock_lost")) begin
      bench_fail($sformatf("unknown test %s", test_name));
    end
    started = 1;
  end

  task automatic finish_run();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
