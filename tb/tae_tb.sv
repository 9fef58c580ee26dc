// Self-checking top-level testbench of tae
`timescale 1ns/1ps

module tae_tb;

  import tae_pkg::*;
  import tae_model_pkg::*;

  localparam int INTERP_LIMIT = 3 + 128 / MAC_LANES;

  // run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  real axi_period_ns;
  real rd_period_ns;
  real rd_offset_ns;
  bit settings_read = 0;

  task automatic read_settings();
      if (settings_read) return;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
    axi_period_ns = 2.0 * period_ns;
    rd_period_ns = 19.99;
    rd_offset_ns = 3.3;
    settings_read = 1;
  endtask

  // ports
  logic clk;
  logic rst_n;
  logic [255:0] smp_data;
  logic [3:0] smp_valid;
  logic trig_flag;
  logic [39:0] trig_count;
  logic trig_time_valid;
  logic [43:0] trig_time;
  logic rd_clk;
  logic rd_rst_n;
  logic [31:0] rd_data;
  logic rd_valid;
  logic rd_last;
  logic rd_abort;
  logic rd_ready;
  logic axi_aclk;
  logic axi_aresetn;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  tae dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .trig_flag(trig_flag),
    .trig_count(trig_count),
    .trig_time_valid(trig_time_valid),
    .trig_time(trig_time),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_last(rd_last),
    .rd_abort(rd_abort),
    .rd_ready(rd_ready),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks: axi_aclk rises with every other clk rising edge
  initial begin
    read_settings();
    clk = 0;
    axi_aclk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  initial begin
    read_settings();
    rd_clk = 0;
    #(rd_offset_ns);
    forever begin
      rd_clk = 1;
      #(rd_period_ns / 2.0);
      rd_clk = 0;
      #(rd_period_ns / 2.0);
    end
  end

  // random numbers of the bench's own, so a run repeats on any simulator
  logic [31:0] rng_state;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int per_256);
    return int'(random32() & 255) < per_256;
  endfunction

  tae_model model;

  // core timebase: word w is captured at edge e0 + w while the core runs
  longint edge_count = 0;
  longint e0 = 0;
  bit timebase_running = 0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
  end


  function automatic bit core_running();
    return rst_n === 1'b1 && timebase_running && edge_count + 1 >= e0;
  endfunction

  // sample count of the next word driven
  function automatic longint next_sample();
    return 8 * (edge_count + 1 - e0);
  endfunction

  // ---------------------------------------------------------------------
  // Sample stimulus
  // ---------------------------------------------------------------------

  typedef enum int {
    WAVE_CONST,
    WAVE_SINE,
    WAVE_SQUARE,
    WAVE_PULSES
  } wave_e;

  class script_segment;
    longint start;
    logic [8:0] values[$];
    bit sticky;
  endclass

  wave_e wave_kind [CHANNELS];
  int wave_level [CHANNELS];
  real wave_offset [CHANNELS];
  real wave_amplitude [CHANNELS];
  real wave_period [CHANNELS];
  real wave_phase [CHANNELS];
  int wave_noise [CHANNELS];
  int wave_low [CHANNELS];
  int wave_high [CHANNELS];
  int wave_duty [CHANNELS];
  int wave_square_period [CHANNELS];
  int gap_rate [CHANNELS];
  int gap_after_edge [CHANNELS];
  bit quiet = 0;
  longint global_sample = 0;
  longint valid_words = 0;

  // pulse trains for the qualifier run
  int pulse_remaining [CHANNELS];
  int pulse_kind [CHANNELS];
  int pulse_value [CHANNELS];
  int pulse_lengths [$];

  script_segment scripts [CHANNELS][$];

  // samples to play on channel c from sample count start, 9th bit a gap
  function automatic void script(int c, longint start, logic [8:0] values[$], bit sticky = 0);
    script_segment segment;
    segment = new();
    segment.start = start;
    segment.values = values;
    segment.sticky = sticky;
    scripts[c].push_back(segment);
  endfunction

  function automatic int clamp_code(real value);
    if (value < 0.0) return 0;
    if (value > 255.0) return 255;
    return int'(value);
  endfunction

  function automatic logic [7:0] pulse_sample(int c);
    logic [7:0] hi;
    logic [7:0] lo;
    hi = model.level_reg[c][15:8];
    lo = model.level_reg[c][7:0];
    if (pulse_remaining[c] == 0) begin
      pulse_remaining[c] = pulse_lengths[random_range(0, pulse_lengths.size() - 1)];
      pulse_kind[c] = random_range(0, 5);
      case (pulse_kind[c])
        0, 1: pulse_value[c] = random_range(int'(hi), 255);
        2, 3: pulse_value[c] = random_range(0, int'(lo));
        4: pulse_value[c] = (hi > lo + 1) ? random_range(int'(lo) + 1, int'(hi) - 1) : random_range(0, 255);
        default: pulse_value[c] = chance(128) ? int'(hi) : int'(lo);
      endcase
    end
    pulse_remaining[c]--;
    return 8'(pulse_value[c]);
  endfunction

  function automatic logic [8:0] wave_sample(int c, longint n, longint g);
    real value;
    int noise;
    while (scripts[c].size() > 0 && n >= scripts[c][0].start + longint'(scripts[c][0].values.size())) begin
      script_segment done;
      done = scripts[c].pop_front();
      if (done.sticky) begin
        // the channel stays at the segment's last value
        wave_kind[c] = WAVE_CONST;
        wave_level[c] = int'(done.values[done.values.size() - 1][7:0]);
      end
    end
    if (scripts[c].size() > 0) begin
      script_segment segment;
      int index;
      segment = scripts[c][0];
      if (n >= segment.start) begin
        index = int'(n - segment.start);
        return segment.values[index];
      end
    end
    noise = (wave_noise[c] > 0) ? random_range(-wave_noise[c], wave_noise[c]) : 0;
    case (wave_kind[c])
      WAVE_SINE: begin
        value = wave_offset[c] + wave_amplitude[c] * $sin(6.283185307 * (real'(g) / wave_period[c] + wave_phase[c]));
        return {1'b0, 8'(clamp_code(value + real'(noise)))};
      end
      WAVE_SQUARE: begin
        value = ((g % wave_square_period[c]) < wave_duty[c]) ? real'(wave_high[c]) : real'(wave_low[c]);
        return {1'b0, 8'(clamp_code(value + real'(noise)))};
      end
      WAVE_PULSES: return {1'b0, pulse_sample(c)};
      default: return {1'b0, 8'(wave_level[c])};
    endcase
  endfunction

  logic [3:0] edge_last_word;

  task automatic drive_word();
      logic [255:0] word;
    logic [3:0] valid;
    longint n;
    n = timebase_running ? next_sample() : -1000;
    for (int c = 0; c < CHANNELS; c++) begin
      bit gap;
      gap = chance(gap_rate[c]) || (edge_last_word[c] && chance(gap_after_edge[c]));
      for (int p = 0; p < POSITIONS; p++) begin
        logic [8:0] s;
        s = wave_sample(c, n + p, global_sample + p);
        word[64 * c + 8 * p +: 8] = s[7:0];
        gap = gap || s[8];
      end
      valid[c] = !gap && !quiet;
    end
    global_sample += 8;
    smp_data = word;
    smp_valid = valid;
    if (core_running()) begin
      if (model.word_count() != edge_count + 1 - e0) begin
        bench_error($sformatf("bench: word %0d pushed as %0d", edge_count + 1 - e0, model.word_count()));
      end
      model.push_word(word, valid);
      valid_words += $countones(valid);
      for (int c = 0; c < CHANNELS; c++) begin
        edge_last_word[c] = model.quals[model.quals.size() - 1][c].levels != {8{model.q_h[c]}}
                            || (model.quals.size() > 1 && model.quals[model.quals.size() - 2][c].levels[7] != model.q_h[c]);
      end
    end else begin
      edge_last_word = '0;
    end
  endtask

  // ---------------------------------------------------------------------
  // Trigger monitor
  // ---------------------------------------------------------------------

  typedef struct {
    longint edge_number;
    logic [39:0] count;
  } flag_seen_t;

  typedef struct {
    longint edge_number;
    logic [43:0] value;
  } time_seen_t;

  flag_seen_t flags_seen[$];
  time_seen_t times_seen[$];
  tae_trigger awaiting_time[$];
  logic [39:0] held_count;
  logic [43:0] held_time;
  bit held_known = 0;
  int worst_trigger_latency = 0;
  int worst_interp_latency = 0;
  int flags_checked = 0;
  int times_checked = 0;
  bit phase_seen_rising [17];
  bit phase_seen_falling [17];
  longint reset_low_edges = 0;

  task automatic trigger_monitor();
      longint x;
    x = edge_count;

    // outputs in reset
    if (rst_n !== 1'b1) begin
      reset_low_edges++;
      if (reset_low_edges > 1 && (trig_flag !== 1'b0 || trig_time_valid !== 1'b0)) begin
        bench_error("trig_flag or trig_time_valid high during core reset");
      end
      held_known = 0;
      return;
    end
    reset_low_edges = 0;
    if (!timebase_running || x < e0 - 2) begin
      return;
    end

    // held outputs
    if (held_known && trig_flag !== 1'b1 && trig_count !== held_count) begin
      bench_error($sformatf("trig_count changed to %0d without trig_flag (held %0d)", trig_count, held_count));
    end
    if (held_known && trig_time_valid !== 1'b1 && trig_time !== held_time) begin
      bench_error($sformatf("trig_time changed to 0x%0h without trig_time_valid", trig_time));
    end
    held_count = trig_count;
    held_time = trig_time;
    held_known = 1;

    if (trig_flag === 1'b1) begin
      flags_seen.push_back('{edge_number: x, count: trig_count});
    end
    match_flags(x);

    if (trig_time_valid === 1'b1) begin
      times_seen.push_back('{edge_number: x, value: trig_time});
    end
    match_times(x);
  endtask

  // times pair with flagged triggers in order, which may wait for the model
  task automatic match_times(longint x);
    while (times_seen.size() > 0 && awaiting_time.size() > 0) begin
      tae_trigger trig;
      time_seen_t seen;
      logic [43:0] expected;
      int latency;
      int phase;
      trig = awaiting_time.pop_front();
      seen = times_seen.pop_front();
      latency = int'(seen.edge_number - trig.flag_edge);
      if (latency > worst_interp_latency) worst_interp_latency = latency;
      if (latency < 1 || latency > INTERP_LIMIT) begin
        bench_error($sformatf("trig_time_valid %0d cycles after trig_flag at edge %0d, limit %0d", latency, trig.flag_edge, INTERP_LIMIT));
      end
      expected = model.trigger_time(trig);
      trig.time_value = expected;
      phase = int'(expected - 44'(16 * (trig.n - 1)));
      if (phase >= 1 && phase <= 16) begin
        if (trig.rising) phase_seen_rising[phase] = 1;
        else phase_seen_falling[phase] = 1;
      end
      if (seen.value !== expected) begin
        bench_error($sformatf("trig_time for N=%0d (channel %0d, %s through 0x%0h): expected 0x%0h (%0d + %0d/16), observed 0x%0h (%0d + %0d/16)",
                              trig.n, trig.channel, trig.rising ? "rising" : "falling", trig.level,
                              expected, expected >> 4, expected & 15, seen.value, seen.value >> 4, seen.value & 15));
      end
      times_checked++;
      model.trigger_seen(trig, seen.edge_number);
    end
    if (awaiting_time.size() > 0 && x > awaiting_time[0].flag_edge + INTERP_LIMIT) begin
      bench_error($sformatf("no trig_time_valid within %0d cycles of trig_flag at edge %0d", INTERP_LIMIT, awaiting_time[0].flag_edge));
      void'(awaiting_time.pop_front());
    end
    if (times_seen.size() > 0 && flags_seen.size() == 0 && model.state != SEQ_WAIT_ARM
        && x > times_seen[0].edge_number + INTERP_LIMIT + 2) begin
      bench_error($sformatf("trig_time_valid at edge %0d with no trigger waiting for its time", times_seen[0].edge_number));
      void'(times_seen.pop_front());
    end
  endtask

  task automatic match_flags(longint x);
      while (flags_seen.size() > 0) begin
      tae_trigger trig;
      flag_seen_t seen;
      int latency;
      while (model.triggers.size() > 0 && model.triggers[0].cancelled) begin
        if (flags_seen[0].edge_number == model.triggers[0].flag_edge) begin
          bench_error($sformatf("trig_flag at edge %0d for a trigger flushed in its delay", flags_seen[0].edge_number));
          void'(flags_seen.pop_front());
        end
        void'(model.triggers.pop_front());
      end
      if (model.triggers.size() == 0 || flags_seen.size() == 0) begin
        break;
      end
      if (model.triggers[0].optional && flags_seen[0].edge_number != model.triggers[0].flag_edge) begin
        void'(model.triggers.pop_front());
        continue;
      end
      trig = model.triggers.pop_front();
      seen = flags_seen.pop_front();
      flags_checked++;
      latency = int'(seen.edge_number - (e0 + longint'(seen.count >> 3))) + 1 - int'((trig.t - trig.n) / 8);
      if (latency > worst_trigger_latency) worst_trigger_latency = latency;
      if (seen.edge_number != trig.flag_edge || seen.count != 40'(trig.n)) begin
        bench_error($sformatf("trig_flag: expected edge %0d with trig_count %0d (channel %0d), observed edge %0d with trig_count %0d",
                              trig.flag_edge, trig.n, trig.channel, seen.edge_number, seen.count));
      end
      awaiting_time.push_back(trig);
    end
    if (flags_seen.size() > 0 && model.state != SEQ_WAIT_ARM && flags_seen[0].edge_number + 2 < x) begin
      bench_error($sformatf("unexpected trig_flag at edge %0d, trig_count %0d", flags_seen[0].edge_number, flags_seen[0].count));
      void'(flags_seen.pop_front());
    end
    while (model.triggers.size() > 0 && (model.triggers[0].cancelled || model.triggers[0].optional)
           && model.triggers[0].flag_edge < x) begin
      void'(model.triggers.pop_front());
    end
    if (model.triggers.size() > 0 && model.triggers[0].flag_edge < x) begin
      bench_error($sformatf("missing trig_flag at edge %0d for N=%0d (channel %0d)", model.triggers[0].flag_edge,
                            model.triggers[0].n, model.triggers[0].channel));
      void'(model.triggers.pop_front());
    end
  endtask

  always @(negedge clk) begin
    if (model != null) begin
      trigger_monitor();
      drive_word();
    end
  end

  // ---------------------------------------------------------------------
  // Readout driver and monitor
  // ---------------------------------------------------------------------

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM
  } ready_mode_e;

  typedef enum int {
    ABORT_NONE,
    ABORT_OPTIONAL,
    ABORT_REQUIRED
  } abort_policy_e;

  ready_mode_e ready_mode = READY_HIGH;
  int ready_rate = 200;
  abort_policy_e abort_policy = ABORT_NONE;
  tae_record stream_record;
  int stream_index = 0;
  bit last_presented = 0;
  int beats_total = 0;
  int beats_checked = 0;
  int beats_unknown = 0;
  int records_read = 0;
  int abort_beats = 0;
  int record_mismatches = 0;
  int arms_at_abort_request = 0;
  int beats_after_request = 0;
  int abort_age = 0;
  tae_record aborting_record;
  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [31:0] previous_data;
  logic previous_last;
  logic previous_abort;
  int rd_reset_edges = 0;
  longint last_beat_edge = 0;
  // a FLUSH write whose response has not come yet: its abort beat may
  // already appear, since the core acts before the response
  bit flush_in_flight = 0;
  int aborts_at_flush_issue = 0;
  // rd_clk cycles that the next abort beat is left waiting with rd_ready low
  int abort_hold = 0;

  task automatic readout_beat(logic [31:0] data, logic last, logic abort);
      beats_total++;
    last_beat_edge = edge_count;
    if (abort === 1'b1) begin
      if (last !== 1'b1 || data !== 32'd0) begin
        bench_error($sformatf("abort beat with rd_last %b and rd_data 0x%0h", last, data));
      end
      if (abort_policy == ABORT_NONE && !flush_in_flight) begin
        bench_error("unexpected abort beat");
      end
      if (model.armed_count > arms_at_abort_request && model.armed_edge_max < edge_count) begin
        bench_error($sformatf("abort beat at edge %0d, but a record was armed by edge %0d", edge_count, model.armed_edge_max));
      end
      abort_beats++;
      stream_record = null;
      aborting_record = null;
      abort_policy = ABORT_NONE;
      last_presented = 0;
      model.readout_finished(edge_count);
      return;
    end
    if (stream_record == null && model.records.size() == 0 && aborting_record != null && abort_policy != ABORT_NONE) begin
      // beats that left before the readout saw the abort request
      stream_record = aborting_record;
      stream_index = 0;
      aborting_record = null;
    end
    if (stream_record == null) begin
      if (model.records.size() == 0) begin
        bench_error($sformatf("readout beat 0x%0h with no record expected", data));
        return;
      end
      stream_record = model.records.pop_front();
      stream_index = 0;
    end
    if (!stream_record.known(stream_index)) begin
      beats_unknown++;
    end else if (data !== stream_record.words[stream_index]) begin
      record_mismatches++;
      if (record_mismatches <= 8) begin
        int per_channel;
        per_channel = (stream_record.decimation >= 4) ? 1024 : 512;
        bench_error($sformatf("record %0d word %0d (channel %0d, %s bank, index %0d; D=%0d P=%0d): expected 0x%08h, observed 0x%08h",
                              stream_record.number, stream_index, stream_index / per_channel,
                              (stream_index % per_channel) >= 512 ? "peak" : "sample", stream_index % 512,
                              stream_record.decimation, stream_record.pretrig, stream_record.words[stream_index], data));
      end
    end
    if (last !== (stream_index == stream_record.words.size() - 1)) begin
      bench_error($sformatf("rd_last %b at word %0d of %0d", last, stream_index, stream_record.words.size()));
    end
    beats_checked++;
    stream_index++;
    if (abort_policy != ABORT_NONE) begin
      beats_after_request++;
      if (beats_after_request > 4) begin
        bench_error($sformatf("data beat %0d after the abort request", beats_after_request));
      end
    end
    if (last === 1'b1 || stream_index == stream_record.words.size()) begin
      stream_record = null;
      records_read++;
      last_presented = 0;
      if (abort_policy == ABORT_REQUIRED || abort_policy == ABORT_OPTIONAL) begin
        abort_policy = ABORT_NONE;
      end
      model.readout_finished(edge_count);
    end
  endtask

  // The ports are undefined until the first reset, so the readout monitor
  // starts with it. Gate-level runs begin from random flop states.
  bit first_reset_seen = 0;

  always @(negedge rd_clk) begin
    bit ready;
    if (model != null && first_reset_seen) begin
      if (rd_rst_n !== 1'b1) begin
        rd_reset_edges++;
        if (rd_reset_edges > 1 && rd_valid !== 1'b0) begin
          bench_error("rd_valid high during readout reset");
        end
        previous_valid = 0;
      end else begin
        rd_reset_edges = 0;
        if (previous_valid && !previous_ready) begin
          if (rd_valid !== 1'b1 || rd_data !== previous_data || rd_last !== previous_last || rd_abort !== previous_abort) begin
            bench_error("readout beat changed before it was accepted");
          end
        end
        if (previous_valid && previous_ready && rd_valid !== 1'b1 && stream_record != null
            && abort_policy == ABORT_NONE && ready_mode == READY_HIGH) begin
          bench_error($sformatf("gap in the stream at word %0d with rd_ready high", stream_index));
        end
      end
      case (ready_mode)
        READY_HIGH: ready = 1;
        READY_LOW: ready = 0;
        default: ready = chance(ready_rate);
      endcase
      if (abort_hold > 0 && rd_rst_n === 1'b1 && rd_valid === 1'b1 && rd_abort === 1'b1) begin
        ready = 0;
        abort_hold--;
      end
      rd_ready = ready;
      if (abort_policy != ABORT_NONE && ready) begin
        abort_age++;
        if (abort_age > 200) begin
          if (abort_policy == ABORT_REQUIRED) bench_error("no abort beat within 200 rd_clk cycles of the request");
          abort_policy = ABORT_NONE;
          aborting_record = null;
        end
      end else if (abort_policy == ABORT_NONE) begin
        abort_age = 0;
      end
      if (rd_rst_n === 1'b1 && rd_valid === 1'b1) begin
        // a presented beat ties the stream to its record
        if (stream_record == null && rd_abort !== 1'b1 && model.records.size() > 0) begin
          stream_record = model.records.pop_front();
          stream_index = 0;
        end else if (stream_record == null && rd_abort !== 1'b1 && aborting_record != null && abort_policy != ABORT_NONE) begin
          stream_record = aborting_record;
          stream_index = 0;
          aborting_record = null;
        end
        if (rd_last === 1'b1 && rd_abort !== 1'b1) last_presented = 1;
        if (ready) readout_beat(rd_data, rd_last, rd_abort);
      end
      previous_valid = (rd_rst_n === 1'b1) && (rd_valid === 1'b1);
      previous_ready = ready;
      previous_data = rd_data;
      previous_last = rd_last;
      previous_abort = rd_abort;
    end
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------

  typedef struct {
    bit write;
    logic [11:0] waddr;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    int aw_delay;
    int w_delay;
    int b_delay;
    bit read;
    logic [11:0] raddr;
    int ar_delay;
    int r_delay;
  } axi_op_t;

  typedef struct {
    logic [1:0] bresp;
    logic [31:0] rdata;
    logic [1:0] rresp;
    longint start_edge;
    longint b_edge;
    longint r_edge;
    longint ar_edge;
    bit dropped;
  } axi_result_t;

  bit axi_lock = 0;
  int axi_accesses = 0;
  // cycles from presenting a plain write to its response, as last measured
  int write_latency = 10;

  // slave-side rules: responses hold until taken, outputs low in reset
  // Like the readout monitor, these start with the first reset.
  bit axi_previous_b = 0;
  bit axi_previous_r = 0;
  logic [1:0] axi_previous_bresp;
  logic [31:0] axi_previous_rdata;
  logic [1:0] axi_previous_rresp;
  int axi_reset_cycles = 0;
  int core_reset_axi_edges = 0;

  // The ready outputs see the core reset through a synchronizer in axi_clk,
  // and must be low from the third axi_aclk edge after rst_n falls.
  always @(posedge axi_aclk) begin
    if (rst_n !== 1'b1) core_reset_axi_edges++;
    else core_reset_axi_edges = 0;
  end

  always @(negedge clk) begin
    if (axi_aclk === 1'b1 && model != null && first_reset_seen) begin
      #2;
      if (axi_aresetn !== 1'b1) begin
        axi_reset_cycles++;
        if (axi_reset_cycles > 1 && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1
                                     || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) begin
          bench_error("AXI slave output high during AXI reset");
        end
        axi_previous_b = 0;
        axi_previous_r = 0;
      end else begin
        axi_reset_cycles = 0;
        if (axi_previous_b && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_previous_bresp)) begin
          bench_error("bvalid or bresp changed before bready");
        end
        if (axi_previous_r && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== axi_previous_rdata || s_axi_rresp !== axi_previous_rresp)) begin
          bench_error("rvalid or read data changed before rready");
        end
        axi_previous_b = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
        axi_previous_r = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
        axi_previous_bresp = s_axi_bresp;
        axi_previous_rdata = s_axi_rdata;
        axi_previous_rresp = s_axi_rresp;
      end
      if (core_reset_axi_edges >= 3 && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)) begin
        bench_error($sformatf("AXI slave ready (aw %b, w %b, ar %b) %0d axi_aclk edges into a core reset",
                              s_axi_awready, s_axi_wready, s_axi_arready, core_reset_axi_edges));
      end
    end
  end

`ifdef TAE_DEPOSIT
  // Deposits into the RTL's registers for the runs that stand in for
  // millions of cycles. The sign-off's bench may not reach inside dut, and
  // its gate-level and mutant builds have no such registers, so these are
  // compiled only with TAE_DEPOSIT (scripts/run_bench.sh).

  // qualifier run count of the word in stage 3
  function automatic logic [24:0] run_count_read(int c);
    case (c)
      0: return dut.u_channel0.u_qualifier.run_count;
      1: return dut.u_channel1.u_qualifier.run_count;
      2: return dut.u_channel2.u_qualifier.run_count;
      default: return dut.u_channel3.u_qualifier.run_count;
    endcase
  endfunction

  // acquisition words left and write addresses
  typedef struct packed {
    logic triggered;
    logic [9:0] sample_count;
    logic [8:0] sample_addr;
    logic [9:0] peak_count;
    logic [8:0] peak_addr;
  } bank_state_t;

  function automatic bank_state_t bank_state_read(int c);
    bank_state_t state;
    case (c)
      0: state = '{dut.u_channel0.u_acquisition.triggered, dut.u_channel0.u_acquisition.sample_count,
                   dut.u_channel0.u_acquisition.sample_write_addr, dut.u_channel0.u_acquisition.peak_count,
                   dut.u_channel0.u_acquisition.peak_write_addr};
      1: state = '{dut.u_channel1.u_acquisition.triggered, dut.u_channel1.u_acquisition.sample_count,
                   dut.u_channel1.u_acquisition.sample_write_addr, dut.u_channel1.u_acquisition.peak_count,
                   dut.u_channel1.u_acquisition.peak_write_addr};
      2: state = '{dut.u_channel2.u_acquisition.triggered, dut.u_channel2.u_acquisition.sample_count,
                   dut.u_channel2.u_acquisition.sample_write_addr, dut.u_channel2.u_acquisition.peak_count,
                   dut.u_channel2.u_acquisition.peak_write_addr};
      default: state = '{dut.u_channel3.u_acquisition.triggered, dut.u_channel3.u_acquisition.sample_count,
                         dut.u_channel3.u_acquisition.sample_write_addr, dut.u_channel3.u_acquisition.peak_count,
                         dut.u_channel3.u_acquisition.peak_write_addr};
    endcase
    return state;
  endfunction

  // The writes are made by this module's own process, non-blocking like the
  // RTL's. Verilator does not re-evaluate the logic behind a register that a
  // class method writes, so a test fills the requests and triggers
  // deposit_now, at a falling edge.
  bit run_count_load [CHANNELS];
  logic [24:0] run_count_value [CHANNELS];
  bit bank_load [CHANNELS];
  bank_state_t bank_value [CHANNELS];
  bit timebase_load = 0;
  logic [36:0] timebase_value;
  event deposit_now;

  // sequencer's number of the word in the transport register (stage 6)
  function automatic logic [36:0] timebase_read();
    return dut.u_sequencer.word_count;
  endfunction

  always @(deposit_now) begin
    if (timebase_load) begin
      dut.u_sequencer.word_low <= timebase_value[18:0];
      dut.u_sequencer.word_high <= timebase_value[36:19];
      dut.u_sequencer.word_carry <= timebase_value[18:0] == '1;
    end
    if (run_count_load[0]) dut.u_channel0.u_qualifier.run_count <= run_count_value[0];
    if (run_count_load[1]) dut.u_channel1.u_qualifier.run_count <= run_count_value[1];
    if (run_count_load[2]) dut.u_channel2.u_qualifier.run_count <= run_count_value[2];
    if (run_count_load[3]) dut.u_channel3.u_qualifier.run_count <= run_count_value[3];
    if (bank_load[0]) begin
      dut.u_channel0.u_acquisition.sample_count <= bank_value[0].sample_count;
      dut.u_channel0.u_acquisition.sample_write_addr <= bank_value[0].sample_addr;
      dut.u_channel0.u_acquisition.peak_count <= bank_value[0].peak_count;
      dut.u_channel0.u_acquisition.peak_write_addr <= bank_value[0].peak_addr;
    end
    if (bank_load[1]) begin
      dut.u_channel1.u_acquisition.sample_count <= bank_value[1].sample_count;
      dut.u_channel1.u_acquisition.sample_write_addr <= bank_value[1].sample_addr;
      dut.u_channel1.u_acquisition.peak_count <= bank_value[1].peak_count;
      dut.u_channel1.u_acquisition.peak_write_addr <= bank_value[1].peak_addr;
    end
    if (bank_load[2]) begin
      dut.u_channel2.u_acquisition.sample_count <= bank_value[2].sample_count;
      dut.u_channel2.u_acquisition.sample_write_addr <= bank_value[2].sample_addr;
      dut.u_channel2.u_acquisition.peak_count <= bank_value[2].peak_count;
      dut.u_channel2.u_acquisition.peak_write_addr <= bank_value[2].peak_addr;
    end
    if (bank_load[3]) begin
      dut.u_channel3.u_acquisition.sample_count <= bank_value[3].sample_count;
      dut.u_channel3.u_acquisition.sample_write_addr <= bank_value[3].sample_addr;
      dut.u_channel3.u_acquisition.peak_count <= bank_value[3].peak_count;
      dut.u_channel3.u_acquisition.peak_write_addr <= bank_value[3].peak_addr;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      run_count_load[c] = 0;
      bank_load[c] = 0;
    end
    timebase_load = 0;
  end
