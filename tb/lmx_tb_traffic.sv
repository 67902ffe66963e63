`timescale 1ns/1ps

package lmx_tb_traffic;
  import lmx_ref_model::*;

  typedef enum int {ITEM_IDLE, ITEM_NEAR, ITEM_DATA, ITEM_HALF, ITEM_MARKER, ITEM_CONFIG} item_kind_t;

  typedef struct {
    item_kind_t   kind;
    logic [255:0] word;
    int           tag;
    rx_config_t   cfg;
  } item_t;

  typedef struct {
    logic         valid;
    logic [271:0] physical;
    int           tag;
    logic [255:0] word;
    bit           word_end;
    rx_config_t   cfg;
  } aligned_t;

  class lmx_traffic;
    string failure = "";
    logic [271:0] lanes_out [4];
    logic valid_out [4];

    // random helpers
    function logic [255:0] random256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[32 * i +: 32] = $urandom;
      end
      return value;
    endfunction

    function logic [271:0] random272();
      return {16'($urandom), random256()};
    endfunction

    function logic [63:0] random64();
      return {$urandom, $urandom};
    endfunction

    // far die: one queue of cycle items per module
    item_t        items [4][$];
    rx_config_t   far_cfg [4];
    rx_config_t   queued_cfg [4];
    aligned_t     ring [4][4];
    bit           second_pending [4];
    int           second_gap [4];
    logic [255:0] second_word [4];
    int           second_tag [4];
    bit           prbs_mode [4];
    prbs_generator generators [4][PHYSICAL_LANES];
    logic [271:0] flip_mask [4];
    logic [271:0] stuck_low [4];
    logic [271:0] stuck_high [4];
    int           current_period [4];
    int           current_index [4];
    longint       valid_cycles [4];
    bit           count_valid = 0;
    bit           drivers_on = 0;

    // queued idle cycles as near markers, and one between the halves of each x16 word
    bit           near_idle = 0;
    bit           split_halves = 0;
    int           near_sent = 0;

    rx_partition  model [4];
    tx_scoreboard sb;
    int           candidates = 8;

    int next_word = 0;
    int next_period = 0;

    // after a reset of module m: default encoding, and the cycles in the lookahead become idles
    function void reset_module(int m);
      far_cfg[m] = '0;
      queued_cfg[m] = '0;
      for (int i = 0; i < items[m].size(); i++) begin
        items[m][i].cfg = '0;
      end
      second_pending[m] = 0;
      second_gap[m] = 0;
      for (int j = 0; j < 4; j++) begin
        ring[m][j] = aligned_idle('0);
      end
      model[m] = new();
    endfunction

    function aligned_t aligned_idle(rx_config_t cfg);
      aligned_t entry;
      entry.valid = 0;
      entry.physical = encode(cfg, idle_word(cfg, random256()), random272());
      entry.tag = -1;
      entry.word = '0;
      entry.word_end = 0;
      entry.cfg = cfg;
      return entry;
    endfunction

    // every lane, spares included, carries the marker code except one active lane
    function aligned_t near_marker(rx_config_t cfg);
      aligned_t entry;
      logic [7:0] value;
      value = 8'($urandom);
      if (value == MARKER_CODE) begin
        value = ~value;
      end
      near_sent++;
      entry.valid = 0;
      entry.physical = encode(cfg, near_marker_word(cfg, $urandom_range(cfg.x16 ? 15 : 31), value), {PHYSICAL_LANES{MARKER_CODE}});
      entry.tag = -1;
      entry.word = '0;
      entry.word_end = 0;
      entry.cfg = cfg;
      return entry;
    endfunction

    function aligned_t next_aligned(int m);
      aligned_t entry;
      item_t item;
      rx_config_t cfg;
      entry.word_end = 0;
      entry.word = '0;
      entry.tag = -1;
      if (second_pending[m] && second_gap[m] > 0) begin
        second_gap[m]--;
        return near_marker(far_cfg[m]);
      end
      if (second_pending[m]) begin
        cfg = far_cfg[m];
        entry.valid = 1;
        entry.physical = encode(cfg, x16_half(cfg, second_word[m], 1, random256()), random272());
        entry.tag = second_tag[m];
        entry.word = second_word[m];
        entry.word_end = 1;
        entry.cfg = cfg;
        second_pending[m] = 0;
        return entry;
      end
      while (items[m].size() > 0 && items[m][0].kind == ITEM_CONFIG) begin
        far_cfg[m] = items[m][0].cfg;
        items[m].delete(0);
      end
      cfg = far_cfg[m];
      entry.cfg = cfg;
      if (items[m].size() == 0) begin
        if (prbs_mode[m]) begin
          entry.valid = 1'($urandom);
          for (int l = 0; l < PHYSICAL_LANES; l++) begin
            entry.physical[8 * l +: 8] = generators[m][l].next_byte();
          end
          return entry;
        end
        return aligned_idle(cfg);
      end
      item = items[m].pop_front();
      case (item.kind)
        ITEM_DATA: begin
          entry.valid = 1;
          if (item.tag >= 0) begin
            current_index[m] = sb.index_of.exists(item.tag) ? sb.index_of[item.tag] : -1;
          end
          if (cfg.x16) begin
            entry.physical = encode(cfg, x16_half(cfg, item.word, 0, random256()), random272());
            second_pending[m] = 1;
            second_gap[m] = split_halves ? 1 : 0;
            second_word[m] = item.word;
            second_tag[m] = item.tag;
          end else begin
            entry.physical = encode(cfg, item.word, random272());
            entry.tag = item.tag;
            entry.word = item.word;
            entry.word_end = 1;
          end
        end
        ITEM_HALF: begin
          entry.valid = 1;
          entry.physical = encode(cfg, x16_half(cfg, item.word, 0, random256()), random272());
        end
        ITEM_NEAR: begin
          entry = near_marker(cfg);
        end
        ITEM_MARKER: begin
          entry.valid = 0;
          entry.physical = encode(cfg, marker_word(cfg, random256()), random272());
          if (item.tag >= 0) begin
            current_period[m] = item.tag;
            current_index[m] = -1;
          end
        end
        default: begin
          entry = aligned_idle(cfg);
        end
      endcase
      return entry;
    endfunction

    function void far_die_cycle(int m);
      aligned_t entry;
      logic [271:0] lanes;
      logic valid_pin;
      rx_entry_t decoded;
      entry = next_aligned(m);
      entry.physical = ((entry.physical ^ flip_mask[m]) & ~stuck_low[m]) | stuck_high[m];
      flip_mask[m] = '0;
      ring[m][3] = entry;
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        lanes[8 * l +: 8] = ring[m][lane_deskew(far_cfg[m], l)].physical[8 * l +: 8];
      end
      valid_pin = ring[m][int'(far_cfg[m].valid_deskew)].valid;
      lanes_out[m] = lanes;
      valid_out[m] = valid_pin;
      if (count_valid && ring[m][0].valid) begin
        valid_cycles[m]++;
      end
      if (model[m].cfg != ring[m][0].cfg) begin
        model[m].load(ring[m][0].cfg);
      end
      model[m].step(valid_pin, lanes, ring[m][0].tag);
      while (model[m].entries.size() > 0) begin
        decoded = model[m].entries.pop_front();
        if (decoded.kind == ENTRY_DATA && decoded.tag >= 0) begin
          if (!ring[m][0].word_end || decoded.tag != ring[m][0].tag || decoded.word !== ring[m][0].word) begin
            failure = $sformatf("reference model and far-die encoder disagree on module %0d word %0d", m, decoded.tag);
          end
          sb.part_word(m, decoded.tag, decoded.word, $realtime);
        end
      end
      for (int j = 0; j < 3; j++) begin
        ring[m][j] = ring[m][j + 1];
      end
    endfunction

    // traffic sequencer
    function int cycles_per_word(rx_config_t cfg);
      if (!cfg.x16) begin
        return 1;
      end
      return split_halves ? 3 : 2;
    endfunction

    function int widest_word();
      int widest;
      widest = 1;
      for (int m = 0; m < 4; m++) begin
        if (cycles_per_word(queued_cfg[m]) > widest) begin
          widest = cycles_per_word(queued_cfg[m]);
        end
      end
      return widest;
    endfunction

    function void push_item(int m, item_kind_t kind, logic [255:0] word, int tag);
      item_t item;
      item.kind = kind;
      item.word = word;
      item.tag = tag;
      item.cfg = queued_cfg[m];
      items[m].push_back(item);
    endfunction

    function void queue_idle(int m, int cycles);
      for (int i = 0; i < cycles; i++) begin
        push_item(m, near_idle ? ITEM_NEAR : ITEM_IDLE, '0, -1);
      end
    endfunction

    function void queue_gap(int cycles);
      for (int m = 0; m < 4; m++) begin
        queue_idle(m, cycles);
      end
    endfunction

    function void queue_config(int m, rx_config_t cfg);
      queued_cfg[m] = cfg;
      push_item(m, ITEM_CONFIG, '0, -1);
    endfunction

    function void queue_word(int m, logic [255:0] word, int tag);
      push_item(m, ITEM_DATA, word, tag);
      queue_idle(m, widest_word() - cycles_per_word(queued_cfg[m]));
    endfunction

    // a marker and words on all four modules; returns the period number
    function int queue_period(int words, int lost_marker = -1, int extra_marker = -1, int extra_at = 0);
      int period;
      int g;
      period = next_period++;
      for (int m = 0; m < 4; m++) begin
        if (m == lost_marker) begin
          push_item(m, ITEM_IDLE, '0, -1);
        end else begin
          push_item(m, ITEM_MARKER, '0, period);
        end
      end
      for (int i = 0; i < words; i++) begin
        g = next_word++;
        sb.register_word(g, period, i);
        for (int m = 0; m < 4; m++) begin
          if (m == extra_marker && i == extra_at) begin
            push_item(m, ITEM_MARKER, '0, -3);
          end
          queue_word(m, random256(), g);
        end
      end
      return period;
    endfunction

    // module ahead leads the others by lead cycles, fills its FIFO with its marker and fifteen words,
    // and overflows it with one extra word; the others open with their marker, or with an extra word
    // ahead of it when mixture is set. every queue ends with the same length.
    function int queue_period_overflow(int words, int ahead, int lead, bit mixture);
      int period;
      int g;
      period = next_period++;
      for (int m = 0; m < 4; m++) begin
        if (m == ahead) begin
          push_item(m, ITEM_MARKER, '0, period);
        end else begin
          queue_idle(m, lead);
          if (mixture) begin
            push_item(m, ITEM_DATA, random256(), -2);
          end
          push_item(m, ITEM_MARKER, '0, period);
        end
      end
      for (int i = 0; i < words; i++) begin
        g = next_word++;
        sb.register_word(g, period, i);
        for (int m = 0; m < 4; m++) begin
          queue_word(m, random256(), g);
          if (m == ahead && i == 14) begin
            push_item(m, ITEM_DATA, random256(), -2);
            queue_idle(m, lead + 1);
          end
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (m != ahead) begin
          queue_idle(m, 2 - int'(mixture));
        end
      end
      return period;
    endfunction

    function void queue_periods(int count, int words);
      for (int i = 0; i < count; i++) begin
        void'(queue_period(words));
      end
    endfunction

    // words that belong to no period, on one module only
    function void queue_extra_words(int part, int words);
      for (int m = 0; m < 4; m++) begin
        for (int i = 0; i < words; i++) begin
          if (m == part) begin
            queue_word(m, random256(), -2);
          end else begin
            queue_idle(m, widest_word());
          end
        end
      end
    endfunction

    function int queued_items();
      int most;
      most = 0;
      for (int m = 0; m < 4; m++) begin
        if (items[m].size() > most) begin
          most = items[m].size();
        end
      end
      return most;
    endfunction

    function lane_map random_map();
      lane_map map;
      logic [511:0] selects;
      selects = '0;
      for (int s = 0; s < SLOTS; s++) begin
        selects[4 * s +: 4] = 4'($urandom_range(candidates - 1));
      end
      map = new(selects, candidates);
      return map;
    endfunction

    function rx_config_t random_deskew(rx_config_t cfg);
      rx_config_t result;
      result = cfg;
      for (int l = 0; l < PHYSICAL_LANES; l++) begin
        result.deskew[2 * l +: 2] = 2'($urandom);
      end
      result.valid_deskew = 2'($urandom);
      return result;
    endfunction

    // traffic helpers shared by the runs
    function void feed(int words, int keep = 400);
      if (queued_items() < keep) begin
        void'(queue_period(words));
        void'(queue_period(words));
      end
    endfunction

    function lane_map rotated_map(int step);
      lane_map map;
      logic [511:0] selects;
      for (int s = 0; s < SLOTS; s++) begin
        selects[4 * s +: 4] = 4'((s + step) % candidates);
      end
      map = new(selects, candidates);
      return map;
    endfunction

    function rx_config_t phase_config(int phase, int m);
      rx_config_t cfg;
      int a;
      int b;
      cfg = random_deskew('0);
      a = $urandom_range(30);
      b = $urandom_range(31, a + 1);
      case (phase)
        1: begin
          cfg.spare_a_en = 1;
          cfg.spare_a_lane = 5'((m == 0) ? 0 : (m == 3) ? 31 : $urandom_range(31));
        end
        2: begin
          cfg.spare_b_en = 1;
          cfg.spare_b_lane = 5'((m == 1) ? 0 : (m == 2) ? 31 : $urandom_range(31));
        end
        3: begin
          cfg.spare_a_en = 1;
          cfg.spare_b_en = 1;
          cfg.spare_a_lane = 5'((m == 0) ? 0 : (m == 1) ? 30 : a);
          cfg.spare_b_lane = 5'((m == 0) ? 1 : (m == 1) ? 31 : b);
        end
        4: begin
          cfg.reverse = 1;
        end
        5: begin
          cfg.reverse = 1;
          cfg.spare_a_en = 1;
          cfg.spare_b_en = 1;
          cfg.spare_a_lane = 5'(a);
          cfg.spare_b_lane = 5'(b);
        end
        6: begin
          cfg.x16 = 1;
          cfg.x16_upper = m[0];
          cfg.reverse = m[1];
        end
        7: begin
          cfg.x16 = 1;
          cfg.x16_upper = m[0];
          cfg.reverse = (m == 2);
          cfg.spare_a_en = (m != 3);
          cfg.spare_b_en = (m != 0);
          cfg.spare_a_lane = 5'(a);
          cfg.spare_b_lane = 5'(b);
        end
        8: begin
          cfg.x16 = (m == 0);
          cfg.x16_upper = 1;
          cfg.reverse = (m == 1);
          cfg.spare_a_en = (m == 0 || m == 2);
          cfg.spare_a_lane = 5'(a);
        end
        9, 10, 11, 12: begin
          cfg.reverse = ((m + phase) % 2 == 1);
          cfg.x16 = ((m + phase) % 4 != 0);
          cfg.x16_upper = ((m + phase / 2) % 2 == 1);
          cfg.spare_a_en = ((m + phase) % 3 == 0);
          cfg.spare_b_en = ((m + phase) % 3 != 2);
          cfg.spare_a_lane = 5'(a);
          cfg.spare_b_lane = 5'(b);
        end
        13: begin
          cfg = '0;
        end
        default: begin
        end
      endcase
      return cfg;
    endfunction

    // a period whose last word on one module is sent as its first half only
    function void queue_period_cut(int words, int cut_module);
      int period;
      int g;
      period = next_period++;
      for (int m = 0; m < 4; m++) begin
        push_item(m, ITEM_MARKER, '0, period);
      end
      for (int i = 0; i < words; i++) begin
        g = next_word++;
        sb.register_word(g, period, i);
        for (int m = 0; m < 4; m++) begin
          if (m == cut_module && i == words - 1) begin
            push_item(m, ITEM_HALF, random256(), -2);
            queue_idle(m, 1);
          end else begin
            queue_word(m, random256(), g);
          end
        end
      end
    endfunction

  endclass

endpackage
