// Boundary registers on the spine edge and fan-out to the sample pipes
//
// Every input of the partition is registered here at E2, the reset included,
// and the state access takes a second register that decodes the addressed
// pipe and memory, so that it reaches the memories at E4 as a sample does.
// The pipe results are registered at E10, and a row read by the engine one
// edge after the pipe's read register.

module pnt_lanes #(
  parameter int PIPES = 3
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  input  logic                  smp_valid,
  input  logic [3:0]            smp_cell,
  input  logic                  smp_dark,
  input  logic [4:0]            smp_word,
  input  logic [16*PIPES-1:0]   smp_data,
  input  logic [7:0]            par_k2,
  input  logic [11:0]           par_shift,

  input  logic                  sta_valid,
  input  logic                  sta_write,
  input  logic                  sta_select,
  input  logic                  sta_all,
  input  logic [1:0]            sta_pipe,
  input  logic                  sta_bank,
  input  logic [7:0]            sta_row,
  input  logic [127:0]          sta_wdata,

  output logic                  reset_n,
  output logic                  sample_valid,
  output logic [3:0]            sample_cell,
  output logic                  sample_dark,
  output logic [4:0]            sample_word,
  output logic [16*PIPES-1:0]   sample_data,
  output logic [7:0]            k2,
  output logic [11:0]           shift,

  output logic [2*PIPES-1:0]    engine_select,
  output logic                  engine_write,
  output logic [7:0]            engine_row,
  output logic [127:0]          engine_wdata,

  input  logic [PIPES-1:0]      result_valid,
  input  logic [18*PIPES-1:0]   result,
  input  logic [2*PIPES-1:0]    result_reject,
  input  logic [PIPES-1:0]      result_collide,
  input  logic [PIPES-1:0]      engine_rvalid,
  input  logic [128*PIPES-1:0]  engine_rdata,

  output logic                  res_valid,
  output logic [18*PIPES-1:0]   res_data,
  output logic [2*PIPES-1:0]    res_reject,
  output logic                  res_collide,
  output logic [127:0]          sta_rdata,
  output logic                  sta_rvalid
);

  // E2 reset, samples and settings

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    sample_cell <= smp_cell;
    sample_dark <= smp_dark;
    sample_word <= smp_word;
    sample_data <= smp_data;
    k2 <= par_k2;
    shift <= par_shift;
  end

  // E2 state access

  logic         access_valid;
  logic         access_write;
  logic         access_select;
  logic         access_all;
  logic [1:0]   access_pipe;
  logic         access_bank;
  logic [7:0]   access_row;
  logic [127:0] access_wdata;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= sta_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    access_write <= sta_write;
    access_select <= sta_select;
    access_all <= sta_all;
    access_pipe <= sta_pipe;
    access_bank <= sta_bank;
    access_row <= sta_row;
    access_wdata <= sta_wdata;
  end

  // E3 state access, decoded per pipe and memory

  logic [2*PIPES-1:0] access_target;

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int bank = 0; bank < 2; bank++) begin
        access_target[2*pipe + bank] = access_valid
                                       & (access_all
                                          | (access_select
                                             & access_pipe == 2'(pipe)
                                             & access_bank == 1'(bank)));
      end
    end
  end

  logic clk_access;

  pnt_clock_gate u_gate_access (
    .clk_in      (clk_core),
    .enable      (access_valid),
    .test_enable (scan_en),
    .clk_out     (clk_access)
  );

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      engine_select <= '0;
    end else begin
      engine_select <= access_target;
    end
  end

  always_ff @(posedge clk_access) begin
    engine_write <= access_write;
    engine_row <= access_row;
    engine_wdata <= access_wdata;
  end

  // E6 read return
  // Only the addressed pipe returns a row, and the output is 0 otherwise
  // because the top ORs the returns of all partitions.

  logic [127:0] return_data;

  always_comb begin
    return_data = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      return_data = return_data | (engine_rdata[128*pipe +: 128] & {128{engine_rvalid[pipe]}});
    end
  end

  always_ff @(posedge clk_core) begin
    sta_rvalid <= |engine_rvalid;
    sta_rdata <= return_data;
  end

  // E10 results

  logic clk_result;

  pnt_clock_gate u_gate_result (
    .clk_in      (clk_core),
    .enable      (|result_valid),
    .test_enable (scan_en),
    .clk_out     (clk_result)
  );

  always_ff @(posedge clk_core) begin
    res_valid <= |result_valid;
    res_collide <= |(result_collide & result_valid);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      res_reject[2*pipe +: 2] <= result_reject[2*pipe +: 2] & {2{result_valid[pipe]}};
    end
  end

  always_ff @(posedge clk_result) begin
    res_data <= result;
  end

endmodule
