// Hardened partition: boundary registers and PIPES sample pipes

module pnt_partition #(
  parameter int PIPES = 3
) (
  input  logic                clk_core,
  input  logic                rst_core_n,

  input  logic                smp_valid,
  input  logic [3:0]          smp_cell,
  input  logic                smp_dark,
  input  logic [4:0]          smp_word,
  input  logic [16*PIPES-1:0] smp_data,

  output logic                res_valid,
  output logic [18*PIPES-1:0] res_data,
  output logic [2*PIPES-1:0]  res_reject,
  output logic                res_collide,

  input  logic [7:0]          par_k2,
  input  logic [11:0]         par_shift,

  input  logic                sta_valid,
  input  logic                sta_write,
  input  logic                sta_select,
  input  logic                sta_all,
  input  logic [1:0]          sta_pipe,
  input  logic                sta_bank,
  input  logic [7:0]          sta_row,
  input  logic [127:0]        sta_wdata,
  output logic [127:0]        sta_rdata,
  output logic                sta_rvalid,

  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The scan chains are stitched in the layout, so the RTL leaves them open.
  input  logic [1:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]          scan_out
);

  logic                 reset_n;
  logic                 sample_valid;
  logic [3:0]           sample_cell;
  logic                 sample_dark;
  logic [4:0]           sample_word;
  logic [16*PIPES-1:0]  sample_data;
  logic [7:0]           k2;
  logic [11:0]          shift;
  logic [2*PIPES-1:0]   engine_select;
  logic                 engine_write;
  logic [7:0]           engine_row;
  logic [127:0]         engine_wdata;
  logic [PIPES-1:0]     result_valid;
  logic [18*PIPES-1:0]  result;
  logic [2*PIPES-1:0]   result_reject;
  logic [PIPES-1:0]     result_collide;
  logic [PIPES-1:0]     engine_rvalid;
  logic [128*PIPES-1:0] engine_rdata;

  pnt_lanes #(
    .PIPES (PIPES)
  ) u_lanes (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_cell       (smp_cell),
    .smp_dark       (smp_dark),
    .smp_word       (smp_word),
    .smp_data       (smp_data),
    .par_k2         (par_k2),
    .par_shift      (par_shift),
    .sta_valid      (sta_valid),
    .sta_write      (sta_write),
    .sta_select     (sta_select),
    .sta_all        (sta_all),
    .sta_pipe       (sta_pipe),
    .sta_bank       (sta_bank),
    .sta_row        (sta_row),
    .sta_wdata      (sta_wdata),
    .reset_n        (reset_n),
    .sample_valid   (sample_valid),
    .sample_cell    (sample_cell),
    .sample_dark    (sample_dark),
    .sample_word    (sample_word),
    .sample_data    (sample_data),
    .k2             (k2),
    .shift          (shift),
    .engine_select  (engine_select),
    .engine_write   (engine_write),
    .engine_row     (engine_row),
    .engine_wdata   (engine_wdata),
    .result_valid   (result_valid),
    .result         (result),
    .result_reject  (result_reject),
    .result_collide (result_collide),
    .engine_rvalid  (engine_rvalid),
    .engine_rdata   (engine_rdata),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_reject     (res_reject),
    .res_collide    (res_collide),
    .sta_rdata      (sta_rdata),
    .sta_rvalid     (sta_rvalid)
  );

  for (genvar j = 0; j < PIPES; j++) begin : gen_pipe
    pnt_pipe #(
      .INDEX (j)
    ) u_pipe (
      .clk            (clk_core),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .sample_valid   (sample_valid),
      .sample_cell    (sample_cell),
      .sample_dark    (sample_dark),
      .sample_word    (sample_word),
      .sample_data    (sample_data[16*j +: 16]),
      .k2             (k2),
      .shift          (shift),
      .engine_select  (engine_select[2*j +: 2]),
      .engine_write   (engine_write),
      .engine_row     (engine_row),
      .engine_wdata   (engine_wdata),
      .result_valid   (result_valid[j]),
      .result         (result[18*j +: 18]),
      .result_reject  (result_reject[2*j +: 2]),
      .result_collide (result_collide[j]),
      .engine_rvalid  (engine_rvalid[j]),
      .engine_rdata   (engine_rdata[128*j +: 128])
    );
  end

  assign scan_out = 2'b00;

endmodule
