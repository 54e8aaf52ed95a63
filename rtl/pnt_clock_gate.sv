// Clock gate, mapped to the kit's integrated clock gating cell in synthesis

module pnt_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic enable_q;

  always_latch begin
    if (!clk_in) enable_q = enable | test_enable;
  end

  assign clk_out = clk_in & enable_q;

endmodule
