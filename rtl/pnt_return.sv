// Read return register of one row of partitions
//
// Partitions p and 7-p share a row, one on either side of the spine. Their
// read returns meet in this register beside the row, and the registers of
// the rows form one chain down the spine to the state engine in the bottom
// band, each row ORing its register into what comes from the rows above.
// The long run down the spine so starts at a spine register and not at the
// partitions' port registers, and the spine carries one return bus instead
// of eight. Only the addressed partition returns a row and every other
// returns 0, so ORing selects it.

module pnt_return #(
  parameter bit TOP_ROW = 1'b0
) (
  input  logic         clk_core,
  input  logic         core_reset_n,

  input  logic [255:0] sta_rdata,
  input  logic [1:0]   sta_rvalid,

  input  logic [127:0] above_data,
  input  logic         above_valid,
  output logic [127:0] chain_data,
  output logic         chain_valid
);

  logic [127:0] row_data;
  logic         row_valid;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= |sta_rvalid;
    end
  end

  always_ff @(posedge clk_core) begin
    row_data <= sta_rdata[127:0] | sta_rdata[255:128];
  end

  // the top row has nothing above it
  if (TOP_ROW) begin : gen_top
    assign chain_data = row_data;
    assign chain_valid = row_valid;
  end else begin : gen_below
    assign chain_data = row_data | above_data;
    assign chain_valid = row_valid | above_valid;
  end

endmodule
