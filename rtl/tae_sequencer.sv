// Trigger sequencer, timebase, record control and global registers
//
// We register the channels' event, level and direction vectors at stage 6 and
// decide in one stage whether the word holds the trigger, counting only events
// at or past the record's pre-trigger bound. A trigger captures the window,
// runs the delay, then raises trig_flag with the acquisition trigger and starts
// the holdoff. The record then waits for every channel and passes to the
// readout by a four-phase handshake of levels.
module tae_sequencer
  import tae_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // register bus
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // channel vectors, stage 5
  input  logic [CHANNELS-1:0][7:0] qual_event,
  input  logic [CHANNELS-1:0][7:0] qual_level,
  input  logic [CHANNELS-1:0][7:0] qual_rising,
  input  logic [CHANNELS-1:0][7:0] level_hi,
  input  logic [CHANNELS-1:0][7:0] level_lo,

  // window and interpolator
  output logic [CHANNELS-1:0] win_select,
  output logic [2:0] win_pos,
  output logic win_capture,
  output logic [7:0] interp_level,
  output logic interp_rising,
  output logic [39:0] interp_count,
  output logic interp_start,
  output logic interp_cancel,
  input  logic interp_busy,
  input  logic trig_time_valid,
  input  logic [43:0] trig_time,

  // trigger outputs
  output logic trig_flag,
  output logic [39:0] trig_count,

  // acquisition
  output logic acq_start,
  output logic acq_abort,
  output logic acq_trigger,
  output logic [2:0] acq_trigger_pos,
  output logic [15:0] acq_decimation,
  output logic [8:0] acq_pretrig,
  input  logic [CHANNELS-1:0] acq_done,
  input  logic [8:0] acq_sample_start,
  input  logic [8:0] acq_peak_start,

  // bank hand-over
  output logic bank_ready,
  output logic bank_flush,
  input  logic bank_done,
  input  logic rd_active,
  output logic rec_peak_valid,
  output logic [8:0] rec_sample_start,
  output logic [8:0] rec_peak_start
);

  typedef enum logic [2:0] {
    STATE_IDLE = 3'd0,
    STATE_ARMING = 3'd1,
    STATE_FILL = 3'd2,
    STATE_ARMED = 3'd3,
    STATE_DELAY = 3'd4,
    STATE_POST = 3'd5,
    STATE_HELD = 3'd6,
    STATE_RETURNING = 3'd7
  } state_t;

  // word 0 reaches stage 6 at the sixth edge after the reset is released
  localparam logic [36:0] WORD_COUNT_RESET = 37'h1F_FFFF_FFFA;
  localparam logic [3:0] MULTIPLY_STEPS = 4'd9;

  state_t state;
  state_t state_next;

  // register writes and reads
  logic write_ctrl;
  logic write_cmd;
  logic write_decimation;
  logic write_pretrig;
  logic write_holdoff;
  logic write_delay;
  logic write_seq;
  logic write_event_count;
  logic read_events;
  logic command_arm;
  logic command_flush;

  assign write_ctrl = reg_req && reg_write && reg_addr == ADDR_CTRL[11:2];
  assign write_cmd = reg_req && reg_write && reg_addr == ADDR_CMD[11:2];
  assign write_decimation = reg_req && reg_write && reg_addr == ADDR_DECIMATION[11:2];
  assign write_pretrig = reg_req && reg_write && reg_addr == ADDR_PRETRIG[11:2];
  assign write_holdoff = reg_req && reg_write && reg_addr == ADDR_HOLDOFF[11:2];
  assign write_delay = reg_req && reg_write && reg_addr == ADDR_DELAY[11:2];
  assign write_seq = reg_req && reg_write && reg_addr == ADDR_SEQ[11:2];
  assign write_event_count = reg_req && reg_write && reg_addr == ADDR_EVENT_COUNT[11:2];
  assign read_events = reg_req && !reg_write && reg_addr == ADDR_EVENTS[11:2];
  assign command_arm = write_cmd && reg_wdata[0];
  assign command_flush = write_cmd && reg_wdata[1];

  // configuration registers
  logic auto_rearm;
  logic [15:0] decimation;
  logic [8:0] pretrig;
  logic [23:0] holdoff_cycles;
  logic [23:0] delay_cycles;
  logic [1:0] mode;
  logic [1:0] source_a;
  logic [1:0] source_b;
  logic [CHANNELS-1:0][1:0] condition;
  logic [15:0] event_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_rearm <= 1'b0;
    end else if (write_ctrl) begin
      auto_rearm <= reg_wdata[0];
    end
  end

  logic decimation_clk;

  tae_clock_gate u_decimation_gate (
    .clk(clk),
    .enable(write_decimation),
    .test_mode(test_mode),
    .gated_clk(decimation_clk)
  );

  // a decimation of 1 is not supported, so a write of 0 stores 1
  always_ff @(posedge decimation_clk or negedge rst_n) begin
    if (!rst_n) begin
      decimation <= 16'd1;
    end else if (reg_wdata[15:0] == 16'd0) begin
      decimation <= 16'd1;
    end else begin
      decimation <= reg_wdata[15:0];
    end
  end

  logic pretrig_clk;

  tae_clock_gate u_pretrig_gate (
    .clk(clk),
    .enable(write_pretrig),
    .test_mode(test_mode),
    .gated_clk(pretrig_clk)
  );

  always_ff @(posedge pretrig_clk or negedge rst_n) begin
    if (!rst_n) begin
      pretrig <= 9'd0;
    end else begin
      pretrig <= reg_wdata[8:0];
    end
  end

  logic holdoff_clk;

  tae_clock_gate u_holdoff_gate (
    .clk(clk),
    .enable(write_holdoff),
    .test_mode(test_mode),
    .gated_clk(holdoff_clk)
  );

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_cycles <= 24'd0;
    end else begin
      holdoff_cycles <= reg_wdata[23:0];
    end
  end

  logic delay_clk;

  tae_clock_gate u_delay_gate (
    .clk(clk),
    .enable(write_delay),
    .test_mode(test_mode),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_cycles <= 24'd0;
    end else begin
      delay_cycles <= reg_wdata[23:0];
    end
  end

  logic seq_clk;

  tae_clock_gate u_seq_gate (
    .clk(clk),
    .enable(write_seq),
    .test_mode(test_mode),
    .gated_clk(seq_clk)
  );

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 2'd0;
      source_a <= 2'd0;
      source_b <= 2'd0;
      condition <= '0;
    end else begin
      mode <= reg_wdata[1:0];
      source_a <= reg_wdata[5:4];
      source_b <= reg_wdata[7:6];
      condition <= reg_wdata[15:8];
    end
  end

  logic event_count_clk;

  tae_clock_gate u_event_count_gate (
    .clk(clk),
    .enable(write_event_count),
    .test_mode(test_mode),
    .gated_clk(event_count_clk)
  );

  always_ff @(posedge event_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= 16'd1;
    end else begin
      event_count <= reg_wdata[15:0];
    end
  end

  // Timebase, counting the word in stage 6. The count is two halves of 19
  // and 18 bits. word_carry is set exactly while the low half is all ones,
  // since it is loaded with the low half's next value being all ones, so
  // the high half steps on the edge where the low half wraps, as one 37-bit
  // increment would. Neither half's carry chain is longer than 19 bits
  // (setup paths into word_count in run 52).
  logic [18:0] word_low;
  logic [17:0] word_high;
  logic word_carry;
  logic [36:0] word_count;

  assign word_count = {word_high, word_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_low <= WORD_COUNT_RESET[18:0];
      word_high <= WORD_COUNT_RESET[36:19];
      word_carry <= WORD_COUNT_RESET[18:0] == '1;
    end else begin
      word_low <= word_low + 19'd1;
      word_high <= word_high + {17'd0, word_carry};
      word_carry <= word_low == 19'h7FFFE;
    end
  end

  // transport register, stage 6
  logic [CHANNELS-1:0][7:0] event_bits;
  logic [CHANNELS-1:0][7:0] level_bits;
  logic [CHANNELS-1:0][7:0] rising_bits;
  logic [CHANNELS-1:0] previous_level;

  logic [CHANNELS-1:0] last_level;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_last_level
    assign last_level[channel] = level_bits[channel][7];
  end

  always_ff @(posedge clk) begin
    event_bits <= qual_event;
    level_bits <= qual_level;
    rising_bits <= qual_rising;
    previous_level <= last_level;
  end

  // decision, stage 7
  logic open_low;
  logic open_high;
  logic [CHANNELS-1:0] seen;
  logic [15:0] remaining;
  logic decision_trigger;
  logic [2:0] decision_position;
  logic [1:0] decision_channel;
  logic decision_rising;
  logic [3:0] event_total;
  logic [CHANNELS-1:0] found;

  tae_trigger_decision u_decision (
    .event_bits(event_bits),
    .level_bits(level_bits),
    .rising_bits(rising_bits),
    .previous_level(previous_level),
    .mode(mode),
    .source_a(source_a),
    .source_b(source_b),
    .condition(condition),
    .open_low(open_low),
    .open_high(open_high),
    .seen(seen),
    .remaining(remaining),
    .trigger(decision_trigger),
    .position(decision_position),
    .channel(decision_channel),
    .rising(decision_rising),
    .event_total(event_total),
    .found(found)
  );

  // record control
  logic recording;
  logic discard;
  logic held_discard;
  logic arm_begin;
  logic [3:0] multiply_step;
  logic multiply_done;
  logic [24:0] fill_count;
  logic fill_empty;
  logic fill_last_word;
  logic fill_next_both;
  logic fill_next_high;
  logic [23:0] count;
  logic count_zero;
  logic arm_ready;
  logic trigger_now;
  logic flag_now;
  logic handover;
  logic record_ends;
  logic arm_pending;
  logic [2:0] events;

  assign recording = state == STATE_FILL || state == STATE_ARMED || state == STATE_DELAY || state == STATE_POST;
  assign discard = recording && (command_flush || !rd_active);
  assign held_discard = state == STATE_HELD && !bank_done && !bank_flush && (command_flush || !rd_active);
  assign arm_begin = state == STATE_IDLE && arm_pending && !command_flush;
  assign multiply_done = multiply_step == MULTIPLY_STEPS;
  assign count_zero = count == 24'd0;
  assign arm_ready = state == STATE_ARMING && multiply_done && rd_active && !interp_busy && count_zero && !command_flush;
  assign trigger_now = decision_trigger && !discard;
  assign flag_now = state == STATE_DELAY && count_zero && !discard;
  assign handover = state == STATE_POST && acq_done == '1 && !acq_start && !discard;

  // The fill count is the distance from the start of the stage 6 word to the
  // pre-trigger bound, in units of 4 samples, so it falls by 2 a word.
  assign fill_empty = fill_count == 25'd0;
  assign fill_last_word = fill_count[24:2] == '0;
  assign fill_next_both = fill_last_word && fill_count[1:0] != 2'd3;
  assign fill_next_high = fill_last_word;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (arm_begin) begin
          state_next = STATE_ARMING;
        end
      end
      STATE_ARMING: begin
        if (command_flush) begin
          state_next = STATE_IDLE;
        end else if (arm_ready && fill_empty) begin
          state_next = STATE_ARMED;
        end else if (arm_ready) begin
          state_next = STATE_FILL;
        end
      end
      STATE_FILL: begin
        if (discard) begin
          state_next = STATE_IDLE;
        end else if (trigger_now) begin
          state_next = STATE_DELAY;
        end else if (fill_next_both) begin
          state_next = STATE_ARMED;
        end
      end
      STATE_ARMED: begin
        if (discard) begin
          state_next = STATE_IDLE;
        end else if (trigger_now) begin
          state_next = STATE_DELAY;
        end
      end
      STATE_DELAY: begin
        if (discard) begin
          state_next = STATE_IDLE;
        end else if (flag_now) begin
          state_next = STATE_POST;
        end
      end
      STATE_POST: begin
        if (discard) begin
          state_next = STATE_IDLE;
        end else if (handover) begin
          state_next = STATE_HELD;
        end
      end
      STATE_HELD: begin
        if (bank_done || !rd_active) begin
          state_next = STATE_RETURNING;
        end
      end
      default: begin
        if (!bank_done) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  // The record ends where state_next is STATE_IDLE from another state. Both
  // are written from the state alone, without state_next, so that the
  // decision, which only chooses between states that stay open, is not in
  // their cones (setup paths into arm_pending and bank_flush in run 52).
  logic held_next;

  assign record_ends = (state == STATE_ARMING && command_flush) || (recording && discard) ||
      (state == STATE_RETURNING && !bank_done);
  assign held_next = handover || (state == STATE_HELD && !bank_done && rd_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // A flush clears a pending arm unless the same write arms again. Every
  // record that ends, read out or discarded, re-arms with AUTO_REARM.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_pending <= 1'b0;
    end else if (command_arm || (record_ends && auto_rearm)) begin
      arm_pending <= 1'b1;
    end else if (command_flush || arm_begin) begin
      arm_pending <= 1'b0;
    end
  end

  // record settings, taken as arming begins
  logic arm_clk;
  logic [23:0] delay_latched;

  tae_clock_gate u_arm_gate (
    .clk(clk),
    .enable(arm_begin),
    .test_mode(test_mode),
    .gated_clk(arm_clk)
  );

  always_ff @(posedge arm_clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_decimation <= 16'd1;
      acq_pretrig <= 9'd0;
    end else begin
      acq_decimation <= decimation;
      acq_pretrig <= pretrig;
    end
  end

  always_ff @(posedge arm_clk) begin
    delay_latched <= delay_cycles;
  end

  // 4PD by shift and add over the nine bits of P, most significant first
  logic pretrig_bit;
  logic fill_enable;
  logic fill_clk;

  assign pretrig_bit = acq_pretrig[4'd8 - multiply_step];
  assign fill_enable = (state == STATE_ARMING && !multiply_done) || state == STATE_FILL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_step <= 4'd0;
    end else if (arm_begin) begin
      multiply_step <= 4'd0;
    end else if (state == STATE_ARMING && !multiply_done) begin
      multiply_step <= multiply_step + 4'd1;
    end
  end

  tae_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_enable || arm_begin),
    .test_mode(test_mode),
    .gated_clk(fill_clk)
  );

  // Multiply step: the count doubles and takes one decimation more for each set bit. The low 17
  // bits are added and the top 8 only take the carry, so that their increment is ready early.
  // The sum is formed whether or not the bit is set, and the bit only picks it or the doubled
  // count at the end, to keep the bit select off the carry path. The doubled count ends in 0, so
  // the decimation's +1 goes in as that bit.
  logic [17:0] fill_sum;
  logic [7:0] fill_high;
  logic [7:0] fill_high_next;
  logic [24:0] fill_added;
  logic [24:0] fill_doubled;
  logic [24:0] fill_step;
  assign fill_sum = {1'b0, fill_count[15:0], 1'b1} + {2'b00, acq_decimation};
  assign fill_high = fill_count[23:16];
  assign fill_high_next = fill_high + 8'd1;
  assign fill_added = {fill_sum[17] ? fill_high_next : fill_high, fill_sum[16:0]};
  assign fill_doubled = {fill_high, fill_count[15:0], 1'b0};
  assign fill_step = pretrig_bit ? fill_added : fill_doubled;

  always_ff @(posedge fill_clk) begin
    if (arm_begin) begin
      fill_count <= 25'd0;
    end else if (state == STATE_ARMING) begin
      fill_count <= fill_step;
    end else begin
      fill_count <= fill_count - 25'd2;
    end
  end

  // positions of the stage 6 word at or past the bound
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_low <= 1'b0;
      open_high <= 1'b0;
    end else if (arm_ready) begin
      open_low <= fill_empty;
      open_high <= fill_empty;
    end else if (discard || trigger_now) begin
      open_low <= 1'b0;
      open_high <= 1'b0;
    end else if (state == STATE_FILL) begin
      open_low <= fill_next_both;
      open_high <= fill_next_high;
    end
  end

  // event counting
  logic remaining_clk;

  tae_clock_gate u_remaining_gate (
    .clk(clk),
    .enable(arm_begin || open_high),
    .test_mode(test_mode),
    .gated_clk(remaining_clk)
  );

  // The event total arrives late, so only the low 4 bits subtract it and the top 12 take the
  // borrow, with their decrement ready early.
  logic [4:0] remaining_low;
  logic [11:0] remaining_high_less;
  assign remaining_low = {1'b0, remaining[3:0]} - {1'b0, event_total};
  assign remaining_high_less = remaining[15:4] - 12'd1;

  // an EVENT_COUNT of 0 counts as 1
  always_ff @(posedge remaining_clk) begin
    if (arm_begin) begin
      remaining <= event_count == 16'd0 ? 16'd1 : event_count;
    end else begin
      remaining <= {remaining_low[4] ? remaining_high_less : remaining[15:4], remaining_low[3:0]};
    end
  end

  // Events seen on each channel since the pre-trigger fill. One bit a channel
  // keeps A_THEN_B right across a SEQ write that changes SRC_A.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
    end else if (arm_begin) begin
      seen <= '0;
    end else begin
      seen <= seen | found;
    end
  end

  // The decision fields load in every open cycle and hold from the trigger
  // until the next record opens, which keeps interp_count and interp_rising
  // steady for the interpolator.
  logic decision_clk;
  logic [39:0] trigger_sample;
  logic [1:0] trigger_channel;
  logic trigger_rising;
  logic capture_now;

  tae_clock_gate u_decision_gate (
    .clk(clk),
    .enable(open_high),
    .test_mode(test_mode),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    trigger_sample <= {word_count, decision_position};
    trigger_channel <= decision_channel;
    trigger_rising <= decision_rising;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_now <= 1'b0;
    end else begin
      capture_now <= trigger_now;
    end
  end

  // window capture, in the cycle after the decision
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_win_select
    assign win_select[channel] = capture_now && trigger_channel == channel;
  end

  assign win_capture = capture_now;
  assign win_pos = trigger_sample[2:0];
  assign interp_level = trigger_rising ? level_hi[trigger_channel] : level_lo[trigger_channel];
  assign interp_rising = trigger_rising;
  assign interp_count = trigger_sample;

  // delay, then holdoff from trig_flag
  logic count_enable;
  logic count_clk;

  assign count_enable = arm_ready || state == STATE_DELAY || (discard && state != STATE_POST) || (!count_zero && state != STATE_FILL && state != STATE_ARMED);

  tae_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_mode(test_mode),
    .gated_clk(count_clk)
  );

  // The count holds DELAY while the record is open. A discard before the
  // flag clears it, so that an unused delay never holds off the next arm.
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 24'd0;
    end else if (arm_ready) begin
      count <= delay_latched;
    end else if (discard && state != STATE_POST) begin
      count <= 24'd0;
    end else if (flag_now) begin
      count <= holdoff_cycles;
    end else begin
      count <= count - 24'd1;
    end
  end

  // trigger outputs, stage 8
  logic flag_clk;
  logic [39:0] rec_trigger;
  logic [1:0] source_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_flag <= 1'b0;
    end else begin
      trig_flag <= flag_now;
    end
  end

  tae_clock_gate u_flag_gate (
    .clk(clk),
    .enable(flag_now),
    .test_mode(test_mode),
    .gated_clk(flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_count <= 40'd0;
      rec_trigger <= 40'd0;
      source_channel <= 2'd0;
    end else begin
      trig_count <= trigger_sample;
      rec_trigger <= trigger_sample + {13'd0, delay_latched, 3'd0};
      source_channel <= trigger_channel;
    end
  end

  assign interp_start = trig_flag;
  assign acq_trigger = trig_flag;
  assign acq_trigger_pos = trig_count[2:0];

  // record start: the first open word is in stage 8 two cycles later
  logic record_first;
  logic start_delayed;
  logic start_clk;
  logic [36:0] rec_start_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_first <= 1'b0;
      start_delayed <= 1'b0;
      acq_start <= 1'b0;
      acq_abort <= 1'b0;
      interp_cancel <= 1'b0;
    end else begin
      record_first <= arm_ready;
      start_delayed <= record_first && !discard;
      acq_start <= start_delayed && !discard;
      acq_abort <= discard;
      interp_cancel <= discard && state == STATE_DELAY;
    end
  end

  tae_clock_gate u_start_gate (
    .clk(clk),
    .enable(record_first),
    .test_mode(test_mode),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_start_word <= 37'd0;
    end else begin
      rec_start_word <= word_count;
    end
  end

  // bank hand-over
  logic handover_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ready <= 1'b0;
      bank_flush <= 1'b0;
    end else begin
      bank_ready <= held_next;
      bank_flush <= held_next && (bank_flush || held_discard);
    end
  end

  tae_clock_gate u_handover_gate (
    .clk(clk),
    .enable(handover),
    .test_mode(test_mode),
    .gated_clk(handover_clk)
  );

  always_ff @(posedge handover_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_peak_valid <= 1'b0;
      rec_sample_start <= 9'd0;
      rec_peak_start <= 9'd0;
    end else begin
      rec_peak_valid <= acq_decimation >= 16'd3;
      rec_sample_start <= acq_sample_start;
      rec_peak_start <= acq_peak_start;
    end
  end

  // EVENTS: a read clears, and an event in the same cycle stays for the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= 3'd0;
    end else begin
      events <= (read_events ? 3'd0 : events) | {discard || held_discard, handover, flag_now};
    end
  end

  // register reads
  logic [39:0] rec_start;

  assign rec_start = {rec_start_word, 3'd0};

  // upper bits latched by the LO read, so that the HI read returns the same value
  logic read_start_lo;
  logic read_trigger_lo;
  logic read_count_lo;
  logic read_time_lo;
  logic [7:0] rec_start_hi;
  logic [7:0] rec_trigger_hi;
  logic [7:0] trig_count_hi;
  logic [11:0] trig_time_hi;

  assign read_start_lo = reg_req && !reg_write && reg_addr == ADDR_REC_START_LO[11:2];
  assign read_trigger_lo = reg_req && !reg_write && reg_addr == ADDR_REC_TRIGGER_LO[11:2];
  assign read_count_lo = reg_req && !reg_write && reg_addr == ADDR_TRIG_COUNT_LO[11:2];
  assign read_time_lo = reg_req && !reg_write && reg_addr == ADDR_TRIG_TIME_LO[11:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_start_hi <= 8'd0;
    end else if (read_start_lo) begin
      rec_start_hi <= rec_start[39:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_trigger_hi <= 8'd0;
    end else if (read_trigger_lo) begin
      rec_trigger_hi <= rec_trigger[39:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_count_hi <= 8'd0;
    end else if (read_count_lo) begin
      trig_count_hi <= trig_count[39:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_time_hi <= 12'd0;
    end else if (read_time_lo) begin
      trig_time_hi <= trig_time[43:32];
    end
  end

  always_comb begin
    case (reg_addr)
      ADDR_ID[11:2]: reg_rdata = ID_VALUE;
      ADDR_CTRL[11:2]: reg_rdata = {31'd0, auto_rearm};
      ADDR_STATUS[11:2]: reg_rdata = {25'd0, !rd_active, interp_busy, arm_pending, 1'b0, state};
      ADDR_EVENTS[11:2]: reg_rdata = {29'd0, events};
      ADDR_DECIMATION[11:2]: reg_rdata = {16'd0, decimation};
      ADDR_PRETRIG[11:2]: reg_rdata = {23'd0, pretrig};
      ADDR_HOLDOFF[11:2]: reg_rdata = {8'd0, holdoff_cycles};
      ADDR_DELAY[11:2]: reg_rdata = {8'd0, delay_cycles};
      ADDR_SEQ[11:2]: reg_rdata = {16'd0, condition, source_b, source_a, 2'd0, mode};
      ADDR_EVENT_COUNT[11:2]: reg_rdata = {16'd0, event_count};
      ADDR_REC_START_LO[11:2]: reg_rdata = rec_start[31:0];
      ADDR_REC_START_HI[11:2]: reg_rdata = {24'd0, rec_start_hi};
      ADDR_REC_TRIGGER_LO[11:2]: reg_rdata = rec_trigger[31:0];
      ADDR_REC_TRIGGER_HI[11:2]: reg_rdata = {24'd0, rec_trigger_hi};
      ADDR_TRIG_COUNT_LO[11:2]: reg_rdata = trig_count[31:0];
      ADDR_TRIG_COUNT_HI[11:2]: reg_rdata = {24'd0, trig_count_hi};
      ADDR_TRIG_TIME_LO[11:2]: reg_rdata = trig_time[31:0];
      ADDR_TRIG_TIME_HI[11:2]: reg_rdata = {20'd0, trig_time_hi};
      ADDR_TRIG_SOURCE[11:2]: reg_rdata = {25'd0, trig_count[2:0], 2'd0, source_channel};
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
