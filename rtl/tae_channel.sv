// One input channel of the trigger and acquisition engine.
// The word from the west pins enters the input register and then moves down
// a history of eight stages. The qualifier works on it from stage 1 and hands
// its events to the sequencer in stage 5, the interpolator window is cut from
// stages 6 to 8, and the acquisition records the word in stage 8.
module tae_channel
  import tae_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // sample bus
  input  logic [63:0] smp_data,
  input  logic smp_valid,

  // register bus
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // to the sequencer
  output logic [7:0] qual_event,
  output logic [7:0] qual_level,
  output logic [7:0] qual_rising,
  output logic [7:0] level_hi,
  output logic [7:0] level_lo,

  // window chain
  input  logic win_load,
  input  logic win_select,
  input  logic [2:0] win_pos,
  input  logic [63:0] win_chain_in,
  output logic [63:0] win_data,

  // acquisition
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

  // register slice
  localparam logic [11:0] SLICE_BASE = CHANNEL_BASE + CHANNEL_STRIDE * 12'(CHANNEL);

  logic [1:0] qual_type;
  logic qual_negative;
  logic [23:0] width_lo;
  logic [23:0] width_hi;

  logic slice_hit;
  logic level_write;
  logic qual_write;
  logic width_lo_write;
  logic width_hi_write;

  assign slice_hit = reg_addr[11:6] == SLICE_BASE[11:6];
  assign level_write = reg_req & reg_write & slice_hit & (reg_addr[5:2] == OFFSET_LEVEL[5:2]);
  assign qual_write = reg_req & reg_write & slice_hit & (reg_addr[5:2] == OFFSET_QUAL[5:2]);
  assign width_lo_write = reg_req & reg_write & slice_hit & (reg_addr[5:2] == OFFSET_WIDTH_LO[5:2]);
  assign width_hi_write = reg_req & reg_write & slice_hit & (reg_addr[5:2] == OFFSET_WIDTH_HI[5:2]);

  logic level_clk;
  logic width_lo_clk;
  logic width_hi_clk;

  tae_clock_gate u_level_gate (
    .clk(clk),
    .enable(level_write),
    .test_mode(test_mode),
    .gated_clk(level_clk)
  );

  tae_clock_gate u_width_lo_gate (
    .clk(clk),
    .enable(width_lo_write),
    .test_mode(test_mode),
    .gated_clk(width_lo_clk)
  );

  tae_clock_gate u_width_hi_gate (
    .clk(clk),
    .enable(width_hi_write),
    .test_mode(test_mode),
    .gated_clk(width_hi_clk)
  );

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_lo <= 8'h70;
      level_hi <= 8'h90;
    end else begin
      level_lo <= reg_wdata[7:0];
      level_hi <= reg_wdata[15:8];
    end
  end

  always_ff @(posedge width_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_lo <= 24'h00_0000;
    end else begin
      width_lo <= reg_wdata[23:0];
    end
  end

  always_ff @(posedge width_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_hi <= 24'hFF_FFFF;
    end else begin
      width_hi <= reg_wdata[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qual_type <= 2'd0;
      qual_negative <= 1'b0;
    end else if (qual_write) begin
      qual_type <= reg_wdata[1:0];
      qual_negative <= reg_wdata[4];
    end
  end

  always_comb begin
    reg_rdata = 32'd0;
    if (slice_hit) begin
      case (reg_addr[5:2])
        OFFSET_LEVEL[5:2]: reg_rdata = {16'd0, level_hi, level_lo};
        OFFSET_QUAL[5:2]: reg_rdata = {27'd0, qual_negative, 2'd0, qual_type};
        OFFSET_WIDTH_LO[5:2]: reg_rdata = {8'd0, width_lo};
        OFFSET_WIDTH_HI[5:2]: reg_rdata = {8'd0, width_hi};
        default: reg_rdata = 32'd0;
      endcase
    end
  end

  // input register and history
  logic [8:1][63:0] history;
  logic word_valid;

  always_ff @(posedge clk) begin
    history[1] <= smp_data;
    for (int stage = 2; stage <= 8; stage++) begin
      history[stage] <= history[stage-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= smp_valid;
    end
  end

  // qualifier, stages 2 to 5
  tae_qualifier u_qualifier (
    .clk(clk),
    .rst_n(rst_n),
    .word(history[1]),
    .word_valid(word_valid),
    .level_hi(level_hi),
    .level_lo(level_lo),
    .qual_type(qual_type),
    .qual_negative(qual_negative),
    .width_lo(width_lo),
    .width_hi(width_hi),
    .qual_event(qual_event),
    .qual_level(qual_level),
    .qual_rising(qual_rising)
  );

  // window from stages 6 to 8
  // Stages 6 to 8 hold the 16 samples N-8 to N+7 around the crossing, and the bus takes the eight
  // that meet a nonzero tap, N-4 to N+3.
  // Each channel registers its part before the chain, since the select fanout and the chain
  // through all four channels took 12.3 ns at ss on the routed block. Every channel loads at
  // each capture, the unselected ones with zero, so the chain carries only the selected window.
  logic [191:0] span;
  logic window_clk;
  logic [63:0] window_part;

  assign span = {history[6], history[7], history[8]};

  tae_clock_gate u_window_gate (
    .clk(clk),
    .enable(win_load),
    .test_mode(test_mode),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_part <= win_select ? span[8*win_pos+32 +: 64] : 64'd0;
  end

  assign win_data = win_chain_in | window_part;

  // acquisition on stage 8
  tae_acquisition u_acquisition (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .word_ahead(history[7]),
    .acq_start(acq_start),
    .acq_abort(acq_abort),
    .acq_trigger(acq_trigger),
    .acq_trigger_pos(acq_trigger_pos),
    .acq_decimation(acq_decimation),
    .acq_pretrig(acq_pretrig),
    .acq_done(acq_done),
    .acq_sample_start(acq_sample_start),
    .acq_peak_start(acq_peak_start),
    .sample_write_enable(sample_write_enable),
    .sample_write_addr(sample_write_addr),
    .sample_write_data(sample_write_data),
    .peak_write_enable(peak_write_enable),
    .peak_write_addr(peak_write_addr),
    .peak_write_data(peak_write_data)
  );

endmodule
