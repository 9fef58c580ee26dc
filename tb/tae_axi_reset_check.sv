// AXI transfers of tae with the core reset falling around their handshakes
`timescale 1ns/1ps

module tae_axi_reset_check;

  import tae_pkg::*;

  localparam realtime AXI_PERIOD_NS = 25.0;
  localparam realtime RESET_NS = 100.0;
  localparam int WINDOW_CYCLES = 40;
  localparam int FOLLOW_CYCLES = 16;
  localparam int RESPONSE_LIMIT = 16;
  localparam int SWEEP_POINTS = 300;
  localparam int NAMED_POINTS = 5;
  localparam int CHECKS_PER_POINT = 5;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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

  // clocks
  // axi_aclk rises with every other clk edge, rd_clk runs on its own phase
  initial begin
    clk = 1'b0;
    #6.25;
    forever begin
      clk = !clk;
      #6.25;
    end
  end

  initial begin
    axi_aclk = 1'b0;
    #6.25;
    forever begin
      axi_aclk = !axi_aclk;
      #12.5;
    end
  end

  initial begin
    rd_clk = 1'b0;
    #3.3;
    forever begin
      rd_clk = !rd_clk;
      #10.0;
    end
  end

  initial begin
    smp_data = '0;
    smp_valid = '0;
    rd_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // The master sees the slave's outputs through the outside path, a
  // transport delay of outside_ns.
  realtime outside_ns;
  logic awready_seen;
  logic wready_seen;
  logic arready_seen;
  logic bvalid_seen;
  logic [1:0] bresp_seen;
  logic rvalid_seen;
  logic [31:0] rdata_seen;
  logic [1:0] rresp_seen;

  always @(s_axi_awready) awready_seen <= #(outside_ns) s_axi_awready;
  always @(s_axi_wready) wready_seen <= #(outside_ns) s_axi_wready;
  always @(s_axi_arready) arready_seen <= #(outside_ns) s_axi_arready;
  always @(s_axi_bvalid) bvalid_seen <= #(outside_ns) s_axi_bvalid;
  always @(s_axi_bresp) bresp_seen <= #(outside_ns) s_axi_bresp;
  always @(s_axi_rvalid) rvalid_seen <= #(outside_ns) s_axi_rvalid;
  always @(s_axi_rdata) rdata_seen <= #(outside_ns) s_axi_rdata;
  always @(s_axi_rresp) rresp_seen <= #(outside_ns) s_axi_rresp;

  // one transfer as the master sees it
  int handshakes;
  realtime handshake_at;
  int responses;
  int unexpected;
  realtime response_at;
  logic [1:0] response;
  logic [31:0] read_data;

  // Valid rises 1 ns after an axi_aclk edge and falls 1 ns after the edge
  // where the master saw its handshake. Handshakes and responses are judged
  // at each edge from the delayed outputs. bready and rready stay high, so
  // every bvalid or rvalid seen at an edge is a response. The watch lasts the
  // given cycles, or with stop_early ends two cycles after the response.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          input int cycles, input bit stop_early);
    bit address_done;
    bit data_done;
    int tail;
    handshakes = 0;
    responses = 0;
    unexpected = 0;
    response = 2'bxx;
    read_data = 'x;
    tail = -1;
    @(posedge axi_aclk);
    #1;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_araddr = addr;
    s_axi_awvalid = write;
    s_axi_wvalid = write;
    s_axi_arvalid = !write;
    address_done = 0;
    data_done = !write;
    for (int cycle = 0; cycle < cycles && tail != 0; cycle++) begin
      @(posedge axi_aclk);
      if (tail > 0) tail--;
      if ((write && bvalid_seen === 1'b1) || (!write && rvalid_seen === 1'b1)) begin
        if (handshakes == 0 || responses > 0) begin
          unexpected++;
        end else begin
          responses++;
          response_at = $realtime;
          response = write ? bresp_seen : rresp_seen;
          read_data = rdata_seen;
          if (stop_early) tail = 2;
        end
      end
      if (write) begin
        if (s_axi_awvalid && awready_seen === 1'b1) address_done = 1;
        if (s_axi_wvalid && wready_seen === 1'b1) data_done = 1;
      end else if (s_axi_arvalid && arready_seen === 1'b1) begin
        address_done = 1;
      end
      if (handshakes == 0 && address_done && data_done) begin
        handshakes = 1;
        handshake_at = $realtime;
      end
      #1;
      s_axi_awvalid = write && !address_done;
      s_axi_wvalid = write && !data_done;
      s_axi_arvalid = !write && !address_done;
    end
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  int failures = 0;
  int checks = 0;
  int printed = 0;

  // where the handshakes fell, and how they were answered
  int before_okay;
  int before_error;
  int during_error;
  int after_okay;

  task automatic judge(bit pass, string text);
    checks++;
    if (!pass) begin
      failures++;
      if (printed < 40) begin
        printed++;
        $display("FAIL %s", text);
      end
    end
  endtask

  // A follow-up transfer after the core has left reset: one handshake, one
  // OKAY response and the expected read data.
  bit follow_ok;
  string follow_text;

  task automatic follow(bit write, logic [11:0] addr, logic [31:0] data);
    string kind;
    if (write) kind = "write";
    else kind = "read";
    transfer(write, addr, data, FOLLOW_CYCLES, 1);
    if (handshakes != 1 || responses != 1 || unexpected != 0 || response !== OKAY || (!write && read_data !== data)) begin
      follow_ok = 0;
      follow_text = $sformatf("%s of 0x%03h: %0d handshakes, %0d responses (%b, data 0x%0h, expected 0x%0h), %0d unexpected",
                              kind, addr, handshakes, responses, response, read_data, data, unexpected);
    end
  endtask

  task automatic axi_reset();
    axi_aresetn = 1'b0;
    #(RESET_NS);
    axi_aresetn = 1'b1;
    repeat (4) @(posedge axi_aclk);
  endtask

  // One point: a write of HOLDOFF or a read of ID whose valid rises after
  // edge k, with rst_n falling offset ns after edge k for RESET_NS.
  int point = 0;

  task automatic sweep_point(bit write, realtime offset);
    realtime edge_k;
    realtime fall_at;
    realtime rise_at;
    logic [31:0] value;
    logic [31:0] expected;
    string what;
    string kind;
    bit refused;
    bit answered;

    point++;
    value = 32'h00_1000 + 32'(point);
    @(posedge axi_aclk);
    edge_k = $realtime + 5.0 * AXI_PERIOD_NS;
    fall_at = edge_k + offset;
    rise_at = fall_at + RESET_NS;
    if (write) kind = "write";
    else kind = "read";
    what = $sformatf("%s, outside %0.1f ns, rst_n falling %0.1f ns after edge k (%0.1f ns before edge k+2)",
                     kind, outside_ns, offset, 2.0 * AXI_PERIOD_NS - offset);
    fork
      begin
        #(fall_at - $realtime);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join_none
    repeat (4) @(posedge axi_aclk);
    transfer(write, write ? ADDR_HOLDOFF : ADDR_ID, value, WINDOW_CYCLES, 0);
    wait (rst_n === 1'b1);

    answered = handshakes == 1 && responses == 1;
    judge(handshakes == 1, $sformatf("%s: the master saw no handshake in %0d cycles", what, WINDOW_CYCLES));
    if (handshakes == 0) begin
      judge(0, $sformatf("%s: no handshake to answer", what));
    end else if (responses == 0) begin
      judge(0, $sformatf("%s: handshake at %0.2f ns, no response in the window", what, handshake_at));
    end else begin
      judge(response_at - handshake_at <= RESPONSE_LIMIT * AXI_PERIOD_NS,
            $sformatf("%s: handshake at %0.2f ns, response at %0.2f ns, limit %0d cycles",
                      what, handshake_at, response_at, RESPONSE_LIMIT));
    end
    judge(unexpected == 0, $sformatf("%s: %0d responses with no handshake waiting", what, unexpected));

    // A handshake while rst_n is low is refused, with SLVERR and read data 0.
    // One before the reset gets OKAY with the data or SLVERR with 0, and one
    // after it OKAY.
    refused = handshake_at > fall_at && handshake_at < rise_at;
    if (answered && response === OKAY && handshake_at < fall_at) before_okay++;
    if (answered && response === SLVERR && handshake_at < fall_at) before_error++;
    if (answered && response === SLVERR && refused) during_error++;
    if (answered && response === OKAY && handshake_at > rise_at) after_okay++;
    if (!answered) begin
      judge(0, $sformatf("%s: no single response to judge", what));
    end else if (refused) begin
      judge(response === SLVERR && (write || read_data === 32'd0),
            $sformatf("%s: handshake at %0.2f ns in the core reset got %b, data 0x%0h", what, handshake_at, response, read_data));
    end else if (handshake_at > rise_at) begin
      judge(response === OKAY && (write || read_data === ID_VALUE),
            $sformatf("%s: handshake at %0.2f ns after the core reset got %b, data 0x%0h", what, handshake_at, response, read_data));
    end else begin
      judge((response === OKAY && (write || read_data === ID_VALUE)) || (response === SLVERR && (write || read_data === 32'd0)),
            $sformatf("%s: handshake at %0.2f ns before the core reset got %b, data 0x%0h", what, handshake_at, response, read_data));
    end

    // A bus left waiting is cleared by an AXI reset before the follow-ups.
    if (!answered || unexpected != 0) axi_reset();

    // After the core reset HOLDOFF holds only a write accepted after it.
    follow_ok = 1;
    follow_text = "";
    repeat (8) @(posedge axi_aclk);
    if (write) begin
      expected = (answered && response === OKAY && handshake_at > rise_at) ? value : 32'd0;
      follow(0, ADDR_HOLDOFF, expected);
    end
    follow(1, ADDR_DELAY, value);
    follow(0, ADDR_DELAY, value);
    judge(follow_ok, $sformatf("%s: after the core reset, %s", what, follow_text));
  endtask

  // Offsets from edge k: a sweep over the cycles before and through the
  // transfer, clear of every clock edge, and the five of the case, before
  // edge k+2.
  realtime named [NAMED_POINTS];

  task automatic sweep(bit write);
    int failures_before;
    int checks_before;
    string kind;
    if (write) kind = "write";
    else kind = "read";
    failures_before = failures;
    checks_before = checks;
    before_okay = 0;
    before_error = 0;
    during_error = 0;
    after_okay = 0;
    for (int step = 0; step < SWEEP_POINTS; step++) begin
      sweep_point(write, -4.0 * AXI_PERIOD_NS + 0.3 + real'(step));
    end
    foreach (named[i]) begin
      sweep_point(write, 2.0 * AXI_PERIOD_NS - named[i]);
    end
    $display("%s, outside %0.1f ns: handshakes before rst_n fell %0d OKAY and %0d SLVERR, in the reset %0d SLVERR, after it %0d OKAY",
             kind, outside_ns, before_okay, before_error, during_error, after_okay);
    if (failures == failures_before) begin
      $display("PASS %s, outside %0.1f ns: %0d checks", kind, outside_ns, checks - checks_before);
    end else begin
      $display("FAIL %s, outside %0.1f ns: %0d checks, %0d failed", kind, outside_ns, checks - checks_before,
               failures - failures_before);
    end
  endtask

  initial begin
    named = '{0.5, 3.0, 5.9, 6.5, 8.0};
    if (!$value$plusargs("outside_ns=%f", outside_ns)) outside_ns = 6.0;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    rd_rst_n = 1'b0;
    #(RESET_NS + 11.1);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    rd_rst_n = 1'b1;
    repeat (20) @(posedge axi_aclk);

    sweep(1);
    sweep(0);

    $display("RESULT outside %0.1f ns: %0d checks, %0d failed", outside_ns, checks, failures);
    if (checks != 2 * (SWEEP_POINTS + NAMED_POINTS) * CHECKS_PER_POINT) begin
      $display("FAIL count: %0d checks, %0d planned", checks, 2 * (SWEEP_POINTS + NAMED_POINTS) * CHECKS_PER_POINT);
      $fatal(1, "AXI reset check failed");
    end
    if (failures != 0) $fatal(1, "AXI reset check failed");
    $finish;
  end

endmodule
