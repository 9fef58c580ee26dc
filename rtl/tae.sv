// Trigger and acquisition engine, top level
module tae
  import tae_pkg::*;
(
  // core clock and sample bus, west
  input  logic clk,
  input  logic rst_n,
  input  logic [255:0] smp_data,
  input  logic [3:0] smp_valid,

  // trigger, east
  output logic trig_flag,
  output logic [39:0] trig_count,
  output logic trig_time_valid,
  output logic [43:0] trig_time,

  // readout, north
  input  logic rd_clk,
  input  logic rd_rst_n,
  output logic [31:0] rd_data,
  output logic rd_valid,
  output logic rd_last,
  output logic rd_abort,
  input  logic rd_ready,

  // control, south
  input  logic axi_aclk,
  input  logic axi_aresetn,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // test, south
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic axi_rst_n;
  logic rd_rst_sync_n;

  tae_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  tae_reset_sync u_axi_reset (
    .clk(axi_aclk),
    .rst_n(axi_aresetn),
    .test_mode(test_mode),
    .rst_sync_n(axi_rst_n)
  );

  tae_reset_sync u_rd_reset (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rd_rst_sync_n)
  );

  // reset state seen from the other domains
  logic rd_active_core;
  logic core_active_axi;
  logic axi_active_core;

  tae_sync u_rd_active_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(rd_rst_sync_n),
    .q(rd_active_core)
  );

  tae_sync u_core_active_axi (
    .clk(axi_aclk),
    .rst_n(axi_rst_n),
    .d(core_rst_n),
    .q(core_active_axi)
  );

  tae_sync u_axi_active_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(axi_rst_n),
    .q(axi_active_core)
  );

  // register bus
  logic bus_req_valid;
  logic bus_req_write;
  logic [11:2] bus_req_addr;
  logic [31:0] bus_req_wdata;
  logic axi_phase;
  logic [31:0] bus_resp_rdata;

  logic reg_req;
  logic reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [31:0] sequencer_rdata;
  logic [CHANNELS-1:0][31:0] channel_rdata;

  tae_axi_slave u_axi_slave (
    .clk(axi_aclk),
    .rst_n(axi_rst_n),
    .test_mode(test_mode),
    .core_active(core_active_axi),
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
    .axi_phase(axi_phase),
    .bus_req_valid(bus_req_valid),
    .bus_req_write(bus_req_write),
    .bus_req_addr(bus_req_addr),
    .bus_req_wdata(bus_req_wdata),
    .bus_resp_rdata(bus_resp_rdata)
  );

  tae_regbus u_regbus (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .axi_active(axi_active_core),
    .axi_phase(axi_phase),
    .bus_req_valid(bus_req_valid),
    .bus_req_write(bus_req_write),
    .bus_req_addr(bus_req_addr),
    .bus_req_wdata(bus_req_wdata),
    .bus_resp_rdata(bus_resp_rdata),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  always_comb begin
    reg_rdata = sequencer_rdata;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_rdata = reg_rdata | channel_rdata[channel];
    end
  end

  // channels
  logic [CHANNELS-1:0][7:0] qual_event;
  logic [CHANNELS-1:0][7:0] qual_level;
  logic [CHANNELS-1:0][7:0] qual_rising;
  logic [CHANNELS-1:0][7:0] level_hi;
  logic [CHANNELS-1:0][7:0] level_lo;
  logic win_capture;
  logic [CHANNELS-1:0] win_select;
  logic [2:0] win_pos;
  logic [CHANNELS-1:0][63:0] channel_window;
  logic [63:0] win_data;

  logic acq_start;
  logic acq_abort;
  logic acq_trigger;
  logic [2:0] acq_trigger_pos;
  logic [15:0] acq_decimation;
  logic [8:0] acq_pretrig;
  logic [CHANNELS-1:0] acq_done;
  logic [CHANNELS-1:0][8:0] acq_sample_start;
  logic [CHANNELS-1:0][8:0] acq_peak_start;

  logic [CHANNELS-1:0] sample_write_enable;
  logic [CHANNELS-1:0][8:0] sample_write_addr;
  logic [CHANNELS-1:0][31:0] sample_write_data;
  logic [CHANNELS-1:0] peak_write_enable;
  logic [CHANNELS-1:0][8:0] peak_write_addr;
  logic [CHANNELS-1:0][31:0] peak_write_data;

  tae_channel #(
    .CHANNEL(0)
  ) u_channel0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .smp_data(smp_data[63:0]),
    .smp_valid(smp_valid[0]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(channel_rdata[0]),
    .qual_event(qual_event[0]),
    .qual_level(qual_level[0]),
    .qual_rising(qual_rising[0]),
    .level_hi(level_hi[0]),
    .level_lo(level_lo[0]),
    .win_load(win_capture),
    .win_select(win_select[0]),
    .win_pos(win_pos),
    .win_chain_in(channel_window[2]),
    .win_data(channel_window[0]),
    .acq_start(acq_start),
    .acq_abort(acq_abort),
    .acq_trigger(acq_trigger),
    .acq_trigger_pos(acq_trigger_pos),
    .acq_decimation(acq_decimation),
    .acq_pretrig(acq_pretrig),
    .acq_done(acq_done[0]),
    .acq_sample_start(acq_sample_start[0]),
    .acq_peak_start(acq_peak_start[0]),
    .sample_write_enable(sample_write_enable[0]),
    .sample_write_addr(sample_write_addr[0]),
    .sample_write_data(sample_write_data[0]),
    .peak_write_enable(peak_write_enable[0]),
    .peak_write_addr(peak_write_addr[0]),
    .peak_write_data(peak_write_data[0])
  );

  tae_channel #(
    .CHANNEL(1)
  ) u_channel1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .smp_data(smp_data[127:64]),
    .smp_valid(smp_valid[1]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(channel_rdata[1]),
    .qual_event(qual_event[1]),
    .qual_level(qual_level[1]),
    .qual_rising(qual_rising[1]),
    .level_hi(level_hi[1]),
    .level_lo(level_lo[1]),
    .win_load(win_capture),
    .win_select(win_select[1]),
    .win_pos(win_pos),
    .win_chain_in(64'd0),
    .win_data(channel_window[1]),
    .acq_start(acq_start),
    .acq_abort(acq_abort),
    .acq_trigger(acq_trigger),
    .acq_trigger_pos(acq_trigger_pos),
    .acq_decimation(acq_decimation),
    .acq_pretrig(acq_pretrig),
    .acq_done(acq_done[1]),
    .acq_sample_start(acq_sample_start[1]),
    .acq_peak_start(acq_peak_start[1]),
    .sample_write_enable(sample_write_enable[1]),
    .sample_write_addr(sample_write_addr[1]),
    .sample_write_data(sample_write_data[1]),
    .peak_write_enable(peak_write_enable[1]),
    .peak_write_addr(peak_write_addr[1]),
    .peak_write_data(peak_write_data[1])
  );

  tae_channel #(
    .CHANNEL(2)
  ) u_channel2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .smp_data(smp_data[191:128]),
    .smp_valid(smp_valid[2]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(channel_rdata[2]),
    .qual_event(qual_event[2]),
    .qual_level(qual_level[2]),
    .qual_rising(qual_rising[2]),
    .level_hi(level_hi[2]),
    .level_lo(level_lo[2]),
    .win_load(win_capture),
    .win_select(win_select[2]),
    .win_pos(win_pos),
    .win_chain_in(channel_window[1]),
    .win_data(channel_window[2]),
    .acq_start(acq_start),
    .acq_abort(acq_abort),
    .acq_trigger(acq_trigger),
    .acq_trigger_pos(acq_trigger_pos),
    .acq_decimation(acq_decimation),
    .acq_pretrig(acq_pretrig),
    .acq_done(acq_done[2]),
    .acq_sample_start(acq_sample_start[2]),
    .acq_peak_start(acq_peak_start[2]),
    .sample_write_enable(sample_write_enable[2]),
    .sample_write_addr(sample_write_addr[2]),
    .sample_write_data(sample_write_data[2]),
    .peak_write_enable(peak_write_enable[2]),
    .peak_write_addr(peak_write_addr[2]),
    .peak_write_data(peak_write_data[2])
  );

  tae_channel #(
    .CHANNEL(3)
  ) u_channel3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .smp_data(smp_data[255:192]),
    .smp_valid(smp_valid[3]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(channel_rdata[3]),
    .qual_event(qual_event[3]),
    .qual_level(qual_level[3]),
    .qual_rising(qual_rising[3]),
    .level_hi(level_hi[3]),
    .level_lo(level_lo[3]),
    .win_load(win_capture),
    .win_select(win_select[3]),
    .win_pos(win_pos),
    .win_chain_in(channel_window[0]),
    .win_data(channel_window[3]),
    .acq_start(acq_start),
    .acq_abort(acq_abort),
    .acq_trigger(acq_trigger),
    .acq_trigger_pos(acq_trigger_pos),
    .acq_decimation(acq_decimation),
    .acq_pretrig(acq_pretrig),
    .acq_done(acq_done[3]),
    .acq_sample_start(acq_sample_start[3]),
    .acq_peak_start(acq_peak_start[3]),
    .sample_write_enable(sample_write_enable[3]),
    .sample_write_addr(sample_write_addr[3]),
    .sample_write_data(sample_write_data[3]),
    .peak_write_enable(peak_write_enable[3]),
    .peak_write_addr(peak_write_addr[3]),
    .peak_write_data(peak_write_data[3])
  );

  // window chain
  // Only the selected channel drives its window. Each channel ORs its window into the chain from the
  // channel below it in the floorplan (channels 1, 2, 0 and 3 from the south), so one 64-bit bus runs
  // up the trigger strip to the interpolator instead of four.
  assign win_data = channel_window[3];

  // sequencer and interpolator
  logic [7:0] interp_level;
  logic interp_rising;
  logic [39:0] interp_count;
  logic interp_start;
  logic interp_cancel;
  logic interp_busy;

  logic bank_ready;
  logic bank_flush;
  logic bank_done;
  logic bank_done_core;
  logic rec_peak_valid;
  logic [8:0] rec_sample_start;
  logic [8:0] rec_peak_start;

  tae_sync u_bank_done_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(bank_done),
    .q(bank_done_core)
  );

  tae_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(sequencer_rdata),
    .qual_event(qual_event),
    .qual_level(qual_level),
    .qual_rising(qual_rising),
    .level_hi(level_hi),
    .level_lo(level_lo),
    .win_select(win_select),
    .win_pos(win_pos),
    .win_capture(win_capture),
    .interp_level(interp_level),
    .interp_rising(interp_rising),
    .interp_count(interp_count),
    .interp_start(interp_start),
    .interp_cancel(interp_cancel),
    .interp_busy(interp_busy),
    .trig_time_valid(trig_time_valid),
    .trig_time(trig_time),
    .trig_flag(trig_flag),
    .trig_count(trig_count),
    .acq_start(acq_start),
    .acq_abort(acq_abort),
    .acq_trigger(acq_trigger),
    .acq_trigger_pos(acq_trigger_pos),
    .acq_decimation(acq_decimation),
    .acq_pretrig(acq_pretrig),
    .acq_done(acq_done),
    .acq_sample_start(acq_sample_start[0]),
    .acq_peak_start(acq_peak_start[0]),
    .bank_ready(bank_ready),
    .bank_flush(bank_flush),
    .bank_done(bank_done_core),
    .rd_active(rd_active_core),
    .rec_peak_valid(rec_peak_valid),
    .rec_sample_start(rec_sample_start),
    .rec_peak_start(rec_peak_start)
  );

  tae_interpolator u_interpolator (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .win_capture(win_capture),
    .win_data(win_data),
    .interp_level(interp_level),
    .interp_rising(interp_rising),
    .interp_count(interp_count),
    .interp_start(interp_start),
    .interp_cancel(interp_cancel),
    .interp_busy(interp_busy),
    .trig_time_valid(trig_time_valid),
    .trig_time(trig_time)
  );

  // readout
  logic bank_ready_rd;
  logic bank_flush_rd;
  logic [7:0] bank_read_enable;
  logic [8:0] bank_read_addr;
  logic [7:0] bank_read_capture;
  logic [7:0] bank_read_select;
  logic [7:0][31:0] read_chain;
  logic [31:0] bank_read_word;

  tae_sync #(
    .WIDTH(2)
  ) u_bank_request_rd (
    .clk(rd_clk),
    .rst_n(rd_rst_sync_n),
    .d({bank_flush, bank_ready}),
    .q({bank_flush_rd, bank_ready_rd})
  );

  tae_readout u_readout (
    .clk(rd_clk),
    .rst_n(rd_rst_sync_n),
    .test_mode(test_mode),
    .bank_ready(bank_ready_rd),
    .bank_flush(bank_flush_rd),
    .rec_peak_valid(rec_peak_valid),
    .rec_sample_start(rec_sample_start),
    .rec_peak_start(rec_peak_start),
    .bank_done(bank_done),
    .bank_read_enable(bank_read_enable),
    .bank_read_addr(bank_read_addr),
    .bank_read_capture(bank_read_capture),
    .bank_read_select(bank_read_select),
    .bank_read_word(bank_read_word),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_last(rd_last),
    .rd_abort(rd_abort),
    .rd_ready(rd_ready)
  );

  // banks: index 2c holds channel c's samples, 2c+1 its peaks
  // Read words pass through three OR chains, one for each side that read registers stand on: banks 0
  // and 1 east of the rotated column, bank 2 west of it, and banks 3 to 7 up the flat column.
  assign bank_read_word = read_chain[1] | read_chain[2] | read_chain[7];

  tae_sram u_bank0_sample (
    .write_clk(clk),
    .write_enable(sample_write_enable[0]),
    .write_addr(sample_write_addr[0]),
    .write_data(sample_write_data[0]),
    .read_clk(rd_clk),
    .read_enable(bank_read_enable[0]),
    .read_addr(bank_read_addr),
    .read_capture(bank_read_capture[0]),
    .test_mode(test_mode),
    .read_select(bank_read_select[0]),
    .read_chain_in(32'd0),
    .read_chain_out(read_chain[0])
  );

  tae_sram u_bank0_peak (
    .write_clk(clk),
    .write_enable(peak_write_enable[0]),
    .write_addr(peak_write_addr[0]),
    .write_data(peak_write_data[0]),
    .read_clk(rd_clk),
    .read_enable(bank_read_enable[1]),
    .read_addr(bank_read_addr),
    .read_capture(bank_read_capture[1]),
    .test_mode(test_mode),
    .read_select(bank_read_select[1]),
    .read_chain_in(read_chain[0]),
    .read_chain_out(read_chain[1])
  );

  tae_sram u_bank1_sample (
    .write_clk(clk),
    .write_enable(sample_write_enable[1]),
    .write_addr(sample_write_addr[1]),
    .write_data(sample_write_data[1]),
    .read_clk(rd_clk),
    .read_enable(bank_read_enable[2]),
    .read_addr(bank_read_addr),
    .read_capture(bank_read_capture[2]),
    .test_mode(test_mode),
    .read_select(bank_read_select[2]),
    .read_chain_in(32'd0),
    .read_chain_out(read_chain[2])
  );

  tae_sram u_bank1_peak (
    .write_clk(clk),
    .write_enable(peak_write_enable[1]),
    .write_addr(peak_write_addr[1]),
    .write_data(peak_write_data[1]),
    .read_clk(rd_clk),
    .read_enable(bank_read_enable[3]),
    .read_addr(bank_read_addr),
    .read_capture(bank_read_capture[3]),
    .test_mode(test_mode),
    .read_select(bank_read_select[3]),
    .read_chain_in(32'd0),
    .read_chain_out(read_chain[3])
  );

  tae_sram u_bank2_sample (
    .write_clk(clk),
    .write_enable(sample_write_enable[2]),
    .write_addr(sample_write_addr[2]),
    .write_data(sample_write_data[2]),
    .read_clk(rd_clk),
    .read_enable(bank_read_enable[4]),
    .read_addr(bank_read_addr),
    .read_capture(bank_read_capture[4]),
    .test_mode(test_mode),
    .read_select(bank_read_select[4]),
    .read_chain_in(read_chain[3]),
    .read_chain_out(read_chain[4])
  );

  tae_sram u_bank2_peak (
    .write_clk(clk),
    .write_enable(peak_write_enable[2]),
    .write_addr(peak_write_addr[2]),
    .write_data(peak_write_data[2]),
    .read_clk(rd_clk),
    .read_enable(bank_read_enable[5]),
    .read_addr(bank_read_addr),
    .read_capture(bank_read_capture[5]),
    .test_mode(test_mode),
    .read_select(bank_read_select[5]),
    .read_chain_in(read_chain[4]),
    .read_chain_out(read_chain[5])
  );

  tae_sram u_bank3_sample (
    .write_clk(clk),
    .write_enable(sample_write_enable[3]),
    .write_addr(sample_write_addr[3]),
    .write_data(sample_write_data[3]),
    .read_clk(rd_clk),
    .read_enable(bank_read_enable[6]),
    .read_addr(bank_read_addr),
    .read_capture(bank_read_capture[6]),
    .test_mode(test_mode),
    .read_select(bank_read_select[6]),
    .read_chain_in(read_chain[5]),
    .read_chain_out(read_chain[6])
  );

  tae_sram u_bank3_peak (
    .write_clk(clk),
    .write_enable(peak_write_enable[3]),
    .write_addr(peak_write_addr[3]),
    .write_data(peak_write_data[3]),
    .read_clk(rd_clk),
    .read_enable(bank_read_enable[7]),
    .read_addr(bank_read_addr),
    .read_capture(bank_read_capture[7]),
    .test_mode(test_mode),
    .read_select(bank_read_select[7]),
    .read_chain_in(read_chain[6]),
    .read_chain_out(read_chain[7])
  );

endmodule
