// Register map

module pnt_regbank #(
  parameter int PIPES = 3
) (
  input  logic             clk_core,
  input  logic             core_reset_n,

  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [11:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  output logic [7:0]       k2,
  output logic [11:0]      shift,

  input  logic             gap_odd,
  input  logic             frame_short,
  input  logic [7:0]       res_collide,

  input  logic [2:0][31:0] reject_count,
  output logic [2:0]       reject_clear,

  input  logic [9:0]       sta_pixel,
  input  logic [3:0]       sta_cell,
  input  logic [1:0]       sta_ctrl,
  input  logic [127:0]     sta_load,
  input  logic [127:0]     sta_read,
  input  logic             sta_busy,
  input  logic             sta_overrun,
  output logic             sta_pixel_write,
  output logic             sta_ctrl_write,
  output logic [3:0]       sta_load_write
);

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_K2         = 16'h0002;
  localparam logic [15:0] ADDR_SHIFT      = 16'h0003;
  localparam logic [15:0] ADDR_STATUS     = 16'h0004;
  localparam logic [15:0] ADDR_REJECT0    = 16'h0008;
  localparam logic [15:0] ADDR_REJECT1    = 16'h0009;
  localparam logic [15:0] ADDR_REJECT2    = 16'h000A;
  localparam logic [15:0] ADDR_STA_PIXEL  = 16'h0010;
  localparam logic [15:0] ADDR_STA_CTRL   = 16'h0011;
  localparam logic [15:0] ADDR_STA_WDATA0 = 16'h0014;
  localparam logic [15:0] ADDR_STA_WDATA1 = 16'h0015;
  localparam logic [15:0] ADDR_STA_WDATA2 = 16'h0016;
  localparam logic [15:0] ADDR_STA_WDATA3 = 16'h0017;
  localparam logic [15:0] ADDR_STA_RDATA0 = 16'h0018;
  localparam logic [15:0] ADDR_STA_RDATA1 = 16'h0019;
  localparam logic [15:0] ADDR_STA_RDATA2 = 16'h001A;
  localparam logic [15:0] ADDR_STA_RDATA3 = 16'h001B;

  localparam logic [31:0] ID = {24'h504E54, 8'(PIPES)};

  logic [3:0] status;
  logic [3:0] status_set;
  logic [3:0] status_clear;

  // write decode
  assign status_clear = (reg_write && reg_addr == ADDR_STATUS) ? reg_wdata[3:0] : 4'd0;

  assign reject_clear[0] = reg_write && reg_addr == ADDR_REJECT0;
  assign reject_clear[1] = reg_write && reg_addr == ADDR_REJECT1;
  assign reject_clear[2] = reg_write && reg_addr == ADDR_REJECT2;

  assign sta_pixel_write = reg_write && reg_addr == ADDR_STA_PIXEL;
  assign sta_ctrl_write = reg_write && reg_addr == ADDR_STA_CTRL;
  assign sta_load_write[0] = reg_write && reg_addr == ADDR_STA_WDATA0;
  assign sta_load_write[1] = reg_write && reg_addr == ADDR_STA_WDATA1;
  assign sta_load_write[2] = reg_write && reg_addr == ADDR_STA_WDATA2;
  assign sta_load_write[3] = reg_write && reg_addr == ADDR_STA_WDATA3;

  // settings
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      k2 <= 8'h90;
    end else if (reg_write && reg_addr == ADDR_K2) begin
      k2 <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      shift <= 12'h444;
    end else if (reg_write && reg_addr == ADDR_SHIFT) begin
      shift <= reg_wdata[11:0];
    end
  end

  // Sticky status. A set in the cycle of a clearing write wins.
  assign status_set = {sta_overrun, |res_collide, frame_short, gap_odd};

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      status <= 4'd0;
    end else begin
      status <= status_set | (status & ~status_clear);
    end
  end

  // read mux
  always_comb begin
    case (reg_addr)
      ADDR_ID:         reg_rdata = ID;
      ADDR_K2:         reg_rdata = {24'd0, k2};
      ADDR_SHIFT:      reg_rdata = {20'd0, shift};
      ADDR_STATUS:     reg_rdata = {23'd0, sta_busy, 4'd0, status};
      ADDR_REJECT0:    reg_rdata = reject_count[0];
      ADDR_REJECT1:    reg_rdata = reject_count[1];
      ADDR_REJECT2:    reg_rdata = reject_count[2];
      ADDR_STA_PIXEL:  reg_rdata = {12'd0, sta_cell, 6'd0, sta_pixel};
      ADDR_STA_CTRL:   reg_rdata = {30'd0, sta_ctrl};
      ADDR_STA_WDATA0: reg_rdata = sta_load[31:0];
      ADDR_STA_WDATA1: reg_rdata = sta_load[63:32];
      ADDR_STA_WDATA2: reg_rdata = sta_load[95:64];
      ADDR_STA_WDATA3: reg_rdata = sta_load[127:96];
      ADDR_STA_RDATA0: reg_rdata = sta_read[31:0];
      ADDR_STA_RDATA1: reg_rdata = sta_read[63:32];
      ADDR_STA_RDATA2: reg_rdata = sta_read[95:64];
      ADDR_STA_RDATA3: reg_rdata = sta_read[127:96];
      default:         reg_rdata = 32'd0;
    endcase
  end

endmodule
