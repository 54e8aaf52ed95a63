// Output register, one clock gate per partition's lanes

module pnt_output #(
  parameter int PIPES = 3
) (
  input  logic                 clk_core,
  input  logic                 core_reset_n,
  input  logic                 scan_en,

  input  logic [7:0]           res_valid,
  input  logic [144*PIPES-1:0] res_data,

  output logic                 out_valid,
  output logic [144*PIPES-1:0] out_data
);

  localparam int WIDTH = 18 * PIPES;

  // Every partition carries the same valid. out_valid takes partition 0's, and
  // each partition's own valid gates its lanes.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= res_valid[0];
    end
  end

  for (genvar p = 0; p < 8; p++) begin : gen_lanes
    logic             clk_lanes;
    logic [WIDTH-1:0] result;

    pnt_clock_gate u_clock_gate (
      .clk_in      (clk_core),
      .enable      (res_valid[p]),
      .test_enable (scan_en),
      .clk_out     (clk_lanes)
    );

    always_ff @(posedge clk_lanes) begin
      result <= res_data[WIDTH*p +: WIDTH];
    end

    assign out_data[WIDTH*p +: WIDTH] = result;
  end

endmodule
