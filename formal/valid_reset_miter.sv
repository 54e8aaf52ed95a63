// Miter of the partition against its lost-reset mutant
//
// Both copies start from zeros and take the same inputs, and every output of
// the partition must match in every step. The memories are cut out: their
// write pins must match, and their read data are free except where a
// deterministic macro must give both copies the same. MIN_RESET is the
// shortest reset the partition may see, and HELPERS adds the invariants that
// make the equivalence provable by induction.

module valid_reset_miter #(
  parameter int MIN_RESET = 2,
  parameter bit HELPERS = 1
) (
  input logic         clk,
  input logic         rst_core_n_next,
  input logic         smp_valid_next,
  input logic [3:0]   smp_cell_next,
  input logic         smp_dark_next,
  input logic [4:0]   smp_word_next,
  input logic [47:0]  smp_data_next,
  input logic [7:0]   par_k2_next,
  input logic [11:0]  par_shift_next,
  input logic         sta_valid_next,
  input logic         sta_write_next,
  input logic         sta_select_next,
  input logic         sta_all_next,
  input logic [1:0]   sta_pipe_next,
  input logic         sta_bank_next,
  input logic [7:0]   sta_row_next,
  input logic [127:0] sta_wdata_next,
  input logic [767:0] gold_memory_data,
  input logic [767:0] gate_memory_data
);

  localparam int PIPES = 3;

  // spine registers of the top
  // Every input of the partition comes from a clk_core register at the top,
  // the reset from its tree, so the inputs change only at a rising edge. The
  // assumptions shape the free inputs here, so that every input sequence that
  // meets them, and no other, reaches the partition.
  logic         rst_core_n;
  logic         smp_valid;
  logic [3:0]   smp_cell;
  logic         smp_dark;
  logic [4:0]   smp_word;
  logic [47:0]  smp_data;
  logic [7:0]   par_k2;
  logic [11:0]  par_shift;
  logic         sta_valid;
  logic         sta_write;
  logic         sta_select;
  logic         sta_all;
  logic [1:0]   sta_pipe;
  logic         sta_bank;
  logic [7:0]   sta_row;
  logic [127:0] sta_wdata;

  // reset protocol
  // Once rst_core_n falls it stays low for MIN_RESET cycles at least. hold
  // counts the cycles still owed.
  logic [1:0] hold;
  logic       reset_next;

  assign reset_next = rst_core_n_next && hold == 2'd0;

  always_ff @(posedge clk) begin
    if (rst_core_n && !reset_next) begin
      hold <= 2'(MIN_RESET - 1);
    end else if (hold != 2'd0) begin
      hold <= hold - 2'd1;
    end
  end

  // engine idle rule
  // An access is at the ports only in a cycle with no sample that follows 8
  // more such cycles, counted from the end of the reset.
  logic [3:0] quiet;
  logic [3:0] quiet_next;

  assign quiet_next = !reset_next || smp_valid_next ? 4'd0
                      : quiet == 4'd9 ? 4'd9 : quiet + 4'd1;

  always_ff @(posedge clk) begin
    quiet <= quiet_next;
  end

  always_ff @(posedge clk) begin
    rst_core_n <= reset_next;
    smp_valid <= smp_valid_next;
    smp_cell <= smp_cell_next;
    smp_dark <= smp_dark_next;
    smp_word <= smp_word_next;
    smp_data <= smp_data_next;
    par_k2 <= par_k2_next;
    par_shift <= par_shift_next;
    sta_valid <= sta_valid_next && quiet_next == 4'd9;
    sta_write <= sta_write_next;
    sta_select <= sta_select_next;
    sta_all <= sta_all_next;
    sta_pipe <= sta_pipe_next;
    sta_bank <= sta_bank_next;
    sta_row <= sta_row_next;
    sta_wdata <= sta_wdata_next;
  end

  // the two copies
  logic                  gold_res_valid;
  logic [18*PIPES-1:0]   gold_res_data;
  logic [2*PIPES-1:0]    gold_res_reject;
  logic                  gold_res_collide;
  logic [127:0]          gold_sta_rdata;
  logic                  gold_sta_rvalid;
  logic [1:0]            gold_scan_out;
  logic                  gate_res_valid;
  logic [18*PIPES-1:0]   gate_res_data;
  logic [2*PIPES-1:0]    gate_res_reject;
  logic                  gate_res_collide;
  logic [127:0]          gate_sta_rdata;
  logic                  gate_sta_rvalid;
  logic [1:0]            gate_scan_out;

  pnt_partition #(
    .PIPES (PIPES)
  ) gold (
    .clk_core    (clk),
    .rst_core_n  (rst_core_n),
    .smp_valid   (smp_valid),
    .smp_cell    (smp_cell),
    .smp_dark    (smp_dark),
    .smp_word    (smp_word),
    .smp_data    (smp_data),
    .res_valid   (gold_res_valid),
    .res_data    (gold_res_data),
    .res_reject  (gold_res_reject),
    .res_collide (gold_res_collide),
    .par_k2      (par_k2),
    .par_shift   (par_shift),
    .sta_valid   (sta_valid),
    .sta_write   (sta_write),
    .sta_select  (sta_select),
    .sta_all     (sta_all),
    .sta_pipe    (sta_pipe),
    .sta_bank    (sta_bank),
    .sta_row     (sta_row),
    .sta_wdata   (sta_wdata),
    .sta_rdata   (gold_sta_rdata),
    .sta_rvalid  (gold_sta_rvalid),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (gold_scan_out)
  );

  pnt_partition_mutant #(
    .PIPES (PIPES)
  ) gate (
    .clk_core    (clk),
    .rst_core_n  (rst_core_n),
    .smp_valid   (smp_valid),
    .smp_cell    (smp_cell),
    .smp_dark    (smp_dark),
    .smp_word    (smp_word),
    .smp_data    (smp_data),
    .res_valid   (gate_res_valid),
    .res_data    (gate_res_data),
    .res_reject  (gate_res_reject),
    .res_collide (gate_res_collide),
    .par_k2      (par_k2),
    .par_shift   (par_shift),
    .sta_valid   (sta_valid),
    .sta_write   (sta_write),
    .sta_select  (sta_select),
    .sta_all     (sta_all),
    .sta_pipe    (sta_pipe),
    .sta_bank    (sta_bank),
    .sta_row     (sta_row),
    .sta_wdata   (sta_wdata),
    .sta_rdata   (gate_sta_rdata),
    .sta_rvalid  (gate_sta_rvalid),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (gate_scan_out)
  );

  // outputs
  always_comb begin
    assert (gold_res_valid == gate_res_valid);
    assert (gold_res_data == gate_res_data);
    assert (gold_res_reject == gate_res_reject);
    assert (gold_res_collide == gate_res_collide);
    assert (gold_sta_rdata == gate_sta_rdata);
    assert (gold_sta_rvalid == gate_sta_rvalid);
    assert (gold_scan_out == gate_scan_out);
  end

  // memories
  // We take the macro to be deterministic: with the same contents, the same
  // pins at an edge give the same output after it, and a read gives the same
  // output whatever came before. The contents stay the same as long as every
  // write matches, which is asserted. Where the output must be the same, the
  // mutant's memory takes the data of the design's, and elsewhere data of its
  // own.
  for (genvar j = 0; j < PIPES; j++) begin : gen_memory
    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
      localparam int SLOT = 128 * (2 * j + bank);

      logic         gold_enable;
      logic         gold_write;
      logic [7:0]   gold_addr;
      logic [127:0] gold_wdata;
      logic [127:0] gold_rdata;
      logic         gate_enable;
      logic         gate_write;
      logic [7:0]   gate_addr;
      logic [127:0] gate_wdata;
      logic [127:0] gate_rdata;
      logic         same_output;
      logic         shared;

      if (bank == 0) begin : gen_even
        assign gold_enable = gold.gen_pipe[j].u_pipe.u_sram_even.enable;
        assign gold_write = gold.gen_pipe[j].u_pipe.u_sram_even.write;
        assign gold_addr = gold.gen_pipe[j].u_pipe.u_sram_even.addr;
        assign gold_wdata = gold.gen_pipe[j].u_pipe.u_sram_even.wdata;
        assign gold_rdata = gold.gen_pipe[j].u_pipe.u_sram_even.rdata;
        assign gate_enable = gate.gen_pipe[j].u_pipe.u_sram_even.enable;
        assign gate_write = gate.gen_pipe[j].u_pipe.u_sram_even.write;
        assign gate_addr = gate.gen_pipe[j].u_pipe.u_sram_even.addr;
        assign gate_wdata = gate.gen_pipe[j].u_pipe.u_sram_even.wdata;
        assign gate_rdata = gate.gen_pipe[j].u_pipe.u_sram_even.rdata;
        assign gold.gen_pipe[j].u_pipe.u_sram_even.fresh = gold_memory_data[SLOT +: 128];
        assign gate.gen_pipe[j].u_pipe.u_sram_even.fresh = same_output ? gold_memory_data[SLOT +: 128]
                                                                        : gate_memory_data[SLOT +: 128];
      end else begin : gen_odd
        assign gold_enable = gold.gen_pipe[j].u_pipe.u_sram_odd.enable;
        assign gold_write = gold.gen_pipe[j].u_pipe.u_sram_odd.write;
        assign gold_addr = gold.gen_pipe[j].u_pipe.u_sram_odd.addr;
        assign gold_wdata = gold.gen_pipe[j].u_pipe.u_sram_odd.wdata;
        assign gold_rdata = gold.gen_pipe[j].u_pipe.u_sram_odd.rdata;
        assign gate_enable = gate.gen_pipe[j].u_pipe.u_sram_odd.enable;
        assign gate_write = gate.gen_pipe[j].u_pipe.u_sram_odd.write;
        assign gate_addr = gate.gen_pipe[j].u_pipe.u_sram_odd.addr;
        assign gate_wdata = gate.gen_pipe[j].u_pipe.u_sram_odd.wdata;
        assign gate_rdata = gate.gen_pipe[j].u_pipe.u_sram_odd.rdata;
        assign gold.gen_pipe[j].u_pipe.u_sram_odd.fresh = gold_memory_data[SLOT +: 128];
        assign gate.gen_pipe[j].u_pipe.u_sram_odd.fresh = same_output ? gold_memory_data[SLOT +: 128]
                                                                       : gate_memory_data[SLOT +: 128];
      end

      assign same_output = gold_enable == gate_enable
                           && (!gold_enable || (gold_write == gate_write && gold_addr == gate_addr
                                                && (!gold_write || gold_wdata == gate_wdata)))
                           && ((gold_enable && !gold_write) || gold_rdata == gate_rdata);

      always_ff @(posedge clk) begin
        shared <= same_output;
      end

      always_comb begin
        if (HELPERS && shared) assert (gold_rdata == gate_rdata);
        assert (gold_write == gate_write);
        if (gold_write) assert (gold_addr == gate_addr && gold_wdata == gate_wdata);
      end
    end
  end

  // helper invariants
  // Wherever the design's pipe holds a live sample, the mutant's holds the
  // same one. Rows that a collision read past a write-back may differ, so
  // their data are compared only without a collision, and a row waiting for
  // its write-back only when it will be written. Registers that only ever
  // take such data are equal at all times. These facts give the solver
  // equivalences that it can prove by induction, and are proved along with
  // the outputs.
  if (HELPERS) begin : gen_helpers
    always_comb begin
      `include "equal.svh"
    end

    // A reset that falls is still low at the next edge, and the pipes see it
    // one cycle later.
    always_comb begin
      if (gold.u_lanes.reset_n && !rst_core_n) assert (hold != 2'd0);
      if (gold.u_lanes.sample_valid && !gold.u_lanes.reset_n) assert (!rst_core_n);
    end

    // The idle rule empties the pipes: a state access finds no sample in any
    // stage. quiet counts how far the last sample has gone.
    always_comb begin
      if (sta_valid) assert (quiet == 4'd9);
      if (quiet >= 4'd1) assert (!smp_valid);
      if (quiet >= 4'd2) assert (!gold.u_lanes.sample_valid);
      if (gold.u_lanes.access_valid) assert (!gold.u_lanes.sample_valid);
    end

    for (genvar j = 0; j < PIPES; j++) begin : gen_live
      `define GOLD gold.gen_pipe[j].u_pipe
      `define GATE gate.gen_pipe[j].u_pipe

      logic live_e4;
      logic clean_e4;
      logic live_e5;
      logic clean_e5;
      logic live_e6;
      logic clean_e6;
      logic live_e7;
      logic clean_e7;
      logic live_e8;
      logic clean_e8;
      logic write_e9;

      assign live_e4 = `GOLD.valid_e4;
      assign clean_e4 = `GOLD.valid_e4 & ~`GOLD.collide_e4;
      assign live_e5 = `GOLD.valid_e5;
      assign clean_e5 = `GOLD.valid_e5 & ~`GOLD.collide_e5;
      assign live_e6 = `GOLD.valid_e6;
      assign clean_e6 = `GOLD.valid_e6 & ~`GOLD.collide_e6;
      assign live_e7 = `GOLD.valid_e7;
      assign clean_e7 = `GOLD.valid_e7 & ~`GOLD.collide_e7;
      assign live_e8 = `GOLD.valid_e8;
      assign clean_e8 = `GOLD.valid_e8 & ~`GOLD.collide_e8;
      assign write_e9 = `GOLD.valid_e9 & `GOLD.write_e9;

      logic busy;

      assign busy = `GOLD.valid_e3 | `GOLD.valid_e4 | `GOLD.valid_e5 | `GOLD.valid_e6 | `GOLD.valid_e7
                    | `GOLD.valid_e8 | `GOLD.valid_e9 | `GOLD.write_valid_e10;

      always_comb begin
        // The mutant's pipe may keep a sample that the design's reset drops,
        // never the reverse, and then both are still in reset.
        assert (!`GOLD.valid_e3 || `GATE.valid_e3);
        assert (!`GOLD.valid_e4 || `GATE.valid_e4);
        if (`GOLD.valid_e3 != `GATE.valid_e3) assert (!`GOLD.reset_n && `GOLD.engine_select == 2'b00);
        if (`GOLD.valid_e4 != `GATE.valid_e4) assert (!`GOLD.reset_n);
        if (`GOLD.valid_e3 && !`GOLD.reset_n) assert (!rst_core_n);
        if (`GOLD.valid_e3 == `GATE.valid_e3) begin
          assert (`GOLD.bank_ce == `GATE.bank_ce && `GOLD.bank_we == `GATE.bank_we);
          assert (`GOLD.bank_addr[0] == `GATE.bank_addr[0] && `GOLD.bank_addr[1] == `GATE.bank_addr[1]);
        end
        if (clean_e4 | `GOLD.engine_e4) assert (`GOLD.read_odd_e4 ? gen_memory[j].gen_bank[1].shared
                                                                 : gen_memory[j].gen_bank[0].shared);
        if (quiet >= 4'd3) assert (!`GOLD.valid_e3);
        if (quiet >= 4'd4) assert (!`GOLD.valid_e4);
        if (quiet >= 4'd5) assert (!`GOLD.valid_e5);
        if (quiet >= 4'd6) assert (!`GOLD.valid_e6);
        if (quiet >= 4'd7) assert (!`GOLD.valid_e7);
        if (quiet >= 4'd8) assert (!`GOLD.valid_e8);
        if (quiet >= 4'd9) assert (!`GOLD.valid_e9);
        if (gold.u_lanes.access_valid || `GOLD.engine_select != 2'b00) assert (!busy);

        // a collided sample is bad from E6 on, so it never writes back
        if (live_e6 && `GOLD.collide_e6) assert (`GOLD.bad_e6);
        if (live_e7 && `GOLD.collide_e7) assert (`GOLD.bad_e7);
        if (live_e8 && `GOLD.collide_e8) assert (`GOLD.bad_e8);
        if (live_e4) assert (`GOLD.collide_e4 == `GATE.collide_e4);
        if (live_e4) assert (`GOLD.dark_e4 == `GATE.dark_e4);
        if (live_e4) assert (`GOLD.addr_e4 == `GATE.addr_e4);
        if (live_e4) assert (`GOLD.bank_e4 == `GATE.bank_e4);
        if (live_e4) assert (`GOLD.sample_e4 == `GATE.sample_e4);
        if (live_e4) assert (`GOLD.k2_e4 == `GATE.k2_e4);
        if (live_e4) assert (`GOLD.shift_e4 == `GATE.shift_e4);
        if (live_e4) assert (`GOLD.read_odd_e4 == `GATE.read_odd_e4);
        if (clean_e4 | `GOLD.engine_e4) assert (`GOLD.read_row == `GATE.read_row);
        if (`GOLD.engine_e4) assert (`GOLD.read_odd_e4 == `GATE.read_odd_e4);
        if (live_e5) assert (`GOLD.collide_e5 == `GATE.collide_e5);
        if (live_e5) assert (`GOLD.dark_e5 == `GATE.dark_e5);
        if (live_e5) assert (`GOLD.addr_e5 == `GATE.addr_e5);
        if (live_e5) assert (`GOLD.bank_e5 == `GATE.bank_e5);
        if (live_e5) assert (`GOLD.sample_e5 == `GATE.sample_e5);
        if (live_e5) assert (`GOLD.k2_e5 == `GATE.k2_e5);
        if (live_e5) assert (`GOLD.shift_e5 == `GATE.shift_e5);
        if (clean_e5) assert (`GOLD.row_e5 == `GATE.row_e5);
        if (clean_e5) assert (`GOLD.pedestal_e5 == `GATE.pedestal_e5);
        if (clean_e5) assert (`GOLD.variance_e5 == `GATE.variance_e5);
        if (`GOLD.engine_e5) assert (`GOLD.row_e5 == `GATE.row_e5);
        if (live_e6) assert (`GOLD.gain_e6 == `GATE.gain_e6);
        if (live_e6) assert (`GOLD.dark_e6 == `GATE.dark_e6);
        if (live_e6) assert (`GOLD.collide_e6 == `GATE.collide_e6);
        if (live_e6) assert (`GOLD.bad_e6 == `GATE.bad_e6);
        if (live_e6) assert (`GOLD.addr_e6 == `GATE.addr_e6);
        if (live_e6) assert (`GOLD.bank_e6 == `GATE.bank_e6);
        if (live_e6) assert (`GOLD.k2_e6 == `GATE.k2_e6);
        if (live_e6) assert (`GOLD.shift_e6 == `GATE.shift_e6);
        if (live_e6) assert (`GOLD.dither_mask_e6 == `GATE.dither_mask_e6);
        if (clean_e6) assert (`GOLD.row_e6 == `GATE.row_e6);
        if (clean_e6) assert (`GOLD.deviation_e6 == `GATE.deviation_e6);
        if (clean_e6) assert (`GOLD.magnitude_e6 == `GATE.magnitude_e6);
        if (clean_e6) assert (`GOLD.saturated_e6 == `GATE.saturated_e6);
        if (clean_e6) assert (`GOLD.ve_e6 == `GATE.ve_e6);
        if (clean_e6) assert (`GOLD.scaled_ve_e6 == `GATE.scaled_ve_e6);
        if (live_e7) assert (`GOLD.gain_e7 == `GATE.gain_e7);
        if (live_e7) assert (`GOLD.dark_e7 == `GATE.dark_e7);
        if (live_e7) assert (`GOLD.collide_e7 == `GATE.collide_e7);
        if (live_e7) assert (`GOLD.bad_e7 == `GATE.bad_e7);
        if (live_e7) assert (`GOLD.addr_e7 == `GATE.addr_e7);
        if (live_e7) assert (`GOLD.bank_e7 == `GATE.bank_e7);
        if (live_e7) assert (`GOLD.shift_e7 == `GATE.shift_e7);
        if (clean_e7) assert (`GOLD.row_e7 == `GATE.row_e7);
        if (clean_e7) assert (`GOLD.value_e7 == `GATE.value_e7);
        if (clean_e7) assert (`GOLD.saturated_e7 == `GATE.saturated_e7);
        if (clean_e7) assert (`GOLD.pedestal_sum_e7 == `GATE.pedestal_sum_e7);
        if (clean_e7) assert (`GOLD.square_sum_e7 == `GATE.square_sum_e7);
        if (clean_e7) assert (`GOLD.square_carry_e7 == `GATE.square_carry_e7);
        if (clean_e7) assert (`GOLD.product_sum_e7 == `GATE.product_sum_e7);
        if (clean_e7) assert (`GOLD.product_carry_e7 == `GATE.product_carry_e7);
        if (live_e8) assert (`GOLD.gain_e8 == `GATE.gain_e8);
        if (live_e8) assert (`GOLD.dark_e8 == `GATE.dark_e8);
        if (live_e8) assert (`GOLD.collide_e8 == `GATE.collide_e8);
        if (live_e8) assert (`GOLD.bad_e8 == `GATE.bad_e8);
        if (live_e8) assert (`GOLD.addr_e8 == `GATE.addr_e8);
        if (live_e8) assert (`GOLD.bank_e8 == `GATE.bank_e8);
        if (live_e8) assert (`GOLD.shift_e8 == `GATE.shift_e8);
        if (clean_e8) assert (`GOLD.row_e8 == `GATE.row_e8);
        if (clean_e8) assert (`GOLD.value_e8 == `GATE.value_e8);
        if (clean_e8) assert (`GOLD.hit_e8 == `GATE.hit_e8);
        if (clean_e8) assert (`GOLD.pedestal_e8 == `GATE.pedestal_e8);
        if (clean_e8) assert (`GOLD.pedestal_step_e8 == `GATE.pedestal_step_e8);
        if (clean_e8) assert (`GOLD.square_low_e8 == `GATE.square_low_e8);
        if (clean_e8) assert (`GOLD.square_high_e8 == `GATE.square_high_e8);
        if (clean_e8) assert (`GOLD.square_high_carry_e8 == `GATE.square_high_carry_e8);
        if (clean_e8) assert (`GOLD.product_low_e8 == `GATE.product_low_e8);
        if (clean_e8) assert (`GOLD.product_high_e8 == `GATE.product_high_e8);
        if (clean_e8) assert (`GOLD.product_high_carry_e8 == `GATE.product_high_carry_e8);
        if (clean_e8) assert (`GOLD.new_pedestal_e8 == `GATE.new_pedestal_e8);
        if (clean_e8) assert (`GOLD.new_variance_e8 == `GATE.new_variance_e8);
        if (clean_e8) assert (`GOLD.new_count_e8 == `GATE.new_count_e8);
        assert (`GOLD.result_e9 == `GATE.result_e9);
        assert (`GOLD.reject_e9 == `GATE.reject_e9);
        assert (`GOLD.collide_e9 == `GATE.collide_e9);
        assert (`GOLD.write_e9 == `GATE.write_e9);
        assert (`GOLD.gain_e9 == `GATE.gain_e9);
        assert (`GOLD.addr_e9 == `GATE.addr_e9);
        assert (`GOLD.bank_e9 == `GATE.bank_e9);
        if (write_e9) assert (`GOLD.row_e9 == `GATE.row_e9);
        if (write_e9) assert (`GOLD.state_e9 == `GATE.state_e9);
        assert (`GOLD.write_row_e10 == `GATE.write_row_e10);
        assert (`GOLD.write_addr_e10 == `GATE.write_addr_e10);
        assert (`GOLD.write_bank_e10 == `GATE.write_bank_e10);
      end

      `undef GATE
      `undef GOLD
    end
  end

endmodule
