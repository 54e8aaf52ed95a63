`timescale 1ns/1ps

// Four-state check that no control output of kagera_pnt is unknown once both resets have acted
module xprop_tb #(
  parameter int PIPES = 3
);

  localparam int LANES = 8 * PIPES;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic in_valid = 1'b0;
  logic [3:0] in_cell = '0;
  logic in_dark = 1'b0;
  logic [16*LANES-1:0] in_data = '0;
  logic out_valid;
  logic [18*LANES-1:0] out_data;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  kagera_pnt dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_valid   (in_valid),
    .in_cell    (in_cell),
    .in_dark    (in_dark),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  always #0.4444 clk_core = ~clk_core;

  initial begin
    #3.217;
    forever #5.0 clk_cfg = ~clk_cfg;
  end

  // checks
  integer core_edges = 0;
  integer cfg_edges = 0;
  integer unknowns = 0;

  task report(input [8*16-1:0] name, input integer edge_count);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 10) $display("XCHECK unknown %0s at %0.3f ns (edge %0d)", name, $realtime, edge_count);
    end
  endtask

  // out_valid falls at the second clk_core edge of the reset, and cfg_ack at
  // the first clk_cfg edge, so both are judged from the third edge on.
  always @(posedge clk_core) begin
    #0.05;
    core_edges = core_edges + 1;
    if (core_edges >= 3) begin
      if ($isunknown(out_valid)) report("out_valid", core_edges);
      if ($isunknown(scan_out)) report("scan_out", core_edges);
    end
  end

  always @(posedge clk_cfg) begin
    #0.05;
    cfg_edges = cfg_edges + 1;
    if (cfg_edges >= 3) begin
      if ($isunknown(cfg_ack)) report("cfg_ack", cfg_edges);
      if ($isunknown(scan_out)) report("scan_out", cfg_edges);
    end
  end

  // register port, one access at a time
  task cfg_access(input we, input [15:0] addr, input [31:0] wdata);
    integer waited;
    begin
      @(posedge clk_cfg);
      #1.0;
      cfg_req = 1'b1;
      cfg_we = we;
      cfg_addr = addr;
      cfg_wdata = wdata;
      waited = 0;
      while (cfg_ack !== 1'b1 && waited < 40) begin
        @(posedge clk_cfg);
        #0.1;
        waited = waited + 1;
      end
      #0.9;
      cfg_req = 1'b0;
      waited = 0;
      while (cfg_ack !== 1'b0 && waited < 40) begin
        @(posedge clk_cfg);
        #0.1;
        waited = waited + 1;
      end
    end
  endtask

  task frame(input [3:0] storage, input dark);
    integer w;
    integer lane;
    begin
      for (w = 0; w < 32; w = w + 1) begin
        @(posedge clk_core);
        #0.1;
        in_valid = 1'b1;
        in_cell = storage;
        in_dark = dark;
        for (lane = 0; lane < LANES; lane = lane + 1) in_data[16*lane +: 16] = 16'd1000 + lane + w;
      end
      @(posedge clk_core);
      #0.1;
      in_valid = 1'b0;
    end
  endtask

  // The state rows stay unknown on purpose: no control output may depend on them.
  initial begin
    #80.3;
    rst_cfg_n = 1'b1;
    #1.4;
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_core);
    fork
      begin
        cfg_access(1'b0, 16'h0000, 32'h0);
        cfg_access(1'b1, 16'h0002, 32'h80);
        cfg_access(1'b1, 16'h0011, 32'h0);
        cfg_access(1'b0, 16'h0004, 32'h0);
        cfg_access(1'b0, 16'h0008, 32'h0);
      end
      begin
        frame(4'd0, 1'b1);
        frame(4'd1, 1'b0);
        repeat (3) @(posedge clk_core);
        frame(4'd2, 1'b1);
      end
    join
    repeat (40) @(posedge clk_core);
    if (unknowns == 0) begin
      $display("XCHECK PASS: out_valid, cfg_ack and scan_out known over %0d clk_core and %0d clk_cfg edges", core_edges,
               cfg_edges);
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknowns);
      $fatal(1, "unknown control output");
    end
  end

endmodule
