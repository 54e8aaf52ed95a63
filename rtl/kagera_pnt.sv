// Kagera-PNT top: spine logic and the eight partitions

module kagera_pnt #(
  localparam int PIPES = 3
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,

  input  logic                 in_valid,
  input  logic [3:0]           in_cell,
  input  logic                 in_dark,
  input  logic [128*PIPES-1:0] in_data,

  output logic                 out_valid,
  output logic [144*PIPES-1:0] out_data,

  input  logic                 clk_cfg,
  input  logic                 rst_cfg_n,
  input  logic                 cfg_req,
  input  logic                 cfg_we,
  input  logic [15:0]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,

  input  logic                 scan_en,
  // The top's own chains 16 and 17 are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]          scan_out
);

  // resets
  logic                 core_reset_n;
  logic [7:0]           partition_reset_n;
  logic                 cfg_reset_n;

  // samples
  logic                 smp_valid;
  logic [3:0]           smp_cell;
  logic                 smp_dark;
  logic [4:0]           smp_word;
  logic [128*PIPES-1:0] smp_data;
  logic [7:0]           par_k2;
  logic [11:0]          par_shift;
  logic                 gap_odd;
  logic                 frame_short;

  // results
  logic [7:0]           res_valid;
  logic [144*PIPES-1:0] res_data;
  logic [16*PIPES-1:0]  res_reject;
  logic [7:0]           res_collide;

  // registers
  logic                 reg_write;
  logic [15:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic [31:0]          reg_rdata;
  logic [7:0]           k2;
  logic [11:0]          shift;
  logic [2:0][31:0]     reject_count;
  logic [2:0]           reject_clear;

  // state access
  logic [9:0]           sta_pixel;
  logic [3:0]           sta_cell;
  logic [1:0]           sta_ctrl;
  logic [127:0]         sta_load;
  logic [127:0]         sta_read;
  logic                 sta_busy;
  logic                 sta_overrun;
  logic                 sta_pixel_write;
  logic                 sta_ctrl_write;
  logic [3:0]           sta_load_write;
  logic                 sta_valid;
  logic                 sta_write;
  logic [7:0]           sta_select;
  logic                 sta_all;
  logic [1:0]           sta_pipe;
  logic                 sta_bank;
  logic [7:0]           sta_row;
  logic [127:0]         sta_wdata;
  logic [1023:0]        sta_rdata;
  logic [7:0]           sta_rvalid;
  logic [4:0][127:0]    chain_data;
  logic [4:0]           chain_valid;

  pnt_reset u_reset (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_cfg           (clk_cfg),
    .rst_cfg_n         (rst_cfg_n),
    .core_reset_n      (core_reset_n),
    .partition_reset_n (partition_reset_n),
    .cfg_reset_n       (cfg_reset_n)
  );

  pnt_input #(
    .PIPES (PIPES)
  ) u_input (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .in_valid     (in_valid),
    .in_cell      (in_cell),
    .in_dark      (in_dark),
    .in_data      (in_data),
    .k2           (k2),
    .shift        (shift),
    .smp_valid    (smp_valid),
    .smp_cell     (smp_cell),
    .smp_dark     (smp_dark),
    .smp_word     (smp_word),
    .smp_data     (smp_data),
    .par_k2       (par_k2),
    .par_shift    (par_shift),
    .gap_odd      (gap_odd),
    .frame_short  (frame_short)
  );

  pnt_output #(
    .PIPES (PIPES)
  ) u_output (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

  pnt_cfg_bridge u_cfg_bridge (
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

  pnt_regbank #(
    .PIPES (PIPES)
  ) u_regbank (
    .clk_core        (clk_core),
    .core_reset_n    (core_reset_n),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata[11:0]),
    .reg_rdata       (reg_rdata),
    .k2              (k2),
    .shift           (shift),
    .gap_odd         (gap_odd),
    .frame_short     (frame_short),
    .res_collide     (res_collide),
    .reject_count    (reject_count),
    .reject_clear    (reject_clear),
    .sta_pixel       (sta_pixel),
    .sta_cell        (sta_cell),
    .sta_ctrl        (sta_ctrl),
    .sta_load        (sta_load),
    .sta_read        (sta_read),
    .sta_busy        (sta_busy),
    .sta_overrun     (sta_overrun),
    .sta_pixel_write (sta_pixel_write),
    .sta_ctrl_write  (sta_ctrl_write),
    .sta_load_write  (sta_load_write)
  );

  pnt_reject_count #(
    .PIPES (PIPES)
  ) u_reject_count (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .res_reject   (res_reject),
    .clear        (reject_clear),
    .count        (reject_count)
  );

  pnt_state_engine #(
    .PIPES (PIPES)
  ) u_state_engine (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .in_valid     (in_valid),
    .pixel_write  (sta_pixel_write),
    .ctrl_write   (sta_ctrl_write),
    .load_write   (sta_load_write),
    .reg_wdata    (reg_wdata),
    .pixel        (sta_pixel),
    .storage_cell (sta_cell),
    .ctrl         (sta_ctrl),
    .load_data    (sta_load),
    .read_data    (sta_read),
    .busy         (sta_busy),
    .overrun      (sta_overrun),
    .sta_valid    (sta_valid),
    .sta_write    (sta_write),
    .sta_select   (sta_select),
    .sta_all      (sta_all),
    .sta_pipe     (sta_pipe),
    .sta_bank     (sta_bank),
    .sta_row      (sta_row),
    .sta_wdata    (sta_wdata),
    .return_data  (chain_data[0]),
    .return_valid (chain_valid[0])
  );

  // Read return chain, from the top row down to the state engine. The
  // floorplan's rows hold, from the bottom up, partitions 2 and 5, 0 and 7,
  // 1 and 6, and 3 and 4 (design plan, Floorplan, Top), so row r holds
  // partitions q and 7 - q, with q in bits 3r+2 to 3r of ROW_PAIRS.
  localparam logic [11:0] ROW_PAIRS = 12'o3102;

  assign chain_data[4] = 128'd0;
  assign chain_valid[4] = 1'b0;

  for (genvar r = 0; r < 4; r++) begin : gen_return
    localparam int Q = int'(ROW_PAIRS[3*r +: 3]);

    pnt_return #(
      .TOP_ROW (r == 3)
    ) u_return (
      .clk_core     (clk_core),
      .core_reset_n (core_reset_n),
      .sta_rdata    ({sta_rdata[128*(7-Q) +: 128], sta_rdata[128*Q +: 128]}),
      .sta_rvalid   ({sta_rvalid[7-Q], sta_rvalid[Q]}),
      .above_data   (chain_data[r+1]),
      .above_valid  (chain_valid[r+1]),
      .chain_data   (chain_data[r]),
      .chain_valid  (chain_valid[r])
    );
  end

  // partitions, lanes 4p to 4p+3 in partition p
  for (genvar p = 0; p < 8; p++) begin : gen_partition
    pnt_partition u_partition (
      .clk_core    (clk_core),
      .rst_core_n  (partition_reset_n[p]),
      .smp_valid   (smp_valid),
      .smp_cell    (smp_cell),
      .smp_dark    (smp_dark),
      .smp_word    (smp_word),
      .smp_data    (smp_data[16*PIPES*p +: 16*PIPES]),
      .res_valid   (res_valid[p]),
      .res_data    (res_data[18*PIPES*p +: 18*PIPES]),
      .res_reject  (res_reject[2*PIPES*p +: 2*PIPES]),
      .res_collide (res_collide[p]),
      .par_k2      (par_k2),
      .par_shift   (par_shift),
      .sta_valid   (sta_valid),
      .sta_write   (sta_write),
      .sta_select  (sta_select[p]),
      .sta_all     (sta_all),
      .sta_pipe    (sta_pipe),
      .sta_bank    (sta_bank),
      .sta_row     (sta_row),
      .sta_wdata   (sta_wdata),
      .sta_rdata   (sta_rdata[128*p +: 128]),
      .sta_rvalid  (sta_rvalid[p]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[2*p +: 2]),
      .scan_out    (scan_out[2*p +: 2])
    );
  end

  assign scan_out[17:16] = 2'b00;

endmodule
