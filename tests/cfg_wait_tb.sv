// Register port stress: back-to-back host accesses through pnt_cfg_bridge
//
// The default clk_core period of 27.7 ns against the 10 ns clk_cfg is outside
// the specification, which runs clk_core at 1.125 GHz. We slow the core down
// on purpose, so that its acknowledge of one access is still high for several
// clk_cfg cycles after cfg_ack has fallen and the next request is waiting.
// That makes the bridge's wait for the acknowledge to fall decide every
// access. +core_ps sets another core period, +accesses the length of the run.

`timescale 1ns / 1ps

module cfg_wait_tb;

  localparam realtime CFG_PERIOD = 10.0;

  logic        clk_cfg = 1'b0;
  logic        clk_core = 1'b0;
  logic        cfg_reset_n = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  pnt_cfg_bridge dut (
    .clk_cfg      (clk_cfg),
    .cfg_reset_n  (cfg_reset_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  // clocks
  realtime core_period = 27.7;
  int      accesses = 2000;

  initial begin
    int core_ps;
    if ($value$plusargs("core_ps=%d", core_ps)) core_period = core_ps / 1000.0;
    void'($value$plusargs("accesses=%d", accesses));
  end

  always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;

  initial begin
    #3.1;
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  // register file on the core side, eight words
  logic [31:0] core_regs [8];

  assign reg_rdata = core_regs[reg_addr[2:0]];

  always @(posedge clk_core) begin
    if (reg_write) core_regs[reg_addr[2:0]] <= reg_wdata;
  end

  // scoreboard
  logic [31:0] expected_regs [8];
  int          errors = 0;
  int          issued = 0;
  int          performed = 0;
  int          held = 0;
  bit          current_we;
  logic [2:0]  current_addr;
  logic [31:0] current_wdata;

  task automatic miss(input string text);
    errors++;
    if (errors <= 10) $display("%0t: %s", $realtime, text);
  endtask

  // Every access is performed once, in the order issued.
  always @(posedge clk_core) begin
    if (core_reset_n && dut.perform) begin
      performed++;
      if (performed != issued) begin
        miss($sformatf("access %0d performed while access %0d is in flight", performed, issued));
      end else if (dut.core_we != current_we || dut.core_addr[2:0] != current_addr
                   || (current_we && dut.core_wdata != current_wdata)) begin
        miss($sformatf("access %0d performed with we %b, addr %0d, data %h against we %b, addr %0d, data %h",
                       issued, dut.core_we, dut.core_addr, dut.core_wdata, current_we, current_addr,
                       current_wdata));
      end
    end
  end

  // The forwarded request never rises while the clk_cfg side still sees the
  // acknowledge of the previous access. Values are those before each edge.
  bit request_before = 1'b0;
  bit ack_seen_before = 1'b0;

  always @(posedge clk_cfg) begin
    a_wait_for_ack: assert (!(dut.request && !request_before && ack_seen_before))
      else miss("request forwarded while the old acknowledge is high");
    request_before <= dut.request;
    ack_seen_before <= dut.ack_seen;
    if (cfg_reset_n && cfg_req && !dut.request && !cfg_ack && dut.ack_seen) held++;
  end

  // host
  // Inputs change within the port's 4 ns budget after the edge. The next
  // request rises in the first cycle in which cfg_ack is seen low.
  task automatic after_edge();
    @(posedge clk_cfg);
    #($urandom_range(5, 39) / 10.0);
  endtask

  task automatic access(input int number);
    int cycles = 0;

    current_we = 1'($urandom_range(0, 1));
    current_addr = 3'($urandom_range(0, 7));
    current_wdata = $urandom;
    issued = number;
    cfg_req = 1'b1;
    cfg_we = current_we;
    cfg_addr = {13'd0, current_addr};
    cfg_wdata = current_we ? current_wdata : $urandom;

    do begin
      after_edge();
      cycles++;
      if (cycles > 200) $fatal(1, "access %0d not acknowledged in 200 clk_cfg cycles", number);
    end while (!cfg_ack);

    if (performed != number) miss($sformatf("access %0d acknowledged, %0d performed", number, performed));
    if (current_we) begin
      expected_regs[current_addr] = current_wdata;
    end else if (cfg_rdata !== expected_regs[current_addr]) begin
      miss($sformatf("access %0d read %h from register %0d, expected %h", number, cfg_rdata, current_addr,
                     expected_regs[current_addr]));
    end

    cfg_req = 1'b0;
    cfg_we = 1'($urandom);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
    do after_edge(); while (cfg_ack);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int index = 0; index < 8; index++) begin
      core_regs[index] = '0;
      expected_regs[index] = '0;
    end

    // both sides released in step with their own clocks
    repeat (8) @(posedge clk_core);
    @(posedge clk_core) core_reset_n <= 1'b1;
    repeat (4) @(posedge clk_cfg);
    @(posedge clk_cfg) cfg_reset_n <= 1'b1;
    repeat (2) after_edge();

    for (int number = 1; number <= accesses; number++) begin
      access(number);
    end
    repeat (20) @(posedge clk_cfg);

    $display("cfg_wait: clk_core %.2f ns, clk_cfg %.1f ns, %0d accesses, %0d performed, %0d cycles held back",
             core_period, CFG_PERIOD, accesses, performed, held);
    if (performed != accesses) miss($sformatf("%0d accesses performed, %0d issued", performed, accesses));
    if (held == 0) miss("no request ever waited for an acknowledge, so the run proves nothing");
    if (errors != 0) $fatal(1, "cfg_wait: FAIL, %0d errors", errors);
    $display("cfg_wait: PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "cfg_wait: watchdog");
  end

endmodule
