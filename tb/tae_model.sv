// Reference model of tae at its ports and registers
`timescale 1ns/1ps

package tae_model_pkg;

  import tae_pkg::*;

  localparam longint RUN_LIMIT = 64'd1 << 24;

  // interpolation coefficients as the interface page tabulates them, row p-1
  // for phase p, column k for sample N-4+k
  localparam int PHASES = 16;
  localparam int TAPS = 8;
  localparam int COEFFICIENTS [PHASES][TAPS] = '{
    '{0, 2, -6, 127, 7, -2, 0, 0},
    '{-1, 3, -11, 125, 16, -5, 1, 0},
    '{-1, 4, -15, 120, 25, -7, 2, 0},
    '{-1, 5, -18, 115, 35, -10, 2, 0},
    '{-1, 6, -19, 105, 46, -12, 3, 0},
    '{-1, 6, -20, 97, 57, -15, 4, 0},
    '{-1, 5, -20, 90, 67, -17, 4, 0},
    '{0, 5, -19, 78, 78, -19, 5, 0},
    '{0, 4, -17, 67, 90, -20, 5, -1},
    '{0, 4, -15, 57, 97, -20, 6, -1},
    '{0, 3, -12, 46, 105, -19, 6, -1},
    '{0, 2, -10, 35, 115, -18, 5, -1},
    '{0, 2, -7, 25, 120, -15, 4, -1},
    '{0, 1, -5, 16, 125, -11, 3, -1},
    '{0, 0, -2, 7, 127, -6, 2, 0},
    '{0, 0, 0, 0, 128, 0, 0, 0}
  };

  // error log shared by the model and the bench
  int unsigned bench_errors = 0;
  int unsigned bench_error_prints = 0;

  function automatic void bench_error(string text);
    bench_errors++;
    if (bench_error_prints < 40) begin
      bench_error_prints++;
      $display("BENCH ERROR at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  typedef struct packed {
    logic [7:0] events;
    logic [7:0] levels;
    logic rising;
    logic [7:0] hi;
    logic [7:0] lo;
  } qual_slice_t;

  typedef qual_slice_t [CHANNELS-1:0] qual_word_t;

  typedef enum int {
    SEQ_IDLE,
    SEQ_WAIT_ARM,
    SEQ_ARMED,
    SEQ_TRIGGERED,
    SEQ_HELD
  } seq_state_e;

  // one accepted trigger as the ports and registers must show it
  class tae_trigger;
    longint flag_edge;
    longint decision_edge;
    longint n;
    longint t;
    int channel;
    bit rising;
    logic [7:0] level;
    logic [43:0] time_value;
    bit cancelled;
    bit optional;
    int arms_before;
    longint holdoff_before;
  endclass

  // one complete record in readout order
  class tae_record;
    logic [31:0] words[$];
    // set where no write of this record is known, after a preload
    bit unknown[$];
    int number;
    longint s_arm;
    longint t;
    int decimation;
    int pretrig;

    function bit known(int index);
      return index >= unknown.size() || !unknown[index];
    endfunction
  endclass

  // a set bit of EVENTS, between two core edges
  typedef struct {
    int index;
    longint lo;
    longint hi;
    bit optional;
  } event_mark_t;

  class tae_model;

    // register file
    logic [31:0] ctrl;
    logic [31:0] decimation_reg;
    logic [31:0] pretrig_reg;
    logic [31:0] holdoff_reg;
    logic [31:0] delay_reg;
    logic [31:0] seq_reg;
    logic [31:0] event_count_reg;
    logic [31:0] level_reg [CHANNELS];
    logic [31:0] qual_reg [CHANNELS];
    logic [31:0] width_lo_reg [CHANNELS];
    logic [31:0] width_hi_reg [CHANNELS];
    longint rec_start;
    longint rec_trigger;
    longint last_count;
    logic [43:0] last_time;
    logic [31:0] last_source;

    // upper bits that the LO reads latched, and whether the model knows them
    logic [7:0] start_hi;
    logic [7:0] trigger_hi;
    logic [7:0] count_hi;
    logic [11:0] time_hi;
    bit start_hi_known;
    bit trigger_hi_known;
    bit count_hi_known;
    bit time_hi_known;

    // timebase: word w is captured at core edge e0 + w, and words[0] is word base
    longint e0;
    longint base;
    logic [255:0] words[$];
    qual_word_t quals[$];
    logic [15:0] seqs[$];

    // qualifier state
    bit q_h [CHANNELS];
    bit q_have_prev [CHANNELS];
    bit q_prev_above [CHANNELS];
    bit q_prev_below [CHANNELS];
    bit q_edge_seen [CHANNELS];
    longint q_last_edge [CHANNELS];

    // sequencer and record
    seq_state_e state;
    longint cursor;
    bit arm_pending;
    longint arm_request_edge;
    longint s_arm;
    int dec;
    int pre;
    int k_target;
    int delay_cycles;
    longint seen_from;
    int counted;
    bit seen [CHANNELS];
    tae_trigger current;
    longint last_word_needed;
    longint completion_edge;
    int record_number;
    longint armed_edge_max;

    // words that preloads of the current record skipped, from sample skip_at on
    longint skip_at[$];
    int skip_sample_words[$];
    int skip_peak_words[$];

    // lower bounds for the next arm, in core edges
    longint banks_back_edge;
    longint interp_idle_edge;
    longint holdoff_edge;

    // expected traffic
    tae_trigger triggers[$];
    tae_record records[$];
    event_mark_t marks[$];

    // statistics
    int armed_count;
    int discard_count;

    function new();
      e0 = 0;
      core_reset(0);
    endfunction

    function void core_reset(longint first_edge);
      ctrl = 0;
      decimation_reg = 1;
      pretrig_reg = 0;
      holdoff_reg = 0;
      delay_reg = 0;
      seq_reg = 0;
      event_count_reg = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        level_reg[c] = 32'h9070;
        qual_reg[c] = 0;
        width_lo_reg[c] = 0;
        width_hi_reg[c] = 32'hFFFFFF;
        q_h[c] = 0;
        q_have_prev[c] = 0;
        q_prev_above[c] = 0;
        q_prev_below[c] = 0;
        q_edge_seen[c] = 0;
        q_last_edge[c] = -1;
      end
      rec_start = 0;
      rec_trigger = 0;
      last_count = 0;
      last_time = 0;
      last_source = 0;
      start_hi = 0;
      trigger_hi = 0;
      count_hi = 0;
      time_hi = 0;
      start_hi_known = 1;
      trigger_hi_known = 1;
      count_hi_known = 1;
      time_hi_known = 1;
      e0 = first_edge;
      base = 0;
      words.delete();
      quals.delete();
      seqs.delete();
      state = SEQ_IDLE;
      cursor = 0;
      arm_pending = 0;
      arm_request_edge = 0;
      s_arm = 0;
      current = null;
      completion_edge = 0;
      banks_back_edge = 0;
      interp_idle_edge = 0;
      holdoff_edge = 0;
      armed_edge_max = -1;
      triggers.delete();
      records.delete();
      marks.delete();
    endfunction

    // samples
    function logic [7:0] sample(int channel, longint n);
      logic [255:0] word;
      int index;
      index = int'((n >> 3) - base);
      word = words[index];
      return word[64 * channel + 8 * int'(n & 7) +: 8];
    endfunction

    function longint word_count();
      return base + longint'(words.size());
    endfunction

    // The bench moved the core's timebase on by moved words, from word first
    // on, which may already be on the bus. Only the word before first is kept,
    // as the previous word of the qualifiers and the pattern. Run lengths
    // count samples on the bus, so the last edges move with the count.
    function void move_timebase(longint first, longint moved);
      if (state != SEQ_IDLE || arm_pending) begin
        bench_error($sformatf("bench: timebase moved in model state %s", state.name()));
      end
      while (base < first - 1 && words.size() > 0) begin
        void'(words.pop_front());
        void'(quals.pop_front());
        void'(seqs.pop_front());
        base++;
      end
      base += moved;
      e0 -= moved;
      cursor += moved;
      for (int c = 0; c < CHANNELS; c++) begin
        q_last_edge[c] += 8 * moved;
      end
    endfunction

    // registers
    function void write_reg(logic [11:0] addr, logic [31:0] data);
      int c;
      if (addr >= CHANNEL_BASE && addr < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE) begin
        c = int'((addr - CHANNEL_BASE) / CHANNEL_STRIDE);
        case (addr[5:0])
          OFFSET_LEVEL: level_reg[c] = data & 32'hFFFF;
          OFFSET_QUAL: qual_reg[c] = data & 32'h13;
          OFFSET_WIDTH_LO: width_lo_reg[c] = data & 32'hFFFFFF;
          OFFSET_WIDTH_HI: width_hi_reg[c] = data & 32'hFFFFFF;
          default: ;
        endcase
        return;
      end
      case (addr)
        ADDR_CTRL: ctrl = data & 32'h1;
        ADDR_DECIMATION: decimation_reg = (data[15:0] == 0) ? 32'd1 : {16'd0, data[15:0]};
        ADDR_PRETRIG: pretrig_reg = data & 32'h1FF;
        ADDR_HOLDOFF: holdoff_reg = data & 32'hFFFFFF;
        ADDR_DELAY: delay_reg = data & 32'hFFFFFF;
        ADDR_SEQ: seq_reg = data & 32'hFFF3;
        ADDR_EVENT_COUNT: event_count_reg = data & 32'hFFFF;
        default: ;
      endcase
    endfunction

    // value a read must return; known is 0 where the model leaves it open
    function logic [31:0] read_value(logic [11:0] addr, output bit known);
      int c;
      known = 1;
      if (addr >= CHANNEL_BASE && addr < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE) begin
        c = int'((addr - CHANNEL_BASE) / CHANNEL_STRIDE);
        case (addr[5:0])
          OFFSET_LEVEL: return level_reg[c];
          OFFSET_QUAL: return qual_reg[c];
          OFFSET_WIDTH_LO: return width_lo_reg[c];
          OFFSET_WIDTH_HI: return width_hi_reg[c];
          default: return 0;
        endcase
      end
      case (addr)
        ADDR_ID: return ID_VALUE;
        ADDR_CTRL: return ctrl;
        ADDR_CMD: return 0;
        ADDR_STATUS: begin
          known = 0;
          return 0;
        end
        ADDR_EVENTS: begin
          known = 0;
          return 0;
        end
        ADDR_DECIMATION: return decimation_reg;
        ADDR_PRETRIG: return pretrig_reg;
        ADDR_HOLDOFF: return holdoff_reg;
        ADDR_DELAY: return delay_reg;
        ADDR_SEQ: return seq_reg;
        ADDR_EVENT_COUNT: return event_count_reg;
        ADDR_REC_START_LO: return rec_start[31:0];
        ADDR_REC_START_HI: begin
          known = start_hi_known;
          return {24'd0, start_hi};
        end
        ADDR_REC_TRIGGER_LO: return rec_trigger[31:0];
        ADDR_REC_TRIGGER_HI: begin
          known = trigger_hi_known;
          return {24'd0, trigger_hi};
        end
        ADDR_TRIG_COUNT_LO: return last_count[31:0];
        ADDR_TRIG_COUNT_HI: begin
          known = count_hi_known;
          return {24'd0, count_hi};
        end
        ADDR_TRIG_TIME_LO: return last_time[31:0];
        ADDR_TRIG_TIME_HI: begin
          known = time_hi_known;
          return {20'd0, time_hi};
        end
        ADDR_TRIG_SOURCE: return last_source;
        default: return 0;
      endcase
    endfunction

    // A LO read latches the upper bits of its value for the HI register. A
    // read that was dropped or refused may or may not have loaded the latch.
    function void register_read(logic [11:0] addr, bit completed);
      case (addr)
        ADDR_REC_START_LO: begin
          start_hi = rec_start[39:32];
          start_hi_known = completed;
        end
        ADDR_REC_TRIGGER_LO: begin
          trigger_hi = rec_trigger[39:32];
          trigger_hi_known = completed;
        end
        ADDR_TRIG_COUNT_LO: begin
          count_hi = last_count[39:32];
          count_hi_known = completed;
        end
        ADDR_TRIG_TIME_LO: begin
          time_hi = last_time[43:32];
          time_hi_known = completed;
        end
        default: ;
      endcase
    endfunction

    // qualifiers, one word at a time, always running
    function qual_slice_t qualify(int channel, logic [63:0] data, bit valid);
      qual_slice_t out;
      logic [7:0] hi;
      logic [7:0] lo;
      logic [1:0] kind;
      bit negative;
      longint run;
      longint limit_lo;
      longint limit_hi;
      hi = level_reg[channel][15:8];
      lo = level_reg[channel][7:0];
      kind = qual_reg[channel][1:0];
      negative = qual_reg[channel][4];
      limit_lo = longint'(width_lo_reg[channel]);
      limit_hi = longint'(width_hi_reg[channel]);
      out = '0;
      out.hi = hi;
      out.lo = lo;
      out.rising = (kind == 2'd0) ^ negative;
      for (int p = 0; p < POSITIONS; p++) begin
        longint i;
        logic [7:0] s;
        bit above;
        bit below;
        bit h_new;
        bit rise;
        bit fall;
        bit hit;
        i = 8 * word_count() + p;
        if (valid) begin
          s = data[8 * p +: 8];
          above = s >= hi;
          below = s <= lo;
          h_new = above ? 1'b1 : (below ? 1'b0 : q_h[channel]);
          rise = h_new && !q_h[channel];
          fall = !h_new && q_h[channel];
          if (!q_edge_seen[channel]) begin
            run = RUN_LIMIT;
          end else begin
            run = i - q_last_edge[channel];
            if (run > RUN_LIMIT) begin
              run = RUN_LIMIT;
            end
          end
          hit = 0;
          case (kind)
            2'd0: hit = negative ? fall : rise;
            2'd1: hit = (negative ? rise : fall) && run < limit_lo;
            2'd2: hit = (negative ? rise : fall) && run >= limit_lo && run <= limit_hi;
            2'd3: begin
              if (negative) begin
                hit = above && q_have_prev[channel] && !q_prev_above[channel] && q_h[channel];
              end else begin
                hit = below && q_have_prev[channel] && !q_prev_below[channel] && !q_h[channel];
              end
            end
          endcase
          if (rise || fall) begin
            q_last_edge[channel] = i;
            q_edge_seen[channel] = 1;
          end
          q_prev_above[channel] = above;
          q_prev_below[channel] = below;
          q_have_prev[channel] = 1;
          q_h[channel] = h_new;
          out.events[p] = hit;
        end
        out.levels[p] = q_h[channel];
      end
      return out;
    endfunction

    // one word from the sample bus, in order from word 0
    function void push_word(logic [255:0] data, logic [3:0] valid);
      qual_word_t q;
      for (int c = 0; c < CHANNELS; c++) begin
        q[c] = qualify(c, data[64 * c +: 64], valid[c]);
      end
      words.push_back(data);
      quals.push_back(q);
      seqs.push_back(seq_reg[15:0]);
      advance();
    endfunction

    // sequencer, which waits for the arm time from the bench
    function void advance();
      while (cursor < word_count()) begin
        if (state == SEQ_WAIT_ARM) begin
          return;
        end
        if (state == SEQ_ARMED && cursor >= s_arm / 8) begin
          sequence_word(cursor);
        end
        if (state == SEQ_TRIGGERED && cursor >= last_word_needed) begin
          complete_record();
        end
        cursor++;
      end
    endfunction

    function bit pattern_holds(logic [15:0] seq, logic [CHANNELS-1:0] h);
      bit holds;
      holds = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        case (seq[8 + 2 * c +: 2])
          2'd1: holds = holds && h[c];
          2'd2: holds = holds && !h[c];
          default: ;
        endcase
      end
      return holds;
    endfunction

    function void sequence_word(longint w);
      qual_word_t q;
      logic [15:0] seq;
      logic [CHANNELS-1:0] h_before;
      int src_a;
      int src_b;
      int index;
      index = int'(w - base);
      q = quals[index];
      seq = seqs[index];
      src_a = int'(seq[5:4]);
      src_b = int'(seq[7:6]);
      for (int c = 0; c < CHANNELS; c++) begin
        h_before[c] = (index == 0) ? 1'b0 : quals[index - 1][c].levels[7];
      end
      for (int p = 0; p < POSITIONS; p++) begin
        longint i;
        logic [CHANNELS-1:0] h_prev;
        logic [CHANNELS-1:0] h_now;
        bit hit;
        int channel;
        bit rising;
        logic [7:0] level;
        i = 8 * w + p;
        for (int c = 0; c < CHANNELS; c++) begin
          h_prev[c] = (p == 0) ? h_before[c] : q[c].levels[p - 1];
          h_now[c] = q[c].levels[p];
        end
        if (state != SEQ_ARMED || i < seen_from) begin
          continue;
        end
        hit = 0;
        channel = 0;
        case (seq[1:0])
          2'd0: begin
            hit = q[src_a].events[p];
            channel = src_a;
          end
          2'd1: begin
            if (pattern_holds(seq, h_now) && !pattern_holds(seq, h_prev)) begin
              hit = 1;
              for (int c = CHANNELS - 1; c >= 0; c--) begin
                if (seq[8 + 2 * c +: 2] inside {2'd1, 2'd2} && h_now[c] != h_prev[c]) begin
                  channel = c;
                end
              end
            end
          end
          2'd2: begin
            hit = seen[src_a] && q[src_b].events[p];
            channel = src_b;
          end
          default: ;
        endcase
        // every channel's events count as A events for a later SEQ value
        for (int c = 0; c < CHANNELS; c++) begin
          if (q[c].events[p]) seen[c] = 1;
        end
        if (!hit) begin
          continue;
        end
        counted++;
        if (counted < k_target) begin
          continue;
        end
        if (seq[1:0] == 2'd1) begin
          rising = h_now[channel];
        end else begin
          rising = q[channel].rising;
        end
        level = rising ? q[channel].hi : q[channel].lo;
        accept_trigger(w, i, channel, rising, level);
      end
    endfunction

    function void accept_trigger(longint w, longint n, int channel, bit rising, logic [7:0] level);
      tae_trigger trig;
      trig = new();
      trig.flag_edge = e0 + w + 7 + delay_cycles;
      trig.decision_edge = e0 + w + 6;
      trig.n = n;
      trig.t = n + 8 * longint'(delay_cycles);
      trig.channel = channel;
      trig.rising = rising;
      trig.level = level;
      trig.time_value = 'x;
      trig.cancelled = 0;
      trig.optional = 0;
      trig.arms_before = armed_count;
      trig.holdoff_before = holdoff_edge;
      triggers.push_back(trig);
      current = trig;
      state = SEQ_TRIGGERED;
      plan_record_end();
      marks.push_back('{index: 0, lo: trig.flag_edge, hi: trig.flag_edge, optional: 0});
      holdoff_edge = trig.flag_edge + longint'(holdoff_reg);
    endfunction

    // words of one bank that preloads have skipped so far
    function longint skipped_words(bit peak);
      longint total;
      total = 0;
      foreach (skip_at[i]) begin
        total += peak ? skip_peak_words[i] : skip_sample_words[i];
      end
      return total;
    endfunction

    // last word on the bus that the current record needs
    function void plan_record_end();
      longint last_sample;
      longint peak_last;
      longint k_s;
      longint k_p;
      k_s = (current.t - s_arm) / (4 * dec);
      last_sample = s_arm + (4 * (k_s + 511 - pre - skipped_words(0)) + 3) * dec;
      if (dec >= 4) begin
        k_p = (current.t - s_arm) / (2 * dec);
        peak_last = s_arm + (2 * (k_p + 511 - pre - skipped_words(1)) + 2) * dec - 1;
        if (peak_last > last_sample) begin
          last_sample = peak_last;
        end
      end
      last_word_needed = last_sample / 8;
    endfunction

    // The bench moved the current record's banks on by whole words while
    // the word with sample at_sample was in stage 8, as if that many words
    // had been written in the meantime.
    function void preload_record(longint at_sample, int sample_words, int peak_words);
      skip_at.push_back(at_sample);
      skip_sample_words.push_back(sample_words);
      skip_peak_words.push_back(peak_words);
      if (state == SEQ_TRIGGERED) begin
        plan_record_end();
      end
    endfunction

    // The bench set channel's run count as if its last edge were at sample
    // last_edge, which may lie before word 0.
    function void preload_run(int channel, longint last_edge);
      q_last_edge[channel] = last_edge;
      q_edge_seen[channel] = 1;
    endfunction

    // interpolated time, once samples up to N+3 are on record
    function logic [43:0] trigger_time(tae_trigger trig);
      longint y;
      int phase;
      phase = 16;
      for (int p = 1; p <= PHASES; p++) begin
        y = 0;
        for (int k = 0; k < TAPS; k++) begin
          y += longint'(COEFFICIENTS[p - 1][k]) * longint'(sample(trig.channel, trig.n - 4 + k));
        end
        if (trig.rising ? (y >= 128 * longint'(trig.level)) : (y <= 128 * longint'(trig.level))) begin
          phase = p;
          break;
        end
      end
      return 44'(16 * (trig.n - 1) + phase);
    endfunction

    function logic [31:0] sample_word(int channel, longint k);
      logic [31:0] word;
      for (int j = 0; j < 4; j++) begin
        word[8 * j +: 8] = sample(channel, s_arm + (4 * k + j) * dec);
      end
      return word;
    endfunction

    function logic [31:0] peak_word(int channel, longint k);
      logic [31:0] word;
      for (int r = 0; r < 2; r++) begin
        logic [7:0] low;
        logic [7:0] high;
        longint first;
        first = s_arm + (2 * k + r) * dec;
        low = 8'hFF;
        high = 8'h00;
        for (longint n = first; n < first + dec; n++) begin
          logic [7:0] s;
          s = sample(channel, n);
          if (s < low) low = s;
          if (s > high) high = s;
        end
        word[16 * r +: 16] = {high, low};
      end
      return word;
    endfunction

    // index in the bank's circle of word k, moved on by the preloads made
    // before its last sample
    function longint bank_place(bit peak, longint k);
      longint place;
      longint last;
      place = k;
      last = peak ? s_arm + (2 * k + 2) * dec - 1 : s_arm + (4 * k + 3) * dec;
      foreach (skip_at[i]) begin
        if (skip_at[i] <= last) begin
          place += peak ? skip_peak_words[i] : skip_sample_words[i];
        end
      end
      return place;
    endfunction

    // 512 words of one bank from word first; words that no write reached are unknown
    function void add_bank(tae_record rec, int channel, bit peak, longint first);
      logic [31:0] placed [longint];
      for (longint k = first; ; k++) begin
        longint place;
        place = bank_place(peak, k);
        if (place >= first + 512) begin
          break;
        end
        if (place >= first) begin
          placed[place] = peak ? peak_word(channel, k) : sample_word(channel, k);
        end
      end
      for (longint place = first; place < first + 512; place++) begin
        rec.words.push_back(placed.exists(place) ? placed[place] : 32'd0);
        rec.unknown.push_back(!placed.exists(place));
      end
    endfunction

    function void complete_record();
      tae_record rec;
      longint k_s;
      longint k_p;
      rec = new();
      rec.number = record_number++;
      rec.s_arm = s_arm;
      rec.t = current.t;
      rec.decimation = dec;
      rec.pretrig = pre;
      k_s = (current.t - s_arm) / (4 * dec);
      k_p = (current.t - s_arm) / (2 * dec);
      for (int c = 0; c < CHANNELS; c++) begin
        add_bank(rec, c, 0, k_s - pre);
        if (dec >= 4) begin
          add_bank(rec, c, 1, k_p - pre);
        end
      end
      records.push_back(rec);
      state = SEQ_HELD;
      completion_edge = e0 + cursor;
      marks.push_back('{index: 1, lo: completion_edge, hi: completion_edge + 48, optional: 0});
    endfunction

    // arm time read back from REC_START; returns 0 when it breaks a rule
    function bit provide_arm(longint start);
      longint w_a;
      longint latest_edge;
      bit ok;
      ok = 1;
      if (state != SEQ_WAIT_ARM) begin
        bench_error($sformatf("record armed at sample %0d with no arm pending (model state %s)", start, state.name()));
        return 0;
      end
      if (start % 8 != 0) begin
        bench_error($sformatf("REC_START %0d is not a whole word", start));
        ok = 0;
      end
      w_a = start / 8;
      latest_edge = e0 + w_a + 7;
      if (latest_edge < arm_request_edge) begin
        bench_error($sformatf("record starts at word %0d, before the arm request at edge %0d", w_a, arm_request_edge));
        ok = 0;
      end
      if (latest_edge < banks_back_edge) begin
        bench_error($sformatf("armed at word %0d before the banks were back (edge %0d)", w_a, banks_back_edge));
        ok = 0;
      end
      if (latest_edge < interp_idle_edge) begin
        bench_error($sformatf("armed at word %0d while the interpolator was busy until edge %0d", w_a, interp_idle_edge));
        ok = 0;
      end
      if (latest_edge < holdoff_edge) begin
        bench_error($sformatf("armed at word %0d inside the holdoff, which ends at edge %0d", w_a, holdoff_edge));
        ok = 0;
      end
      s_arm = start;
      rec_start = start;
      dec = int'(decimation_reg[15:0]) + 1;
      pre = int'(pretrig_reg[8:0]);
      k_target = (event_count_reg[15:0] == 0) ? 1 : int'(event_count_reg[15:0]);
      delay_cycles = int'(delay_reg[23:0]);
      seen_from = start + 4 * longint'(pre) * longint'(dec);
      skip_at.delete();
      skip_sample_words.delete();
      skip_peak_words.delete();
      counted = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        seen[c] = 0;
      end
      state = SEQ_ARMED;
      armed_count++;
      armed_edge_max = latest_edge;
      cursor = (w_a < cursor) ? w_a : cursor;
      if (w_a < base) begin
        bench_error($sformatf("REC_START word %0d lies before the timebase preload (word %0d)", w_a, base));
        cursor = word_count();
        ok = 0;
      end
      if (w_a > word_count() + 64) begin
        bench_error($sformatf("REC_START word %0d lies ahead of the sample bus (word %0d)", w_a, word_count()));
        ok = 0;
      end
      advance();
      return ok;
    endfunction

    // CMD.ARM, after any flush in the same write
    function void request_arm(longint issue_edge);
      arm_pending = 1;
      arm_request_edge = issue_edge;
      try_arm();
    endfunction

    function void try_arm();
      if (state == SEQ_IDLE && arm_pending) begin
        arm_pending = 0;
        state = SEQ_WAIT_ARM;
      end
    endfunction

    // a record ended: AUTO_REARM asks for the next one
    function void record_ended(longint at_edge);
      if (ctrl[0]) begin
        arm_pending = 1;
        arm_request_edge = at_edge;
      end
    endfunction

    function void remove_mark(int index, longint lo);
      foreach (marks[m]) begin
        if (marks[m].index == index && marks[m].lo == lo) begin
          marks.delete(m);
          return;
        end
      end
    endfunction

    function void cancel_current();
      current.cancelled = 1;
      holdoff_edge = current.holdoff_before;
      remove_mark(0, current.flag_edge);
    endfunction

    // CMD.FLUSH acting somewhere between the issue and two edges after the
    // response; returns 0 for no record, 1 for a record discarded in the core
    // and 2 when the readout may hold the banks
    function int flush(longint issue_edge, longint response_edge);
      longint late;
      late = response_edge + 2;
      arm_pending = 0;
      case (state)
        SEQ_WAIT_ARM: begin
          if (holdoff_edge <= late + 8 && interp_idle_edge <= late + 8) begin
            bench_error("stimulus: FLUSH while an arm may be completing");
          end
          state = SEQ_IDLE;
          return 0;
        end
        SEQ_ARMED: begin
          state = SEQ_IDLE;
          discard_count++;
          marks.push_back('{index: 2, lo: issue_edge, hi: late + 8, optional: 0});
          record_ended(issue_edge);
          return 1;
        end
        SEQ_TRIGGERED: begin
          if (current.decision_edge > late) begin
            cancel_current();
          end else if (current.decision_edge >= issue_edge) begin
            bench_error($sformatf("stimulus: FLUSH over edges %0d-%0d meets a trigger decision at edge %0d",
                                  issue_edge, late, current.decision_edge));
          end else if (current.flag_edge > late) begin
            cancel_current();
          end else if (current.flag_edge >= issue_edge) begin
            bench_error($sformatf("stimulus: FLUSH over edges %0d-%0d meets trig_flag at edge %0d",
                                  issue_edge, late, current.flag_edge));
          end
          state = SEQ_IDLE;
          discard_count++;
          marks.push_back('{index: 2, lo: issue_edge, hi: late + 8, optional: 0});
          record_ended(issue_edge);
          return 1;
        end
        SEQ_HELD: begin
          state = SEQ_IDLE;
          discard_count++;
          banks_back_edge = response_edge;
          record_ended(issue_edge);
          if (late < completion_edge + 4) begin
            // still filling in the core
            void'(records.pop_back());
            remove_mark(1, completion_edge);
            marks.push_back('{index: 2, lo: issue_edge, hi: late + 8, optional: 0});
            return 1;
          end
          return 2;
        end
        default: return 0;
      endcase
    endfunction

    // the bench saw the record end on the readout port
    function void readout_finished(longint at_edge);
      if (banks_back_edge < at_edge) begin
        banks_back_edge = at_edge;
      end
      if (state == SEQ_HELD) begin
        state = SEQ_IDLE;
        record_ended(at_edge);
      end
      try_arm();
    endfunction

    // a record discarded by a readout reset, which reaches the core through
    // its synchronizer some edges later
    function void readout_reset(longint at_edge);
      longint late;
      late = at_edge + 6;
      if (state inside {SEQ_TRIGGERED, SEQ_HELD} && current != null && !current.cancelled) begin
        if (current.decision_edge > late) begin
          cancel_current();
        end else if (current.flag_edge >= at_edge) begin
          // the core may or may not have taken the trigger
          current.optional = 1;
          remove_mark(0, current.flag_edge);
          marks.push_back('{index: 0, lo: current.flag_edge, hi: current.flag_edge, optional: 1});
        end
      end
      if (state inside {SEQ_ARMED, SEQ_TRIGGERED, SEQ_HELD}) begin
        state = SEQ_IDLE;
        discard_count++;
        marks.push_back('{index: 2, lo: at_edge, hi: late + 40, optional: 0});
        record_ended(at_edge);
      end
      records.delete();
      if (banks_back_edge < at_edge) begin
        banks_back_edge = at_edge;
      end
    endfunction

    // registers that a trigger's flag and time update
    function void trigger_seen(tae_trigger trig, longint valid_edge);
      interp_idle_edge = valid_edge;
      if (armed_count > trig.arms_before && armed_edge_max < valid_edge) begin
        bench_error($sformatf("a record was armed by edge %0d while the interpolator was busy until edge %0d", armed_edge_max, valid_edge));
      end
      rec_trigger = trig.t;
      last_count = trig.n;
      last_time = trig.time_value;
      last_source = {25'd0, 3'(trig.n & 7), 2'd0, 2'(trig.channel)};
    endfunction

    // EVENTS read over core edges first_edge..last_edge
    function void check_events(logic [31:0] value, longint first_edge, longint last_edge);
      event_mark_t keep[$];
      for (int b = 0; b < 3; b++) begin
        bit must;
        bit may;
        must = 0;
        may = 0;
        foreach (marks[m]) begin
          if (marks[m].index == b) begin
            if (marks[m].hi < first_edge && !marks[m].optional) must = 1;
            if (marks[m].lo <= last_edge) may = 1;
          end
        end
        if (must && !value[b]) begin
          bench_error($sformatf("EVENTS[%0d] lost: read 0x%0h over edges %0d-%0d", b, value, first_edge, last_edge));
        end
        if (value[b] && !may) begin
          bench_error($sformatf("EVENTS[%0d] set with no event behind it: read 0x%0h over edges %0d-%0d", b, value, first_edge, last_edge));
        end
      end
      if (value[31:3] != 0) begin
        bench_error($sformatf("EVENTS unused bits read 0x%0h", value));
      end
      foreach (marks[m]) begin
        event_mark_t mark;
        mark = marks[m];
        if (mark.hi < first_edge) begin
          continue;
        end
        if (mark.lo > last_edge) begin
          keep.push_back(mark);
        end else if (value[mark.index]) begin
          // may have been set after the clearing edge
          mark.optional = 1;
          keep.push_back(mark);
        end else begin
          mark.optional = 0;
          keep.push_back(mark);
        end
      end
      marks = keep;
    endfunction

  endclass

endpackage
