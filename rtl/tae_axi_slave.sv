// AXI4-Lite slave in axi_clk, one transfer at a time.
//
// A write is taken once its address and data are both present, and a read
// only while no write is waiting, so the write goes first. The request for
// the register bus is loaded at the handshake edge rather than at the edge
// that raised the ready signals, so an AXI reset between the two drops the
// transfer on both sides. core_active is the core reset seen through a
// synchronizer, so the ready signals change only at clock edges. The
// response waits until that synchronizer has had time to show a core reset
// from the handshake's AXI cycle, and a transfer that meets one is answered
// with SLVERR and read data 0.
module tae_axi_slave (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic core_active,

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

  output logic axi_phase,
  output logic bus_req_valid,
  output logic bus_req_write,
  output logic [11:2] bus_req_addr,
  output logic [31:0] bus_req_wdata,
  input  logic [31:0] bus_resp_rdata
);

  // transfer state
  logic write_taken;
  logic read_taken;
  logic request_sent;
  logic response_due;
  logic [1:0] reset_window;
  logic free;
  logic write_start;
  logic read_start;
  logic write_error;
  logic write_handshake;
  logic read_handshake;
  logic core_lost;
  logic lost_now;

  assign free = !(write_taken | read_taken | request_sent | response_due | reset_window != 2'd0
      | s_axi_bvalid | s_axi_rvalid);
  assign write_start = free & core_active & s_axi_awvalid & s_axi_wvalid;
  assign read_start = free & core_active & s_axi_arvalid & !s_axi_awvalid & !s_axi_wvalid;
  assign write_handshake = write_taken & core_active;
  assign read_handshake = read_taken & core_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_taken <= 1'b0;
      read_taken <= 1'b0;
      request_sent <= 1'b0;
      response_due <= 1'b0;
      reset_window <= 2'd0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_taken <= write_start;
      read_taken <= read_start;
      request_sent <= write_handshake | read_handshake;
      response_due <= request_sent;
      reset_window <= {reset_window[0], response_due};
      s_axi_bvalid <= (reset_window[1] & bus_req_write) | (s_axi_bvalid & !s_axi_bready);
      s_axi_rvalid <= (reset_window[1] & !bus_req_write) | (s_axi_rvalid & !s_axi_rready);
    end
  end

  assign s_axi_awready = write_handshake;
  assign s_axi_wready = write_handshake;
  assign s_axi_arready = read_handshake;
  assign s_axi_bresp = {s_axi_bvalid & (write_error | core_lost), 1'b0};
  assign s_axi_rresp = {s_axi_rvalid & core_lost, 1'b0};

  // A core reset that falls before the core has taken the request shows in
  // core_active by the fourth edge after the handshake, one edge later if the
  // synchronizer's first stage goes metastable. Every transfer that sees it
  // low by then is refused, which also covers a reset that came just after
  // the core took the request and cleared what it did.
  assign lost_now = !core_active & (request_sent | response_due | reset_window != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_lost <= 1'b0;
    end else if (write_handshake | read_handshake) begin
      core_lost <= 1'b0;
    end else if (lost_now) begin
      core_lost <= 1'b1;
    end
  end

  // request toward the core clock domain
  // The phase toggle and the request valid are reset synchronously. An
  // asynchronous clear could change them just as the core clock samples
  // them in the middle of an AXI cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_phase <= 1'b0;
      bus_req_valid <= 1'b0;
    end else begin
      axi_phase <= !axi_phase;
      bus_req_valid <= read_handshake | (write_handshake & (s_axi_wstrb == 4'hF));
    end
  end

  logic request_clk;

  tae_clock_gate u_request_gate (
    .clk(clk),
    .enable(write_taken | read_taken),
    .test_mode(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    bus_req_write <= write_taken;
    bus_req_addr <= write_taken ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
    bus_req_wdata <= s_axi_wdata;
    write_error <= s_axi_wstrb != 4'hF;
  end

  // read data
  // It is taken one AXI cycle after the request, before a later core reset
  // can clear the register bus response, and cleared if the transfer is lost.
  logic response_clk;

  tae_clock_gate u_response_gate (
    .clk(clk),
    .enable((response_due & !bus_req_write) | lost_now),
    .test_mode(test_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= lost_now | core_lost ? '0 : bus_resp_rdata;
    end
  end

endmodule
