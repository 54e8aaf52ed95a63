// Register port crossing from clk_cfg into clk_core
//
// The clk_cfg side owns the four-phase handshake. It registers the request
// with its bundle, forwards the request through a synchronizer, and raises
// cfg_ack once the core's acknowledge has come back, taking the read data
// from a core register at that point. The core captures the bundle, performs
// the access with a one-cycle strobe and holds its acknowledge until the
// forwarded request falls.

module pnt_cfg_bridge (
  input  logic        clk_cfg,
  input  logic        cfg_reset_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        clk_core,
  input  logic        core_reset_n,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        request;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        ack_seen;
  logic        start;
  logic        finish;

  logic        request_seen;
  logic        capture;
  logic        perform;
  logic        core_ack;
  logic        core_we;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;

  // clk_cfg side
  // A new request waits until the core's acknowledge of the previous one has
  // fallen. A stale acknowledge left by a reset then never completes it.
  assign start = cfg_req & ~request & ~cfg_ack & ~ack_seen;
  assign finish = request & ack_seen;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= start | (request & ~ack_seen);
    end
  end

  // The bundle has no reset and loads only as a request rises, so a register
  // port reset that withdraws a request leaves it still while the core may
  // yet capture that request.
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset_n && start) begin
      request_we <= cfg_we;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= finish | (cfg_ack & cfg_req);
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      cfg_rdata <= 32'd0;
    end else if (finish & ~request_we) begin
      cfg_rdata <= core_rdata;
    end
  end

  pnt_sync u_ack_sync (
    .clk      (clk_cfg),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  // clk_core side
  pnt_sync u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign capture = request_seen & ~perform & ~core_ack;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      perform <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      perform <= capture;
      core_ack <= perform | (core_ack & request_seen);
    end
  end

  // The bundle has been still for at least a synchronizer delay when it is
  // captured, in reset too. The constraints hold it to a maximum delay of one
  // core period.
  always_ff @(posedge clk_core) begin
    if (capture) begin
      core_we <= request_we;
      core_addr <= request_addr;
      core_wdata <= request_wdata;
    end
  end

  // Every capture must see a bundle that has been still for the two core
  // cycles before it, once the register port has been reset: from power-up
  // until then the request, its synchronizer and the bundle hold arbitrary
  // values, and the core, in reset, performs nothing. Icarus, which runs the
  // four-state check, reads no concurrent assertion.
`ifndef __ICARUS__
  logic bundle_defined = 1'b0;
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) bundle_defined <= 1'b1;
  end
  bundle_still: assert property (@(posedge clk_core) disable iff (!bundle_defined)
    capture |-> $stable({request_we, request_addr, request_wdata})
                && $past($stable({request_we, request_addr, request_wdata})));
`endif

  // read data, no reset
  always_ff @(posedge clk_core) begin
    if (perform & ~core_we) begin
      core_rdata <= reg_rdata;
    end
  end

  assign reg_write = perform & core_we;
  assign reg_addr = core_addr;
  assign reg_wdata = core_wdata;

endmodule
