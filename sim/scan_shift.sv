`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 9,
  parameter int CLOCKS = 2
) (
  output logic [CLOCKS-1:0] clocks,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MARGIN = 256;
  localparam int DEPTH = 16384;
  localparam real HALF_PERIOD = 5.0;

  int       clock_of [CHAINS];
  string    clock_name [CHAINS];
  int       length [CHAINS];
  logic     invert [CHAINS];
  int       shifts [CHAINS];
  int       compared [CHAINS];
  int       errors [CHAINS];
  int       first_error [CHAINS];
  int       cycles [CLOCKS];
  bit       ready;

  // one checker a chain
  // each chain gets its own pattern, so that two chains of one length that trade places fail; the
  // pattern flips on one bit in eight, which keeps the logic behind the flops quiet enough for a
  // four-state run of the whole top, and still gives some 30 flips in the compared bits
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    wire         clock = ready ? clocks[clock_of[k]] : 1'b0;
    logic [31:0] pattern;
    bit          sent [DEPTH];

    initial begin
      pattern = 32'h2545_F491 ^ (32'(k + 1) * 32'h9E37_79B9);
      scan_in[k] = pattern[0];
      sent[0] = pattern[0];
    end

    always @(posedge clock) begin
      if (ready) begin
        shifts[k] <= shifts[k] + 1;
      end
    end

    // after n shifts the output holds the bit sent before shift n - length + 1
    always @(negedge clock) begin
      if (ready && shifts[k] >= length[k]) begin
        compared[k] = compared[k] + 1;
        if (scan_out[k] !== (sent[shifts[k] - length[k]] ^ invert[k])) begin
          if (errors[k] == 0) begin
            first_error[k] = shifts[k];
          end
          errors[k] = errors[k] + 1;
        end
      end
      if (ready) begin
        pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
        scan_in[k] = scan_in[k] ^ (pattern[2:0] == 3'b000);
        sent[shifts[k]] = scan_in[k];
      end
    end
  end

  // chain table
  task automatic read_chains(output bit ok);
    string path;
    int    file;
    int    chain;
    int    clock;
    string name;
    int    chain_length;
    int    chain_invert;
    int    count;
    bit    seen [CHAINS];

    ok = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: no +chains= table");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      return;
    end
    count = 0;
    while ($fscanf(file, "%d %d %s %d %d", chain, clock, name, chain_length, chain_invert) == 5) begin
      if (chain < 0 || chain >= CHAINS || seen[chain] || clock < 0 || clock >= CLOCKS
          || chain_length < 1 || chain_length + MARGIN > DEPTH) begin
        $display("FAIL: bad line for chain %0d in %s", chain, path);
        return;
      end
      seen[chain] = 1;
      clock_of[chain] = clock;
      clock_name[chain] = name;
      length[chain] = chain_length;
      invert[chain] = chain_invert[0];
      count++;
    end
    if (!$feof(file) || count != CHAINS) begin
      $display("FAIL: %s holds %0d of %0d chains", path, count, CHAINS);
      return;
    end
    $fclose(file);
    ok = 1;
  endtask

  initial begin
    bit ok;
    int failed;
    int flops;
    int checked;
    string selection;
    bit selected [CLOCKS];

    clocks = '0;
    for (int k = 0; k < CHAINS; k++) begin
      shifts[k] = 0;
      compared[k] = 0;
      errors[k] = 0;
      first_error[k] = -1;
    end
    read_chains(ok);
    if (!ok) begin
      $finish;
    end

    // +clocks= names the clocks of this run, one character a clock, so that runs can share the work
    if (!$value$plusargs("clocks=%s", selection)) begin
      selection = "";
      for (int c = 0; c < CLOCKS; c++) begin
        selection = {selection, "1"};
      end
    end
    if (selection.len() != CLOCKS) begin
      $display("FAIL: +clocks=%s does not name %0d clocks", selection, CLOCKS);
      $finish;
    end
    for (int c = 0; c < CLOCKS; c++) begin
      selected[c] = (selection[c] == "1");
    end

    // each clock alone, so that a flop on another clock breaks its chain
    for (int c = 0; c < CLOCKS; c++) begin
      cycles[c] = 0;
      if (!selected[c]) begin
        continue;
      end
      for (int k = 0; k < CHAINS; k++) begin
        if (clock_of[k] == c && length[k] + MARGIN > cycles[c]) begin
          cycles[c] = length[k] + MARGIN;
        end
      end
    end
    #(4 * HALF_PERIOD);
    ready = 1;
    for (int c = 0; c < CLOCKS; c++) begin
      repeat (cycles[c]) begin
        #(HALF_PERIOD) clocks[c] = 1'b1;
        #(HALF_PERIOD) clocks[c] = 1'b0;
      end
      #(4 * HALF_PERIOD);
    end

    failed = 0;
    flops = 0;
    checked = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!selected[clock_of[k]]) begin
        continue;
      end
      checked++;
      flops += length[k];
      if (errors[k] != 0 || shifts[k] != cycles[clock_of[k]] || compared[k] != cycles[clock_of[k]] - length[k] + 1) begin
        failed++;
        $display("chain %0d (%s, %0d flops, %s): %0d of %0d bits wrong, first after shift %0d",
                 k, clock_name[k], length[k], invert[k] ? "inverting" : "not inverting",
                 errors[k], compared[k], first_error[k]);
      end
    end
    if (failed == 0 && checked > 0) begin
      $display("PASS: %0d chains, %0d flops, each shifted %0d bits past its length", checked, flops, MARGIN);
    end else begin
      $display("FAIL: %0d of %0d chains", failed, checked);
    end
    $finish;
  end

endmodule
