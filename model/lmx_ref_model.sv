package lmx_ref_model;

  localparam int PHYSICAL_LANES = 34;
  localparam int LOGICAL_LANES = 32;
  localparam int SLOTS = 128;
  localparam logic [7:0] MARKER_CODE = 8'hB5;
  localparam int COUNTER_MAX = 65535;
  localparam int PRBS_FILL_CYCLES = 4;

  // receive configuration, in the bit order of the partition's configuration word
  typedef struct packed {
    logic [1:0]  valid_deskew;
    logic [67:0] deskew;
    logic [4:0]  spare_b_lane;
    logic        spare_b_en;
    logic [4:0]  spare_a_lane;
    logic        spare_a_en;
    logic        prbs_en;
    logic        x16_upper;
    logic        x16;
    logic        reverse;
  } rx_config_t;

  typedef enum logic [1:0] {ENTRY_DATA, ENTRY_MARKER} entry_kind_t;

  typedef struct {
    entry_kind_t  kind;
    logic [255:0] word;
    int           tag;
  } rx_entry_t;

  // register images of a receive configuration

  function automatic logic [31:0] rx_ctrl_value(rx_config_t cfg);
    logic [31:0] value;
    value = '0;
    value[0] = cfg.reverse;
    value[1] = cfg.x16;
    value[2] = cfg.x16_upper;
    value[3] = cfg.prbs_en;
    value[8] = cfg.spare_a_en;
    value[13:9] = cfg.spare_a_lane;
    value[16] = cfg.spare_b_en;
    value[21:17] = cfg.spare_b_lane;
    return value;
  endfunction

  function automatic logic [31:0] deskew_value(rx_config_t cfg, int index);
    logic [31:0] value;
    value = '0;
    if (index < 2) begin
      value = cfg.deskew[32 * index +: 32];
    end else begin
      value[3:0] = cfg.deskew[67:64];
      value[5:4] = cfg.valid_deskew;
    end
    return value;
  endfunction

  function automatic int lane_deskew(rx_config_t cfg, int lane);
    return int'(cfg.deskew[2 * lane +: 2]);
  endfunction

  // spare shift and reversal

  function automatic int source_lane(rx_config_t cfg, int logical);
    int i;
    int s1;
    int s2;
    i = cfg.reverse ? 31 - logical : logical;
    s1 = (cfg.spare_a_en && i >= int'(cfg.spare_a_lane)) ? 1 : 0;
    s2 = (cfg.spare_b_en && i + s1 >= int'(cfg.spare_b_lane)) ? 1 : 0;
    return i + s1 + s2;
  endfunction

  function automatic logic [255:0] repair(rx_config_t cfg, logic [271:0] physical);
    logic [255:0] logical;
    for (int j = 0; j < LOGICAL_LANES; j++) begin
      logical[8 * j +: 8] = physical[8 * source_lane(cfg, j) +: 8];
    end
    return logical;
  endfunction

  // lanes that no logical lane uses keep the filler
  function automatic logic [271:0] encode(rx_config_t cfg, logic [255:0] logical, logic [271:0] filler);
    logic [271:0] physical;
    physical = filler;
    for (int j = 0; j < LOGICAL_LANES; j++) begin
      physical[8 * source_lane(cfg, j) +: 8] = logical[8 * j +: 8];
    end
    return physical;
  endfunction

  function automatic logic [31:0] active_lanes(rx_config_t cfg);
    if (!cfg.x16) begin
      return 32'hFFFF_FFFF;
    end
    return cfg.x16_upper ? 32'hFFFF_0000 : 32'h0000_FFFF;
  endfunction

  function automatic bit is_marker(rx_config_t cfg, logic [255:0] logical);
    logic [31:0] active;
    active = active_lanes(cfg);
    for (int j = 0; j < LOGICAL_LANES; j++) begin
      if (active[j] && logical[8 * j +: 8] !== MARKER_CODE) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // x16 half: bytes 16h to 16h+15 of the word on the 16 chosen logical lanes
  function automatic logic [255:0] x16_half(rx_config_t cfg, logic [255:0] word, int half, logic [255:0] filler);
    logic [255:0] logical;
    int base;
    logical = filler;
    base = cfg.x16_upper ? 16 : 0;
    for (int j = 0; j < 16; j++) begin
      logical[8 * (base + j) +: 8] = word[8 * (16 * half + j) +: 8];
    end
    return logical;
  endfunction

  function automatic logic [127:0] x16_take(rx_config_t cfg, logic [255:0] logical);
    return cfg.x16_upper ? logical[255:128] : logical[127:0];
  endfunction

  function automatic logic [255:0] marker_word(rx_config_t cfg, logic [255:0] filler);
    logic [255:0] logical;
    logic [31:0] active;
    logical = filler;
    active = active_lanes(cfg);
    for (int j = 0; j < LOGICAL_LANES; j++) begin
      if (active[j]) begin
        logical[8 * j +: 8] = MARKER_CODE;
      end
    end
    return logical;
  endfunction

  // the marker code on every logical lane but the odd-th active one, which carries value
  function automatic logic [255:0] near_marker_word(rx_config_t cfg, int odd, logic [7:0] value);
    logic [255:0] logical;
    logic [31:0] active;
    int seen;
    logical = {LOGICAL_LANES{MARKER_CODE}};
    active = active_lanes(cfg);
    seen = 0;
    for (int j = 0; j < LOGICAL_LANES; j++) begin
      if (active[j]) begin
        if (seen == odd) begin
          logical[8 * j +: 8] = value;
        end
        seen++;
      end
    end
    return logical;
  endfunction

  // an idle cycle carries at least one active lane that is not the marker code
  function automatic logic [255:0] idle_word(rx_config_t cfg, logic [255:0] filler);
    logic [255:0] logical;
    int first;
    logical = filler;
    first = (cfg.x16 && cfg.x16_upper) ? 16 : 0;
    if (logical[8 * first +: 8] == MARKER_CODE) begin
      logical[8 * first] = ~logical[8 * first];
    end
    return logical;
  endfunction

  // crossbar candidates

  function automatic int candidate(int slot, int choice, int candidates);
    int d;
    int j;
    d = choice % 4;
    j = choice / 4;
    return 32 * (((slot / 32) + d) % 4) + (((slot % 32) + j * (128 / candidates)) % 32);
  endfunction


  class lane_map;
    logic [511:0] selects;
    int candidates;
    int source [SLOTS];

    function new(logic [511:0] selects_in, int candidates_in);
      selects = selects_in;
      candidates = candidates_in;
      for (int s = 0; s < SLOTS; s++) begin
        source[s] = candidate(s, int'(selects[4 * s +: 4]), candidates);
      end
    endfunction

    function logic [31:0] register_value(int lane);
      return selects[32 * lane +: 32];
    endfunction

    function logic [1023:0] apply(logic [1023:0] raw);
      logic [1023:0] mapped;
      for (int s = 0; s < SLOTS; s++) begin
        mapped[8 * s +: 8] = raw[8 * source[s] +: 8];
      end
      return mapped;
    endfunction

  endclass

  // prbs-31, x^31 + x^28 + 1, bit 0 of each byte first
  //
  // history bit k is the bit received k + 1 bits ago. bit j of the next byte is history[30 - j] xor
  // history[27 - j], and both lie at least 21 bits back, so a whole byte is predicted at once.

  function automatic logic [7:0] prbs_predict(logic [30:0] history);
    logic [7:0] value;
    for (int j = 0; j < 8; j++) begin
      value[j] = history[30 - j] ^ history[27 - j];
    end
    return value;
  endfunction

  function automatic logic [30:0] prbs_shift(logic [30:0] history, logic [7:0] value);
    return {history[22:0], value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]};
  endfunction

  class prbs_generator;
    logic [30:0] history;

    function new(logic [30:0] seed);
      history = (seed == 0) ? 31'h1 : seed;
    endfunction

    function logic [7:0] next_byte();
      logic [7:0] value;
      value = prbs_predict(history);
      history = prbs_shift(history, value);
      return value;
    endfunction
  endclass

  class prbs_checker;
    logic [30:0] history;
    bit counting;
    int fill;
    int count;

    function new();
      history = '0;
      counting = 0;
      fill = 0;
      count = 0;
    endfunction

    function void enable(bit on);
      if (on && !counting) begin
        fill = PRBS_FILL_CYCLES;
      end
      counting = on;
    endfunction

    // a byte is errored when any bit misses its prediction, or when the stored bits are all zero
    function void step(logic [7:0] value);
      bit error;
      error = (history == 0) || (prbs_predict(history) !== value);
      history = prbs_shift(history, value);
      if (counting) begin
        if (fill > 0) begin
          fill--;
        end else if (error && count < COUNTER_MAX) begin
          count++;
        end
      end
    endfunction

    function int snapshot(bit clear);
      int value;
      value = count;
      if (clear) begin
        count = 0;
      end
      return value;
    endfunction
  endclass

  // partition receive path: deskew, repair, framing and x16 join

  class rx_partition;
    rx_config_t cfg;
    logic [271:0] pins [4];
    logic valid_pins [4];
    logic [127:0] first_half;
    bit half_waiting;
    prbs_checker checkers [PHYSICAL_LANES];
    rx_entry_t entries [$];
    logic [271:0] aligned;
    logic aligned_valid;

    function new();
      cfg = '0;
      half_waiting = 0;
      first_half = '0;
      for (int i = 0; i < 4; i++) begin
        pins[i] = '0;
        valid_pins[i] = 0;
      end
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        checkers[l] = new();
      end
    endfunction

    function void load(rx_config_t cfg_in);
      cfg = cfg_in;
      half_waiting = 0;
    endfunction

    function void reset();
      cfg = '0;
      half_waiting = 0;
      entries.delete();
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        checkers[l].count = 0;
        checkers[l].enable(0);
      end
    endfunction

    // one fclk cycle of pin values; tag names the word that the deskewed cycle carries
    function void step(logic valid_in, logic [271:0] data_in, int tag);
      logic [255:0] logical;
      for (int i = 3; i > 0; i--) begin
        pins[i] = pins[i - 1];
        valid_pins[i] = valid_pins[i - 1];
      end
      pins[0] = data_in;
      valid_pins[0] = valid_in;
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        aligned[8 * l +: 8] = pins[lane_deskew(cfg, l)][8 * l +: 8];
      end
      aligned_valid = valid_pins[int'(cfg.valid_deskew)];
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        checkers[l].step(aligned[8 * l +: 8]);
      end
      logical = repair(cfg, aligned);
      if (aligned_valid) begin
        if (!cfg.x16) begin
          entries.push_back('{ENTRY_DATA, logical, tag});
        end else if (!half_waiting) begin
          first_half = x16_take(cfg, logical);
          half_waiting = 1;
        end else begin
          entries.push_back('{ENTRY_DATA, {x16_take(cfg, logical), first_half}, tag});
          half_waiting = 0;
        end
      end else if (is_marker(cfg, logical)) begin
        half_waiting = 0;
        entries.push_back('{ENTRY_MARKER, logical, tag});
      end
    endfunction
  endclass

  // pass-through: exactly two core cycles

  class passthrough_line;
    logic [256:0] stage [2];
    int filled;

    function new();
      filled = 0;
      stage[0] = '0;
      stage[1] = '0;
    endfunction

    // returns 1 when the output may be judged, with the expected word in expected
    function bit step(logic [256:0] input_word, output logic [256:0] expected);
      bit ready;
      ready = (filled >= 2);
      expected = stage[1];
      stage[1] = stage[0];
      stage[0] = input_word;
      if (filled < 2) begin
        filled++;
      end
      return ready;
    endfunction
  endclass

  // LOCK_LOST (ERROR bit 8), set when the bond leaves the locked state while core_clk is out of reset
  //
  // the bench reports each resync that it causes, and a word that left after arriving later than the
  // last resync or core reset shows that the bond has locked again. a misalignment always leaves the
  // locked state, and an rx overflow leaves it when the bond is locked. the drop of the locked state
  // at a core_clk reset is not recorded.
  class lock_model;
    bit  locked;
    real resync_ns;
    bit  lost;

    function new();
      locked = 0;
      resync_ns = 0.0;
      lost = 0;
    endfunction

    function void word_out(real arrival_ns);
      if (arrival_ns > resync_ns) begin
        locked = 1;
      end
    endfunction

    function void resync(real now_ns);
      if (locked) begin
        lost = 1;
      end
      locked = 0;
      resync_ns = now_ns;
    endfunction

    function void core_reset(real now_ns);
      locked = 0;
      resync_ns = now_ns;
    endfunction

    // write of 1 to the flag, or hresetn
    function void clear(logic [8:0] bits);
      if (bits[8]) begin
        lost = 0;
      end
    endfunction

    // ERROR bits that must be set, from the events that must have happened in bits 7 to 0
    function logic [8:0] must(logic [7:0] events);
      return {lost | events[4] | (locked & (|events[3:0])), events};
    endfunction

    // ERROR bits that may be set, from the events that may have happened
    function logic [8:0] may(logic [7:0] events);
      return {lost | events[4] | (|events[3:0]), events};
    endfunction
  endclass

  // bond, crossbar and elastic buffers as seen at the serdes lanes
  //
  // every data word is named by a global number g, registered with its period (the marker that
  // opens it). once all four partitions have produced g, the 1,024-bit word is known, and the
  // serdes lanes must show these words in order. a jump is allowed only where the bench opened
  // a window for it.

  typedef enum int {JUMP_NONE, JUMP_TO_PERIOD, JUMP_ANY, JUMP_GARBAGE} jump_rule_t;

  typedef struct {
    int  from_g;
    int  to_g;
    real at_ns;
  } jump_t;

  class tx_scoreboard;
    int candidates;
    logic [1023:0] raw [int];
    int parts_seen [int];
    real arrival_ns [int];
    int period_of [int];
    int index_of [int];
    int first_of_period [int];
    int last_registered;

    lane_map current;
    lane_map pending;
    int pending_first_period;
    int pending_last_period;
    lane_map after_jump;
    lane_map identity;

    int next_g;
    jump_rule_t rule;
    bit strict_after_jump;
    jump_t jumps [$];
    int loose_part;
    int loose_period;
    int delivered;
    int garbage;
    int swaps_seen;
    lock_model lock;

    logic [63:0] idle_now;
    logic [63:0] idle_before;
    bit idle_before_allowed;
    logic [63:0] idle_brief;
    bit idle_brief_allowed;
    int idle_now_seen;
    int idle_count;

    bit started;
    real restart_ns;
    real last_underrun_ns;
    int underruns;
    real left_behind_ns;
    real first_data_ns;

    string failure;

    function new(int candidates_in);
      candidates = candidates_in;
      identity = new('0, candidates_in);
      current = identity;
      pending = null;
      after_jump = null;
      next_g = -1;
      rule = JUMP_TO_PERIOD;
      strict_after_jump = 1;
      loose_part = -1;
      loose_period = -1;
      last_registered = -1;
      delivered = 0;
      garbage = 0;
      swaps_seen = 0;
      lock = new();
      idle_now = '0;
      idle_before = '0;
      idle_before_allowed = 0;
      idle_brief = '0;
      idle_brief_allowed = 0;
      idle_now_seen = 0;
      idle_count = 0;
      started = 0;
      restart_ns = 0.0;
      last_underrun_ns = -1.0;
      underruns = 0;
      left_behind_ns = 64.0;
      first_data_ns = -1.0;
      failure = "";
    endfunction

    function void register_word(int g, int period, int index);
      period_of[g] = period;
      index_of[g] = index;
      if (index == 0) begin
        first_of_period[period] = g;
      end
      raw[g] = '0;
      parts_seen[g] = 0;
      arrival_ns[g] = 0.0;
      if (g > last_registered) begin
        last_registered = g;
      end
    endfunction

    function void part_word(int part, int g, logic [255:0] word, real at_ns);
      if (!raw.exists(g)) begin
        return;
      end
      raw[g][256 * part +: 256] = word;
      parts_seen[g] = parts_seen[g] | (1 << part);
      if (at_ns > arrival_ns[g]) begin
        arrival_ns[g] = at_ns;
      end
    endfunction

    function bit complete(int g);
      return raw.exists(g) && parts_seen[g] == 15;
    endfunction

    function void request_swap(lane_map next, int first_period, int last_period);
      pending = next;
      pending_first_period = first_period;
      pending_last_period = last_period;
    endfunction

    // core_clk reset: identity map from the next realignment, pending swap abandoned
    function void core_reset(real now_ns);
      pending = null;
      after_jump = identity;
      lock.core_reset(now_ns);
    endfunction

    function void set_idle(logic [63:0] value, bit keep_old);
      idle_before = idle_now;
      idle_before_allowed = keep_old;
      idle_now = value;
      idle_now_seen = 0;
    endfunction

    function void restart(real now_ns);
      started = 0;
      restart_ns = now_ns;
      first_data_ns = -1.0;
    endfunction

    function bit is_idle(logic [1023:0] word, output logic [63:0] value);
      value = word[63:0];
      for (int n = 1; n < 16; n++) begin
        if (word[64 * n +: 64] !== value) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // a partition reset during its transfer may decode one period with either configuration
    function void loosen(int part, int period);
      loose_part = part;
      loose_period = period;
    endfunction

    function bit word_matches(int g, logic [1023:0] word, lane_map map);
      logic [1023:0] wanted;
      if (!complete(g)) begin
        return 0;
      end
      wanted = map.apply(raw[g]);
      if (loose_part >= 0 && period_of[g] == loose_period) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (map.source[s] / 32 == loose_part) begin
            wanted[8 * s +: 8] = word[8 * s +: 8];
          end
        end
      end
      return wanted === word;
    endfunction

    // the map a word of period start g shows, or null
    function lane_map start_map(int g, logic [1023:0] word);
      int period;
      period = period_of[g];
      if (pending != null && period >= pending_first_period && word_matches(g, word, pending)) begin
        return pending;
      end
      if (word_matches(g, word, current)) begin
        return current;
      end
      return null;
    endfunction

    function void accept(int g, lane_map map, real now_ns);
      if (map == pending && pending != null) begin
        swaps_seen++;
        current = pending;
        pending = null;
      end
      if (pending != null && period_of[g] > pending_last_period) begin
        failure = $sformatf("map swap not taken by period %0d (word %0d is in period %0d)", pending_last_period, g, period_of[g]);
      end
      next_g = g + 1;
      delivered++;
      lock.word_out(arrival_ns[g]);
      if (first_data_ns < 0.0) begin
        first_data_ns = now_ns;
      end
    endfunction

    function bit try_jump(logic [1023:0] word, real now_ns);
      lane_map map;
      lane_map saved;
      int from;
      from = next_g;
      if (rule == JUMP_TO_PERIOD || rule == JUMP_GARBAGE || next_g < 0) begin
        saved = current;
        if (after_jump != null) begin
          current = after_jump;
        end
        foreach (first_of_period[period]) begin
          if (first_of_period[period] >= next_g) begin
            map = start_map(first_of_period[period], word);
            if (map != null) begin
              jumps.push_back('{from, first_of_period[period], now_ns});
              after_jump = null;
              accept(first_of_period[period], map, now_ns);
              if (strict_after_jump) begin
                rule = JUMP_NONE;
              end
              return 1;
            end
          end
        end
        current = saved;
      end
      if (rule == JUMP_ANY && next_g >= 0) begin
        for (int g = next_g + 1; g <= last_registered; g++) begin
          if (complete(g)) begin
            map = (index_of[g] == 0) ? start_map(g, word) : (word_matches(g, word, current) ? current : null);
            if (map != null) begin
              jumps.push_back('{from, g, now_ns});
              accept(g, map, now_ns);
              if (strict_after_jump) begin
                rule = JUMP_NONE;
              end
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    // one serdes_tx_clk cycle of output
    function void observe(logic [1023:0] word, real now_ns);
      logic [63:0] value;
      lane_map map;
      if (is_idle(word, value)) begin
        if (value === idle_now) begin
          idle_now_seen++;
        end else if (!(idle_before_allowed && value === idle_before) && !(idle_brief_allowed && value === idle_brief)) begin
          failure = $sformatf("idle word %016h is neither the loaded idle word %016h nor the one before", value, idle_now);
          return;
        end
        idle_count++;
        if (started) begin
          underruns++;
          last_underrun_ns = now_ns;
          if (rule == JUMP_NONE && next_g >= 0 && complete(next_g) && arrival_ns[next_g] < now_ns - left_behind_ns) begin
            failure = $sformatf("idle word sent while word %0d has waited since %0.3f ns", next_g, arrival_ns[next_g]);
          end
        end
        return;
      end
      if (now_ns > restart_ns + 20.0) begin
        started = 1;
      end
      if (next_g >= 0) begin
        map = null;
        if (index_of.exists(next_g) && index_of[next_g] == 0) begin
          map = start_map(next_g, word);
        end else if (word_matches(next_g, word, current)) begin
          map = current;
        end
        if (map != null) begin
          accept(next_g, map, now_ns);
          return;
        end
      end
      if (try_jump(word, now_ns)) begin
        return;
      end
      if (rule == JUMP_GARBAGE) begin
        garbage++;
        return;
      end
      if (next_g >= 0 && complete(next_g)) begin
        failure = $sformatf("serdes word mismatch at word %0d (period %0d index %0d): lanes %s", next_g, period_of[next_g],
                            index_of[next_g], lane_report(word, current.apply(raw[next_g])));
      end else begin
        failure = $sformatf("serdes word %0h... matches no expected word (next expected %0d)", word[63:0], next_g);
      end
    endfunction

    function string lane_report(logic [1023:0] seen, logic [1023:0] wanted);
      string text;
      text = "";
      for (int n = 0; n < 16; n++) begin
        if (seen[64 * n +: 64] !== wanted[64 * n +: 64]) begin
          text = {text, $sformatf(" %0d:%016h/%016h", n, seen[64 * n +: 64], wanted[64 * n +: 64])};
        end
      end
      return text;
    endfunction

  endclass

endpackage
