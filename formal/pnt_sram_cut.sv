// State memory cut out of the formal model: pins kept, read data free

module pnt_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // macro pins, as rtl/pnt_sram.sv drives them
  logic enable;
  logic read;
  logic write;

  assign enable = ce & ~scan_en;
  assign read = enable & ~we;
  assign write = enable & we;

  // The miter drives fresh, a free value in every step, and gives both
  // copies the same where the macro must.
  logic [127:0] fresh;

  always_ff @(posedge clk) begin
    rdata <= fresh;
  end

endmodule
