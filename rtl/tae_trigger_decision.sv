// Trigger decision on the word in the transport register
//
// We form the trigger events of the selected mode at each of the eight
// positions, keep those at or past the pre-trigger bound (open_low covers
// positions 0 to 3, open_high positions 4 to 7), and count them in sample
// order. The event whose running count equals the events still needed is the
// trigger, and we also give its channel and crossing direction.
module tae_trigger_decision
  import tae_pkg::*;
(
  input  logic [CHANNELS-1:0][7:0] event_bits,
  input  logic [CHANNELS-1:0][7:0] level_bits,
  input  logic [CHANNELS-1:0][7:0] rising_bits,
  input  logic [CHANNELS-1:0] previous_level,
  input  logic [1:0] mode,
  input  logic [1:0] source_a,
  input  logic [1:0] source_b,
  input  logic [CHANNELS-1:0][1:0] condition,
  input  logic open_low,
  input  logic open_high,
  input  logic [CHANNELS-1:0] seen,
  input  logic [15:0] remaining,
  output logic trigger,
  output logic [2:0] position,
  output logic [1:0] channel,
  output logic rising,
  output logic [3:0] event_total,
  output logic [CHANNELS-1:0] found
);

  localparam logic [1:0] MODE_EVENT = 2'd0;
  localparam logic [1:0] MODE_PATTERN = 2'd1;
  localparam logic [1:0] MODE_A_THEN_B = 2'd2;
  localparam logic [1:0] CONDITION_HIGH = 2'd1;
  localparam logic [1:0] CONDITION_LOW = 2'd2;

  logic [7:0] open_mask;

  assign open_mask = {{4{open_high}}, {4{open_low}}};

  // events of the two sources
  logic [7:0] a_events;
  logic [7:0] b_events;
  logic [7:0] a_rising;
  logic [7:0] b_rising;

  assign a_events = event_bits[source_a] & open_mask;
  assign b_events = event_bits[source_b] & open_mask;
  assign a_rising = rising_bits[source_a];
  assign b_rising = rising_bits[source_b];

  // B events after the first A event
  logic [7:0] after_a;
  logic [7:0] then_events;

  assign after_a[0] = seen[source_a];

  for (genvar index = 1; index < 8; index++) begin : g_after_a
    assign after_a[index] = after_a[index-1] || a_events[index-1];
  end

  assign then_events = b_events & after_a;

  for (genvar source = 0; source < CHANNELS; source++) begin : g_found
    assign found[source] = (event_bits[source] & open_mask) != '0;
  end

  // pattern
  logic [CHANNELS-1:0][7:0] match_now;
  logic [CHANNELS-1:0][7:0] match_before;
  logic [CHANNELS-1:0][7:0] changed;
  logic [7:0][CHANNELS-1:0] changed_at;
  logic [7:0][CHANNELS-1:0] level_at;
  logic [7:0] pattern_now;
  logic [7:0] pattern_before;
  logic [7:0] pattern_events;
  logic [7:0][1:0] pattern_channel;
  logic [7:0] pattern_rising;

  for (genvar source = 0; source < CHANNELS; source++) begin : g_source
    logic [7:0] level_now;
    logic [7:0] level_before;
    logic high;
    logic low;

    assign level_now = level_bits[source];
    assign level_before = {level_now[6:0], previous_level[source]};
    assign high = condition[source] == CONDITION_HIGH;
    assign low = condition[source] == CONDITION_LOW;
    assign match_now[source] = high ? level_now : low ? ~level_now : 8'hFF;
    assign match_before[source] = high ? level_before : low ? ~level_before : 8'hFF;
    assign changed[source] = high || low ? level_now ^ level_before : 8'h00;

    for (genvar index = 0; index < 8; index++) begin : g_index
      assign changed_at[index][source] = changed[source][index];
      assign level_at[index][source] = level_now[index];
    end
  end

  always_comb begin
    pattern_now = 8'hFF;
    pattern_before = 8'hFF;
    for (int source = 0; source < CHANNELS; source++) begin
      pattern_now = pattern_now & match_now[source];
      pattern_before = pattern_before & match_before[source];
    end
  end

  // the lowest constrained channel that changed completes the pattern
  for (genvar index = 0; index < 8; index++) begin : g_completing
    logic [CHANNELS-1:0] changed_here;
    logic [CHANNELS-1:0] level_here;

    assign changed_here = changed_at[index];
    assign level_here = level_at[index];

    always_comb begin
      pattern_channel[index] = 2'd0;
      for (int source = CHANNELS - 1; source >= 0; source--) begin
        if (changed_here[source]) begin
          pattern_channel[index] = 2'(source);
        end
      end
    end

    assign pattern_rising[index] = level_here[pattern_channel[index]];
  end

  assign pattern_events = pattern_now & ~pattern_before & open_mask;

  // events of the selected mode
  logic [7:0] candidates;

  always_comb begin
    case (mode)
      MODE_EVENT: candidates = a_events;
      MODE_PATTERN: candidates = pattern_events;
      MODE_A_THEN_B: candidates = then_events;
      default: candidates = 8'd0;
    endcase
  end

  // The trigger and the event total come from a thermometer code of the
  // candidates: at_least[k] is set when k or more are set. A sorting network
  // of AND and OR gates (Batcher's odd-even merge, depth 6) gives it, so
  // that neither waits for the running count in sample order (setup paths
  // into open_low and remaining in run 52). The running count still gives
  // the position, channel and direction of the hit.

  // comparators, the first in the low bits, from layer 1 (0-1, 2-3, 4-5, 6-7) to layer 6 (1-2, 3-4, 5-6)
  localparam int COMPARATORS = 19;
  localparam logic [3*COMPARATORS-1:0] SORT_LOW = {3'd5, 3'd3, 3'd1, 3'd3, 3'd2, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd1, 3'd5, 3'd4, 3'd1, 3'd0, 3'd6, 3'd4, 3'd2, 3'd0};
  localparam logic [3*COMPARATORS-1:0] SORT_HIGH = {3'd6, 3'd4, 3'd2, 3'd5, 3'd4, 3'd7, 3'd6, 3'd5, 3'd4, 3'd6, 3'd2, 3'd7, 3'd6, 3'd3, 3'd2, 3'd7, 3'd5, 3'd3, 3'd1};

  logic [7:0] sorted;
  logic [8:1] at_least;
  logic [15:0] trigger_at;

  // each comparator leaves the AND at its lower and the OR at its upper index
  always_comb begin
    logic low_bit;
    sorted = candidates;
    for (int comparator = 0; comparator < COMPARATORS; comparator++) begin
      low_bit = sorted[SORT_LOW[3*comparator +: 3]] & sorted[SORT_HIGH[3*comparator +: 3]];
      sorted[SORT_HIGH[3*comparator +: 3]] = sorted[SORT_LOW[3*comparator +: 3]] | sorted[SORT_HIGH[3*comparator +: 3]];
      sorted[SORT_LOW[3*comparator +: 3]] = low_bit;
    end
  end

  for (genvar count = 1; count <= 8; count++) begin : g_at_least
    assign at_least[count] = sorted[8-count];
  end

  for (genvar count = 0; count < 16; count++) begin : g_trigger_at
    if (count >= 1 && count <= 8) begin : g_possible
      assign trigger_at[count] = remaining[3:0] == 4'(count) && at_least[count];
    end else begin : g_impossible
      assign trigger_at[count] = 1'b0;
    end
  end

  assign trigger = remaining[15:4] == '0 && trigger_at != '0;
  assign event_total = {at_least[8], at_least[4] && !at_least[8],
      (at_least[2] && !at_least[4]) || (at_least[6] && !at_least[8]),
      (at_least[1] && !at_least[2]) || (at_least[3] && !at_least[4]) ||
      (at_least[5] && !at_least[6]) || (at_least[7] && !at_least[8])};

  // count in sample order
  logic [7:0][3:0] running_count;
  logic [7:0] hit;

  assign running_count[0] = {3'd0, candidates[0]};

  for (genvar index = 1; index < 8; index++) begin : g_running_count
    assign running_count[index] = running_count[index-1] + {3'd0, candidates[index]};
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      hit[index] = candidates[index] && remaining[15:4] == '0 && running_count[index] == remaining[3:0];
    end
  end

  // the hit is one-hot, so its fields are ORed together
  always_comb begin
    position = 3'd0;
    rising = 1'b0;
    for (int index = 0; index < 8; index++) begin
      if (hit[index]) begin
        position = position | 3'(index);
      end
      case (mode)
        MODE_EVENT: rising = rising || (hit[index] && a_rising[index]);
        MODE_A_THEN_B: rising = rising || (hit[index] && b_rising[index]);
        default: rising = rising || (hit[index] && pattern_rising[index]);
      endcase
    end
  end

  always_comb begin
    case (mode)
      MODE_EVENT: channel = source_a;
      MODE_A_THEN_B: channel = source_b;
      default: begin
        channel = 2'd0;
        for (int index = 0; index < 8; index++) begin
          if (hit[index]) begin
            channel = channel | pattern_channel[index];
          end
        end
      end
    endcase
  end

endmodule
