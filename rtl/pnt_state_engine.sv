// State engine for loading and reading back SRAM rows
//
// A write to STA_CTRL makes one access pending, or 256 for a fill, and the
// engine issues each one in a cycle in which in_valid is low and has been
// low for the 8 cycles before. The issue registers sit at the level of the
// input register. An access therefore reaches the SRAM at the edge at which a
// sample presented in its cycle would, in a slot that holds neither a read nor
// a write-back of the stream.

module pnt_state_engine #(
  parameter int PIPES = 3
) (
  input  logic          clk_core,
  input  logic          core_reset_n,

  input  logic          in_valid,

  input  logic          pixel_write,
  input  logic          ctrl_write,
  input  logic [3:0]    load_write,
  input  logic [31:0]   reg_wdata,

  output logic [9:0]    pixel,
  output logic [3:0]    storage_cell,
  output logic [1:0]    ctrl,
  output logic [127:0]  load_data,
  output logic [127:0]  read_data,
  output logic          busy,
  output logic          overrun,

  output logic          sta_valid,
  output logic          sta_write,
  output logic [7:0]    sta_select,
  output logic          sta_all,
  output logic [1:0]    sta_pipe,
  output logic          sta_bank,
  output logic [7:0]    sta_row,
  output logic [127:0]  sta_wdata,
  input  logic [127:0]  return_data,
  input  logic          return_valid
);

  localparam int LANES = 8 * PIPES;

  logic         accepted;
  logic [127:0] return_q;
  logic         return_valid_q;
  logic         start;
  logic         pending;
  logic         reading;
  logic [2:0]   writing;
  logic [3:0]   idle_count;
  logic         issue;
  logic         last_step;
  logic [7:0]   row;
  logic [4:0]   word;
  logic [9:0]   lane;

  // register writes, ignored while busy
  assign busy = pending | reading | (|writing);
  assign accepted = ~busy;
  assign start = ctrl_write & accepted;
  assign overrun = busy & (pixel_write | ctrl_write | (|load_write));

  // Address and load data have no reset, so that a STA_CTRL write that a
  // core reset makes the register port perform again repeats its access.
  always_ff @(posedge clk_core) begin
    if (pixel_write & accepted) begin
      pixel <= reg_wdata[9:0];
      storage_cell <= reg_wdata[19:16];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      ctrl <= 2'd0;
      sta_write <= 1'b0;
    end else if (start) begin
      ctrl <= reg_wdata[1:0];
      sta_write <= reg_wdata[0] | reg_wdata[1];
    end
  end

  for (genvar n = 0; n < 4; n++) begin : gen_load
    always_ff @(posedge clk_core) begin
      if (load_write[n] & accepted) begin
        load_data[32*n +: 32] <= reg_wdata;
      end
    end
  end

  // pixel to partition, pipe, bank and row
  assign word = 5'(pixel / 10'(LANES));
  assign lane = pixel % 10'(LANES);

  // idle history of the in_valid port, saturating at 8
  always_ff @(posedge clk_core) begin
    if (!core_reset_n || in_valid) begin
      idle_count <= 4'd0;
    end else if (idle_count != 4'd8) begin
      idle_count <= idle_count + 4'd1;
    end
  end

  assign issue = pending & ~in_valid & (idle_count == 4'd8);

  // access sequence
  assign last_step = ~ctrl[1] | (&row);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      pending <= 1'b0;
      reading <= 1'b0;
      writing <= 3'd0;
    end else begin
      pending <= start | (pending & ~(issue & last_step));
      reading <= (issue & ~sta_write) | (reading & ~return_valid_q);
      writing <= {writing[1:0], issue & sta_write};
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      row <= reg_wdata[1] ? 8'd0 : {storage_cell, word[4:1]};
    end else if (issue) begin
      row <= row + 8'd1;
    end
  end

  // issue registers
  // sta_row holds a copy of the row counter, which steps at the issuing edge.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      sta_valid <= 1'b0;
    end else begin
      sta_valid <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    sta_select <= 8'(1) << (lane / 10'(PIPES));
    sta_pipe <= 2'(lane % 10'(PIPES));
    sta_bank <= word[0];
    sta_row <= row;
  end

  assign sta_all = ctrl[1];
  assign sta_wdata = load_data;

  // The read return is registered at the partitions' rows a cycle after
  // their ports and ORed down the spine (pnt_return), and registered again
  // here, so that the strobe that enables all of read_data starts at a
  // register beside it and not at the top row.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= return_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    return_q <= return_data;
  end

  always_ff @(posedge clk_core) begin
    if (return_valid_q) begin
      read_data <= return_q;
    end
  end

endmodule
