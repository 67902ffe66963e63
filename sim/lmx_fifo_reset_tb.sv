`timescale 1ps/100fs

module lmx_fifo_reset_tb;

  localparam int FCLK_HALF = 500;
  localparam int CORE_HIGH = 470;
  localparam int CORE_LOW = 471;
  localparam int PHASES = 95;
  localparam int PHASE_STEP = 10;
  localparam int RESET_LEAD = 10;
  localparam int RESET_EDGES = 6;
  localparam int FIRST_POINTER = 8;
  localparam int POINTERS = 16;
  localparam int RESYNC_WAIT = 40;
  localparam int SETTLE_EDGES = 20;
  localparam int MIN_POPS = 3;
  localparam int SETS = 4;

  int            skews [SETS] = '{30, 200, 30, 200};
  bit            late_crossings [SETS] = '{0, 0, 1, 1};

  logic          fclk = 1'b0;
  logic          core_clk = 1'b0;
  logic          fclk_rst = 1'b1;
  logic          core_rst = 1'b1;
  logic          write_valid = 1'b0;
  logic [255:0]  write_data = '0;
  logic          pop;
  wire           ovf_toggle;
  wire  [255:0]  out_data;
  wire           out_marker;
  wire  [4:0]    out_level;
  wire           out_resync;

  bit            running = 0;
  bit            reset_sent = 0;
  bit            resync_seen = 0;
  bit            stale_seen = 0;
  int unsigned   word_number = 1;
  int unsigned   last_popped = 0;
  int unsigned   first_reset_word = 0;
  int            pops = 0;
  int            stale_resets = 0;
  int            reset_words = 0;
  int            lost = 0;
  int            unchecked = 0;
  string         example = "";

  lmx_rx_fifo dut (
    .fclk         (fclk),
    .fclk_rst     (fclk_rst),
    .write_data   (write_data),
    .write_marker (1'b0),
    .write_valid  (write_valid),
    .ovf_toggle   (ovf_toggle),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .pop          (pop),
    .out_data     (out_data),
    .out_marker   (out_marker),
    .out_level    (out_level),
    .out_resync   (out_resync)
  );

  // the bond pops whenever a word is shown, and not while its own reset is held
  assign pop = (out_level != 5'd0) & ~out_resync & ~core_rst;

  // a numbered word on every fclk cycle
  always @(posedge fclk) begin
    write_data  <= {8{32'(word_number)}};
    word_number <= word_number + 1;
  end

  // popped words must rise, and follow one another between resets
  always @(posedge core_clk) begin
    int unsigned number;
    if (running && pop === 1'b1) begin
      number = out_data[31:0];
      if ($isunknown(out_data) || out_data != {8{number}} || number <= last_popped) begin
        if (!stale_seen) begin
          stale_resets++;
          example = $sformatf("word %0d popped after word %0d", number, last_popped);
        end
        stale_seen = 1;
      end else begin
        if (!reset_sent && pops != 0 && number != last_popped + 1) begin
          lost++;
          $display("word %0d popped after word %0d before the reset", number, last_popped);
        end
        if (reset_sent && !resync_seen && number >= first_reset_word) begin
          reset_words++;
        end
        last_popped = number;
      end
      if (!reset_sent) begin
        pops++;
      end
    end
    if (running && reset_sent && out_resync === 1'b1) begin
      resync_seen = 1;
    end
  end

  function automatic string set_name(bit late_crossing);
    if (late_crossing) begin
      return "request flop and crossing";
    end
    return "request flop";
  endfunction

  // one fclk reset in traffic, 10 ps before the edge that would move the write pointer past point
  task automatic send_reset(int skew, bit late_crossing, int point);
    int edges;

    reset_sent = 0;
    stale_seen = 0;
    pops = 0;

    do begin
      @(negedge fclk);
    end while (dut.write_bin_q != 5'(point));
    #(FCLK_HALF - RESET_LEAD);
    if (pops < MIN_POPS) begin
      unchecked++;
      $display("only %0d pops before the reset at write pointer %0d", pops, point);
    end

    // the reset reaches a_req_q skew ps after the pointer flops, so that flop misses the first
    // edge, and with late_crossing it reaches the core_clk synchronizer as late, as the reset
    // port's maximum delay allows. a_req_q is forced high after its late edge before the release,
    // because simulators differ in what a released flop holds
    fclk_rst = 1'b1;
    first_reset_word = write_data[31:0];
    reset_sent = 1;
    resync_seen = 0;
    force dut.u_clear.a_req_q = 1'b0;
    if (late_crossing) begin
      force dut.u_clear.u_b_sync.d = '0;
    end
    fork
      begin
        #(skew);
        if (late_crossing) begin
          release dut.u_clear.u_b_sync.d;
        end
        @(posedge fclk);
        #1 force dut.u_clear.a_req_q = 1'b1;
        #1 release dut.u_clear.a_req_q;
      end
      begin
        repeat (RESET_EDGES) @(posedge fclk);
        #1 fclk_rst = 1'b0;
      end
    join

    edges = 0;
    while (edges < RESYNC_WAIT && !(resync_seen && out_resync === 1'b0)) begin
      @(posedge core_clk);
      edges++;
    end
    if (!resync_seen || out_resync !== 1'b0) begin
      unchecked++;
      $display("out_resync %0s after the reset at write pointer %0d", resync_seen ? "stuck" : "not raised", point);
    end
  endtask

  // one run: both sides out of reset, then a reset at each write pointer in turn
  task automatic run_phase(int skew, bit late_crossing, int phase, output bit stale_phase);
    running = 1;
    stale_phase = 0;
    fclk_rst = 1'b1;
    core_rst = 1'b1;
    write_valid = 1'b1;

    fork
      while (running) begin
        #(FCLK_HALF) fclk = 1'b1;
        #(FCLK_HALF) fclk = 1'b0;
      end

      // core edges lie half a picosecond off the fclk grid, so that no core edge meets an fclk
      // edge or a reset change in the same time step, where the order would be the simulator's
      begin
        #(phase * PHASE_STEP + 0.5);
        while (running) begin
          #(CORE_LOW) core_clk = 1'b1;
          #(CORE_HIGH) core_clk = 1'b0;
        end
      end

      begin
        fork
          begin
            repeat (RESET_EDGES) @(posedge fclk);
            #1 fclk_rst = 1'b0;
          end
          begin
            repeat (RESET_EDGES) @(posedge core_clk);
            #1 core_rst = 1'b0;
          end
        join
        wait (out_resync === 1'b0);

        for (int point = FIRST_POINTER; point < FIRST_POINTER + POINTERS; point++) begin
          send_reset(skew, late_crossing, point);
          if (stale_seen) begin
            stale_phase = 1;
            $display("%s %0d ps late, core_clk %0d ps behind fclk, write pointer %0d: %s",
                     set_name(late_crossing), skew, phase * PHASE_STEP, point, example);
          end
        end

        reset_sent = 0;
        pops = 0;
        repeat (SETTLE_EDGES) @(posedge fclk);
        if (pops < MIN_POPS) begin
          unchecked++;
          $display("only %0d pops after the last reset", pops);
        end
        running = 0;
      end
    join

    write_valid = 1'b0;
  endtask

  initial begin
    int    stale_phases [SETS];
    bit    stale_phase;
    bit    failed;
    string counts;

    failed = 0;
    counts = "";
    for (int s = 0; s < SETS; s++) begin
      stale_phases[s] = 0;
      stale_resets = 0;
      reset_words = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        run_phase(skews[s], late_crossings[s], phase, stale_phase);
        stale_phases[s] += stale_phase;
      end
      $display("%s %0d ps late: stale words in %0d of %0d phases, %0d of %0d resets, %0d popped words written in reset",
               set_name(late_crossings[s]), skews[s], stale_phases[s], PHASES, stale_resets, PHASES * POINTERS,
               reset_words);
      failed |= (stale_phases[s] != 0);
      if (s != 0) begin
        counts = {counts, ", "};
      end
      counts = {counts, $sformatf("%s %0d ps late %0d", set_name(late_crossings[s]), skews[s], stale_phases[s])};
    end

    failed |= (lost != 0) || (unchecked != 0);
    if (failed) begin
      $display("FAIL: phases of %0d with a stale word, %s; %0d words lost between resets, %0d resets unchecked",
               PHASES, counts, lost, unchecked);
    end else begin
      $display("PASS: phases of %0d with a stale word, %s; %0d words lost between resets, %0d resets unchecked",
               PHASES, counts, lost, unchecked);
    end
  end

endmodule