`endif

  // levels of the crossing stimulus
  localparam int TIME_HI = 8'h80;
  localparam int TIME_LO = 8'h60;
  localparam int TIME_BOTTOM = 8'h10;
  localparam int TIME_TOP = 8'hF0;

  // Everything the tests call lives in a class: Verilator inlines module
  // tasks at every call site, which makes the bench's C++ too large to build.
  class bench_tasks;

    task automatic wait_axi_point();
        do begin
        @(negedge clk);
      end while (axi_aclk !== 1'b1);
    endtask

    function automatic axi_op_t write_op(logic [11:0] addr, logic [31:0] data);
      axi_op_t op;
      op = '{write: 1, waddr: addr, wdata: data, wstrb: 4'hF, aw_delay: 0, w_delay: 0, b_delay: 0,
             read: 0, raddr: 0, ar_delay: 0, r_delay: 0};
      return op;
    endfunction

    function automatic axi_op_t read_op(logic [11:0] addr);
      axi_op_t op;
      op = '{write: 0, waddr: 0, wdata: 0, wstrb: 4'hF, aw_delay: 0, w_delay: 0, b_delay: 0,
             read: 1, raddr: addr, ar_delay: 0, r_delay: 0};
      return op;
    endfunction

    task automatic axi_run(input axi_op_t op, output axi_result_t res, input int timeout = 400);
        bit aw_done;
      bit w_done;
      bit b_done;
      bit ar_done;
      bit r_done;
      bit aw_shake;
      bit w_shake;
      bit b_shake;
      bit ar_shake;
      bit r_shake;
      int cycle;
      int b_seen;
      int r_seen;
      while (axi_lock) @(negedge clk);
      axi_lock = 1;
      aw_done = !op.write;
      w_done = !op.write;
      b_done = !op.write;
      ar_done = !op.read;
      r_done = !op.read;
      {aw_shake, w_shake, b_shake, ar_shake, r_shake} = '0;
      cycle = 0;
      b_seen = 0;
      r_seen = 0;
      res = '{bresp: 2'bxx, rdata: 'x, rresp: 2'bxx, start_edge: -1, b_edge: -1, r_edge: -1, ar_edge: -1, dropped: 0};
      forever begin
        wait_axi_point();
        if (axi_aresetn !== 1'b1) begin
          res.dropped = 1;
          break;
        end
        if (aw_shake) aw_done = 1;
        if (w_shake) w_done = 1;
        if (ar_shake) begin
          ar_done = 1;
          res.ar_edge = edge_count;
        end
        if (b_shake) begin
          b_done = 1;
          res.b_edge = edge_count;
        end
        if (r_shake) begin
          r_done = 1;
          res.r_edge = edge_count;
        end
        if (aw_done && w_done && b_done && ar_done && r_done) break;
        if (cycle > timeout) begin
          bench_error($sformatf("AXI access (write %0d at 0x%03h, read %0d at 0x%03h) timed out", op.write, op.waddr, op.read, op.raddr));
          res.dropped = 1;
          break;
        end
        s_axi_awvalid = !aw_done && cycle >= op.aw_delay;
        s_axi_awaddr = op.waddr;
        s_axi_wvalid = !w_done && cycle >= op.w_delay;
        s_axi_wdata = op.wdata;
        s_axi_wstrb = op.wstrb;
        s_axi_arvalid = !ar_done && cycle >= op.ar_delay;
        s_axi_araddr = op.raddr;
        if (res.start_edge < 0 && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)) begin
          res.start_edge = edge_count;
        end
        if (s_axi_bvalid === 1'b1) b_seen++;
        if (s_axi_rvalid === 1'b1) r_seen++;
        s_axi_bready = !b_done && b_seen > op.b_delay;
        s_axi_rready = !r_done && r_seen > op.r_delay;
        // judge the handshakes just before the next axi_aclk edge
        #(0.75 * axi_period_ns - 1.0);
        aw_shake = s_axi_awvalid && s_axi_awready === 1'b1;
        w_shake = s_axi_wvalid && s_axi_wready === 1'b1;
        ar_shake = s_axi_arvalid && s_axi_arready === 1'b1;
        b_shake = s_axi_bready && s_axi_bvalid === 1'b1;
        r_shake = s_axi_rready && s_axi_rvalid === 1'b1;
        if (b_shake) res.bresp = s_axi_bresp;
        if (r_shake) begin
          res.rdata = s_axi_rdata;
          res.rresp = s_axi_rresp;
        end
        if (b_shake && !(aw_done || aw_shake) ) begin
          bench_error("write response before the write address was accepted");
        end
        if (r_shake && !(ar_done || ar_shake)) begin
          bench_error("read data before the read address was accepted");
        end
        cycle++;
      end
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
      if (op.write && !op.read && op.aw_delay == 0 && op.w_delay == 0 && op.b_delay == 0 && !res.dropped) begin
        write_latency = int'(res.b_edge - res.start_edge);
      end
      axi_accesses++;
      axi_lock = 0;
    endtask

    // ---------------------------------------------------------------------
    // Register access through the model
    // ---------------------------------------------------------------------

    logic [31:0] last_rec_start_lo = 0;

    // a write that reached the core: update the model and the readout's view
    task automatic apply_write(logic [11:0] addr, logic [31:0] data, axi_result_t res);
        if (addr == ADDR_CMD) begin
        if (data[1]) begin
          bit near_end;
          int outcome;
          near_end = stream_record == null && edge_count - last_beat_edge <= 16;
          outcome = model.flush(res.start_edge, res.b_edge);
          if (outcome == 2) begin
            flush_readout(res.start_edge, res.b_edge);
          end else if (outcome == 0 && near_end) begin
            model.marks.push_back('{index: 2, lo: res.start_edge, hi: res.b_edge + 60, optional: 1});
          end
        end
        if (data[0]) begin
          model.request_arm(res.start_edge);
        end
        model.try_arm();
      end else begin
        model.write_reg(addr, data);
        if (addr == ADDR_CTRL) model.try_arm();
      end
    endtask

    // a flush while the readout may hold the banks
    task automatic flush_readout(longint issue_edge, longint response_edge);
        arms_at_abort_request = model.armed_count;
      abort_age = 0;
      beats_after_request = 0;
      if (abort_beats > aborts_at_flush_issue) begin
        // the abort beat came before the write response
        model.marks.push_back('{index: 2, lo: issue_edge, hi: response_edge + 60, optional: 0});
      end else if (stream_record == null) begin
        abort_policy = ABORT_OPTIONAL;
        if (model.records.size() > 0) aborting_record = model.records.pop_front();
        model.marks.push_back('{index: 2, lo: issue_edge, hi: response_edge + 60, optional: 1});
      end else if (last_presented || stream_record.words.size() - stream_index <= 12) begin
        // near the last beat either ending is allowed
        abort_policy = ABORT_OPTIONAL;
        model.marks.push_back('{index: 2, lo: issue_edge, hi: response_edge + 60, optional: 1});
      end else begin
        abort_policy = ABORT_REQUIRED;
        beats_after_request = 0;
        model.marks.push_back('{index: 2, lo: issue_edge, hi: response_edge + 60, optional: 0});
      end
    endtask

    task automatic reg_write(logic [11:0] addr, logic [31:0] data);
        axi_result_t res;
      if (addr == ADDR_CMD && data[1]) begin
        flush_in_flight = 1;
        aborts_at_flush_issue = abort_beats;
        arms_at_abort_request = model.armed_count;
      end
      axi_run(write_op(addr, data), res);
      flush_in_flight = 0;
      if (res.dropped) return;
      if (res.bresp !== 2'b00) begin
        bench_error($sformatf("write of 0x%0h to 0x%03h got response %b", data, addr, res.bresp));
      end
      apply_write(addr, data, res);
    endtask

    task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
        axi_result_t res;
      axi_run(read_op(addr), res);
      data = res.rdata;
      if (!res.dropped && res.rresp !== 2'b00) begin
        bench_error($sformatf("read of 0x%03h got response %b", addr, res.rresp));
      end
      model.register_read(addr, !res.dropped && res.rresp === 2'b00);
    endtask

    task automatic reg_check(logic [11:0] addr);
        logic [31:0] data;
      logic [31:0] expected;
      bit known;
      reg_read(addr, data);
      expected = model.read_value(addr, known);
      if (known && data !== expected) begin
        bench_error($sformatf("register 0x%03h: expected 0x%0h, read 0x%0h", addr, expected, data));
      end
    endtask

    logic [11:0] register_list[$];

    task automatic check_all_registers();
        foreach (register_list[r]) begin
        reg_check(register_list[r]);
      end
    endtask
    task automatic quiet_begin();
        quiet = 1;
      wait_core(2);
    endtask

    task automatic quiet_end();
        wait_core(12);
      quiet = 0;
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // REC_START tells the model where the record began
    task automatic await_arm(int timeout = 4000);
        logic [31:0] lo;
      logic [31:0] hi;
      longint start_edge;
      start_edge = edge_count;
      forever begin
        reg_read(ADDR_REC_START_LO, lo);
        if (lo !== last_rec_start_lo) break;
        if (edge_count - start_edge > timeout) begin
          bench_error($sformatf("no arm within %0d cycles (model state %s)", timeout, model.state.name()));
          return;
        end
      end
      reg_read(ADDR_REC_START_HI, hi);
      if (hi !== 32'(next_sample() >> 32)) begin
        bench_error($sformatf("REC_START_HI reads 0x%0h with the bus at sample %0d", hi, next_sample()));
      end
      last_rec_start_lo = lo;
      void'(model.provide_arm({hi[7:0], lo}));
      // the LO read that returned the new start latched its upper bits
      model.register_read(ADDR_REC_START_LO, 1);
    endtask

    task automatic arm(bit with_flush = 0);
        reg_write(ADDR_CMD, {30'd0, with_flush, 1'b1});
      await_arm();
    endtask

    task automatic wait_model(seq_state_e target, int timeout, string what);
        longint start_edge;
      start_edge = edge_count;
      while (model.state != target) begin
        @(negedge clk);
        if (edge_count - start_edge > timeout) begin
          bench_error($sformatf("%s: model state %s after %0d cycles", what, model.state.name(), timeout));
          return;
        end
      end
    endtask

    // wait until the record has been read out and the model is idle again
    task automatic wait_record_read(int timeout);
        longint start_edge;
      start_edge = edge_count;
      while (model.state inside {SEQ_ARMED, SEQ_TRIGGERED, SEQ_HELD} || stream_record != null || model.records.size() > 0) begin
        @(negedge clk);
        if (edge_count - start_edge > timeout) begin
          bench_error($sformatf("record not read out within %0d cycles (model state %s, %0d words streamed)",
                                timeout, model.state.name(), stream_index));
          return;
        end
      end
    endtask

    // ---------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------

    // core reset released between clk edges; word 0 is captured at the third edge
    task automatic core_reset(real low_ns);
        core_reset_begin();
      #(low_ns);
      core_reset_end();
    endtask

    task automatic core_reset_begin();
        rst_n = 0;
      timebase_running = 0;
      held_known = 0;
      if (stream_record != null) begin
        if (!last_presented && stream_record.words.size() - stream_index > 12) begin
          abort_policy = ABORT_REQUIRED;
          beats_after_request = 0;
        end else begin
          abort_policy = ABORT_OPTIONAL;
        end
      end else if (model.records.size() > 0 || model.state == SEQ_HELD) begin
        abort_policy = ABORT_OPTIONAL;
        if (model.records.size() > 0) aborting_record = model.records.pop_front();
      end
      abort_age = 0;
      beats_after_request = 0;
      arms_at_abort_request = model.armed_count;
      model.records.delete();
      flags_seen.delete();
      while (model.triggers.size() > 0 && model.triggers[0].flag_edge < edge_count) begin
        // flags up to this edge must have been seen already
        if (!model.triggers[0].cancelled && !model.triggers[0].optional) begin
          bench_error($sformatf("missing trig_flag at edge %0d before core reset", model.triggers[0].flag_edge));
        end
        void'(model.triggers.pop_front());
      end
      model.triggers.delete();
      awaiting_time.delete();
    endtask

    task automatic core_reset_end();
        @(negedge clk);
      #(period_ns / 8.0);
      rst_n = 1;
      e0 = edge_count + 3;
      timebase_running = 1;
      model.core_reset(e0);
      last_rec_start_lo = 0;
      edge_last_word = '0;
    endtask

    task automatic axi_reset(real low_ns);
        axi_aresetn = 0;
      #(low_ns);
      @(negedge clk);
      #(period_ns / 8.0);
      axi_aresetn = 1;
    endtask

    task automatic readout_reset_begin();
        rd_rst_n = 0;
      stream_record = null;
      aborting_record = null;
      abort_policy = ABORT_NONE;
      last_presented = 0;
      model.readout_reset(edge_count);
    endtask

    task automatic readout_reset_end();
        @(negedge rd_clk);
      #(rd_period_ns / 5.0);
      rd_rst_n = 1;
    endtask

    task automatic readout_reset(real low_ns);
        readout_reset_begin();
      #(low_ns);
      readout_reset_end();
    endtask

    // ---------------------------------------------------------------------
    // Common set-ups
    // ---------------------------------------------------------------------

    function automatic logic [11:0] channel_addr(int c, logic [5:0] offset);
      return CHANNEL_BASE + 12'(c) * CHANNEL_STRIDE + {6'd0, offset};
    endfunction

    task automatic set_qualifier(int c, logic [7:0] hi, logic [7:0] lo, int kind, bit negative,
                                 logic [23:0] width_lo, logic [23:0] width_hi);
                                     reg_write(channel_addr(c, OFFSET_LEVEL), {16'd0, hi, lo});
      reg_write(channel_addr(c, OFFSET_QUAL), {27'd0, negative, 2'd0, 2'(kind)});
      reg_write(channel_addr(c, OFFSET_WIDTH_LO), {8'd0, width_lo});
      reg_write(channel_addr(c, OFFSET_WIDTH_HI), {8'd0, width_hi});
    endtask

    function automatic logic [31:0] seq_value(int mode, int src_a, int src_b, logic [7:0] pattern);
      return {16'd0, pattern, 2'(src_b), 2'(src_a), 2'd0, 2'(mode)};
    endfunction

    task automatic set_record(int decimation, int pretrig, int event_count, int delay);
        reg_write(ADDR_DECIMATION, 32'(decimation - 1));
      reg_write(ADDR_PRETRIG, 32'(pretrig));
      reg_write(ADDR_EVENT_COUNT, 32'(event_count));
      reg_write(ADDR_DELAY, 32'(delay));
    endtask
    // ---------------------------------------------------------------------
    // Tests
    // ---------------------------------------------------------------------

    // ---------------------------------------------------------------------
    // Common test steps
    // ---------------------------------------------------------------------

    // scratch list of level crossings for crossing_script
    longint cross_n[$];
    bit cross_rising[$];
    int cross_level[$];
    int cross_offset[$];
    int cross_step[$];

    function automatic void cross_clear();
      cross_n.delete();
      cross_rising.delete();
      cross_level.delete();
      cross_offset.delete();
      cross_step.delete();
    endfunction

    // s(N-1) = level -/+ offset, s(N) one step further, so N is the first sample past the level
    function automatic void cross_add(longint n, bit rising, int level, int offset, int step);
      cross_n.push_back(n);
      cross_rising.push_back(rising);
      cross_level.push_back(level);
      cross_offset.push_back(offset);
      cross_step.push_back(step);
    endfunction

    function automatic int cross_value(int i, longint k, int low, int high);
      int value;
      value = cross_offset[i] - int'(k - (cross_n[i] - 1)) * cross_step[i];
      value = cross_rising[i] ? cross_level[i] - value : cross_level[i] + value;
      if (value < low) value = low;
      if (value > high) value = high;
      return value;
    endfunction

    // play the crossings from sample first on, each ramp reaching to the midpoints
    function automatic void crossing_script(int c, longint first, int low, int high, int tail);
      logic [8:0] values[$];
      int i;
      i = 0;
      if (first < cross_n[0] - 40) first = cross_n[0] - 40;
      for (longint k = first; k < cross_n[cross_n.size() - 1] + tail; k++) begin
        while (i + 1 < cross_n.size() && 2 * k >= cross_n[i] + cross_n[i + 1]) i++;
        values.push_back({1'b0, 8'(cross_value(i, k, low, high))});
      end
      script(c, first, values, 1);
    endfunction

    // first sample that a script can still start at
    function automatic longint script_start();
      return next_sample() + 24;
    endfunction

    // first word boundary that a script can still start at
    function automatic longint word_start();
      longint first;
      first = script_start();
      return first + (8 - first % 8) % 8;
    endfunction

    // square high pulses, each from its rising sample up to its falling one
    function automatic void pulse_script(int c, longint first, longint rises[$], longint falls[$], longint last);
      logic [8:0] values[$];
      int k;
      k = 0;
      for (longint n = first; n < last; n++) begin
        while (k < falls.size() && n >= falls[k]) k++;
        values.push_back((k < rises.size() && n >= rises[k]) ? 9'h0C0 : 9'h040);
      end
      script(c, first, values, 1);
    endfunction

    task automatic events_check();
        axi_result_t res;
      axi_run(read_op(ADDR_EVENTS), res);
      if (!res.dropped) model.check_events(res.rdata, res.start_edge, res.r_edge);
    endtask

    task automatic status_expect(int state_code, string what);
        logic [31:0] value;
      reg_read(ADDR_STATUS, value);
      if (value[2:0] != 3'(state_code)) begin
        bench_error($sformatf("%s: STATUS state %0d, expected %0d", what, value[2:0], state_code));
      end
    endtask

    task automatic trigger_registers_check();
        reg_check(ADDR_TRIG_COUNT_LO);
      reg_check(ADDR_TRIG_COUNT_HI);
      reg_check(ADDR_TRIG_TIME_LO);
      reg_check(ADDR_TRIG_TIME_HI);
      reg_check(ADDR_TRIG_SOURCE);
      reg_check(ADDR_REC_TRIGGER_LO);
      reg_check(ADDR_REC_TRIGGER_HI);
      reg_check(ADDR_REC_START_LO);
    endtask

    // wait until the record's trigger has its flag and its time
    task automatic wait_trigger_done(int timeout, output bit triggered);
        longint start_edge;
      start_edge = edge_count;
      triggered = 0;
      while (edge_count - start_edge < timeout) begin
        @(negedge clk);
        if (model.state inside {SEQ_TRIGGERED, SEQ_HELD} && model.triggers.size() == 0
            && awaiting_time.size() == 0 && flags_seen.size() == 0) begin
          triggered = 1;
          return;
        end
      end
    endtask

    // wait for the trig_flag of the current trigger only
    task automatic wait_flag(int timeout, output bit flagged);
        longint start_edge;
      start_edge = edge_count;
      flagged = 0;
      while (edge_count - start_edge < timeout) begin
        @(negedge clk);
        if (model.state inside {SEQ_TRIGGERED, SEQ_HELD} && model.triggers.size() == 0 && flags_seen.size() == 0) begin
          flagged = 1;
          return;
        end
      end
    endtask

    // ends the current record without a trigger: gaps first, so none can land in the flush
    task automatic flush_quietly(bit and_arm = 0);
        bit triggered;
      quiet_begin();
      wait_core(10);
      if (model.state != SEQ_ARMED) begin
        wait_trigger_done(60, triggered);
      end
      reg_write(ADDR_CMD, {30'd0, 1'b1, and_arm});
      quiet_end();
    endtask

    // channel 0 triggers on its rising edges, the others carry unrelated signals
    task automatic default_setup();
        wave_kind[0] = WAVE_SINE;
      wave_offset[0] = 128.0;
      wave_amplitude[0] = 100.0;
      wave_period[0] = 181.7;
      wave_noise[0] = 3;
      wave_kind[1] = WAVE_SQUARE;
      wave_low[1] = 40;
      wave_high[1] = 210;
      wave_square_period[1] = 290;
      wave_duty[1] = 45;
      wave_noise[1] = 4;
      wave_kind[2] = WAVE_SINE;
      wave_offset[2] = 120.0;
      wave_amplitude[2] = 65.0;
      wave_period[2] = 611.0;
      wave_noise[2] = 3;
      wave_kind[3] = WAVE_SINE;
      wave_offset[3] = 128.0;
      wave_amplitude[3] = 110.0;
      wave_period[3] = 97.7;
      wave_noise[3] = 6;
      for (int c = 0; c < CHANNELS; c++) begin
        gap_rate[c] = 0;
        gap_after_edge[c] = 0;
      end
      quiet_begin();
      set_qualifier(0, 8'h90, 8'h70, 0, 0, 24'd0, 24'hFFFFFF);
      quiet_end();
      reg_write(ADDR_SEQ, seq_value(0, 0, 0, 8'h00));
    endtask

    // one record with channel 0's rising edges, read out and checked in full
    task automatic take_record(int decimation, int pretrig, string what);
        set_record(decimation, pretrig, 1, 0);
      wait_core(16);
      arm();
      wait_model(SEQ_HELD, 4 * 512 * decimation / 8 + 4000, what);
      wait_record_read(9000);
    endtask

    // upper bound on the arm time: the record cannot start with a word not yet captured
    task automatic arm_not_later(longint bound_edge, string what);
        if (e0 + model.s_arm / 8 - 1 > bound_edge + 48) begin
        bench_error($sformatf("%s: armed at word %0d, more than 48 cycles after edge %0d", what, model.s_arm / 8, bound_edge));
      end
    endtask

    // ---------------------------------------------------------------------
    // Workload: four busy channels, automatic re-arm, every record read out
    // ---------------------------------------------------------------------

    task automatic test_workload();
        int plan_decimation [6];
      int plan_pretrig [6];
      int plan_count [6];
      logic [31:0] plan_seq [6];
      longint first_edge;
      longint first_words;
      longint samples;
      longint elapsed_ps;

      plan_decimation = '{2, 5, 2, 5, 2, 5};
      plan_pretrig = '{256, 100, 0, 511, 400, 50};
      plan_count = '{1, 2, 1, 1, 3, 2};
      // Function calls are assigned one by one. Verilator evaluates only the
      // first call in an assignment pattern and leaves the others at 0.
      plan_seq[0] = seq_value(0, 0, 0, 8'h00);
      plan_seq[1] = seq_value(0, 1, 0, 8'h00);
      plan_seq[2] = seq_value(1, 0, 0, 8'b10_00_00_01);
      plan_seq[3] = seq_value(2, 2, 0, 8'h00);
      plan_seq[4] = seq_value(0, 3, 0, 8'h00);
      plan_seq[5] = seq_value(2, 0, 0, 8'h00);

      default_setup();
      quiet_begin();
      set_qualifier(1, 8'hA0, 8'h50, 2, 0, 24'd40, 24'd50);
      set_qualifier(2, 8'hC0, 8'h60, 3, 0, 24'd0, 24'hFFFFFF);
      set_qualifier(3, 8'h98, 8'h68, 0, 1, 24'd0, 24'hFFFFFF);
      quiet_end();
      ready_mode = READY_RANDOM;
      ready_rate = 235;

      set_record(plan_decimation[0], plan_pretrig[0], plan_count[0], 0);
      reg_write(ADDR_SEQ, plan_seq[0]);
      reg_write(ADDR_CTRL, 32'd1);
      wait_core(16);
      first_edge = model.word_count();
      first_words = valid_words;
      arm();

      for (int r = 0; r < 6; r++) begin
        wait_model(SEQ_HELD, 4 * 512 * plan_decimation[r] / 8 + 6000, $sformatf("workload record %0d", r));
        if (model.current != null) begin
          $display("BENCH workload record %0d: D=%0d P=%0d SEQ=0x%0h K=%0d, s_arm %0d, trigger N=%0d on channel %0d",
                   r, plan_decimation[r], plan_pretrig[r], plan_seq[r], plan_count[r], model.s_arm,
                   model.current.n, model.current.channel);
        end
        if (r < 5) begin
          set_record(plan_decimation[r + 1], plan_pretrig[r + 1], plan_count[r + 1], 0);
          reg_write(ADDR_SEQ, plan_seq[r + 1]);
        end else begin
          reg_write(ADDR_CTRL, 32'd0);
        end
        wait_record_read(12000);
        if (r < 5) await_arm();
      end

      samples = 8 * (valid_words - first_words) / CHANNELS;
      elapsed_ps = longint'(real'(model.word_count() - first_edge) * period_ns * 1000.0);
      $display("BENCH workload: %0d records, %0d samples per channel over %0d words", records_read, samples, model.word_count() - first_edge);
      $display("FIGURE channel_msps %0d", (samples * 1000 * 1000) / elapsed_ps);
      $display("FIGURE trigger_latency_cycles %0d", worst_trigger_latency);
      $display("FIGURE interp_latency_cycles %0d", worst_interp_latency);
      $display("FIGURE mac_lanes %0d", MAC_LANES);
      if (records_read != 6) begin
        bench_error($sformatf("workload read %0d records, expected 6", records_read));
      end
    endtask

    // ---------------------------------------------------------------------
    // Qualifiers
    // ---------------------------------------------------------------------

    int qualifier_triggers [8];

    // WIDTH at its upper limit on channel c, positive polarity
    task automatic width_limits(int c);
      int limit;
      longint base;
      longint rises[$];
      longint falls[$];
      bit triggered;

      limit = 300;
      quiet_begin();
      for (int other = 0; other < CHANNELS; other++) begin
        park(other, 0);
        gap_rate[other] = 0;
        gap_after_edge[other] = 0;
      end
      set_qualifier(c, 8'h90, 8'h70, 2, 0, 24'd0, 24'(limit));
      quiet_end();
      reg_write(ADDR_SEQ, seq_value(0, c, 0, 8'h00));
      reg_write(ADDR_EVENT_COUNT, 32'd1);
      wait_core(16);
      arm();

      // Pulses one sample longer than the limit, ending at every position,
      // must not fire, and a pulse of exactly the limit then fires. The
      // limit is above 256 so that the upper bits of the run length count.
      base = word_start();
      for (int k = 0; k < 9; k++) begin
        falls.push_back(base + 320 * (k + 1) + k % 8);
        rises.push_back(falls[k] - ((k < 8) ? limit + 1 : limit));
      end
      pulse_script(c, base, rises, falls, falls[8] + 16);
      wait_trigger_done(800, triggered);
      if (!triggered) begin
        bench_error($sformatf("channel %0d: no WIDTH trigger on a pulse of exactly WIDTH_HI = %0d", c, limit));
        flush_quietly();
      end else begin
        if (model.current.n != falls[8]) begin
          bench_error($sformatf("channel %0d: WIDTH_HI = %0d, trigger at %0d, the pulse of %0d samples ends at %0d",
                                c, limit, model.current.n, limit, falls[8]));
        end
        reg_write(ADDR_CMD, 32'h2);
      end

      // With WIDTH_HI = 0 a single sample above HI, at any position, is one
      // sample too long. With WIDTH_HI = 1 the same pulse fires.
      quiet_begin();
      reg_write(channel_addr(c, OFFSET_WIDTH_HI), 32'd0);
      quiet_end();
      wait_core(16);
      arm();
      base = word_start();
      rises.delete();
      falls.delete();
      for (int k = 0; k < 8; k++) begin
        rises.push_back(base + 16 * k + k);
        falls.push_back(base + 16 * k + k + 1);
      end
      pulse_script(c, base, rises, falls, falls[7] + 16);
      wait_core(int'((falls[7] + 16 - next_sample()) / 8) + 24);
      if (model.state != SEQ_ARMED) begin
        bench_error($sformatf("channel %0d: WIDTH_HI = 0, model state %s after single samples", c, model.state.name()));
      end
      reg_write(channel_addr(c, OFFSET_WIDTH_HI), 32'd1);
      wait_core(16);
      base = word_start();
      rises = '{base + 8};
      falls = '{base + 9};
      pulse_script(c, base, rises, falls, base + 24);
      wait_trigger_done(200, triggered);
      if (!triggered) begin
        bench_error($sformatf("channel %0d: no WIDTH trigger on a single sample with WIDTH_HI = 1", c));
        flush_quietly();
      end else begin
        if (model.current.n != base + 9) begin
          bench_error($sformatf("channel %0d: WIDTH_HI = 1, trigger at %0d, the single sample ends at %0d", c, model.current.n, base + 9));
        end
        reg_write(ADDR_CMD, 32'h2);
      end
    endtask

    task automatic test_qualifiers();
        logic [23:0] limits [6];
      logic [7:0] level_pairs [5][2];
      int kinds [CHANNELS];
      bit negatives [CHANNELS];
      bit triggered;
      longint first_rise;

      limits = '{24'd0, 24'd1, 24'd7, 24'd8, 24'd9, 24'hFFFFFF};
      level_pairs = '{'{8'h90, 8'h70}, '{8'h80, 8'h80}, '{8'h60, 8'hA0}, '{8'hA0, 8'h40}, '{8'h81, 8'h7F}};
      pulse_lengths = '{1, 1, 2, 2, 3, 4, 5, 6, 7, 7, 8, 8, 9, 9, 10, 11, 16, 40};
      for (int k = 0; k < 8; k++) qualifier_triggers[k] = 0;
      set_record(2, 0, 1, 0);

      for (int phase = 0; phase < 16; phase++) begin
        quiet_begin();
        for (int c = 0; c < CHANNELS; c++) begin
          int pair;
          logic [23:0] width_lo;
          logic [23:0] width_hi;
          kinds[c] = (phase + c) % 4;
          negatives[c] = ((phase / 4) + c) % 2;
          pair = random_range(0, 4);
          width_lo = limits[random_range(0, 5)];
          width_hi = limits[random_range(0, 5)];
          if (chance(64)) width_hi = width_lo;
          set_qualifier(c, level_pairs[pair][0], level_pairs[pair][1], kinds[c], negatives[c], width_lo, width_hi);
          wave_kind[c] = WAVE_PULSES;
          pulse_remaining[c] = 0;
          gap_rate[c] = 20;
          gap_after_edge[c] = 100;
        end
        quiet_end();

        for (int r = 0; r < 16; r++) begin
          int c;
          c = random_range(0, 3);
          reg_write(ADDR_SEQ, seq_value(0, c, 0, 8'h00));
          reg_write(ADDR_EVENT_COUNT, 32'(random_range(1, 3)));
          wait_core(16);
          arm();
          wait_trigger_done(300, triggered);
          if (!triggered && model.state != SEQ_ARMED) begin
            wait_trigger_done(60, triggered);
          end
          if (triggered) begin
            qualifier_triggers[kinds[c] + 4 * negatives[c]]++;
            reg_write(ADDR_CMD, 32'h2);
          end else begin
            flush_quietly();
          end
        end
      end

      for (int c = 0; c < CHANNELS; c++) begin
        width_limits(c);
      end

      // the first run after reset counts as 2^24 samples
      wave_kind[0] = WAVE_CONST;
      wave_level[0] = 8'h80;
      gap_rate[0] = 0;
      gap_after_edge[0] = 0;
      core_reset(100.0);
      wait_core(4);
      quiet_begin();
      set_qualifier(0, 8'h90, 8'h70, 1, 1, 24'hFFFFFF, 24'hFFFFFF);
      quiet_end();
      reg_write(ADDR_SEQ, seq_value(0, 0, 0, 8'h00));
      wait_core(16);
      arm();
      cross_clear();
      first_rise = script_start() + 16;
      cross_add(first_rise, 1, 8'h90, 3, 40);
      cross_add(first_rise + 30, 0, 8'h70, 3, 40);
      cross_add(first_rise + 60, 1, 8'h90, 3, 40);
      crossing_script(0, first_rise - 16, 8'h40, 8'hC0, 20);
      $display("BENCH qualifiers: negative GLITCH below 2^24-1 after reset, first rise at %0d, expected trigger at %0d",
               first_rise, first_rise + 60);
      wait_trigger_done(400, triggered);
      if (!triggered) begin
        bench_error("no trigger on the second low pulse after reset");
      end else if (model.current.n != first_rise + 60) begin
        bench_error($sformatf("first run after reset: trigger at %0d, the second low pulse ends at %0d", model.current.n, first_rise + 60));
      end
      reg_write(ADDR_CMD, 32'h2);

      for (int k = 0; k < 8; k++) begin
        $display("BENCH qualifiers: %s %s triggered %0d times", k < 4 ? "positive" : "negative",
                 k % 4 == 0 ? "EDGE" : k % 4 == 1 ? "GLITCH" : k % 4 == 2 ? "WIDTH" : "RUNT", qualifier_triggers[k]);
        if (qualifier_triggers[k] == 0) begin
          bench_error("a qualifier type and polarity never triggered");
        end
      end
    endtask

    // ---------------------------------------------------------------------
    // Trigger time
    // ---------------------------------------------------------------------


    // park a channel low or high between the records, away from any armed window
    task automatic park(int c, bit high);
        wave_kind[c] = WAVE_CONST;
      wave_level[c] = high ? TIME_TOP : TIME_BOTTOM;
      scripts[c].delete();
    endtask

    // arm, play the crossings of channel c, check the trigger and end the record
    task automatic timed_record(int c, string what);
        bit triggered;
      crossing_script(c, script_start(), TIME_BOTTOM, TIME_TOP, 16);
      wait_trigger_done(600, triggered);
      if (!triggered) begin
        bench_error($sformatf("%s: no trigger", what));
        flush_quietly();
        return;
      end
      trigger_registers_check();
      reg_write(ADDR_CMD, 32'h2);
      wait_core(8);
    endtask

    // phase that a clean ramp reaches, to steer the stimulus to every phase
    function automatic int ramp_phase(bit rising, int level, int offset, int step);
      int samples [8];
      longint y;
      for (int k = 0; k < 8; k++) begin
        int value;
        value = offset - (k - 3) * step;
        value = rising ? level - value : level + value;
        if (value < TIME_BOTTOM) value = TIME_BOTTOM;
        if (value > TIME_TOP) value = TIME_TOP;
        samples[k] = value;
      end
      for (int p = 1; p <= PHASES; p++) begin
        y = 0;
        for (int k = 0; k < TAPS; k++) begin
          y += longint'(COEFFICIENTS[p - 1][k]) * longint'(samples[k]);
        end
        if (rising ? (y >= 128 * level) : (y <= 128 * level)) return p;
      end
      return 16;
    endfunction

    // time of trig on channel c in one direction, through that direction's level
    function automatic logic [43:0] time_as(tae_trigger trig, int c, bit rising);
      tae_trigger other;
      other = new();
      other.n = trig.n;
      other.channel = c;
      other.rising = rising;
      other.level = rising ? 8'(TIME_HI) : 8'(TIME_LO);
      return model.trigger_time(other);
    endfunction

    // one pattern trigger, completed by channel complete at a position of its word
    task automatic pattern_record(int complete, int position, bit falling, int tie);
      logic [7:0] pattern;
      int partner;
      int expected_channel;
      int level;
      int offset;
      longint n;
      string what;

      level = falling ? TIME_LO : TIME_HI;
      partner = (complete + 1 + random_range(0, 2)) % CHANNELS;
      expected_channel = (tie == 1 && partner < complete) ? partner : complete;
      pattern = 0;
      quiet_begin();
      for (int c = 0; c < CHANNELS; c++) begin
        int condition;
        bit high;
        if (c == complete || (tie > 0 && c == partner)) begin
          condition = falling ? 2 : 1;
          high = falling;
        end else if (tie == 0) begin
          case (random_range(0, 2))
            0: condition = 0;
            1: condition = 3;
            default: condition = falling ? 1 : 2;
          endcase
          high = falling;
        end else begin
          condition = random_range(0, 3);
          high = (condition == 1) || ((condition == 0 || condition == 3) && chance(128));
        end
        pattern[2 * c +: 2] = 2'(condition);
        park(c, high);
      end
      quiet_end();
      reg_write(ADDR_SEQ, seq_value(1, 0, 0, pattern));
      wait_core(16);
      arm();

      // Keep the phase below 16. The opposite search, or a parked channel,
      // ends at phase 16.
      n = word_start() + 16 + position;
      do begin
        offset = random_range(1, 15);
      end while (ramp_phase(!falling, level, offset, 16) == 16);
      if (tie > 0) begin
        longint partner_n;
        partner_n = (tie == 1) ? n : n - random_range(1, position);
        cross_clear();
        cross_add(partner_n, !falling, level, random_range(1, 16), 16);
        crossing_script(partner, script_start(), TIME_BOTTOM, TIME_TOP, 16);
      end
      cross_clear();
      cross_add(n, !falling, level, offset, 16);
      what = $sformatf("pattern 0x%0h completed by channel %0d at N=%0d (position %0d, %s, tie %0d)",
                       pattern, complete, n, position, falling ? "falling" : "rising", tie);
      timed_record(complete, what);
      wait_core(4);

      if (model.current == null || model.current.n != n || model.current.channel != expected_channel
          || model.current.rising != !falling) begin
        bench_error($sformatf("%s: the model took no such trigger", what));
      end else if (tie == 0) begin
        logic [43:0] expected;
        expected = time_as(model.current, complete, !falling);
        if (time_as(model.current, complete, falling) == expected) begin
          bench_error($sformatf("stimulus: %s, the other direction gives the same time", what));
        end
        for (int c = 0; c < CHANNELS; c++) begin
          if (c != complete && time_as(model.current, c, !falling) == expected) begin
            bench_error($sformatf("stimulus: %s, channel %0d gives the same time", what, c));
          end
        end
      end
    endtask

    // EVENT mode on channel c, with event_counts[j] events in the j-th busy word
    task automatic counted_record(int c, int event_counts[$], int count);
      longint base;
      longint offsets[$];
      longint events[$];
      longint rises[$];
      longint falls[$];
      longint n;
      bit negative;
      bit triggered;
      string what;

      // Four events is the most one channel can raise in a word, since h must
      // change back between two of them. A quiet word follows each busy word,
      // so that one-sample pulses never touch across a word boundary.
      foreach (event_counts[j]) begin
        logic [7:0] mask;
        do begin
          mask = 8'(random32());
        end while ($countones(mask) != event_counts[j] || (mask & (mask >> 1)) != 0);
        for (int p = 0; p < POSITIONS; p++) begin
          if (mask[p]) offsets.push_back(16 * (j + 1) + p);
        end
      end
      if (count < 1 || count > offsets.size()) begin
        bench_error($sformatf("stimulus: EVENT_COUNT %0d with %0d events", count, offsets.size()));
        return;
      end

      negative = c % 2;
      reg_write(ADDR_SEQ, seq_value(0, c, 0, 8'h00));
      reg_write(ADDR_EVENT_COUNT, 32'(count));
      wait_core(16);
      arm();
      base = word_start();
      foreach (offsets[i]) events.push_back(base + offsets[i]);

      // rising edges for the positive polarity, falling ones for the negative
      foreach (events[i]) begin
        rises.push_back(negative ? events[i] - 1 : events[i]);
        falls.push_back(negative ? events[i] : events[i] + 1);
      end
      pulse_script(c, base, rises, falls, events[events.size() - 1] + 24);
      n = events[count - 1];
      what = $sformatf("EVENT_COUNT %0d on channel %0d, events per word", count, c);
      foreach (event_counts[j]) what = {what, $sformatf(" %0d", event_counts[j])};
      what = {what, $sformatf(", N=%0d", n)};
      $display("BENCH trigger_time: %s", what);

      wait_trigger_done(600, triggered);
      if (!triggered) begin
        bench_error($sformatf("%s: no trigger", what));
        flush_quietly();
        park(c, 0);
        return;
      end
      if (model.current.n != n || model.current.channel != c || model.current.rising != !negative) begin
        bench_error($sformatf("%s: the model triggered at N=%0d on channel %0d", what, model.current.n, model.current.channel));
      end
      trigger_registers_check();
      reg_write(ADDR_CMD, 32'h2);
      wait_core(8);
      park(c, 0);
      wait_core(4);
    endtask

    // LEVEL written after the window capture, while the time is being worked out
    int level_writes = 0;
    int level_write_margin = 1000;

    task automatic level_write_record(int c, bit falling, int target, int delay, bit late, bit far);
      tae_trigger trig;
      tae_trigger moved;
      axi_result_t res;
      logic [11:0] addr;
      logic [31:0] saved;
      logic [31:0] level;
      logic [43:0] expected;
      logic [43:0] followed;
      longint n;
      longint capture_edge;
      longint first_edge;
      longint valid_edge;
      longint start_edge;
      int step;
      int offset;
      bit triggered;
      string what;

      // ramp to the target phase
      step = random_range(3, 62);
      offset = 0;
      for (int k = 0; k < 60 && offset == 0; k++) begin
        for (int o = 1; o <= step && offset == 0; o++) begin
          if (ramp_phase(!falling, falling ? TIME_LO : TIME_HI, o, step) == target) offset = o;
        end
        if (offset == 0) step = 3 + (step - 2) % 60;
      end
      if (offset == 0) begin
        bench_error($sformatf("stimulus: no ramp reaches phase %0d", target));
        return;
      end

      addr = channel_addr(c, OFFSET_LEVEL);
      saved = model.level_reg[c];
      reg_write(ADDR_SEQ, seq_value(0, c, 0, 8'h00));
      reg_write(ADDR_DELAY, 32'(delay));
      wait_core(16);
      arm();
      n = script_start() + 16 + random_range(0, 7);
      cross_clear();
      cross_add(n, !falling, falling ? TIME_LO : TIME_HI, offset, step);
      crossing_script(c, script_start(), TIME_BOTTOM, TIME_TOP, 16);
      what = $sformatf("LEVEL write on channel %0d, phase %0d, delay %0d", c, target, delay);
      what = {what, falling ? ", falling" : ", rising"};
      what = {what, late ? ", answered after trig_flag" : ", early in the delay"};

      start_edge = edge_count;
      while (!(model.state inside {SEQ_TRIGGERED, SEQ_HELD} && model.current != null && model.current.n == n)) begin
        @(negedge clk);
        if (edge_count - start_edge > 600) begin
          bench_error($sformatf("%s: no trigger at N=%0d", what, n));
          flush_quietly();
          return;
        end
      end
      trig = model.current;

      // The window is captured at the edge that would load trig_flag with no
      // delay. A write takes 10 or more cycles to its response, too long to
      // fit between trig_flag and trig_time_valid, so it is issued inside the
      // delay, by the write latency just measured.
      capture_edge = trig.flag_edge - delay;
      first_edge = late ? trig.flag_edge + 5 - write_latency : capture_edge + 1;
      while (edge_count < first_edge) @(negedge clk);

      // HI or LO moved out of the ramp or across it. The value the channel
      // settles at stays on the same side of both levels, so h holds.
      level = saved;
      if (falling) level[7:0] = far ? 8'h00 : 8'hE8;
      else level[15:8] = far ? 8'hFF : 8'h18;
      moved = new();
      moved.n = trig.n;
      moved.channel = trig.channel;
      moved.rising = trig.rising;
      moved.level = falling ? level[7:0] : level[15:8];
      expected = model.trigger_time(trig);
      followed = model.trigger_time(moved);
      if (followed == expected) begin
        bench_error($sformatf("stimulus: %s, LEVEL 0x%0h gives the same time", what, level));
      end

      axi_run(write_op(addr, level), res);
      if (res.dropped || res.bresp !== 2'b00) begin
        bench_error($sformatf("%s: write of 0x%0h got response %b", what, level, res.bresp));
      end
      apply_write(addr, level, res);

      wait_trigger_done(600, triggered);
      if (!triggered) begin
        bench_error($sformatf("%s: no trigger time", what));
        reg_write(addr, saved);
        flush_quietly();
        return;
      end

      // The write may act from the edge after it is presented and has acted
      // by its response, which must come 2 cycles before trig_time_valid.
      valid_edge = model.interp_idle_edge;
      if (res.start_edge + 1 < capture_edge + 2 || res.b_edge + 2 > valid_edge || (late && res.b_edge <= trig.flag_edge)) begin
        bench_error($sformatf("stimulus: %s, write over edges %0d-%0d, capture at %0d, trig_flag at %0d, trig_time_valid at %0d",
                              what, res.start_edge + 1, res.b_edge, capture_edge, trig.flag_edge, valid_edge));
      end
      if (valid_edge - res.b_edge < level_write_margin) level_write_margin = int'(valid_edge - res.b_edge);
      if (trig_time === followed) begin
        bench_error($sformatf("%s: trig_time 0x%0h follows LEVEL 0x%0h written over edges %0d-%0d, expected 0x%0h from 0x%0h captured at edge %0d",
                              what, trig_time, level, res.start_edge + 1, res.b_edge, expected, saved, capture_edge));
      end
      level_writes++;

      reg_check(addr);
      trigger_registers_check();
      reg_write(addr, saved);
      reg_write(ADDR_CMD, 32'h2);
      wait_core(8);
      park(c, !falling);
      wait_core(4);
    endtask

    task automatic test_trigger_time();
        longint n;
      int step;
      int offset;
      int cases;

      // channels 0 and 2 rise through HI, 1 and 3 fall through LO
      quiet_begin();
      for (int c = 0; c < CHANNELS; c++) begin
        set_qualifier(c, 8'(TIME_HI), 8'(TIME_LO), 0, c % 2, 24'd0, 24'hFFFFFF);
        park(c, c % 2);
        gap_rate[c] = 0;
        gap_after_edge[c] = 0;
      end
      quiet_end();
      set_record(2, 0, 1, 0);
      cases = 0;

      // every phase, rising and falling, on a slope of 16 codes a sample and on random slopes
      for (int pass = 0; pass < 3; pass++) begin
        for (int target = 1; target <= 16; target++) begin
          for (int falling = 0; falling < 2; falling++) begin
            int c;
            c = falling + 2 * (pass % 2);
            step = (pass == 0) ? 16 : random_range(5, 40);
            offset = (pass == 0) ? target : random_range(1, step);
            if (pass == 2) begin
              int first_step;
              bit found;
              found = 0;
              first_step = random_range(3, 60);
              for (int k = 0; k < 60 && !found; k++) begin
                step = 3 + (first_step + k) % 60;
                for (int o = 1; o <= step && !found; o++) begin
                  if (ramp_phase(!falling, falling ? TIME_LO : TIME_HI, o, step) == target) begin
                    offset = o;
                    found = 1;
                  end
                end
              end
            end
            reg_write(ADDR_SEQ, seq_value(0, c, 0, 8'h00));
            wait_core(16);
            arm();
            n = script_start() + 16 + random_range(0, 7);
            cross_clear();
            cross_add(n, !falling, falling ? TIME_LO : TIME_HI, offset, step);
            timed_record(c, $sformatf("ramp on channel %0d", c));
            park(c, !falling);
            wait_core(4);
            cases++;
          end
        end
      end
      $display("BENCH trigger_time: %0d ramps", cases);
      for (int p = 1; p <= 16; p++) begin
        if (!phase_seen_rising[p] || !phase_seen_falling[p]) begin
          bench_error($sformatf("phase %0d not reached (rising %0d, falling %0d)", p, phase_seen_rising[p], phase_seen_falling[p]));
        end
      end

      // Pattern completed by each channel at each position, rising and
      // falling. The other channels sit at the opposite level, so a wrong
      // completing channel or direction gives another time.
      for (int complete = 0; complete < CHANNELS; complete++) begin
        for (int position = 0; position < POSITIONS; position++) begin
          for (int falling = 0; falling < 2; falling++) begin
            pattern_record(complete, position, falling, 0);
            cases++;
          end
        end
      end

      // ties: a second constrained channel changes in the same sample or earlier in the word
      for (int complete = 0; complete < CHANNELS; complete++) begin
        for (int falling = 0; falling < 2; falling++) begin
          for (int tie = 1; tie < 3; tie++) begin
            pattern_record(complete, random_range(1, 7), falling, tie);
            cases++;
          end
        end
      end

      // A then B: B alone, B before A, A and B in one word, in one sample, and SRC_A = SRC_B
      for (int variant = 0; variant < 6; variant++) begin
        quiet_begin();
        for (int c = 0; c < CHANNELS; c++) begin
          set_qualifier(c, 8'(TIME_HI), 8'(TIME_LO), 0, 0, 24'd0, 24'hFFFFFF);
          park(c, 0);
        end
        quiet_end();
        reg_write(ADDR_SEQ, seq_value(2, (variant == 5) ? 2 : 1, 2, 8'h00));
        reg_write(ADDR_EVENT_COUNT, (variant == 4) ? 32'd2 : 32'd1);
        wait_core(16);
        arm();
        n = script_start() + 40;
        n = n - n % 8;
        case (variant)
          0: begin
            cross_clear();
            cross_add(n, 1, TIME_HI, 5, 16);
            crossing_script(1, script_start(), TIME_BOTTOM, TIME_TOP, 16);
            cross_clear();
            cross_add(n + 37, 1, TIME_HI, 9, 16);
          end
          1: begin
            cross_clear();
            cross_add(n + 40, 1, TIME_HI, 5, 24);
            crossing_script(1, script_start(), TIME_BOTTOM, TIME_TOP, 16);
            cross_clear();
            cross_add(n, 1, TIME_HI, 3, 24);
            cross_add(n + 20, 0, TIME_LO, 3, 24);
            cross_add(n + 60, 1, TIME_HI, 11, 24);
          end
          2: begin
            cross_clear();
            cross_add(n + 2, 1, TIME_HI, 7, 64);
            crossing_script(1, script_start(), TIME_BOTTOM, TIME_TOP, 16);
            cross_clear();
            cross_add(n + 5, 1, TIME_HI, 13, 64);
          end
          3, 4: begin
            cross_clear();
            cross_add(n + 3, 1, TIME_HI, 7, 32);
            crossing_script(1, script_start(), TIME_BOTTOM, TIME_TOP, 16);
            cross_clear();
            cross_add(n + 3, 1, TIME_HI, 2, 32);
            cross_add(n + 20, 0, TIME_LO, 3, 32);
            cross_add(n + 41, 1, TIME_HI, 15, 32);
            cross_add(n + 60, 0, TIME_LO, 3, 32);
            cross_add(n + 86, 1, TIME_HI, 6, 32);
          end
          default: begin
            cross_clear();
            cross_add(n + 1, 1, TIME_HI, 4, 40);
            cross_add(n + 12, 0, TIME_LO, 3, 40);
            cross_add(n + 23, 1, TIME_HI, 10, 40);
          end
        endcase
        timed_record(2, $sformatf("A then B, case %0d", variant));
        cases++;
      end

      // EVENT_COUNT reached in a word after one of four events, on each channel
      quiet_begin();
      for (int c = 0; c < CHANNELS; c++) begin
        set_qualifier(c, 8'(TIME_HI), 8'(TIME_LO), 0, c % 2, 24'd0, 24'hFFFFFF);
        park(c, 0);
      end
      quiet_end();
      counted_record(0, '{4, 2, 3}, 8);
      counted_record(1, '{4, 1}, 5);
      counted_record(2, '{1, 4, 4, 2}, 10);
      counted_record(3, '{4, 4, 4, 4, 3}, 18);
      counted_record(0, '{3, 4}, 6);
      cases += 5;
      reg_write(ADDR_EVENT_COUNT, 32'd1);

      // a delay moves the flag and REC_TRIGGER but not the time
      quiet_begin();
      park(0, 0);
      quiet_end();
      reg_write(ADDR_SEQ, seq_value(0, 0, 0, 8'h00));
      reg_write(ADDR_DELAY, 32'd100);
      wait_core(16);
      arm();
      n = script_start() + 20;
      cross_clear();
      cross_add(n, 1, TIME_HI, 6, 16);
      timed_record(0, "trigger with a delay of 100 cycles");
      reg_write(ADDR_DELAY, 32'd0);
      cases++;

      // LEVEL written after the capture, early in the delay and up to trig_time_valid
      quiet_begin();
      for (int c = 0; c < CHANNELS; c++) begin
        set_qualifier(c, 8'(TIME_HI), 8'(TIME_LO), 0, c % 2, 24'd0, 24'hFFFFFF);
        park(c, c % 2);
      end
      quiet_end();
      for (int i = 0; i < 16; i++) begin
        level_write_record(i % 2 + 2 * ((i / 2) % 2), i % 2, 2 + (5 * i) % 14, 20 + i, i >= 8, (i / 4) % 2);
        cases++;
      end
      reg_write(ADDR_DELAY, 32'd0);
      $display("BENCH trigger_time: %0d LEVEL writes after the capture, closest response %0d cycles before trig_time_valid",
               level_writes, level_write_margin);
      $display("BENCH trigger_time: %0d records, %0d times checked, worst interpolation %0d cycles", cases, times_checked, worst_interp_latency);
    endtask

    // ---------------------------------------------------------------------
    // Records: pre-trigger depth and decimation
    // ---------------------------------------------------------------------

    task automatic test_records();
        int decimations [9];
      int pretrigs [9];
      int bound_cases [9];
      longint bound;
      longint expected_n;

      decimations = '{2, 3, 4, 5, 7, 8, 10, 1000, 4};
      pretrigs = '{0, 511, 1, 256, 100, 511, 0, 256, 511};
      bound_cases = '{0, 0, 0, 1, 2, 3, 0, 1, 4};
      default_setup();

      for (int r = 0; r < 9; r++) begin
        set_record(decimations[r], pretrigs[r], 1, 0);
        ready_mode = (r == 2) ? READY_RANDOM : READY_HIGH;
        if (bound_cases[r] != 0) begin
          quiet_begin();
          park(0, 0);
          quiet_end();
        end
        wait_core(16);
        arm();
        expected_n = -1;
        if (bound_cases[r] != 0) begin
          // edges just before the pre-trigger bound are not seen
          bound = model.seen_from;
          cross_clear();
          case (bound_cases[r])
            1: begin
              cross_add(bound - 1, 1, 8'h90, 3, 200);
              cross_add(bound + 10, 0, 8'h70, 3, 200);
              expected_n = bound + 20 + r;
              cross_add(expected_n, 1, 8'h90, 3, 200);
            end
            2: begin
              cross_add(bound - 8, 1, 8'h90, 3, 200);
              cross_add(bound - 5, 0, 8'h70, 3, 200);
              cross_add(bound - 1, 1, 8'h90, 3, 200);
              cross_add(bound + 3, 0, 8'h70, 3, 200);
              expected_n = bound + 9;
              cross_add(expected_n, 1, 8'h90, 3, 200);
            end
            3: begin
              expected_n = bound;
              cross_add(bound, 1, 8'h90, 3, 200);
            end
            default: begin
              // In the second half of a sample-bank word the peak trigger
              // word is odd, and with P = 511 the peak bank's last run closes
              // after the sample bank's last sample.
              expected_n = bound + 2 * decimations[r] + 1;
              cross_add(expected_n, 1, 8'h90, 3, 200);
            end
          endcase
          if (cross_n[0] - 40 < script_start()) begin
            bench_error("records: pre-trigger bound too close to the arm");
          end
          crossing_script(0, script_start(), TIME_BOTTOM, TIME_TOP, 8);
        end
        wait_model(SEQ_HELD, 4 * 512 * decimations[r] / 8 + 6000, $sformatf("record with D=%0d", decimations[r]));
        if (model.state == SEQ_HELD && model.records.size() > 0) begin
          tae_record rec;
          rec = model.records[model.records.size() - 1];
          $display("BENCH records: D=%0d P=%0d s_arm %0d N %0d T %0d: first word 0x%08h, trigger word 0x%08h, last word 0x%08h",
                   decimations[r], pretrigs[r], model.s_arm, model.current.n, rec.t,
                   rec.words[0], rec.words[pretrigs[r]], rec.words[511]);
          if (expected_n >= 0 && model.current.n != expected_n) begin
            bench_error($sformatf("records: stimulus put the trigger at %0d, model found %0d", expected_n, model.current.n));
          end
        end
        wait_record_read(12000);
        default_setup();
      end
      $display("BENCH records: %0d records read, %0d words checked; D = 65536 not run", records_read, beats_checked);
      if (records_read != 9) begin
        bench_error($sformatf("records: read %0d records, expected 9", records_read));
      end
    endtask

    // ---------------------------------------------------------------------
    // Back-to-back triggers, holdoff and delay
    // ---------------------------------------------------------------------

    task automatic test_back_to_back();
        int holdoffs [4];
      bit flagged;
      longint flag_edge;
      axi_result_t res;

      holdoffs = '{0, 25, 60, 200};
      quiet_begin();
      set_qualifier(0, 8'(TIME_HI), 8'(TIME_LO), 0, 0, 24'd0, 24'hFFFFFF);
      wave_kind[0] = WAVE_SQUARE;
      wave_low[0] = TIME_BOTTOM;
      wave_high[0] = TIME_TOP;
      wave_noise[0] = 0;
      wave_square_period[0] = 8;
      wave_duty[0] = 4;
      quiet_end();
      reg_write(ADDR_SEQ, seq_value(0, 0, 0, 8'h00));
      set_record(2, 0, 1, 0);
      wait_core(16);
      arm();

      // rising edges 1 to 20 cycles apart, flushed and re-armed inside the interpolation
      for (int h = 0; h < 4; h++) begin
        reg_write(ADDR_HOLDOFF, 32'(holdoffs[h]));
        for (int spacing = 1; spacing <= 20; spacing += (h == 0) ? 1 : 4) begin
          wave_square_period[0] = 8 * spacing + spacing % 3;
          wave_duty[0] = (8 * spacing + spacing % 3) / 2;
          for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
            wait_flag(600, flagged);
            if (!flagged) begin
              bench_error($sformatf("back_to_back: no trigger with edges %0d cycles apart", spacing));
              flush_quietly(1);
              await_arm();
              continue;
            end
            flag_edge = model.current.flag_edge;
            axi_run(write_op(ADDR_CMD, 32'h3), res);
            apply_write(ADDR_CMD, 32'h3, res);
            await_arm();
            begin
              longint ready_edge;
              ready_edge = flag_edge + holdoffs[h];
              if (model.interp_idle_edge > ready_edge) ready_edge = model.interp_idle_edge;
              if (res.b_edge > ready_edge) ready_edge = res.b_edge;
              arm_not_later(ready_edge, $sformatf("holdoff %0d", holdoffs[h]));
            end
          end
        end
      end
      reg_write(ADDR_HOLDOFF, 32'd0);
      flush_quietly();

      // a delay: edges while it counts are not seen, and a flush inside it drops the flag
      reg_write(ADDR_DELAY, 32'd30);
      wave_square_period[0] = 8 * 3 + 1;
      wave_duty[0] = 12;
      wait_core(16);
      arm();
      for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
        wait_model(SEQ_TRIGGERED, 400, "trigger with a delay");
        if (model.state != SEQ_TRIGGERED) break;
        if (repeat_count % 2 == 0 || model.current.flag_edge < edge_count + 24) begin
          wait_flag(400, flagged);
        end else begin
          while (edge_count < model.current.decision_edge + 2) @(negedge clk);
        end
        axi_run(write_op(ADDR_CMD, 32'h3), res);
        apply_write(ADDR_CMD, 32'h3, res);
        await_arm();
      end
      reg_write(ADDR_DELAY, 32'd0);
      flush_quietly();
      $display("BENCH back_to_back: %0d triggers flagged, %0d times, worst interpolation %0d cycles",
               flags_checked, times_checked, worst_interp_latency);
    endtask

    // ---------------------------------------------------------------------
    // Flush in every state
    // ---------------------------------------------------------------------

    task automatic wait_stream_words(int words, int timeout);
        longint start_edge;
      start_edge = edge_count;
      while (!(stream_record != null && stream_index >= words)) begin
        @(negedge clk);
        if (edge_count - start_edge > timeout) begin
          bench_error($sformatf("stream did not reach word %0d", words));
          return;
        end
      end
    endtask

    // the readout presents its first beat and rd_ready is held low
    task automatic wait_presented(int timeout);
        longint start_edge;
      start_edge = edge_count;
      while (rd_valid !== 1'b1) begin
        @(negedge clk);
        if (edge_count - start_edge > timeout) begin
          bench_error("readout presented no beat");
          return;
        end
      end
      wait_core(10);
    endtask

    task automatic test_flush();
        bit flagged;
      logic [31:0] value;
      logic [31:0] start_before;

      default_setup();
      events_check();

      // idle: no effect
      reg_write(ADDR_CMD, 32'h2);
      wait_core(20);
      events_check();
      status_expect(0, "flush while idle");

      // idle with an arm held back by the holdoff: the flush clears it
      reg_write(ADDR_HOLDOFF, 32'd3000);
      set_record(2, 0, 1, 0);
      wait_core(16);
      arm();
      wait_flag(2000, flagged);
      wait_core(30);
      reg_write(ADDR_CMD, 32'h2);
      reg_write(ADDR_CMD, 32'h1);
      reg_read(ADDR_STATUS, value);
      if (value[4] !== 1'b1 && value[2:0] !== 3'd1) bench_error($sformatf("STATUS 0x%0h: the arm waiting for the holdoff is not shown", value));
      reg_write(ADDR_CMD, 32'h2);
      reg_read(ADDR_STATUS, value);
      if (value[4] !== 1'b0 || value[2:0] !== 3'd0) bench_error($sformatf("STATUS 0x%0h after a flush of the pending arm", value));
      start_before = last_rec_start_lo;
      wait_core(3200);
      reg_read(ADDR_REC_START_LO, value);
      if (value !== start_before) bench_error("the flushed arm still armed a record");
      status_expect(0, "after the holdoff with the arm flushed");
      events_check();
      reg_write(ADDR_HOLDOFF, 32'd0);
      take_record(2, 20, "record after the pending arm was flushed");

      // pre-trigger fill
      set_record(10, 511, 1, 0);
      wait_core(16);
      arm();
      wait_core(600);
      status_expect(2, "pre-trigger fill");
      reg_write(ADDR_CMD, 32'h2);
      wait_core(20);
      status_expect(0, "flush in the pre-trigger fill");
      events_check();
      take_record(2, 300, "record after a flush in the pre-trigger fill");

      // armed, nothing to trigger on
      quiet_begin();
      park(0, 0);
      quiet_end();
      set_record(2, 0, 1, 0);
      wait_core(16);
      arm();
      wait_core(100);
      status_expect(3, "armed");
      reg_write(ADDR_CMD, 32'h2);
      wait_core(20);
      events_check();
      default_setup();
      take_record(2, 0, "record after a flush while armed");

      // delay: no flag, no time
      reg_write(ADDR_DELAY, 32'd3000);
      wait_core(16);
      arm();
      wait_model(SEQ_TRIGGERED, 2000, "trigger before a long delay");
      wait_core(500);
      status_expect(4, "delay");
      reg_write(ADDR_CMD, 32'h2);
      wait_core(3000);
      events_check();
      reg_write(ADDR_DELAY, 32'd0);
      take_record(2, 100, "record after a flush in the delay");

      // post-trigger fill
      set_record(10, 0, 1, 0);
      wait_core(16);
      arm();
      wait_flag(2000, flagged);
      wait_core(300);
      status_expect(5, "post-trigger fill");
      reg_write(ADDR_CMD, 32'h2);
      wait_core(20);
      events_check();
      take_record(2, 511, "record after a flush in the post-trigger fill");

      // held by the readout, first beat presented and not taken
      ready_mode = READY_LOW;
      set_record(2, 100, 1, 0);
      wait_core(16);
      arm();
      wait_model(SEQ_HELD, 2000, "record for the held flush");
      wait_presented(400);
      status_expect(6, "held by the readout");
      begin
        int beats_before;
        beats_before = beats_checked;
        abort_hold = 4;
        reg_write(ADDR_CMD, 32'h2);
        wait_core(40);
        ready_mode = READY_HIGH;
        wait_core(60);
        if (abort_policy != ABORT_NONE) bench_error("no abort beat after a flush with rd_ready low");
        if (abort_hold != 0) bench_error("the abort beat was not held with rd_ready low");
        if (beats_checked != beats_before + 1) bench_error("the presented beat was not delivered alone before the abort beat");
      end
      events_check();
      take_record(2, 7, "record after a flush with rd_ready low");

      // held by the readout, mid-stream
      set_record(5, 200, 1, 0);
      wait_core(16);
      arm();
      wait_model(SEQ_HELD, 4000, "record for the mid-stream flush");
      wait_stream_words(700, 4000);
      abort_hold = 3;
      reg_write(ADDR_CMD, 32'h3);
      wait_core(60);
      if (abort_policy != ABORT_NONE) bench_error("no abort beat after a flush mid-stream");
      if (abort_hold != 0) bench_error("the abort beat was not held with rd_ready low");
      await_arm();
      events_check();
      wait_model(SEQ_HELD, 4000, "record armed with the flush");
      wait_record_read(12000);

      // after the last beat: no abort, no discard
      set_record(2, 50, 1, 0);
      wait_core(16);
      arm();
      wait_model(SEQ_HELD, 4000, "record for the late flush");
      wait_record_read(9000);
      wait_core(40);
      reg_write(ADDR_CMD, 32'h2);
      wait_core(40);
      events_check();
      take_record(2, 450, "record after a flush behind the last beat");
      $display("BENCH flush: %0d records read, %0d abort beats, %0d discards in the model", records_read, abort_beats, model.discard_count);
    endtask

    // ---------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------

    // random register contents and random traffic with a record armed
    task automatic random_state();
        quiet_begin();
      for (int c = 0; c < CHANNELS; c++) begin
        logic [7:0] hi;
        hi = 8'(random_range(60, 200));
        set_qualifier(c, hi, hi - 8'(random_range(0, 50)), random_range(0, 3), chance(128),
                      24'(random_range(0, 20)), 24'(random_range(10, 60)));
        wave_kind[c] = WAVE_PULSES;
        gap_rate[c] = random_range(0, 40);
      end
      quiet_end();
      pulse_lengths = '{1, 3, 5, 9, 17, 33};
      reg_write(ADDR_SEQ, seq_value(random_range(0, 2), random_range(0, 3), random_range(0, 3), 8'(random32())));
      reg_write(ADDR_HOLDOFF, 32'(random_range(0, 100)));
      set_record(random_range(2, 9), random_range(0, 20), random_range(0, 4), random_range(0, 40));
      wait_core(16);
      arm();
      wait_core(random_range(20, 300));
    endtask

    // write a register in the background; afterwards it must hold the old or the new value
    logic [11:0] sweep_addr;
    logic [31:0] sweep_new;
    bit sweep_done;

    task automatic sweep_write_start(logic [11:0] addr, logic [31:0] data);
        sweep_addr = addr;
      sweep_new = data;
      sweep_done = 0;
      fork
        begin
          axi_result_t res;
          axi_run(write_op(sweep_addr, sweep_new), res);
          sweep_done = 1;
        end
      join_none
      wait_core(1);
    endtask

    // the model holds the old value, which after a core reset is the reset value
    task automatic sweep_write_finish();
        logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit known;
      while (!sweep_done) @(negedge clk);
      reg_read(sweep_addr, value);
      old_value = model.read_value(sweep_addr, known);
      model.write_reg(sweep_addr, sweep_new);
      new_value = model.read_value(sweep_addr, known);
      if (value !== new_value) begin
        model.write_reg(sweep_addr, old_value);
        if (value !== old_value) begin
          bench_error($sformatf("register 0x%03h reads 0x%0h after a reset in a write of 0x%0h (old 0x%0h)",
                                sweep_addr, value, sweep_new, old_value));
        end
      end
    endtask

    task automatic test_reset_core();
        bit flagged;

      // from a random start state, at the minimum length
      random_state();
      core_reset(100.0);
      wait_core(4);
      check_all_registers();
      events_check();
      default_setup();
      take_record(2, random_range(0, 511), "record after a core reset from a random state");

      // mid-record, in the pre-trigger fill
      set_record(10, 511, 1, 0);
      wait_core(16);
      arm();
      wait_core(300);
      core_reset(100.0);
      check_all_registers();
      default_setup();
      take_record(3, 100, "record after a core reset in the pre-trigger fill");

      // during an AXI write, at each of its cycles
      for (int k = 0; k < 10; k++) begin
        sweep_write_start(channel_addr(3, OFFSET_WIDTH_HI), random32() & 32'hFFFFFF);
        wait_core(k);
        core_reset(100.0);
        sweep_write_finish();
      end
      check_all_registers();
      default_setup();
      take_record(2, 0, "record after core resets inside AXI writes");

      // a CMD write while the core is in reset waits for it
      core_reset_begin();
      #(4.0 * axi_period_ns);
      fork
        reg_write(ADDR_CMD, 32'h1);
      join_none
      #(2.0 * axi_period_ns);
      core_reset_end();
      wait_core(2);
      while (axi_lock) @(negedge clk);
      await_arm();
      wait_model(SEQ_HELD, 2000, "record armed by a CMD write held over a core reset");
      wait_record_read(9000);

      // an access in the first cycle after the reset
      core_reset_begin();
      #(100.0);
      core_reset_end();
      reg_check(channel_addr(0, OFFSET_LEVEL));
      reg_write(ADDR_PRETRIG, 32'd77);
      reg_check(ADDR_PRETRIG);

      // mid-stream, rd_ready high and low
      default_setup();
      for (int held = 0; held < 2; held++) begin
        ready_mode = READY_HIGH;
        set_record(2, 60, 1, 0);
        wait_core(16);
        arm();
        wait_model(SEQ_HELD, 2000, "record for a core reset in the stream");
        if (held) begin
          wait_stream_words(300, 4000);
          ready_mode = READY_LOW;
          wait_core(20);
        end else begin
          wait_stream_words(900, 4000);
        end
        core_reset(100.0);
        ready_mode = READY_HIGH;
        wait_core(60);
        if (abort_policy != ABORT_NONE) bench_error("no abort beat after a core reset in the stream");
        default_setup();
        take_record(2, 200, "record after a core reset in the stream");
      end

      // over the bank hand-over
      for (int k = 0; k < 24; k++) begin
        set_record(2, 511, 1, 0);
        wait_core(16);
        arm();
        wait_model(SEQ_HELD, 2000, "record for the hand-over sweep");
        while (edge_count < model.completion_edge + k) @(negedge clk);
        core_reset(100.0);
        wait_core(60);
        if (abort_policy == ABORT_REQUIRED) bench_error($sformatf("no abort beat after a core reset %0d cycles into the hand-over", k));
        abort_policy = ABORT_NONE;
        default_setup();
        take_record(2, random_range(0, 511), $sformatf("record after a core reset %0d cycles into the hand-over", k));
      end

      // all three together
      core_reset_begin();
      axi_aresetn = 0;
      readout_reset_begin();
      #(100.0);
      fork
        core_reset_end();
        begin
          @(negedge clk);
          #(period_ns / 8.0);
          axi_aresetn = 1;
        end
        readout_reset_end();
      join
      check_all_registers();
      default_setup();
      take_record(4, 300, "record after all three resets");
      $display("BENCH reset_core: %0d records read, %0d abort beats", records_read, abort_beats);
    endtask

    task automatic test_reset_readout();
        logic [31:0] value;

      default_setup();

      // mid-stream, rd_ready high and low; ARM written in reset waits for the readout
      for (int held = 0; held < 2; held++) begin
        set_record(2, 30, 1, 0);
        wait_core(16);
        arm();
        wait_model(SEQ_HELD, 2000, "record for a readout reset in the stream");
        if (held) begin
          wait_stream_words(400, 4000);
          ready_mode = READY_LOW;
          wait_core(20);
        end else begin
          wait_stream_words(1000, 4000);
        end
        readout_reset_begin();
        wait_core(4);
        reg_read(ADDR_STATUS, value);
        if (value[6] !== 1'b1) bench_error($sformatf("STATUS 0x%0h does not show the readout in reset", value));
        reg_write(ADDR_CMD, 32'h1);
        #(100.0);
        readout_reset_end();
        model.banks_back_edge = edge_count;
        ready_mode = READY_HIGH;
        await_arm();
        wait_model(SEQ_HELD, 2000, "record after a readout reset in the stream");
        wait_record_read(9000);
      end
      events_check();

      // during the fill
      set_record(8, 200, 1, 0);
      wait_core(16);
      arm();
      wait_core(200);
      readout_reset(100.0);
      model.banks_back_edge = edge_count;
      wait_core(30);
      events_check();
      status_expect(0, "after a readout reset in the fill");
      take_record(2, 400, "record after a readout reset in the fill");

      // over the bank hand-over
      for (int k = 0; k < 24; k++) begin
        set_record(2, 511, 1, 0);
        wait_core(16);
        arm();
        wait_model(SEQ_HELD, 2000, "record for the hand-over sweep");
        while (edge_count < model.completion_edge + k) @(negedge clk);
        readout_reset(100.0);
        model.banks_back_edge = edge_count;
        wait_core(20);
        take_record(2, random_range(0, 511), $sformatf("record after a readout reset %0d cycles into the hand-over", k));
      end

      // from a random state, with a beat wanted in the first cycle after
      random_state();
      readout_reset(100.0);
      model.banks_back_edge = edge_count;
      wait_core(20);
      flush_quietly();
      default_setup();
      take_record(2, 5, "record after a readout reset from a random state");
      $display("BENCH reset_readout: %0d records read", records_read);
    endtask

    task automatic test_reset_axi();
        logic [11:0] targets [6];

      targets = '{ADDR_HOLDOFF, ADDR_DELAY, ADDR_PRETRIG, ADDR_EVENT_COUNT, 12'd0, ADDR_DECIMATION};
      targets[4] = channel_addr(3, OFFSET_WIDTH_HI);
      default_setup();

      // over the cycles of a write and of a read
      for (int k = 0; k < 12; k++) begin
        sweep_write_start(targets[k % 6], random32() & 32'h0000_00FF);
        wait_core(k);
        axi_reset(100.0);
        sweep_write_finish();
      end
      for (int k = 0; k < 8; k++) begin
        fork
          begin
            logic [31:0] value;
            reg_read(ADDR_ID, value);
          end
        join_none
        wait_core(k + 1);
        axi_reset(100.0);
        while (axi_lock) @(negedge clk);
        reg_check(ADDR_ID);
      end
      check_all_registers();
      reg_write(ADDR_HOLDOFF, 32'd0);
      reg_write(ADDR_DELAY, 32'd0);
      reg_write(ADDR_EVENT_COUNT, 32'd1);

      // mid-record and mid-stream: the record is untouched
      set_record(4, 256, 1, 0);
      wait_core(16);
      arm();
      wait_core(200);
      axi_reset(100.0);
      wait_model(SEQ_HELD, 4000, "record across an AXI reset");
      wait_stream_words(500, 4000);
      axi_reset(100.0);
      wait_record_read(9000);

      // an access in the first cycle after the reset ends
      axi_aresetn = 0;
      #(100.0);
      @(negedge clk);
      #(period_ns / 8.0);
      axi_aresetn = 1;
      reg_write(ADDR_PRETRIG, 32'd300);
      reg_check(ADDR_PRETRIG);

      // from a random state, all three at once
      random_state();
      core_reset_begin();
      axi_aresetn = 0;
      readout_reset_begin();
      #(100.0);
      fork
        core_reset_end();
        begin
          @(negedge clk);
          #(period_ns / 8.0);
          axi_aresetn = 1;
        end
        readout_reset_end();
      join
      check_all_registers();
      default_setup();
      take_record(2, 111, "record after all three resets");
      $display("BENCH reset_axi: %0d AXI accesses, %0d records read", axi_accesses, records_read);
    endtask

    // ---------------------------------------------------------------------
    // AXI4-Lite slave
    // ---------------------------------------------------------------------

    task automatic test_axi();
        logic [11:0] writable [$];
      logic [11:0] read_only [$];
      logic [3:0] strobes [5];
      axi_result_t res;
      axi_op_t op;
      logic [31:0] value;
      logic [31:0] start_before;
      bit flagged;

      strobes = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
      writable = '{ADDR_CTRL, ADDR_DECIMATION, ADDR_PRETRIG, ADDR_HOLDOFF, ADDR_DELAY, ADDR_SEQ, ADDR_EVENT_COUNT};
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_EVENTS, ADDR_REC_START_LO, ADDR_REC_START_HI, ADDR_REC_TRIGGER_LO,
                    ADDR_REC_TRIGGER_HI, ADDR_TRIG_COUNT_LO, ADDR_TRIG_COUNT_HI, ADDR_TRIG_TIME_LO, ADDR_TRIG_TIME_HI,
                    ADDR_TRIG_SOURCE, 12'h014, 12'h038, 12'h064, 12'h0FC, 12'hFFC};
      for (int c = 0; c < CHANNELS; c++) begin
        writable.push_back(channel_addr(c, OFFSET_WIDTH_LO));
        writable.push_back(channel_addr(c, OFFSET_WIDTH_HI));
        read_only.push_back(channel_addr(c, 6'h10));
      end
      quiet = 1;

      // reset values, then every field written and read back
      check_all_registers();
      foreach (writable[r]) begin
        reg_write(writable[r], (writable[r] == ADDR_CTRL) ? 32'd0 : random32());
      end
      for (int c = 0; c < CHANNELS; c++) begin
        reg_write(channel_addr(c, OFFSET_LEVEL), random32());
        reg_write(channel_addr(c, OFFSET_QUAL), random32());
      end
      reg_write(ADDR_DECIMATION, 32'h0);
      check_all_registers();

      // read-only and unused addresses ignore writes
      foreach (read_only[r]) begin
        axi_run(write_op(read_only[r], random32()), res);
        if (res.bresp !== 2'b00) bench_error($sformatf("write to read-only 0x%03h got %b", read_only[r], res.bresp));
      end
      check_all_registers();

      // partial strobes: SLVERR and no change
      foreach (strobes[s]) begin
        op = write_op(writable[s + 1], random32());
        op.wstrb = strobes[s];
        axi_run(op, res);
        if (res.bresp !== 2'b10) bench_error($sformatf("wstrb 0x%0h got response %b, expected SLVERR", strobes[s], res.bresp));
      end
      check_all_registers();

      // address and data in either order, responses held back
      for (int k = 0; k < 12; k++) begin
        op = write_op(writable[1 + k % 6], random32());
        if (k % 2) op.aw_delay = 1 + k / 2;
        else op.w_delay = 1 + k / 2;
        op.b_delay = k % 5;
        axi_run(op, res);
        if (res.bresp !== 2'b00) bench_error($sformatf("write with delays %0d/%0d got %b", op.aw_delay, op.w_delay, res.bresp));
        apply_write(op.waddr, op.wdata, res);
        op = read_op(op.waddr);
        op.r_delay = k % 6;
        op.ar_delay = k % 3;
        axi_run(op, res);
        begin
          bit known;
          logic [31:0] expected;
          expected = model.read_value(op.raddr, known);
          if (res.rdata !== expected) bench_error($sformatf("read with rready held %0d cycles: 0x%0h, expected 0x%0h", op.r_delay, res.rdata, expected));
        end
      end

      // write and read together: the write goes first
      for (int k = 0; k < 6; k++) begin
        logic [31:0] data;
        bit known;
        op = write_op(writable[1 + k], random32());
        op.read = 1;
        op.raddr = (k < 4) ? op.waddr : ADDR_ID;
        axi_run(op, res);
        apply_write(op.waddr, op.wdata, res);
        data = model.read_value(op.raddr, known);
        if (res.rdata !== data) bench_error($sformatf("read beside a write of 0x%03h: 0x%0h, expected 0x%0h", op.waddr, res.rdata, data));
      end
      check_all_registers();
      quiet = 0;

      // one ARM write arms exactly once, two arm twice
      default_setup();
      set_record(2, 100, 1, 0);
      reg_write(ADDR_HOLDOFF, 32'd0);
      reg_write(ADDR_DELAY, 32'd0);
      reg_write(ADDR_EVENT_COUNT, 32'd1);
      reg_write(ADDR_CTRL, 32'd0);
      wait_core(16);
      for (int writes = 1; writes <= 2; writes++) begin
        reg_write(ADDR_CMD, 32'h1);
        if (writes == 2) reg_write(ADDR_CMD, 32'h1);
        for (int r = 0; r < writes; r++) begin
          await_arm();
          wait_model(SEQ_HELD, 2000, "record armed by CMD");
          wait_record_read(9000);
        end
        start_before = last_rec_start_lo;
        wait_core(400);
        reg_read(ADDR_REC_START_LO, value);
        if (value !== start_before) bench_error($sformatf("%0d ARM writes armed more than %0d records", writes, writes));
      end

      // EVENTS read back to back while triggers land at every phase of the reads
      quiet_begin();
      set_qualifier(0, 8'(TIME_HI), 8'(TIME_LO), 0, 0, 24'd0, 24'hFFFFFF);
      wave_kind[0] = WAVE_SQUARE;
      wave_low[0] = TIME_BOTTOM;
      wave_high[0] = TIME_TOP;
      wave_noise[0] = 0;
      wave_square_period[0] = 8 * 7 + 3;
      wave_duty[0] = 30;
      quiet_end();
      set_record(2, 0, 1, 0);
      wait_core(16);
      events_check();
      arm();
      for (int t = 0; t < 40; t++) begin
        longint start_edge;
        start_edge = edge_count;
        while (!(model.state inside {SEQ_TRIGGERED, SEQ_HELD} && model.triggers.size() == 0 && flags_seen.size() == 0)) begin
          events_check();
          if (edge_count - start_edge > 600) begin
            bench_error("axi: no trigger for the EVENTS reads");
            break;
          end
        end
        events_check();
        reg_write(ADDR_CMD, 32'h3);
        // The model learns of the new record only from REC_START, and the
        // record can trigger before a read that follows the write response.
        await_arm();
        events_check();
        wave_square_period[0] = 8 * 7 + 3 + t % 5;
      end
      flush_quietly();
      wait_core(40);
      events_check();
      events_check();
      $display("BENCH axi: %0d AXI accesses, %0d triggers, %0d records read", axi_accesses, flags_checked, records_read);
    endtask

    // ---------------------------------------------------------------------
    // A_THEN_B after a SEQ write during a record
    // ---------------------------------------------------------------------

    // pulses of 0xF0 over 0x10 on channel c, four samples from each rise
    function automatic void edge_script(int c, longint first, longint rises[$], longint last);
      logic [8:0] values[$];
      for (longint n = first; n < last; n++) begin
        bit high;
        high = 0;
        foreach (rises[k]) begin
          if (n >= rises[k] && n < rises[k] + 4) high = 1;
        end
        values.push_back(high ? 9'h0F0 : 9'h010);
      end
      script(c, first, values, 1);
    endfunction

    // Channel 0's edges come while SEQ is NONE with SRC_A = 0. After SEQ
    // changes to A_THEN_B with SRC_A = 1, the B edge at 2,850 has no channel 1
    // event before it, so the trigger is the B edge at 2,913. A second record
    // has its channel 1 event before the write.
    task automatic test_seq_write();
      longint arm_edge;
      longint latency;
      longint first;
      longint seq_edge;
      axi_result_t res;
      axi_result_t seq_res;
      bit triggered;

      for (int c = 0; c < CHANNELS; c++) begin
        park(c, 0);
        gap_rate[c] = 0;
        gap_after_edge[c] = 0;
        reg_write(channel_addr(c, OFFSET_QUAL), 32'd0);
      end
      reg_write(ADDR_SEQ, seq_value(3, 0, 2, 8'h00));
      reg_write(ADDR_EVENT_COUNT, 32'd1);

      // A first record gives the arm's latency from the CMD write and is
      // flushed, so that the record of the case starts at sample 1,832.
      axi_run(write_op(ADDR_CMD, 32'h1), res);
      apply_write(ADDR_CMD, 32'h1, res);
      await_arm();
      latency = e0 + model.s_arm / 8 - res.start_edge;
      reg_write(ADDR_CMD, 32'h2);
      arm_edge = e0 + 1832 / 8 - latency;
      if (edge_count >= arm_edge - 1) begin
        bench_error($sformatf("stimulus: edge %0d already passed the CMD write for s_arm = 1832 at edge %0d", edge_count, arm_edge));
      end
      while (edge_count < arm_edge - 1) @(negedge clk);
      axi_run(write_op(ADDR_CMD, 32'h1), res);
      apply_write(ADDR_CMD, 32'h1, res);
      await_arm();
      if (model.s_arm != 1832) begin
        bench_error($sformatf("stimulus: the record starts at %0d, the case at 1832 (CMD write at edge %0d, latency %0d)",
                              model.s_arm, res.start_edge, latency));
      end

      // three rising edges on channel 0 at position 3 of three words in a row,
      // then B, A and B on channels 3, 1 and 3
      first = word_start();
      edge_script(0, first, '{first + 3, first + 11, first + 19}, first + 32);
      edge_script(3, 2840, '{2850, 2913}, 2930);
      edge_script(1, 2875, '{2885}, 2900);

      // SEQ written after the third word is compared, answered 30 or more
      // cycles before the word of sample 2,850
      while (edge_count < e0 + first / 8 + 2 + 8) @(negedge clk);
      if (model.state != SEQ_ARMED || !model.seen[0]) begin
        bench_error($sformatf("stimulus: channel 0's edges from %0d left the model in state %s, seen %b",
                              first + 3, model.state.name(), model.seen[0]));
      end
      seq_edge = e0 + 2850 / 8 - 30 - 18;
      while (edge_count < seq_edge) @(negedge clk);
      axi_run(write_op(ADDR_SEQ, seq_value(2, 1, 3, 8'h00)), seq_res);
      if (seq_res.dropped || seq_res.bresp !== 2'b00) begin
        bench_error($sformatf("seq_write: SEQ write got response %b", seq_res.bresp));
      end
      apply_write(ADDR_SEQ, seq_value(2, 1, 3, 8'h00), seq_res);
      if (seq_res.b_edge + 30 > e0 + 2850 / 8) begin
        bench_error($sformatf("stimulus: SEQ write answered at edge %0d, %0d cycles before the word of 2850",
                              seq_res.b_edge, e0 + 2850 / 8 - seq_res.b_edge));
      end

      wait_trigger_done(400, triggered);
      if (!triggered || model.current == null) begin
        bench_error("seq_write: no trigger");
        flush_quietly();
        return;
      end
      if (model.current.n != 2913 || model.current.channel != 3) begin
        bench_error($sformatf("seq_write: the model triggered at %0d on channel %0d, the rule gives 2913 on channel 3",
                              model.current.n, model.current.channel));
      end
      $display("BENCH seq_write: s_arm %0d, channel 0 edges at %0d, %0d, %0d, SEQ written over edges %0d-%0d, %0d cycles before the word of 2850, trigger N=%0d on channel %0d",
               model.s_arm, first + 3, first + 11, first + 19, seq_res.start_edge + 1, seq_res.b_edge,
               e0 + 2850 / 8 - seq_res.b_edge, model.current.n, model.current.channel);
      trigger_registers_check();
      reg_write(ADDR_CMD, 32'h2);
      wait_core(8);

      // The other half of the rule: an event of the new SRC_A from before the
      // write counts. Channel 1 rises while SEQ is NONE with SRC_A = 0, so the
      // first B after the write to A_THEN_B is the trigger.
      reg_write(ADDR_SEQ, seq_value(3, 0, 2, 8'h00));
      wait_core(16);
      arm();
      first = word_start();
      edge_script(1, first, '{first + 3}, first + 16);
      while (edge_count < e0 + first / 8 + 8) @(negedge clk);
      if (model.state != SEQ_ARMED || !model.seen[1]) begin
        bench_error($sformatf("stimulus: channel 1's edge at %0d left the model in state %s, seen %b",
                              first + 3, model.state.name(), model.seen[1]));
      end
      reg_write(ADDR_SEQ, seq_value(2, 1, 3, 8'h00));
      wait_core(30);
      first = word_start() + 5;
      edge_script(3, first - 5, '{first}, first + 16);
      wait_trigger_done(200, triggered);
      if (!triggered || model.current == null) begin
        bench_error("seq_write: no trigger after an A event from before the SEQ write");
        flush_quietly();
        return;
      end
      if (model.current.n != first || model.current.channel != 3) begin
        bench_error($sformatf("seq_write: the model triggered at %0d on channel %0d, the rule gives %0d on channel 3",
                              model.current.n, model.current.channel, first));
      end
      $display("BENCH seq_write: channel 1 edge before the SEQ write, trigger N=%0d on channel %0d",
               model.current.n, model.current.channel);
      trigger_registers_check();
      reg_write(ADDR_CMD, 32'h2);
      wait_core(8);
    endtask

`ifdef TAE_DEPOSIT
    // ---------------------------------------------------------------------
    // Run counts at 2^24 samples
    // ---------------------------------------------------------------------

    // A pulse of 2^24 samples takes 2.1 million cycles, so each pulse here
    // lasts a few dozen words and its run count is preloaded while it is
    // high. The qualifier keeps nothing of a run but its count, so a channel
    // that is high with count R is in exactly the state that a rise R
    // samples earlier and a steady level since would leave. The model's last
    // edge is moved to that sample. Each preload is at least five words
    // short of 2^24, so the count reaches 2^24 in the simulation itself.
    int long_pulses = 0;
    int long_triggers = 0;
    int long_mismatches = 0;

    // one pulse of length samples on channel c, high or low, that ends at
    // position of its last word
    task automatic long_pulse(int c, bit high, longint length, int position, bit fires);
      longint first;
      longint rise;
      longint fall;
      longint stage3;
      longint count;
      longint flag_by;
      int words;
      logic [8:0] values[$];
      bit triggered;
      int errors_before;
      string pulse;

      if (model.state != SEQ_ARMED) begin
        wait_core(16);
        arm();
      end
      errors_before = bench_errors;
      pulse = $sformatf("channel %0d: %s pulse of 2^24%s%0d samples ending at position %0d", c, high ? "high" : "low",
                        length >= RUN_LIMIT ? "+" : "-", length >= RUN_LIMIT ? length - RUN_LIMIT : RUN_LIMIT - length, position);

      // rise at position 3, preload 4 words later, fall at least 8 words after that
      first = word_start();
      rise = first + 19;
      stage3 = first / 8 + 6;
      words = 8;
      while (length - (8 * words + position) > RUN_LIMIT - 40) words++;
      fall = 8 * (stage3 + words) + position;
      count = length - (fall - 8 * stage3);
      for (longint n = first; n < fall + 16; n++) begin
        values.push_back(((n >= rise && n < fall) == high) ? 9'h0C0 : 9'h040);
      end
      script(c, first, values, 1);

      while (edge_count - e0 - 2 < stage3) @(negedge clk);
      if (edge_count - e0 - 2 != stage3 || model.word_count() >= fall / 8 - 1) begin
        bench_error($sformatf("stimulus: run count preload at word %0d, planned for word %0d", edge_count - e0 - 2, stage3));
      end
      if (run_count_read(c) != 25'(8 * stage3 - rise)) begin
        bench_error($sformatf("channel %0d: run count 0x%0h at word %0d, %0d samples after the rise at %0d",
                              c, run_count_read(c), stage3, 8 * stage3 - rise, rise));
      end
      run_count_value[c] = 25'(count);
      run_count_load[c] = 1;
      -> deposit_now;
      model.preload_run(c, 8 * stage3 - count);
      @(negedge clk);
      if (run_count_read(c) != 25'(count + 8)) begin
        bench_error($sformatf("channel %0d: run count 0x%0h a cycle after the preload of 0x%0h", c, run_count_read(c), count));
      end

      // flag 8 cycles after the last word, and its time after that
      flag_by = e0 + fall / 8 + 8 + INTERP_LIMIT + 4;
      while (edge_count < flag_by) @(negedge clk);
      triggered = model.state inside {SEQ_TRIGGERED, SEQ_HELD};
      long_pulses++;
      if (triggered != fires) begin
        bench_error($sformatf("%s: the model %s, the interface page says it %s", pulse,
                              triggered ? "triggers" : "does not trigger", fires ? "triggers" : "does not"));
      end
      if (triggered) begin
        long_triggers++;
        if (model.current.n != fall) begin
          bench_error($sformatf("%s: trigger at %0d, the pulse ends at %0d", pulse, model.current.n, fall));
        end
      end

      // A mismatch leaves the core and the model in different records, so
      // both are flushed before the next pulse.
      if (bench_errors != errors_before) begin
        bench_error($sformatf("%s (preload 0x%0h at word %0d): errors above, expected %s", pulse, count, stage3,
                              fires ? "a trigger" : "no trigger"));
        long_mismatches++;
        flush_quietly();
      end else if (triggered) begin
        reg_write(ADDR_CMD, 32'h2);
      end
    endtask

    task automatic test_run_saturation();
      int kinds [CHANNELS];
      bit negatives [CHANNELS];
      logic [23:0] width_lo [CHANNELS];
      logic [23:0] width_hi [CHANNELS];
      int offsets [10];
      string kind_name;

      // channel c: qualifier, polarity and limits
      kinds = '{2, 1, 2, 2};
      negatives = '{0, 0, 0, 1};
      width_lo = '{24'hFFFFFE, 24'hFFFFFF, 24'd0, 24'hFFFFFF};
      width_hi = '{24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF};
      // pulse lengths from 2^24
      offsets = '{-3, -2, -1, 0, 1, 4, 7, 8, 9, 300};
      set_record(2, 0, 1, 0);
      quiet_begin();
      for (int c = 0; c < CHANNELS; c++) begin
        wave_kind[c] = WAVE_CONST;
        wave_level[c] = 8'h40;
        scripts[c].delete();
        gap_rate[c] = 0;
        gap_after_edge[c] = 0;
      end
      quiet_end();

      for (int c = 0; c < CHANNELS; c++) begin
        quiet_begin();
        wave_level[c] = negatives[c] ? 8'hC0 : 8'h40;
        set_qualifier(c, 8'h90, 8'h70, kinds[c], negatives[c], width_lo[c], width_hi[c]);
        quiet_end();
        reg_write(ADDR_SEQ, seq_value(0, c, 0, 8'h00));
        for (int position = 0; position < POSITIONS; position++) begin
          foreach (offsets[k]) begin
            longint length;
            longint run;
            bit fires;
            length = RUN_LIMIT + offsets[k];
            run = (length > RUN_LIMIT) ? RUN_LIMIT : length;
            fires = (kinds[c] == 2) ? (run >= width_lo[c] && run <= width_hi[c]) : (run < width_lo[c]);
            long_pulse(c, !negatives[c], length, position, fires);
          end
        end
        if (model.state == SEQ_ARMED) flush_quietly();
        kind_name = (kinds[c] == 2) ? "WIDTH" : "GLITCH";
        $display("BENCH run_saturation: channel %0d %s %s, WIDTH_LO 0x%06h, WIDTH_HI 0x%06h: %0d pulses, %0d triggers, %0d mismatched",
                 c, negatives[c] ? "negative" : "positive", kind_name, width_lo[c], width_hi[c], long_pulses, long_triggers,
                 long_mismatches);
        long_pulses = 0;
        long_triggers = 0;
        long_mismatches = 0;
      end
    endtask

    // ---------------------------------------------------------------------
    // Decimation by 65,536
    // ---------------------------------------------------------------------

    // A record at D = 65,536 takes 16.7 million cycles. With P = 0 and an
    // early trigger, sample-bank word 0 and peak-bank word 0 are written for
    // real at words 255 and 510, and sample-bank word 1 and peak-bank word 1
    // at 511, the last word of each bank. Before them each channel's words
    // left and write addresses are moved on, as if the words between had
    // been written. Each move is by whole sample-bank words (4D samples),
    // and the rest of the acquisition state covers no more than the word
    // being filled, so the channel is in the state that it would reach had
    // the skipped 16.7 million cycles passed and that word's samples come at
    // their end. The model moves its banks by the same words and does not
    // check the words that no write reached.
    task automatic test_decimation_max();
      longint decimation;
      longint trigger_n;
      longint start;
      longint preload_at [2];
      int sample_words [2];
      int peak_words [2];
      int sample_addr [2];
      int peak_addr [2];
      logic [8:0] values[$];
      bit triggered;
      int compared;
      tae_record rec;

      decimation = 65536;
      preload_at = '{3 * decimation / 2, 11 * decimation / 2};
      sample_words = '{255, 255};
      peak_words = '{510, 0};
      // addresses before each preload: nothing written, then two peak words and one sample word
      sample_addr = '{0, 256};
      peak_addr = '{0, 0};

      quiet_begin();
      for (int c = 0; c < CHANNELS; c++) begin
        wave_kind[c] = WAVE_CONST;
        wave_level[c] = 8'h80;
        scripts[c].delete();
        gap_rate[c] = 0;
        gap_after_edge[c] = 0;
      end
      set_qualifier(0, 8'h90, 8'h70, 0, 0, 24'd0, 24'hFFFFFF);
      quiet_end();
      reg_write(ADDR_SEQ, seq_value(0, 0, 0, 8'h00));
      set_record(int'(decimation), 0, 1, 0);
      wait_core(16);
      arm();

      // rising edge on channel 0 for the trigger
      start = script_start();
      for (int k = 0; k < 32; k++) values.push_back((k < 16) ? 9'h040 : 9'h0C0);
      script(0, start, values);
      trigger_n = start + 16;

      // a low kept sample at each run start and a high last sample in each run
      for (int j = 1; j < 8; j++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (j <= 4) script(c, model.s_arm + j * decimation - 1, '{9'(8'hC0 + 8 * (j - 1) + 2 * c)});
          script(c, model.s_arm + j * decimation, '{9'(8'h10 + 8 * j + 2 * c)});
        end
      end

      wait_trigger_done(400, triggered);
      if (!triggered) begin
        bench_error("decimation_max: no trigger");
        flush_quietly();
        return;
      end
      if (model.current.n != trigger_n) begin
        bench_error($sformatf("decimation_max: trigger at %0d, the edge is at %0d", model.current.n, trigger_n));
      end
      trigger_registers_check();

      // preloads while the word with sample s_arm + preload_at is in stage 8
      for (int step = 0; step < 2; step++) begin
        while (edge_count - e0 - 7 < (model.s_arm + preload_at[step]) / 8) @(negedge clk);
        for (int c = 0; c < CHANNELS; c++) begin
          bank_state_t bank;
          bank = bank_state_read(c);
          if (bank.triggered !== 1'b1 || bank.sample_addr != 9'(sample_addr[step]) || bank.peak_addr != 9'(peak_addr[step])) begin
            bench_error($sformatf("channel %0d before preload %0d: triggered %b, sample address %0d, peak address %0d, expected 1, %0d, %0d",
                                  c, step, bank.triggered, bank.sample_addr, bank.peak_addr, sample_addr[step], peak_addr[step]));
          end
          bank.sample_count -= 10'(sample_words[step]);
          bank.sample_addr += 9'(sample_words[step]);
          bank.peak_count -= 10'(peak_words[step]);
          bank.peak_addr += 9'(peak_words[step]);
          bank_value[c] = bank;
          bank_load[c] = 1;
        end
        -> deposit_now;
        model.preload_record(8 * (edge_count - e0 - 7), sample_words[step], peak_words[step]);
        @(negedge clk);
        for (int c = 0; c < CHANNELS; c++) begin
          bank_state_t bank;
          bank = bank_state_read(c);
          if (bank != bank_value[c]) begin
            bench_error($sformatf("channel %0d: acquisition state 0x%0h a cycle after the preload of 0x%0h", c, bank, bank_value[c]));
          end
        end
      end

      wait_model(SEQ_HELD, int'(decimation) + 4000, "decimation_max");
      if (model.records.size() > 0) begin
        rec = model.records[model.records.size() - 1];
        compared = 0;
        foreach (rec.words[i]) compared += rec.known(i);
        for (int c = 0; c < CHANNELS; c++) begin
          $display("BENCH decimation_max: channel %0d sample words 255, 511: 0x%08h 0x%08h; peak words 510, 511: 0x%08h 0x%08h",
                   c, rec.words[1024 * c + 255], rec.words[1024 * c + 511], rec.words[1024 * c + 1022], rec.words[1024 * c + 1023]);
        end
        if (compared != 4 * CHANNELS) begin
          bench_error($sformatf("decimation_max: %0d words of the record known, expected %0d", compared, 4 * CHANNELS));
        end
      end
      wait_record_read(12000);
      $display("BENCH decimation_max: D=%0d P=0 s_arm %0d N %0d, %0d words read, %0d of them compared",
               decimation, model.s_arm, trigger_n, beats_checked, beats_checked - beats_unknown);
      if (records_read != 1 || beats_checked - beats_unknown != 4 * CHANNELS) begin
        bench_error($sformatf("decimation_max: %0d records read, %0d words compared", records_read, beats_checked - beats_unknown));
      end
    endtask

    // ---------------------------------------------------------------------
    // HI registers latched by the LO reads, past 2^32 samples
    // ---------------------------------------------------------------------

    // The sequencer's word count is preloaded while the core is idle, so that
    // the word in the transport register (stage 6) and all after it are
    // numbered from target on. The model and the bench renumber the same words.
    task automatic move_timebase(longint target);
      longint word;
      longint moved;
      @(negedge clk);
      word = edge_count - e0 - 5;
      if (timebase_read() !== 37'(word)) begin
        bench_error($sformatf("timebase 0x%0h at edge %0d, expected word %0d in stage 6", timebase_read(), edge_count, word));
      end
      moved = target - word;
      timebase_value = 37'(target);
      timebase_load = 1;
      -> deposit_now;
      model.move_timebase(word, moved);
      e0 -= moved;
      @(negedge clk);
      if (timebase_read() !== 37'(target + 1)) begin
        bench_error($sformatf("timebase 0x%0h a cycle after the preload of 0x%0h", timebase_read(), target));
      end
    endtask

    // Each LO register is read after the first record's trigger, below 2^32.
    // The second record starts and triggers past 2^32, and the HI registers
    // must still return the upper bits that the LO reads latched.
    task automatic test_hi_latch();
      longint wrap_word;
      longint n_first;
      longint n_second;
      longint start_edge;
      longint first_start;
      logic [7:0] start_hi;
      logic [31:0] value;
      axi_result_t res;
      bit triggered;

      wrap_word = longint'(1) << 29;
      for (int c = 0; c < CHANNELS; c++) begin
        park(c, 0);
        gap_rate[c] = 0;
        gap_after_edge[c] = 0;
      end
      reg_write(ADDR_SEQ, seq_value(0, 0, 0, 8'h00));
      set_record(2, 0, 1, 0);
      wait_core(16);

      // first record, trigger at N = 0x00_FFFF_FFF8
      move_timebase(wrap_word - 300);
      arm();
      first_start = model.s_arm;
      n_first = 8 * wrap_word - 8;
      if (n_first - 16 < script_start()) begin
        bench_error($sformatf("stimulus: the bus is at sample %0d, past the first trigger's script", next_sample()));
      end
      edge_script(0, n_first - 16, '{n_first}, n_first + 16);
      wait_trigger_done(600, triggered);
      if (!triggered || model.current == null || model.current.n != n_first) begin
        bench_error($sformatf("hi_latch: no trigger at N=%0d", n_first));
        flush_quietly();
        return;
      end
      reg_check(ADDR_TRIG_COUNT_LO);
      reg_check(ADDR_REC_TRIGGER_LO);
      reg_check(ADDR_TRIG_TIME_LO);
      start_hi = model.start_hi;

      // Second record past 2^32. STATUS shows the arm, so that REC_START_HI
      // is read before REC_START_LO.
      axi_run(write_op(ADDR_CMD, 32'h3), res);
      apply_write(ADDR_CMD, 32'h3, res);
      start_edge = edge_count;
      do begin
        reg_read(ADDR_STATUS, value);
        if (edge_count - start_edge > 400) begin
          bench_error($sformatf("hi_latch: STATUS 0x%0h, no arm within 400 cycles", value));
          break;
        end
      end while (value[2:0] != 3'd2 && value[2:0] != 3'd3);
      reg_check(ADDR_REC_START_HI);
      await_arm();
      if (model.rec_start[39:32] == start_hi) begin
        bench_error($sformatf("stimulus: the second record starts at %0d, with the same upper bits", model.rec_start));
      end

      n_second = word_start() + 16;
      edge_script(0, n_second - 16, '{n_second}, n_second + 16);
      wait_trigger_done(600, triggered);
      if (!triggered || model.current == null || model.current.n != n_second) begin
        bench_error($sformatf("hi_latch: no trigger at N=%0d", n_second));
        flush_quietly();
        return;
      end
      if (model.last_count[39:32] == model.count_hi || model.rec_trigger[39:32] == model.trigger_hi
          || model.last_time[43:32] == model.time_hi) begin
        bench_error($sformatf("stimulus: the upper bits did not move from N=%0d to N=%0d", n_first, n_second));
      end
      reg_check(ADDR_TRIG_COUNT_HI);
      reg_check(ADDR_REC_TRIGGER_HI);
      reg_check(ADDR_TRIG_TIME_HI);

      // LO and HI read again give the second trigger's values
      trigger_registers_check();
      reg_check(ADDR_REC_START_HI);
      $display("BENCH hi_latch: records from s_arm %0d and %0d, triggers at N=0x%010h and N=0x%010h, trig_time 0x%011h",
               first_start, model.s_arm, n_first, n_second, model.last_time);
      reg_write(ADDR_CMD, 32'h2);
      wait_core(8);
    endtask
`endif

    // leftovers at the end of a run
    task automatic finish_run();
        wait_core(INTERP_LIMIT + 4);
      if (flags_seen.size() > 0) begin
        bench_error($sformatf("%0d trig_flag pulses never matched", flags_seen.size()));
      end
      foreach (model.triggers[t]) begin
        if (!model.triggers[t].cancelled && !model.triggers[t].optional && model.triggers[t].flag_edge < edge_count) begin
          bench_error($sformatf("trigger at N=%0d never flagged", model.triggers[t].n));
        end
      end
      if (awaiting_time.size() > 0) begin
        bench_error("trig_time_valid missing at the end of the run");
      end
      if (abort_policy == ABORT_REQUIRED) begin
        bench_error("abort beat missing at the end of the run");
      end
      $display("BENCH checked %0d trig_flag, %0d trig_time, %0d readout words in %0d records, %0d abort beats, %0d AXI accesses",
               flags_checked, times_checked, beats_checked, records_read, abort_beats, axi_accesses);
      $display("FIGURE cycles %0d", edge_count);
      if (bench_errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH %0d errors", bench_errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

  endclass

  bench_tasks bench;

  // ---------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------

  real run_limit_ns;
  int lanes;

  initial begin
    read_settings();
    bench_errors = 0;
    bench_error_prints = 0;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (rng_state == 0) rng_state = 1;
    rst_n = 1;
    axi_aresetn = 1;
    rd_rst_n = 1;
    smp_data = '0;
    smp_valid = '0;
    rd_ready = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    edge_last_word = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      wave_kind[c] = WAVE_CONST;
      wave_level[c] = 8'h80;
      wave_offset[c] = 128.0;
      wave_amplitude[c] = 0.0;
      wave_period[c] = 100.0;
      wave_phase[c] = 0.0;
      wave_noise[c] = 0;
      wave_low[c] = 0;
      wave_high[c] = 255;
      wave_duty[c] = 1;
      wave_square_period[c] = 2;
      gap_rate[c] = 0;
      gap_after_edge[c] = 0;
      pulse_remaining[c] = 0;
      pulse_kind[c] = 0;
      pulse_value[c] = 0;
    end
    for (int p = 0; p < 17; p++) begin
      phase_seen_rising[p] = 0;
      phase_seen_falling[p] = 0;
    end
    pulse_lengths = '{1, 2, 3, 5, 8, 13, 21};
    bench = new();
    bench.register_list = '{ADDR_ID, ADDR_CTRL, ADDR_CMD, ADDR_DECIMATION, ADDR_PRETRIG, ADDR_HOLDOFF, ADDR_DELAY,
                      ADDR_SEQ, ADDR_EVENT_COUNT, ADDR_REC_START_LO, ADDR_REC_START_HI, ADDR_REC_TRIGGER_LO,
                      ADDR_REC_TRIGGER_HI, ADDR_TRIG_COUNT_LO, ADDR_TRIG_COUNT_HI, ADDR_TRIG_TIME_LO,
                      ADDR_TRIG_TIME_HI, ADDR_TRIG_SOURCE, 12'h014, 12'h038, 12'h064, 12'h0FC, 12'hFFC};
    for (int c = 0; c < CHANNELS; c++) begin
      bench.register_list.push_back(bench.channel_addr(c, OFFSET_LEVEL));
      bench.register_list.push_back(bench.channel_addr(c, OFFSET_QUAL));
      bench.register_list.push_back(bench.channel_addr(c, OFFSET_WIDTH_LO));
      bench.register_list.push_back(bench.channel_addr(c, OFFSET_WIDTH_HI));
      bench.register_list.push_back(bench.channel_addr(c, 6'h10));
    end
    model = new();

    // all resets together at the start. They stay high for three cycles of
    // the slowest clock first, so that the reset synchronizers' outputs rise
    // and then fall: flops behind a closed clock gate see their reset only
    // on that falling edge in a two-state simulator.
    #(3.0 * axi_period_ns);
    rst_n = 0;
    axi_aresetn = 0;
    rd_rst_n = 0;
    first_reset_seen = 1;
    #(10.0 * period_ns);
    @(negedge rd_clk);
    #(rd_period_ns / 5.0);
    rd_rst_n = 1;
    @(negedge clk);
    #(period_ns / 8.0);
    axi_aresetn = 1;
    bench.core_reset_end();
    bench.wait_core(8);

    $display("BENCH run %s, seed %0d, clk %0.3f ns, MAC_LANES %0d", test_name, seed, period_ns, MAC_LANES);
    if ($value$plusargs("lanes=%d", lanes) && lanes != MAC_LANES) begin
      bench_error($sformatf("run for %0d lanes on a build with MAC_LANES = %0d", lanes, MAC_LANES));
    end
    case (test_name)
      "workload": bench.test_workload();
      "qualifiers": bench.test_qualifiers();
      "trigger_time": bench.test_trigger_time();
      "records": bench.test_records();
      "back_to_back": bench.test_back_to_back();
      "flush": bench.test_flush();
      "reset_core": bench.test_reset_core();
      "reset_readout": bench.test_reset_readout();
      "reset_axi": bench.test_reset_axi();
      "axi": bench.test_axi();
      "seq_write": bench.test_seq_write();
`ifdef TAE_DEPOSIT
      "run_saturation": bench.test_run_saturation();
      "decimation_max": bench.test_decimation_max();
      "hi_latch": bench.test_hi_latch();
`endif
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    bench.finish_run();
  end

  // watchdog on simulated time
  initial begin
    read_settings();
    case (test_name)
      "records": run_limit_ns = 10.0e6;
      "reset_core", "reset_readout": run_limit_ns = 5.0e6;
      default: run_limit_ns = 2.5e6;
    endcase
    #(run_limit_ns);
    bench_error($sformatf("watchdog: run %s still going after %0.0f us of simulated time", test_name, run_limit_ns / 1000.0));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
