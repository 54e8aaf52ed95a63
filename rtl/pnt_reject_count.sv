// Rejected dark samples per gain
//
// The reject codes of every lane are registered off the spine, counted per
// gain in the next stage, and added to three saturating 32-bit counters in
// the third. A clear wins over the count that arrives in its cycle, and the
// counters trail the result stream by two cycles.

module pnt_reject_count #(
  parameter int PIPES = 3
) (
  input  logic                clk_core,
  input  logic                core_reset_n,

  input  logic [16*PIPES-1:0] res_reject,
  input  logic [2:0]          clear,

  output logic [2:0][31:0]    count
);

  localparam int LANES = 8 * PIPES;

  logic [2*LANES-1:0] codes;

  // spine register
  always_ff @(posedge clk_core) begin
    codes <= res_reject;
  end

  for (genvar g = 0; g < 3; g++) begin : gen_gain
    logic [5:0]  found;
    logic [5:0]  lanes_found;
    logic [32:0] sum;

    // lanes with this gain
    always_comb begin
      lanes_found = 6'd0;
      for (int i = 0; i < LANES; i++) begin
        lanes_found = lanes_found + 6'(codes[2*i +: 2] == 2'(g + 1));
      end
    end

    always_ff @(posedge clk_core) begin
      found <= lanes_found;
    end

    // saturating counter
    assign sum = {1'b0, count[g]} + 33'(found);

    always_ff @(posedge clk_core) begin
      if (!core_reset_n || clear[g]) begin
        count[g] <= 32'd0;
      end else begin
        count[g] <= sum[31:0] | {32{sum[32]}};
      end
    end
  end

endmodule
