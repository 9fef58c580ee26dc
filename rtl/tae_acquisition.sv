// Decimation and bank writes of one channel, on the word in stage 8.
// Every D-th sample from the record start is kept and packed four to a
// sample-bank word, and for D of 4 or more the peak detector gives one word
// for every two runs of D samples. Both banks are written in a circle from
// address 0. At the trigger each bank works out how many words it has left
// so that it stops 511 - P words after its trigger word.
module tae_acquisition (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // stage 7 word
  input  logic [63:0] word_ahead,

  // record control
  input  logic acq_start,
  input  logic acq_abort,
  input  logic acq_trigger,
  input  logic [2:0] acq_trigger_pos,
  input  logic [15:0] acq_decimation,
  input  logic [8:0] acq_pretrig,
  output logic acq_done,
  output logic [8:0] acq_sample_start,
  output logic [8:0] acq_peak_start,

  // bank write ports
  output logic sample_write_enable,
  output logic [8:0] sample_write_addr,
  output logic [31:0] sample_write_data,
  output logic peak_write_enable,
  output logic [8:0] peak_write_addr,
  output logic [31:0] peak_write_data
);

  // stage 8 word
  // It is registered here rather than taken from the channel's history, so that one word a cycle,
  // not two, travels from the trigger path to this unit.
  logic [63:0] word;

  always_ff @(posedge clk) begin
    word <= word_ahead;
  end

  // record state
  logic active;
  logic triggered;
  logic [9:0] sample_count;
  logic [1:0] sample_target;
  logic [9:0] peak_count;
  logic peak_target;
  logic peak_on;
  logic sample_stopped;
  logic peak_stopped;
  logic finish;
  logic running;

  assign peak_on = acq_decimation >= 16'd3;
  assign sample_stopped = triggered & (sample_count == {{8{sample_target[1]}}, sample_target});
  assign peak_stopped = triggered & (peak_count == {9'h1FF, ~peak_target});
  assign finish = sample_stopped & (peak_stopped | ~peak_on);
  assign running = acq_start | (active & ~finish);

  // kept samples of the stage 8 word
  logic [15:0] skip;
  logic near;
  logic second;
  logic [2:0] second_place;
  logic [1:0] fill;
  logic [2:0] first;
  logic near_now;
  logic second_now;
  logic [2:0] second_place_now;
  logic [1:0] fill_now;
  logic dense;
  logic [3:0] step;
  logic [3:0][4:0] spot;
  logic [3:0] keep;

  assign dense = acq_decimation < 16'd7;
  assign step = {1'b0, acq_decimation[2:0]} + 4'd1;

  // record start keeps sample 0
  assign first = acq_start ? 3'd0 : skip[2:0];
  assign near_now = acq_start | near;
  assign second_now = acq_start ? dense : second;
  assign second_place_now = acq_start ? step[2:0] : second_place;
  assign fill_now = acq_start ? 2'd0 : fill;

  always_comb begin
    spot[0] = {2'b00, first};
    keep[0] = near_now;
    spot[1] = {2'b00, second_place_now};
    keep[1] = second_now;
    for (int index = 2; index < 4; index++) begin
      spot[index] = {2'b00, first} + 5'(index) * {1'b0, step};
      keep[index] = near_now & dense & (spot[index] < 5'd8);
    end
  end

  // next word's kept samples
  logic [2:0] count;
  logic [2:0] beyond;
  logic [15:0] skip_next;
  logic near_next;
  logic [3:0] second_sum;

  // The next word's first two kept samples are registered beside skip, to
  // keep a 13-bit zero test and an adder off the run-start path of the peak
  // detector.
  always_comb begin
    count = 3'd0;
    beyond = 3'd0;
    for (int index = 0; index < 4; index++) begin
      count = count + 3'(keep[index]);
      if (keep[index]) begin
        beyond = 3'(spot[index] + {1'b0, step});
      end
    end
    if (!near_now) begin
      skip_next = skip - 16'd8;
      near_next = skip[15:4] == 12'd0;
    end else if (dense) begin
      skip_next = {13'd0, beyond};
      near_next = 1'b1;
    end else begin
      skip_next = acq_decimation + {13'd0, first} - 16'd7;
      near_next = (acq_decimation[15:4] == 12'd0) & ({1'b0, acq_decimation[3:0]} + {2'b00, first} < 5'd15);
    end
  end

  assign second_sum = {1'b0, skip_next[2:0]} + step;

  // packing, sample j to byte j mod 4
  logic [2:0][7:0] pack;
  logic [2:0][7:0] pack_next;
  logic [3:0][7:0] lane_value;
  logic [3:0] lane_keep;
  logic [31:0] sample_word;
  logic [2:0] total;
  logic sample_complete;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] slot;
      logic [2:0] place;
      slot = 2'(lane) - fill_now;
      place = 3'(spot[slot]);
      lane_value[lane] = word[8*place +: 8];
      lane_keep[lane] = keep[slot];
    end
    for (int lane = 0; lane < 3; lane++) begin
      pack_next[lane] = lane_keep[lane] ? lane_value[lane] : pack[lane];
      sample_word[8*lane +: 8] = (2'(lane) < fill_now) ? pack[lane] : lane_value[lane];
    end
    sample_word[31:24] = lane_value[3];
  end

  assign total = {1'b0, fill_now} + count;
  assign sample_complete = total[2];

  // run starts for the peak detector
  logic cut_low;
  logic [1:0] at_low;
  logic cut_high;
  logic [1:0] at_high;
  logic peak_complete;
  logic [31:0] peak_word;

  assign cut_low = keep[0] & ~spot[0][2];
  assign at_low = spot[0][1:0];
  assign cut_high = keep[1] | (keep[0] & spot[0][2]);
  assign at_high = keep[1] ? spot[1][1:0] : spot[0][1:0];

  tae_peak u_peak (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .word_ahead(word_ahead),
    .word(word),
    .load(running & ~acq_abort),
    .first(acq_start),
    .cut_low(cut_low),
    .at_low(at_low),
    .cut_high(cut_high),
    .at_high(at_high),
    .complete(peak_complete),
    .peak_word(peak_word)
  );

  // Each bank counts down from 511 - P the words it writes after the trigger
  // and stops at a small target. The target allows for the trigger word
  // being the word last written, the one being filled or the next, as set
  // by the kept samples up to the trigger position.
  logic [2:0] trigger_count;
  logic [1:0] sample_lead;
  logic peak_lead;

  always_comb begin
    trigger_count = 3'd0;
    for (int index = 0; index < 4; index++) begin
      trigger_count = trigger_count + 3'(keep[index] & (spot[index] <= {2'b00, acq_trigger_pos}));
    end
  end

  assign sample_lead = 2'(({2'b00, fill_now} + {1'b0, trigger_count} + 4'd3) >> 2);
  assign peak_lead = ~acq_start & 1'((trigger_count + {2'b00, ~fill_now[0]}) >> 1);

  // writes
  logic sample_write_next;
  logic peak_write_next;

  assign sample_write_next = running & sample_complete & ~sample_stopped;
  assign peak_write_next = peak_complete & peak_on & ~peak_stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      triggered <= 1'b0;
      acq_done <= 1'b0;
      sample_write_enable <= 1'b0;
      peak_write_enable <= 1'b0;
    end else begin
      active <= running & ~acq_abort;
      triggered <= ~acq_abort & (acq_trigger | (triggered & ~finish));
      acq_done <= ~acq_abort & ~acq_start & (acq_done | finish);
      sample_write_enable <= sample_write_next & ~acq_abort;
      peak_write_enable <= peak_write_next & ~acq_abort;
    end
  end

  // decimation state
  logic record_clk;

  tae_clock_gate u_record_gate (
    .clk(clk),
    .enable(running),
    .test_mode(test_mode),
    .gated_clk(record_clk)
  );

  // These are set by acq_start or acq_trigger before any use, so they have
  // no reset.
  always_ff @(posedge record_clk) begin
    skip <= skip_next;
    near <= near_next;
    second <= near_next & dense & ~second_sum[3];
    second_place <= second_sum[2:0];
    fill <= total[1:0];
    pack <= pack_next;
    if (acq_trigger) begin
      sample_target <= {1'b0, sample_complete} - sample_lead;
      peak_target <= peak_lead;
    end
  end

  // words left after the trigger
  logic sample_count_clk;
  logic peak_count_clk;

  tae_clock_gate u_sample_count_gate (
    .clk(clk),
    .enable(acq_trigger | sample_write_next),
    .test_mode(test_mode),
    .gated_clk(sample_count_clk)
  );

  tae_clock_gate u_peak_count_gate (
    .clk(clk),
    .enable(acq_trigger | peak_write_next),
    .test_mode(test_mode),
    .gated_clk(peak_count_clk)
  );

  always_ff @(posedge sample_count_clk) begin
    if (acq_trigger) begin
      sample_count <= {1'b0, ~acq_pretrig};
    end else begin
      sample_count <= sample_count - 10'd1;
    end
  end

  always_ff @(posedge peak_count_clk) begin
    if (acq_trigger) begin
      peak_count <= {1'b0, ~acq_pretrig};
    end else begin
      peak_count <= peak_count - 10'd1;
    end
  end

  // write data
  logic sample_data_clk;
  logic peak_data_clk;

  tae_clock_gate u_sample_data_gate (
    .clk(clk),
    .enable(sample_write_next),
    .test_mode(test_mode),
    .gated_clk(sample_data_clk)
  );

  tae_clock_gate u_peak_data_gate (
    .clk(clk),
    .enable(peak_write_next),
    .test_mode(test_mode),
    .gated_clk(peak_data_clk)
  );

  always_ff @(posedge sample_data_clk) begin
    sample_write_data <= sample_word;
  end

  always_ff @(posedge peak_data_clk) begin
    peak_write_data <= peak_word;
  end

  // write addresses
  // After the last write each address points at the record's oldest word.
  logic address_clk;

  tae_clock_gate u_address_gate (
    .clk(clk),
    .enable(acq_start | sample_write_enable | peak_write_enable),
    .test_mode(test_mode),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_write_addr <= 9'd0;
      peak_write_addr <= 9'd0;
    end else if (acq_start) begin
      sample_write_addr <= 9'd0;
      peak_write_addr <= 9'd0;
    end else begin
      sample_write_addr <= sample_write_addr + {8'd0, sample_write_enable};
      peak_write_addr <= peak_write_addr + {8'd0, peak_write_enable};
    end
  end

  assign acq_sample_start = sample_write_addr;
  assign acq_peak_start = peak_write_addr;

endmodule
