// Trigger time interpolator
//
// We keep the eight tap samples (N-4 to N+3) and the crossing level from the
// window capture and start one cycle after interp_start. Lane l works out
// phases l+1, l+1+L, ... one tap a cycle from slot 0 of the window, which
// rotates by one sample every cycle, so all 128 products take 128/L cycles. In
// the cycle after a group's last tap its L sums are compared with 128 x level
// and the first hit is kept. trig_time is loaded in the cycle after the last
// group's compare.
module tae_interpolator
  import tae_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic win_capture,
  input  logic [63:0] win_data,
  input  logic [7:0] interp_level,
  input  logic interp_rising,
  input  logic [39:0] interp_count,
  input  logic interp_start,
  input  logic interp_cancel,
  output logic interp_busy,
  output logic trig_time_valid,
  output logic [43:0] trig_time
);

  localparam int STEPS = 128 / MAC_LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int LANE_BITS = $clog2(MAC_LANES);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(STEPS - 1);

  // window and start one cycle behind the sequencer
  // The channels register their window parts at win_capture, so the window loads one edge later
  // and the schedule starts one cycle later.
  logic capture_late;
  logic start_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_late <= 1'b0;
      start_late <= 1'b0;
    end else begin
      capture_late <= win_capture;
      start_late <= interp_start;
    end
  end

  // step control
  logic running;
  logic computing;
  logic [STEP_BITS-1:0] step;
  logic [STEP_BITS-1:0] step_next;
  logic compare_now;
  logic finish;

  assign computing = start_late || running;
  assign step_next = computing ? step + 1'b1 : step;
  assign finish = compare_now && !running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      compare_now <= 1'b0;
    end else begin
      running <= computing && step != LAST_STEP;
      step <= step_next;
      compare_now <= computing && step[2:0] == 3'd7;
    end
  end

  // window and level
  logic window_enable;
  logic window_clk;
  logic [7:0][7:0] window;
  logic [7:0] level;

  assign window_enable = capture_late || computing;

  tae_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_enable),
    .test_mode(test_mode),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (capture_late) begin
      window <= win_data;
      level <= interp_level;
    end else begin
      window <= {window[0], window[7:1]};
    end
  end

  // N - 1 in two halves
  // The 40-bit borrow chain took 12.8 ns at ss after placement, more than the cycle, so the result
  // register reads N - 1 from here. interp_count is steady while we compute, and the window clock
  // runs for at least eight cycles before trig_time loads.
  logic [19:0] low_before;
  logic low_borrow;
  logic [19:0] high_count;
  logic [39:0] count_before;

  always_ff @(posedge window_clk) begin
    low_before <= interp_count[19:0] - 20'd1;
    low_borrow <= interp_count[19:0] == 20'd0;
    high_count <= interp_count[39:20];
    count_before <= {high_count - 20'(low_borrow), low_before};
  end

  // lanes
  logic signed [16:0] threshold;
  logic [MAC_LANES-1:0] lane_hit;

  assign threshold = $signed({2'b00, level, 7'd0});

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
    logic signed [16:0] sum;

    tae_mac_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .test_mode(test_mode),
      .enable(window_enable),
      .fetch_step(step_next),
      .sample(window[0]),
      .sum(sum)
    );

    assign lane_hit[lane] = interp_rising ? sum >= threshold : sum <= threshold;
  end

  // phase search
  logic [STEP_BITS-1:0] previous_step;
  logic [3:0] group_base;
  logic [LANE_BITS-1:0] first_lane;
  logic [3:0] phase;
  logic [3:0] phase_next;

  // a compare cycle sees the step counter already in the next group
  assign previous_step = step - 1'b1;
  assign group_base = 4'((previous_step >> 3) * MAC_LANES);

  always_comb begin
    first_lane = '0;
    for (int lane = MAC_LANES - 1; lane >= 0; lane--) begin
      if (lane_hit[lane]) begin
        first_lane = LANE_BITS'(lane);
      end
    end
  end

  // phase holds p - 1 of the first hit, and 15 (phase 16) until one is found
  always_comb begin
    phase_next = phase;
    if (compare_now && phase == 4'd15 && lane_hit != '0) begin
      phase_next = group_base | 4'(first_lane);
    end
  end

  always_ff @(posedge clk) begin
    if (start_late) begin
      phase <= 4'd15;
    end else begin
      phase <= phase_next;
    end
  end

  // result, one cycle after the last compare
  logic result_now;
  logic result_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_now <= 1'b0;
    end else begin
      result_now <= finish;
    end
  end

  tae_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_now),
    .test_mode(test_mode),
    .gated_clk(result_clk)
  );

  // interp_count holds N until the next decision, which cannot come while we are busy
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_time <= '0;
    end else if (phase == 4'd15) begin
      trig_time <= {interp_count, 4'd0};
    end else begin
      trig_time <= {count_before, phase + 4'd1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_time_valid <= 1'b0;
      interp_busy <= 1'b0;
    end else begin
      trig_time_valid <= result_now;
      if (win_capture) begin
        interp_busy <= 1'b1;
      end else if (result_now || interp_cancel) begin
        interp_busy <= 1'b0;
      end
    end
  end

endmodule
