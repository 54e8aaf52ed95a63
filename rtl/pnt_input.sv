// Input register, word counter and stream checks
//
// The E1 registers take the ports every cycle and drive the partitions with
// no logic behind them, which leaves the whole cycle to the spine transit.
// The word counter, the frame tag and the settings copy sit in front of them
// and load at word 0. After a core reset we ignore in_valid until it has been
// low for one cycle, which keeps a burst cut by the reset from entering in
// mid-frame.

module pnt_input #(
  parameter int PIPES = 3
) (
  input  logic                 clk_core,
  input  logic                 core_reset_n,

  input  logic                 in_valid,
  input  logic [3:0]           in_cell,
  input  logic                 in_dark,
  input  logic [128*PIPES-1:0] in_data,

  input  logic [7:0]           k2,
  input  logic [11:0]          shift,

  output logic                 smp_valid,
  output logic [3:0]           smp_cell,
  output logic                 smp_dark,
  output logic [4:0]           smp_word,
  output logic [128*PIPES-1:0] smp_data,
  output logic [7:0]           par_k2,
  output logic [11:0]          par_shift,

  output logic                 gap_odd,
  output logic                 frame_short
);

  logic       armed;
  logic       checked;
  logic       gap_parity;
  logic       accept;
  logic       frame_continues;
  logic       first_word;
  logic [4:0] word;

  // word index of this cycle
  assign accept = in_valid & armed;
  assign frame_continues = smp_valid && smp_word != 5'd31;
  assign word = frame_continues ? smp_word + 5'd1 : 5'd0;
  assign first_word = accept & ~frame_continues;

  // arming and valid
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
      checked <= 1'b0;
      smp_valid <= 1'b0;
    end else begin
      armed <= armed | ~in_valid;
      checked <= checked | accept;
      smp_valid <= accept;
    end
  end

  // E1 data and word
  always_ff @(posedge clk_core) begin
    smp_word <= word;
    smp_data <= in_data;
  end

  // frame tag and settings
  always_ff @(posedge clk_core) begin
    if (first_word) begin
      smp_cell <= in_cell;
      smp_dark <= in_dark;
      par_k2 <= k2;
      par_shift <= shift;
    end
  end

  // Stream checks. The parity counts the low cycles since the last valid one.
  // Gaps are checked only after the first accepted word, which leaves out the
  // gap in which the core leaves reset.
  always_ff @(posedge clk_core) begin
    gap_parity <= ~in_valid & ~gap_parity;
    gap_odd <= in_valid & checked & gap_parity;
    frame_short <= frame_continues & ~in_valid;
  end

endmodule
