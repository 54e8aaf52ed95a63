`timescale 1ns/1ps

// Self-checking top-level testbench of kagera_pnt against pnt_model_pkg
module kagera_pnt_tb;
  import pnt_model_pkg::*;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic in_valid = 1'b0;
  logic [3:0] in_cell = '0;
  logic in_dark = 1'b0;
  logic [IN_WIDTH-1:0] in_data = '0;
  logic out_valid;
  logic [OUT_WIDTH-1:0] out_data;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  kagera_pnt dut (.*);

  // clocks
  localparam real CFG_PERIOD = 10.0;
  localparam real CORE_START = 0.25;
  localparam real CFG_START = 3.217;
  localparam real CORE_SAMPLE = 0.02;
  localparam real CFG_SAMPLE = 0.01;
  localparam int MAX_OUTCOMES = 24;

  real core_period = 0.8888;
  int core_cycle = -1;
  real edge_times[64] = '{default: 0.0};
  int cfg_edge = -1;
  real cfg_edge_time = 0.0;
  int cfg_high_edges = 0;

  initial begin : core_clock
    int k = 0;
    real next_edge = 0.0;
    #0.1;
    forever begin
      next_edge = CORE_START + k * core_period;
      #(next_edge - $realtime);
      clk_core = 1'b1;
      core_cycle = k;
      edge_times[k % 64] = $realtime;
      #(next_edge + core_period / 2.0 - $realtime);
      clk_core = 1'b0;
      k++;
    end
  end

  initial begin : cfg_clock
    int k = 0;
    real next_edge = 0.0;
    #0.1;
    forever begin
      next_edge = CFG_START + k * CFG_PERIOD;
      #(next_edge - $realtime);
      clk_cfg = 1'b1;
      cfg_edge = k;
      cfg_edge_time = $realtime;
      cfg_high_edges = rst_cfg_n ? cfg_high_edges + 1 : 0;
      #(CFG_PERIOD / 2.0);
      clk_cfg = 1'b0;
      k++;
    end
  end

  // The core cycle that contains time t, for t not in the future
  function automatic int cycle_at(real t);
    int k = core_cycle;
    while (k > 0 && k > core_cycle - 60 && t < edge_times[k % 64] - 0.0005) k--;
    return k;
  endfunction

  // run state
  string test_name = "workload";
  int seed = 1;
  bit [31:0] rng = 32'h2545F491;
  string failures[$];
  int failure_count = 0;
  bit finished = 0;
  pnt_model models[$];
  string ruled_out[$];
  int ruled_out_cycle = -1;
  int model_epoch = 0;
  int phase3_cycles = 30;

  function automatic bit [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rand_below(int n);
    return int'(rand32() % n);
  endfunction

  function automatic void fail(string text);
    failure_count++;
    if (failures.size() < 12)
      failures.push_back($sformatf("%0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text));
    if (failure_count >= 12) finish_run();
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    foreach (models[i]) if (models[i].failed && ruled_out.size() == 0) ruled_out = models[i].errors;
    if (failure_count == 0 && models.size() > 0) begin
      $display("%0d result words checked, %0d cycles, %0d forks, %0d outcomes left open", results_seen, core_cycle,
               forks, models.size());
      $display("BENCH PASS");
    end else begin
      $display("%0d result words checked, %0d cycles", results_seen, core_cycle);
      foreach (failures[i]) $display("MISMATCH %s", failures[i]);
      foreach (ruled_out[i]) $display("MISMATCH %s", ruled_out[i]);
      if (failures.size() > 0) $display("BENCH FAIL: %s", failures[0]);
      else if (ruled_out.size() > 0) $display("BENCH FAIL: %s", ruled_out[0]);
      else $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Free outcomes run as separate models, and a model drops out at its first
  // mismatch. The run fails when none is left.
  function automatic void settle_models();
    pnt_model alive[$];
    foreach (models[i]) begin
      if (!models[i].failed) alive.push_back(models[i]);
      else if (models[i].fail_cycle >= ruled_out_cycle) begin
        ruled_out = models[i].errors;
        ruled_out_cycle = models[i].fail_cycle;
      end
    end
    if (alive.size() == 0) begin
      failure_count++;
      finish_run();
    end
    models = alive;
  endfunction

  function automatic void merge_models();
    longint seen[$];
    pnt_model kept[$];
    foreach (models[i]) begin
      longint key = models[i].signature();
      bit twin = 0;
      foreach (seen[j]) if (seen[j] == key) twin = 1;
      if (!twin) begin
        seen.push_back(key);
        kept.push_back(models[i]);
      end
    end
    models = kept;
  endfunction

  function automatic void post_open_all(int c, bit we, bit [15:0] addr, bit [31:0] wdata);
    foreach (models[i]) models[i].post_open(c, we, addr, wdata);
  endfunction

  function automatic void post_close_all(int c, bit [31:0] rdata);
    foreach (models[i]) models[i].post_close(c, rdata);
  endfunction

  function automatic void post_abort_all(int c, int mode);
    foreach (models[i]) models[i].post_abort(c, mode);
  endfunction

  function automatic void set_checking(bit on);
    foreach (models[i]) models[i].checking = on;
  endfunction

  // Restart the model at a reset that both domains take together
  function automatic void restart_models(int c);
    pnt_model fresh = new(c, phase3_cycles);
    models.delete();
    models.push_back(fresh);
    model_epoch++;
  endfunction

  // stimulus of the sample stream
  typedef struct packed {
    bit valid;
    bit [3:0] storage;
    bit dark;
    bit [IN_WIDTH-1:0] data;
    int tag;
  } word_t;

  // Frames are built in a class so that the code is elaborated once
  class sample_source;
    word_t words[$];
    bit [15:0] samples[PIXELS];
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = seed | 1;
      foreach (samples[i]) samples[i] = 0;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function word_t idle_word();
      word_t w = '0;
      w.storage = 4'(next());
      w.dark = next() & 1;
      for (int i = 0; i < IN_WIDTH / 32; i++) w.data[32*i +: 32] = next();
      return w;
    endfunction

    function void push_frame(int storage, bit dark, int tag = 0, int count = WORDS);
      for (int w = 0; w < count; w++) begin
        word_t word = '0;
        word.valid = 1;
        word.storage = (w == 0) ? 4'(storage) : 4'(next());
        word.dark = (w == 0) ? dark : bit'(next() & 1);
        for (int lane = 0; lane < LANES; lane++) word.data[16*lane +: 16] = samples[LANES*w + lane];
        word.tag = (w == 0) ? tag : 0;
        words.push_back(word);
      end
    endfunction

    function void push_idle(int cycles);
      for (int i = 0; i < cycles; i++) words.push_back(idle_word());
    endfunction
  endclass

  sample_source source = new(32'h1F2E3D4C);
  word_t current_word = '0;
  int tag_cycle[int];

  // figures of the workload
  int figure_tag = -1;
  int figure_words = 512;
  int figure_first = -1;
  int figure_first_out = -1;
  int figure_last_out = -1;
  int figure_count = 0;

  // results and inputs, once per core cycle
  logic [OUT_WIDTH-1:0] last_out = '0;
  int results_seen = 0;
  int forks = 0;
  int hold_from = 1 << 30;
  bit have_last_out = 0;
  bit rst_low_cycle = 1;
  real core_reset_fall = -1.0;
  real core_reset_rise = -1.0;
  int core_release = 0;
  bit scan_active = 0;

  int trace_from = -1;
  int trace_to = -1;

  function automatic void core_outputs(int c);
    if (c >= trace_from && c <= trace_to)
      $display("trace %0d: rst_core_n %0d in_valid %0d out_valid %0d out_data %h..%h", c, rst_core_n, in_valid, out_valid,
               out_data[OUT_WIDTH-1 -: 16], out_data[15:0]);
    if (c >= 3 && !scan_active) begin
      if (!out_valid && have_last_out && out_data != last_out)
        fail("out_data changed while out_valid is low");
    end
    if (out_valid) results_seen++;
    if (out_valid && c >= hold_from) begin
      last_out = out_data;
      have_last_out = 1;
    end
    foreach (models[i]) models[i].check_output(c, out_valid, out_data);
    settle_models();

    if (figure_first >= 0 && c > figure_first && out_valid && figure_count < figure_words) begin
      if (figure_count == 0) figure_first_out = c;
      figure_count++;
      if (figure_count == figure_words) figure_last_out = c;
    end
  endfunction

  function automatic void step_models(int c, bit rst_low, word_t w);
    foreach (models[i]) models[i].step(c, rst_low, w.valid, w.storage, w.dark, w.data);
    while (spawned.size() > 0) begin
      models.push_back(spawned[0]);
      spawned.delete(0);
      forks++;
    end
    settle_models();
    if (models.size() > 1 && c % 32 == 0) merge_models();
    if (models.size() > MAX_OUTCOMES) begin
      fail("too many undecided outcomes");
      finish_run();
    end
  endfunction

  initial begin : core_loop
    word_t next_word;
    bit ended_low;
    forever begin
      @(posedge clk_core);
      #(CORE_SAMPLE);
      ended_low = rst_low_cycle;
      rst_low_cycle = !rst_core_n;
      core_outputs(core_cycle);
      if (core_cycle >= 1) step_models(core_cycle - 1, ended_low, current_word);
      // pop_front of Verilator 5.046 loses the last wide element
      if (source.words.size() > 0) begin
        next_word = source.words[0];
        source.words.delete(0);
      end else begin
        next_word = source.idle_word();
      end
      in_valid = next_word.valid;
      in_cell = next_word.storage;
      in_dark = next_word.dark;
      in_data = next_word.data;
      current_word = next_word;
      if (next_word.tag != 0) tag_cycle[next_word.tag] = core_cycle;
      if (next_word.tag == figure_tag && figure_tag > 0) figure_first = core_cycle;
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
    #(CORE_SAMPLE + 0.005);
  endtask

  task automatic wait_until_cycle(int c);
    while (core_cycle < c) @(posedge clk_core);
    #(CORE_SAMPLE + 0.005);
  endtask

  task automatic wait_tag(int tag, output int cycle);
    while (!tag_cycle.exists(tag)) @(posedge clk_core);
    cycle = tag_cycle[tag];
  endtask

  task automatic wait_stream(int extra = 20);
    while (source.words.size() > 0) @(posedge clk_core);
    wait_core(extra);
  endtask

  // Step to a time at least 0.1 ns away from the edges of both clocks
  task automatic off_edges();
    for (int i = 0; i < 40; i++) begin
      real core_phase = $realtime - edge_times[core_cycle % 64];
      real cfg_phase = $realtime - cfg_edge_time;
      if (core_phase >= 0.1 && core_phase <= core_period - 0.1 && cfg_phase >= 0.1 && cfg_phase <= CFG_PERIOD - 0.1)
        return;
      #0.13;
    end
  endtask

  // resets
  function automatic void core_reset_low();
    rst_core_n = 1'b0;
    rst_low_cycle = 1;
    have_last_out = 0;
    hold_from = 1 << 30;
    core_reset_fall = $realtime;
    foreach (models[i]) models[i].reset_asserted(core_cycle);
  endfunction

  function automatic void core_reset_high();
    rst_core_n = 1'b1;
    core_reset_rise = $realtime;
    core_release = core_cycle + 1;
    hold_from = core_release + LEAVE_CYCLES;
  endfunction

  task automatic core_reset_pulse(int cycles);
    off_edges();
    core_reset_low();
    #(cycles * core_period + 0.37 * core_period);
    off_edges();
    core_reset_high();
  endtask

  real cfg_reset_fall = -1.0;

  bit hold_request = 0;

  // A host that drops its request at the reset is free to drive another
  // bundle at once. The bridge must keep the one it registered, because the
  // core can still capture the withdrawn request for a few core edges.
  function automatic void withdraw_request();
    cfg_req = 1'b0;
    cfg_we = ~cfg_we;
    cfg_addr = cfg_addr ^ 16'h1;
    cfg_wdata = ~cfg_wdata;
  endfunction

  task automatic cfg_reset_pulse(int cycles);
    off_edges();
    rst_cfg_n = 1'b0;
    if (!hold_request) withdraw_request();
    cfg_reset_fall = $realtime;
    #(cycles * CFG_PERIOD + 0.3);
    off_edges();
    rst_cfg_n = 1'b1;
  endtask

  // register port
  int skew_mode = 0;
  bit xfer_active = 0;
  bit xfer_we = 0;
  real xfer_req_time = -1.0;
  real xfer_done_time = -100.0;
  real xfer_ack_time = -100.0;
  int xfer_req_edge = 0;
  int acks_per_request = 0;

  function automatic real pick_skew(bit is_request);
    case (skew_mode)
      1: return 0.1 + rand_below(3800) / 1000.0;
      2: return is_request ? 0.5 : 3.9;
      3: return is_request ? 3.9 : 0.1 + rand_below(3800) / 1000.0;
      default: return 0.15 + rand_below(8) * 0.1;
    endcase
  endfunction

  task automatic cfg_transfer(input bit we, input bit [15:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    real skew_req, skew_we, skew_addr, skew_wdata, first_edge, registered_by;
    int waited = 0;
    int epoch = model_epoch;
    rdata = '0;

    // The next request goes up in the cycle in which cfg_ack was seen low,
    // the earliest that the handshake allows.
    if (!($realtime - cfg_edge_time < 0.05 && rst_cfg_n && !cfg_ack && cfg_high_edges > 0)) begin
      @(posedge clk_cfg);
      #(CFG_SAMPLE);
    end
    while (!rst_cfg_n || cfg_ack) begin
      @(posedge clk_cfg);
      #(CFG_SAMPLE);
      if (++waited > 2000) begin
        fail("the register port never became free");
        return;
      end
    end

    skew_req = pick_skew(1);
    skew_we = pick_skew(0);
    skew_addr = pick_skew(0);
    skew_wdata = pick_skew(0);
    first_edge = cfg_edge_time + CFG_PERIOD;

    // A request raised just after the previous transfer is registered once
    // the old acknowledge has fallen, which the ports do not show.
    registered_by = first_edge;
    if (cfg_edge_time - xfer_done_time < 3.0 * CFG_PERIOD) registered_by = first_edge + 2.0 * CFG_PERIOD;
    xfer_active = 1;
    xfer_we = we;
    xfer_req_edge = cfg_edge;
    xfer_req_time = cfg_edge_time + skew_req;
    fork
      begin
        #(skew_req - CFG_SAMPLE);
        cfg_req = 1'b1;
        if (epoch == model_epoch) post_open_all(cycle_at($realtime), we, addr, wdata);
      end
      begin
        #(skew_we - CFG_SAMPLE);
        cfg_we = we;
      end
      begin
        #(skew_addr - CFG_SAMPLE);
        cfg_addr = addr;
      end
      begin
        #(skew_wdata - CFG_SAMPLE);
        cfg_wdata = wdata;
      end
    join

    waited = 0;
    forever begin
      @(posedge clk_cfg);
      #(CFG_SAMPLE);
      if (cfg_reset_fall > xfer_req_time && !hold_request) begin
        // The register port reset cut the transfer: the access is done once
        // if the request was registered, else not at all.
        if (epoch == model_epoch)
          post_abort_all(cycle_at(cfg_reset_fall) + 24, (cfg_reset_fall < first_edge) ? ABORT_NONE :
                         ((cfg_reset_fall > registered_by) ? ABORT_ONCE : ABORT_EITHER));
        xfer_active = 0;
        while (!rst_cfg_n) begin
          @(posedge clk_cfg);
          #(CFG_SAMPLE);
        end
        return;
      end
      if (cfg_ack) begin
        xfer_ack_time = cfg_edge_time;
        break;
      end
      if (++waited > 400) begin
        fail($sformatf("no cfg_ack for the access to 0x%04h", addr));
        xfer_active = 0;
        return;
      end
    end
    rdata = cfg_rdata;
    if (epoch == model_epoch) post_close_all(cycle_at(cfg_edge_time), rdata);

    #(pick_skew(1) - CFG_SAMPLE);
    cfg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      #(CFG_SAMPLE);
      if (!cfg_ack) break;
      if (++waited > 40) begin
        fail("cfg_ack stays high after cfg_req fell");
        break;
      end
    end
    xfer_active = 0;
    xfer_done_time = cfg_edge_time;
  endtask

  // The bundle is scrambled while no request is up
  initial begin : scramble
    forever begin
      @(posedge clk_cfg);
      #(0.05 + rand_below(3800) / 1000.0);
      if (!cfg_req && !xfer_active) begin
        cfg_we = rand32() & 1;
        cfg_addr = 16'(rand32());
        cfg_wdata = rand32();
      end
    end
  end

  // register port rules
  initial begin : cfg_monitor
    bit previous_ack = 0;
    bit previous_req = 0;
    logic [31:0] previous_rdata = '0;
    int low_edges = 0;
    forever begin
      @(posedge clk_cfg);
      #(CFG_SAMPLE + 0.002);
      low_edges = rst_cfg_n ? 0 : low_edges + 1;
      if (cfg_req && !previous_req) acks_per_request = 0;
      if (scan_active) begin
        // in scan shift the port's flops may shift chain data
      end else if (low_edges >= 1 && cfg_edge > 2) begin
        if (cfg_ack !== 1'b0 || cfg_rdata !== '0) fail("cfg_ack or cfg_rdata is not 0 during the register port reset");
      end else if (low_edges == 0 && cfg_edge > 2) begin
        if (cfg_ack && !previous_ack) begin
          acks_per_request++;
          // The earliest acknowledge comes three edges after the edge that
          // took the request, one for each synchronizer and one for cfg_ack.
          // One that comes sooner is an old acknowledge completing a new
          // request.
          if (!cfg_req) fail("cfg_ack rose with no request");
          else if (!previous_req) fail("cfg_ack rose for a request that no clk_cfg edge had taken");
          else if (acks_per_request > 1) fail("a second cfg_ack for one request");
          else if (cfg_edge - xfer_req_edge < 4) fail("cfg_ack rose sooner than the round trip through the core");
          if (!rst_core_n && $realtime - core_reset_fall > phase3_cycles * core_period)
            fail("cfg_ack rose while the core is in reset");
        end
        if (!cfg_ack && previous_ack && previous_req && cfg_req) fail("cfg_ack fell before cfg_req");
        if (cfg_rdata !== previous_rdata && !(cfg_ack && !previous_ack && !xfer_we))
          fail($sformatf("cfg_rdata changed from 0x%08h to 0x%08h outside a read acknowledge", previous_rdata, cfg_rdata));
      end
      previous_ack = cfg_ack;
      previous_req = cfg_req;
      previous_rdata = cfg_rdata;
    end
  end

  // Tests queue their accesses for one host process, so that the transfer
  // itself is elaborated once.
  typedef struct packed {
    bit we;
    bit [15:0] addr;
    bit [31:0] wdata;
  } request_t;

  request_t requests[$];
  int requests_issued = 0;
  int requests_served = 0;
  bit [31:0] served_rdata = '0;

  initial begin : register_host
    request_t request;
    bit [31:0] rdata;
    forever begin
      wait (requests.size() > 0);
      request = requests[0];
      cfg_transfer(request.we, request.addr, request.wdata, rdata);
      served_rdata = rdata;
      requests.delete(0);
      requests_served++;
    end
  end

  task automatic reg_access(bit we, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int ticket = requests_issued++;
    requests.push_back('{we: we, addr: addr, wdata: wdata});
    wait (requests_served > ticket);
    rdata = served_rdata;
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, addr, data, ignored);
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    reg_access(0, addr, rand32(), data);
  endtask

  task automatic read_all_registers();
    bit [31:0] value;
    bit [15:0] map[14] = '{ADDR_ID, ADDR_K2, ADDR_SHIFT, ADDR_STATUS, ADDR_REJECT0, ADDR_REJECT1, ADDR_REJECT2,
                           ADDR_STA_PIXEL, ADDR_STA_CTRL, ADDR_STA_WDATA0, ADDR_STA_WDATA0 + 1, ADDR_STA_WDATA0 + 2,
                           ADDR_STA_WDATA0 + 3, ADDR_STA_RDATA0};
    foreach (map[i]) reg_read(map[i], value);
  endtask

  task automatic wait_engine();
    bit [31:0] status;
    for (int i = 0; i < 60; i++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[STA_BUSY]) return;
    end
    fail("STA_BUSY stays high");
  endtask

  task automatic set_wdata(row_t row);
    for (int i = 0; i < 4; i++) reg_write(ADDR_STA_WDATA0 + 16'(i), row[32*i +: 32]);
  endtask

  function automatic bit [31:0] pixel_word(int pixel, int storage);
    return (32'(storage) << 16) | 32'(pixel);
  endfunction

  function automatic int pixel_at(int word, int lane);
    return LANES * word + lane;
  endfunction

  task automatic fill_rows(row_t row);
    set_wdata(row);
    reg_write(ADDR_STA_CTRL, 32'h2);
    wait_engine();
  endtask

  task automatic load_row(int pixel, int storage, row_t row);
    set_wdata(row);
    reg_write(ADDR_STA_PIXEL, pixel_word(pixel, storage));
    reg_write(ADDR_STA_CTRL, 32'h1);
    wait_engine();
  endtask

  task automatic read_row(int pixel, int storage, output row_t row);
    bit [31:0] value;
    reg_write(ADDR_STA_PIXEL, pixel_word(pixel, storage));
    reg_write(ADDR_STA_CTRL, 32'h0);
    wait_engine();
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_STA_RDATA0 + 16'(i), value);
      row[32*i +: 32] = value;
    end
  endtask

  function automatic void check_row_field(string what, longint got, longint low, longint high);
    if (got < low || got > high) fail($sformatf("%s is %0d, outside %0d to %0d", what, got, low, high));
    else $display("%s: %0d (allowed %0d to %0d)", what, got, low, high);
  endfunction

  // rows and samples
  function automatic row_t uniform_row(int pedestal, int variance, int rejects = 0, bit bad = 0,
                                       bit [6:0] spare = 0);
    bit [17:0] p[3];
    bit [15:0] v[3];
    bit [5:0] n[3];
    for (int g = 0; g < 3; g++) begin
      p[g] = 18'(pedestal);
      v[g] = 16'(variance);
      n[g] = 6'(rejects);
    end
    return make_row(p, v, n, bad, spare);
  endfunction

  function automatic row_t gain_row(int p0, int v0, int n0, int p1, int v1, int n1, int p2, int v2, int n2,
                                    bit bad = 0, bit [6:0] spare = 0);
    bit [17:0] p[3];
    bit [15:0] v[3];
    bit [5:0] n[3];
    p = '{18'(p0), 18'(p1), 18'(p2)};
    v = '{16'(v0), 16'(v1), 16'(v2)};
    n = '{6'(n0), 6'(n1), 6'(n2)};
    return make_row(p, v, n, bad, spare);
  endfunction

  function automatic bit [15:0] sample(int gain, int adc);
    if (adc < 0) adc = 0;
    if (adc > 16383) adc = 16383;
    return {2'(gain), 14'(adc)};
  endfunction

  // four uniform steps of 0 to 3, centred: -6 to 6 ADU
  function automatic int noise();
    int total = 0;
    for (int i = 0; i < 4; i++) total += rand_below(4);
    return total - 6;
  endfunction

  function automatic void flat_frame(int adc, int gain = 0);
    for (int x = 0; x < PIXELS; x++) source.samples[x] = sample(gain, adc + noise());
  endfunction

  task automatic prologue(row_t row);
    #(CORE_START + 66.4 * core_period);
    off_edges();
    rst_cfg_n = 1'b1;
    #1.3;
    off_edges();
    rst_core_n = 1'b1;
    core_release = core_cycle + 1;
    hold_from = core_release + LEAVE_CYCLES;
    wait_until_cycle(core_release + 8);
    fill_rows(row);
  endtask

  localparam row_t BASE_ROW = {8'h00, {6'd0, 16'd1600, 18'd16000}, {6'd0, 16'd1600, 18'd16000},
                               {6'd0, 16'd1600, 18'd16000}};

  //--------------------------------------------------------------------------
  // workload: gapless 16-frame bursts of dark and light frames
  //--------------------------------------------------------------------------
  function automatic void workload_frame(int storage, bit dark);
    for (int x = 0; x < PIXELS; x++) begin
      int mean = 990 + ((x * 37 + storage * 11) % 29);
      int gain = (x % 97 == 5) ? 1 : ((x % 89 == 7) ? 2 : 0);
      int adc = mean + noise();
      if (!dark && rand_below(40) == 0) adc += 40 + rand_below(2000);
      if (dark && rand_below(600) == 0) adc += 300;
      if (rand_below(3000) == 0) gain = 3;
      source.samples[x] = sample(gain, adc);
    end
  endfunction

  task automatic test_workload();
    bit [31:0] value;
    bit dark_burst[8] = '{1, 1, 0, 1, 0, 1, 1, 0};
    real traffic_start = 0.0;
    real traffic_end = 0.0;
    int first_cycle = 0;

    reg_write(ADDR_SHIFT, 32'h654);
    reg_write(ADDR_K2, 32'h90);
    for (int burst = 0; burst < 8; burst++) begin
      for (int storage = 0; storage < 16; storage++) begin
        workload_frame(storage, dark_burst[burst]);
        source.push_frame(storage, dark_burst[burst], (storage == 0) ? 100 + burst : 0);
      end
      source.push_idle(24);
    end
    figure_tag = 100;

    // Bursts 1 to 6 are the sustained stretch, with a host polling alongside
    wait_tag(101, first_cycle);
    traffic_start = $realtime;
    while (source.words.size() > 600) begin
      reg_read(ADDR_STATUS, value);
      reg_read(ADDR_REJECT0, value);
      wait_core(200);
    end
    wait_tag(107, first_cycle);
    traffic_end = $realtime;
    wait_stream(30);
    for (int g = 0; g < 3; g++) reg_read(ADDR_REJECT0 + 16'(g), value);
    reg_read(ADDR_STATUS, value);

    if (figure_last_out < 0) fail("the measured burst did not come out");
    $display("FIGURE latency_cycles %0d", figure_first_out - figure_first);
    $display("FIGURE burst_cycles %0d", figure_last_out - figure_first + 1 - (figure_first_out - figure_first));
    $display("FIGURE traffic_start_ns %0d", int'(traffic_start));
    $display("FIGURE traffic_end_ns %0d", int'(traffic_end));
    if (figure_first_out - figure_first != 11) fail("latency is not 11 cycles");
    if (figure_last_out - figure_first_out + 1 != 512) fail("a gapless 16-frame burst does not pass in 512 cycles");
  endtask

  //--------------------------------------------------------------------------
  // gaps: odd gaps behind dark frames, state checked by readback
  //--------------------------------------------------------------------------
  function automatic void gap_pair(int gap, int cell_a, bit dark_a, int cell_b, bit dark_b);
    flat_frame(1008);
    if (dark_a)
      for (int w = WORDS - 6; w < WORDS; w++) source.samples[pixel_at(w, 5)] = sample(3, 1008);
    source.push_frame(cell_a, dark_a);
    source.push_idle(gap);
    flat_frame(1008);
    source.push_frame(cell_b, dark_b);
    source.push_idle(20);
  endfunction

  task automatic test_gaps();
    row_t row;
    bit [31:0] status;
    // Pixels are written as LANES * word + lane, since a function call in an
    // array literal reads as 0 in the simulator (Verilator 5.046).
    int pixels[10] = '{0, LANES * 5 + LANES - 1, LANES * 2 + 5, LANES * 6, LANES * (WORDS - 1), LANES * 3 + 7,
                       LANES * 4 + 7, LANES + 12, LANES * 2 + 12, 0};
    int cells[10] = '{5, 5, 5, 5, 3, 7, 7, 9, 9, 11};

    reg_write(ADDR_SHIFT, 32'h222);
    source.push_idle(40);
    gap_pair(1, 3, 1, 5, 1);
    gap_pair(3, 6, 1, 7, 1);
    gap_pair(5, 8, 1, 9, 1);
    gap_pair(1, 1, 1, 2, 0);
    gap_pair(3, 10, 0, 11, 1);
    gap_pair(6, 12, 1, 13, 1);
    gap_pair(0, 14, 1, 15, 1);
    wait_stream();

    reg_read(ADDR_STATUS, status);
    if (status[3:0] != 4'b0101) fail($sformatf("STATUS reads 0x%03h after odd gaps, GAP_ODD and COLLISION expected", status));
    for (int i = 0; i < 10; i++) read_row(pixels[i], cells[i], row);

    // the rows of the colliding words are as the fill left them
    read_row(0, 5, row);
    if (row != BASE_ROW) fail("a colliding sample changed its row");
    reg_write(ADDR_STATUS, 32'hF);
    reg_read(ADDR_STATUS, status);
  endtask

  //--------------------------------------------------------------------------
  // settings: changes between gapless frames and while a frame is in flight
  //--------------------------------------------------------------------------
  function automatic void settings_frame(int frame);
    for (int x = 0; x < PIXELS; x++) begin
      int spread = ((x * 7 + frame * 13) % 81) - 40;
      source.samples[x] = sample(x % 3, 1000 + spread + ((frame % 4 == 1) ? 20 : 0));
    end
  endfunction

  task automatic test_settings();
    bit [15:0] targets[8] = '{ADDR_K2, ADDR_SHIFT, ADDR_K2, ADDR_SHIFT, ADDR_K2, ADDR_SHIFT, ADDR_K2, ADDR_SHIFT};
    bit [31:0] values[8] = '{32'h40, 32'h445, 32'hC0, 32'h475, 32'h90, 32'h175, 32'h20, 32'h4F1};
    int offsets[8] = '{-8, -3, 0, 2, 5, 8, 11, -12};
    int pixels[4] = '{5, LANES * 9 + 12, LANES * 21 + LANES - 4, LANES * (WORDS - 1) + 8};
    int start = 0;
    row_t row;
    bit [31:0] value;

    reg_write(ADDR_SHIFT, 32'h444);
    for (int frame = 0; frame < 48; frame++) begin
      settings_frame(frame);
      source.push_frame(frame % 4, (frame % 3) != 2, (frame == 0) ? 1 : 0);
    end
    source.push_idle(40);

    // Each write is timed so that the core takes it a few cycles before or
    // after word 0 of a frame, while the tail of the frame before is still in
    // the pipeline.
    wait_tag(1, start);
    for (int i = 0; i < 8; i++) begin
      int frame = 4 + 5 * i;
      real land = edge_times[start % 64] + (WORDS * frame + offsets[i]) * core_period;
      real raise_edge = land - 3.0 * core_period - CFG_PERIOD;
      while (cfg_edge_time + 2.0 * CFG_PERIOD <= raise_edge) @(posedge clk_cfg);
      #(CFG_SAMPLE);
      reg_write(targets[i], values[i]);
    end

    // a change written after word 0 of a frame must not reach it
    reg_write(ADDR_K2, 32'h70);
    reg_write(ADDR_SHIFT, 32'h333);
    wait_stream();
    for (int i = 0; i < 4; i++) read_row(pixels[i], i, row);
    reg_read(ADDR_K2, value);
    reg_read(ADDR_SHIFT, value);
  endtask

  //--------------------------------------------------------------------------
  // engine: loads, readback, fill, writes while busy, bursts after an access
  //--------------------------------------------------------------------------
  task automatic test_engine();
    row_t row;
    bit [31:0] value;
    int start = 0;
    row_t loaded[3];
    int pixels[3] = '{0, LANES + 1, PIXELS - 1};
    int cells[3] = '{0, 5, 15};

    // loads and readback
    loaded[0] = gain_row(16 * 800, 900, 3, 16 * 1200, 1600, 0, 16 * 1000, 1600, 0, 0, 7'h2A);
    loaded[1] = gain_row(16 * 1100, 400, 0, 16 * 900, 1600, 9, 16 * 1000, 2000, 0);
    loaded[2] = uniform_row(16 * 1000, 1600, 0, 1, 7'h11);
    for (int i = 0; i < 3; i++) load_row(pixels[i], cells[i], loaded[i]);
    for (int i = 0; i < 3; i++) begin
      read_row(pixels[i], cells[i], row);
      if (row != loaded[i]) fail($sformatf("row of pixel %0d cell %0d does not read back as loaded", pixels[i], cells[i]));
    end

    // STA_PIXEL has room for pixels past the tile. Their word index keeps its
    // five low bits, so each one reads the row of the pixel PIXELS below it.
    if (PIXELS + pixels[1] < 1024) begin
      read_row(PIXELS + pixels[1], cells[1], row);
      if (row != loaded[1]) fail($sformatf("pixel %0d does not read back as pixel %0d", PIXELS + pixels[1], pixels[1]));
    end
    flat_frame(1000);
    source.push_frame(5, 0);
    source.push_frame(15, 1);
    wait_stream();

    // fill
    fill_rows(uniform_row(16 * 1010, 1600));
    read_row(pixel_at(16, 1), 9, row);
    if (row != uniform_row(16 * 1010, 1600)) fail("a row does not read back as filled");

    // writes while an access waits for a burst, long enough for seven transfers
    reg_write(ADDR_STA_PIXEL, pixel_word(pixel_at(2, 0), 2));
    for (int frame = 0; frame < 16 || frame * WORDS * core_period < 450.0; frame++) begin
      flat_frame(1004);
      source.push_frame(frame % 16, 1, (frame == 0) ? 2 : 0);
    end
    source.push_idle(20);
    wait_tag(2, start);
    reg_write(ADDR_STA_CTRL, 32'h0);
    reg_write(ADDR_STA_PIXEL, pixel_word(pixel_at(2, 1), 3));
    reg_write(ADDR_STA_WDATA0, 32'h12345678);
    reg_write(ADDR_STA_CTRL, 32'h1);
    reg_read(ADDR_STATUS, value);
    if (value[STA_BUSY] != 1 || value[STA_OVERRUN] != 1) fail("STA_BUSY and STA_OVERRUN are expected during the burst");
    reg_read(ADDR_STA_PIXEL, value);
    if (source.words.size() < 20) fail("the burst ended before the writes were done");
    wait_stream();
    wait_engine();
    for (int i = 0; i < 4; i++) reg_read(ADDR_STA_RDATA0 + 16'(i), value);
    reg_write(ADDR_STATUS, 32'h8);
    reg_read(ADDR_STATUS, value);

    // A burst starting in each cycle after an access. The loaded row alternates
    // between the even and the odd memory, so that an access issued a cycle
    // early meets the last write-back and one issued late meets the first read.
    for (int k = 0; k < 12; k++) begin
      int storage = k % 16;
      int pixel = pixel_at((k >> 1) & 1, (k * 5) % LANES);
      bit write_access = (k % 2) == 0;
      if (write_access) set_wdata(uniform_row(16 * 500 + k, 1600));
      reg_write(ADDR_STA_PIXEL, pixel_word(pixel, storage));
      for (int f = 0; f < 3 || f * WORDS * core_period < 100.0; f++) begin
        flat_frame(1002);
        source.push_frame((storage + 5 + f) % 16, 1, (f == 0) ? 10 + k : 0);
      end
      source.push_idle(8 + k);
      for (int f = 0; f < 2; f++) begin
        flat_frame(1002);
        source.push_frame((storage + f) % 16, 1);
      end
      source.push_idle(12);
      wait_tag(10 + k, start);
      reg_write(ADDR_STA_CTRL, write_access ? 32'h1 : 32'h0);
      if (source.words.size() < 8 + k + 64) fail("the access was not pending during the burst");
      wait_stream();
      wait_engine();
      if (!write_access) for (int i = 0; i < 4; i++) reg_read(ADDR_STA_RDATA0 + 16'(i), value);
    end

    // a fill that meets a light burst waits for it and goes on
    set_wdata(uniform_row(16 * 1020, 1200));
    reg_write(ADDR_STA_CTRL, 32'h2);
    source.push_idle(40);
    for (int storage = 0; storage < 4; storage++) begin
      flat_frame(1000);
      source.push_frame(storage, 0);
    end
    wait_core(200);
    reg_read(ADDR_STATUS, value);
    if (value[STA_BUSY] != 1) fail("STA_BUSY fell while the fill waited for a burst");
    wait_stream();
    wait_engine();
    read_row(5, 1, row);
    if (row != uniform_row(16 * 1020, 1200)) fail("a row was not filled after the burst");
    read_row(pixel_at(WORDS - 1, 8), 14, row);

    scan_shift();
  endtask

  //--------------------------------------------------------------------------
  // scan shift over known rows
  //--------------------------------------------------------------------------
  // A register write during scan shift. Nothing is judged here and the waits
  // are bounded, since the port's own flops shift where the chains are
  // stitched.
  task automatic shift_write(bit [15:0] addr, bit [31:0] data, inout int missed);
    int waited = 0;
    @(posedge clk_cfg);
    #(CFG_SAMPLE + 0.5);
    cfg_we = 1'b1;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (!cfg_ack && waited < 12) begin
      @(posedge clk_cfg);
      #(CFG_SAMPLE);
      waited++;
    end
    if (!cfg_ack) missed++;
    #0.5;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack && waited < 12) begin
      @(posedge clk_cfg);
      #(CFG_SAMPLE);
      waited++;
    end
    if (cfg_ack) missed++;
  endtask

  // Rows of the scan shift test
  function automatic int scan_pixel(int i);
    int pixels[6] = '{0, LANES + 5, LANES * 14 + 11, LANES * 21 + 17, LANES * 30 + 22, PIXELS - 1};
    return pixels[i];
  endfunction

  function automatic int scan_cell(int i);
    int cells[6] = '{0, 3, 7, 7, 12, 15};
    return cells[i];
  endfunction

  function automatic row_t scan_row(int i);
    return gain_row(16 * (950 + 13 * i) + i + 1, 700 + 91 * i, i + 1, 16 * (1030 - 7 * i) + 2, 900 + 37 * i, 2 * i + 1,
                    16 * (990 + 5 * i) + 11, 1100 + 53 * i, 3 * i + 2, 0, 7'(17 * i + 3));
  endfunction

  // random scan data while scan_en is high, and any move of scan_out
  bit chains_stitched = 0;

  initial begin : scan_driver
    forever begin
      @(posedge clk_core);
      #(CORE_SAMPLE);
      if (scan_en) begin
        if (scan_out !== '0) chains_stitched = 1;
        scan_in = 18'(rand32());
      end
    end
  end

  // Rows are loaded, then scan_en is held high through dark frames, row loads
  // and a fill, with random data on scan_in. The shift must leave every row
  // as it was. The clocks keep their functional periods, which changes
  // nothing in a simulation without delays.
  task automatic scan_shift();
    row_t row;
    pnt_model rows_before;
    int missed = 0;

    for (int i = 0; i < 6; i++) load_row(scan_pixel(i), scan_cell(i), scan_row(i));
    wait_stream();
    rows_before = models[0].fork_copy();

    // shift with traffic
    off_edges();
    scan_active = 1;
    xfer_active = 1;
    set_checking(0);
    scan_en = 1'b1;
    for (int i = 0; i < 6; i++) begin
      for (int x = 0; x < PIXELS; x++) source.samples[x] = sample(rand_below(3), 900 + rand_below(200));
      source.push_frame(scan_cell(i), 1);
      source.push_idle(2 * rand_below(3));
    end
    source.push_idle(20);
    for (int i = 0; i < 4; i++) shift_write(ADDR_STA_WDATA0 + 16'(i), rand32() | 32'h10001, missed);
    wait_stream(0);
    for (int i = 0; i < 6; i++) begin
      if (rand_below(3) == 0) continue;
      shift_write(ADDR_STA_PIXEL, pixel_word(scan_pixel(i), scan_cell(i)), missed);
      shift_write(ADDR_STA_CTRL, 32'h1, missed);
      wait_core(30);
    end
    shift_write(ADDR_STA_CTRL, 32'h2, missed);
    wait_core(300);

    // End of the shift. Both resets fall while scan_en is still high, and
    // scan_en falls 40 cycles later with both still low. The first edges
    // after the shift run from whatever the flops then hold (in the RTL the
    // engine's and the pipeline's own state, in a netlist with stitched
    // chains the shifted-in data). Had scan_en fallen first, a fill or a
    // write-back still pending would run on and write rows. With the resets
    // already low, the RTL's flops are cleared before the memories can be
    // enabled, and a netlist's are cleared after the few edges that the
    // registered reset tree takes.
    source.words.delete();
    restart_models(core_cycle);
    models[0].checking = 0;
    fork
      core_reset_pulse(100);
      cfg_reset_pulse(8);
      begin
        #(40 * core_period);
        scan_en = 1'b0;
        scan_in = '0;
      end
    join
    wait_until_cycle(core_release + 8);
    scan_active = 0;
    xfer_active = 0;
    models[0].checking = 1;

    // In a netlist with stitched chains those edges may write any row.
    if (chains_stitched) begin
      $display("scan shift: scan_out moved, so the chains are stitched and the rows are not judged after the shift");
      fill_rows(BASE_ROW);
      return;
    end
    if (missed > 0) fail($sformatf("%0d register handshakes in scan shift did not complete", missed));

    // every row, through one light frame per storage cell, then the loaded rows
    models[0].adopt_rows(rows_before);
    for (int storage = 0; storage < 16; storage++) begin
      for (int x = 0; x < PIXELS; x++) source.samples[x] = sample((x + storage) % 3, 960 + (x * 3) % 80);
      source.push_frame(storage, 0);
    end
    source.push_idle(20);
    wait_stream();
    for (int i = 0; i < 6; i++) begin
      read_row(scan_pixel(i), scan_cell(i), row);
      if (row != scan_row(i))
        fail($sformatf("the row of pixel %0d cell %0d reads %h after scan shift, loaded %h", scan_pixel(i), scan_cell(i),
                       row, scan_row(i)));
    end
  endtask

  //--------------------------------------------------------------------------
  // skew: register port inputs late in their budget
  //--------------------------------------------------------------------------
  task automatic test_skew();
    bit [15:0] targets[7] = '{ADDR_K2, ADDR_SHIFT, ADDR_STA_PIXEL, ADDR_STA_WDATA0, ADDR_STA_WDATA0 + 1,
                              ADDR_STA_WDATA0 + 2, ADDR_STA_WDATA0 + 3};
    bit [31:0] value;
    row_t row;
    for (int i = 0; i < 36; i++) begin
      bit [15:0] addr = targets[i % 7];
      bit [31:0] data = rand32();
      skew_mode = (i % 3 == 0) ? 2 : ((i % 3 == 1) ? 1 : 3);
      reg_write(addr, data);
      reg_read(addr, value);
      if (i % 6 == 5) begin
        reg_read(ADDR_ID, value);
        reg_read(16'(rand32()) | 16'h0020, value);
      end
    end
    read_all_registers();
    skew_mode = 2;
    reg_write(ADDR_K2, 32'h90);
    reg_write(ADDR_SHIFT, 32'h345);
    load_row(pixel_at(9, 12), 4, gain_row(16 * 990, 700, 0, 16 * 1010, 800, 1, 16 * 1000, 900, 2, 0, 7'h33));
    read_row(pixel_at(9, 12), 4, row);
    for (int storage = 3; storage < 6; storage++) begin
      flat_frame(1000);
      source.push_frame(storage, storage != 4);
    end
    wait_stream();
    read_row(pixel_at(9, 12), 4, row);
    reg_read(ADDR_STATUS, value);
    reg_write(ADDR_REJECT0, 32'h0);
    reg_read(ADDR_REJECT0, value);
  endtask

  //--------------------------------------------------------------------------
  // core reset alone
  //--------------------------------------------------------------------------
  task automatic test_core_reset();
    bit [31:0] value;
    row_t row;
    int start = 0;
    bit [31:0] ignored;

    // In mid-traffic, with the burst running through the end of the reset.
    // Every register is away from its reset value, and a load waits for the
    // burst, so the reset must drop it.
    reg_write(ADDR_SHIFT, 32'h111);
    reg_write(ADDR_K2, 32'h50);
    set_wdata(uniform_row(16 * 700, 900, 7, 0, 7'h3C));
    reg_write(ADDR_STA_PIXEL, pixel_word(pixel_at(15, 20), 6));
    for (int storage = 0; storage < 16; storage++) begin
      flat_frame(1010);
      source.push_frame(storage, 1, (storage == 0) ? 3 : 0);
    end
    source.push_idle(30);
    for (int storage = 0; storage < 16; storage++) begin
      flat_frame(1010);
      source.push_frame(storage, storage % 4 != 3);
    end
    source.push_idle(20);
    wait_tag(3, start);
    reg_write(ADDR_STA_CTRL, 32'h1);
    reg_read(ADDR_STATUS, value);
    wait_until_cycle(start + 200);
    #(0.4 * core_period);
    core_reset_pulse(64);
    wait_stream();
    read_all_registers();
    read_row(pixel_at(15, 20), 6, row);
    read_row(pixel_at(9, 3), 6, row);
    read_row(pixel_at(20, LANES - 2), 6, row);

    // in each cycle of a register transfer
    set_wdata(uniform_row(16 * 990, 1500));
    reg_write(ADDR_STA_PIXEL, pixel_word(pixel_at(2, 13), 3));
    for (int k = 0; k < 64; k++) begin
      bit we = (k % 4) != 1;
      bit [15:0] addr = (k % 4 == 2) ? ADDR_SHIFT : ADDR_K2;
      bit [31:0] data = (addr == ADDR_SHIFT) ? 32'h100 + k : 32'h10 + k;
      if (k % 16 == 13) begin
        we = 1;
        addr = ADDR_STA_CTRL;
        data = 32'h1;
      end
      fork
        reg_access(we, addr, data, ignored);
        begin
          while (!xfer_active) #0.1;
          #(xfer_req_time - $realtime + 0.3 + k * 0.9);
          core_reset_pulse(64);
        end
      join
      wait_core(12);
      reg_read(ADDR_K2, value);
      reg_read(ADDR_SHIFT, value);
      if (addr == ADDR_STA_CTRL) begin
        wait_engine();
        read_row(pixel_at(2, 13), 3, row);
        read_row(0, 0, row);
        reg_write(ADDR_STA_PIXEL, pixel_word(pixel_at(2, 13), 3));
        set_wdata(uniform_row(16 * 990, 1500));
      end
    end

    // a sample and a request in the first cycle after the reset ends
    for (int i = 0; i < 2; i++) begin
      core_reset_pulse(64);
      wait_until_cycle(core_release + 6);
      flat_frame(1001);
      source.push_frame(i, 1);
      flat_frame(1001);
      source.push_frame(i + 1, 0);
      reg_read(i ? ADDR_ID : ADDR_K2, value);
      wait_stream();
    end
    reg_read(ADDR_STATUS, value);
    if (value != 0) fail($sformatf("STATUS reads 0x%08h after the core reset", value));

    access_resets();
  endtask

  //--------------------------------------------------------------------------
  // core reset in each cycle of a state access and of a fill
  //--------------------------------------------------------------------------
  // Row k of the load sweep. Pixel, storage cell and contents differ from
  // those of every other k, and no field is 0. Only STA_WDATA0 and
  // STA_WDATA3 change with k.
  function automatic int sweep_pixel(int k);
    return (k * 193 + 7) % PIXELS;
  endfunction

  function automatic row_t sweep_row(int k);
    return gain_row(16 * (900 + k) + 3, 1000 + 7 * k, 5, 16 * 1100 + 5, 2000, 9, 16 * 1000 + 9, 3000 + k, k % 63 + 1, 0,
                    7'(k + 1));
  endfunction

  // Fill k of the fill sweep differs from fill k - 1 by 40 ADU in the gain 0
  // pedestal, which is all of STA_WDATA0 that changes.
  function automatic int fill_adc(int k);
    return 1000 + 40 * ((k + 2) % 2);
  endfunction

  function automatic bit [31:0] fill_word(int k);
    return {14'd1600, 18'(16 * fill_adc(k) + (k + 2) % 16)};
  endfunction

  // A dark frame with a different sample in each pixel, so that the rows of
  // the cell all differ after it
  function automatic void distinct_frame(int storage, int adc);
    for (int x = 0; x < PIXELS; x++) source.samples[x] = sample(0, adc + (x * 7 + storage * 5) % 21 - 10);
    source.push_frame(storage, 1);
  endfunction

  // A light frame reads all 768 rows of its cell, and the model judges each
  // result against the row or rows that it allows there.
  task automatic light_check(int storage);
    flat_frame(1010);
    source.push_frame(storage, 0);
    source.push_idle(14);
    wait_stream(0);
  endtask

  // STA_CTRL written with a core reset the given number of cycles after the
  // request rises. early tells that cfg_ack came before the core left reset,
  // so the register port will not repeat the access and it may have been
  // cut. ack_cycles is the request to cfg_ack time when the reset came after
  // cfg_ack.
  task automatic access_with_reset(bit [31:0] ctrl, int offset, output bit early, output int ack_cycles);
    bit [31:0] ignored;
    real request_time = 0.0;
    fork
      reg_access(1, ADDR_STA_CTRL, ctrl, ignored);
      begin
        while (!xfer_active) #0.1;
        request_time = xfer_req_time;
        #(xfer_req_time - $realtime + 0.3 + offset * core_period);
        core_reset_pulse(64);
      end
    join
    early = xfer_ack_time < core_reset_rise;
    ack_cycles = (xfer_ack_time < core_reset_fall) ? int'((xfer_ack_time - request_time) / core_period) : 1 << 20;
    wait_core(8);
    wait_engine();
  endtask

  // Each sweep steps the reset one cycle further until it falls after
  // STA_BUSY has. After every reset, software writes STA_CTRL again when
  // cfg_ack had come before the core left reset, and the rows are read back:
  // first as the cut access left them, then as loaded.
  task automatic access_resets();
    int span = 0;
    int ack_cycles = 1 << 20;
    int repeats = 0;
    int cut_frames = 0;
    row_t row;
    bit [31:0] value;

    fill_rows(BASE_ROW);
    for (int storage = 0; storage < 16; storage++) distinct_frame(storage, 1000);
    source.push_idle(20);
    wait_stream();

    // loads
    set_wdata(sweep_row(0));
    for (int k = 0; span == 0; k++) begin
      bit early;
      int cycles;
      reg_write(ADDR_STA_WDATA0, sweep_row(k)[31:0]);
      reg_write(ADDR_STA_WDATA0 + 16'd3, sweep_row(k)[127:96]);
      reg_write(ADDR_STA_PIXEL, pixel_word(sweep_pixel(k), k % 16));
      access_with_reset(32'h1, k, early, cycles);
      if (cycles < ack_cycles) ack_cycles = cycles;
      if (early) begin
        repeats++;
        light_check(k % 16);
        reg_write(ADDR_STA_CTRL, 32'h1);
        wait_engine();
      end
      light_check(k % 16);
      if (k > ack_cycles + ENGINE_SLACK + 2) span = k + 1;
      else if (k == 150) begin
        fail("the load sweep did not reach the end of STA_BUSY");
        return;
      end
    end
    $display("core reset in each of %0d cycles of a load (cfg_ack %0d cycles after the request), %0d written again",
             span, ack_cycles, repeats);
    repeats = 0;

    // reads of the rows just loaded
    for (int k = 0; k < span; k++) begin
      bit early;
      int cycles;
      reg_write(ADDR_STA_PIXEL, pixel_word(sweep_pixel(k), k % 16));
      access_with_reset(32'h0, k, early, cycles);
      if (early) begin
        repeats++;
        reg_write(ADDR_STA_CTRL, 32'h0);
        wait_engine();
      end
      for (int i = 0; i < 4; i++) begin
        reg_read(ADDR_STA_RDATA0 + 16'(i), value);
        row[32*i +: 32] = value;
      end
      if (row != sweep_row(k))
        fail($sformatf("read with a core reset %0d cycles after the request returns %h, loaded %h", k, row, sweep_row(k)));
    end

    $display("core reset in each of %0d cycles of a read, %0d written again", span, repeats);
    repeats = 0;

    // fills
    set_wdata(uniform_row(16 * 1000, 1600, 0, 0, 7'h5B));
    reg_write(ADDR_STA_WDATA0, fill_word(-1));
    reg_write(ADDR_STA_CTRL, 32'h2);
    wait_engine();
    span = 0;
    ack_cycles = 1 << 20;
    for (int k = 0; span == 0; k++) begin
      bit early;
      int cycles;
      int low = 256;
      int high = -1;
      int boundary = (k - 24) / 16;
      distinct_frame((boundary < 0) ? 0 : ((boundary > 15) ? 15 : boundary), fill_adc(k - 1));
      source.push_idle(4);
      wait_stream(0);
      reg_write(ADDR_STA_WDATA0, fill_word(k));
      access_with_reset(32'h2, k, early, cycles);
      if (cycles < ack_cycles) ack_cycles = cycles;
      if (early) begin
        foreach (models[i]) begin
          if (!models[i].cut_active) continue;
          if (models[i].cut_lo - 1 < low) low = models[i].cut_lo - 1;
          if (models[i].cut_hi > high) high = models[i].cut_hi;
        end
        if (low < 0) low = 0;
        if (high > 255) high = 255;
        for (int storage = low / 16; storage <= high / 16; storage++) begin
          light_check(storage);
          cut_frames++;
        end
        repeats++;
        reg_write(ADDR_STA_CTRL, 32'h2);
        wait_engine();
      end else begin
        light_check(k % 16);
      end
      if (k > ack_cycles + FILL_STEPS + ENGINE_SLACK + 2) span = k + 1;
      else if (k == 450) begin
        fail("the fill sweep did not reach the end of STA_BUSY");
        return;
      end
    end
    $display("core reset in each of %0d cycles of a fill (cfg_ack %0d cycles after the request), %0d written again",
             span, ack_cycles, repeats);
    $display("%0d light frames over rows that a cut fill may have left either way", cut_frames);
    for (int storage = 0; storage < 16; storage++) light_check(storage);
    read_row(PIXELS - 1, 15, row);
    if (row[31:0] != fill_word(span - 1)) fail("the last fill of the sweep is not in the rows");
  endtask

  //--------------------------------------------------------------------------
  // register port reset alone
  //--------------------------------------------------------------------------
  task automatic test_cfg_reset();
    bit [31:0] value;
    bit [31:0] ignored;
    int start = 0;
    real pulse_at[3] = '{0.3, 14.7, 47.0};

    // in each cycle of a transfer, then a request in the first cycle after it
    for (int k = 0; k < 64; k++) begin
      bit we = (k % 5) != 4;
      fork
        reg_access(we, ADDR_K2, 32'h20 + k, ignored);
        begin
          while (!xfer_active) #0.1;
          #(xfer_req_time - $realtime + 0.3 + k * 0.9);
          cfg_reset_pulse(4);
        end
      join
      reg_read(ADDR_K2, value);
    end

    // a request that the host holds through the reset is served after it
    hold_request = 1;
    for (int k = 0; k < 4; k++) begin
      fork
        reg_access(1, ADDR_K2, 32'h50 + k, ignored);
        begin
          while (!xfer_active) #0.1;
          #(xfer_req_time - $realtime + 0.3 + k * 11.7);
          cfg_reset_pulse(4);
        end
      join
      reg_read(ADDR_K2, value);
      if (value != 32'h50 + k) fail("a request held through the register port reset was not served");
    end
    hold_request = 0;

    // a STA_CTRL access pending during a burst, the port reset, then a new
    // write that the old acknowledge must not complete
    for (int phase = 0; phase < 3; phase++) begin
      reg_write(ADDR_STA_PIXEL, pixel_word(pixel_at(1, 8 + phase), 2 + phase));
      for (int storage = 0; storage < 8; storage++) begin
        flat_frame(1006);
        source.push_frame(storage, 1, (storage == 0) ? 20 + phase : 0);
      end
      source.push_idle(16);
      wait_tag(20 + phase, start);
      fork
        reg_access(1, ADDR_STA_CTRL, 32'h0, ignored);
        begin
          while (!xfer_active) #0.1;
          #(xfer_req_time - $realtime + pulse_at[phase]);
          cfg_reset_pulse(4);
        end
      join
      reg_write(ADDR_K2, 32'h60 + phase);
      reg_read(ADDR_K2, value);
      if (value != 32'h60 + phase) fail("the write after the register port reset was not done");
      reg_read(ADDR_STATUS, value);
      wait_stream();
      wait_engine();
      for (int i = 0; i < 4; i++) reg_read(ADDR_STA_RDATA0 + 16'(i), value);
    end
  endtask

  //--------------------------------------------------------------------------
  // both resets together, from a random state
  //--------------------------------------------------------------------------
  function automatic void random_traffic(int cycles);
    int left = cycles;
    while (left > 0) begin
      int run = 1 + rand_below(40);
      int storage = rand_below(16);
      for (int x = 0; x < PIXELS; x++) source.samples[x] = 16'(rand32());
      source.push_frame(storage, rand32() & 1, 0, (run > WORDS) ? WORDS : run);
      source.push_idle(rand_below(5));
      left -= run + 2;
    end
  endfunction

  task automatic test_both_reset();
    bit [31:0] value;
    bit [31:0] ignored;
    row_t row;
    bit [15:0] reads[4] = '{ADDR_K2, ADDR_STATUS, ADDR_REJECT0, ADDR_STA_PIXEL};

    for (int k = 0; k < 48; k++) begin
      set_checking(0);
      random_traffic(100);
      for (int i = 0; i < 2; i++) begin
        bit [15:0] addr = 16'(rand_below(32));
        reg_write(addr, rand32());
      end
      fork
        reg_access(1, ADDR_K2, rand32(), ignored);
        begin
          while (!xfer_active) #0.1;
          #(xfer_req_time - $realtime + 0.3 + k * 1.2);
          off_edges();
          source.words.delete();
          restart_models(core_cycle);
          fork
            core_reset_pulse(64);
            begin
              #((k % 2) ? 0.0 : 0.7);
              cfg_reset_pulse(5);
            end
          join
        end
      join
      wait_core(20);
      if (k % 8 == 7) read_all_registers();
      else foreach (reads[i]) reg_read(reads[i], value);
    end
    fill_rows(BASE_ROW);
    for (int storage = 0; storage < 4; storage++) begin
      flat_frame(1003);
      source.push_frame(storage, storage != 2);
    end
    wait_stream();
    read_row(10, 1, row);
  endtask

  //--------------------------------------------------------------------------
  // register port reset that withdraws a request as the core leaves reset
  //--------------------------------------------------------------------------
  // Time from t to the first clk_core edge after it
  function automatic real core_edge_after(real t);
    int k = int'($floor((t - CORE_START) / core_period)) + 1;
    return CORE_START + k * core_period - t;
  endfunction

  // A write of 3 to STA_WDATA3 is registered while the core is in reset,
  // and the register port reset clears it at the clk_cfg edge end_edge. The
  // core's registered reset first reads 1 at the clk_core edge lead edges
  // after the first one past end_edge, which comes early to late ns after
  // end_edge. The write must be done once with its own bundle, or not at
  // all, and it must be done when the core left reset before end_edge. The
  // bridge's assertion bundle_still checks the bundle at each capture. As the
  // reset falls the host turns the bundle into a write of ~3 to STA_WDATA2,
  // which must never be done.
  localparam bit [31:0] NEIGHBOUR_VALUE = 32'h0000_0D02;

  task automatic bundle_case(int lead, real early, real late, bit [31:0] previous);
    bit [15:0] addr = ADDR_STA_WDATA0 + 16'd3;
    bit [15:0] neighbour = ADDR_STA_WDATA0 + 16'd2;
    real end_edge, leave_edge, rise_at;
    bit [31:0] value;
    string offset;

    reg_write(addr, previous);

    // both resets, then the register port leaves reset alone
    off_edges();
    core_reset_low();
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    #(5 * CFG_PERIOD);
    off_edges();
    rst_cfg_n = 1'b1;

    // the request in the first cycle that the port serves
    repeat (2) @(posedge clk_cfg);
    #0.3;
    xfer_active = 1;
    xfer_we = 1;
    cfg_we = 1'b1;
    cfg_addr = addr;
    cfg_wdata = 32'd3;
    cfg_req = 1'b1;
    post_open_all(cycle_at($realtime), 1'b1, addr, 32'd3);
    @(posedge clk_cfg);

    // The reset synchronizer of clk_core takes three edges, so rst_core_n
    // rises three and a half core cycles ahead of the edge that leaves reset.
    end_edge = cfg_edge_time + CFG_PERIOD;
    while (core_edge_after(end_edge) < early || core_edge_after(end_edge) >= late) end_edge += CFG_PERIOD;
    leave_edge = end_edge + core_edge_after(end_edge) + lead * core_period;
    rise_at = leave_edge - 3.5 * core_period;
    fork
      begin
        #(end_edge - 6.0 - $realtime);
        rst_cfg_n = 1'b0;
        cfg_req = 1'b0;
        cfg_addr = neighbour;
        cfg_wdata = ~32'd3;
        xfer_active = 0;
      end
      begin
        #(rise_at - $realtime);
        core_reset_high();
      end
    join
    #(end_edge + 4 * CFG_PERIOD + 0.3 - $realtime);
    off_edges();
    rst_cfg_n = 1'b1;
    wait_until_cycle(core_release + LEAVE_CYCLES + 24);

    // The model merges outcomes that differ only in STA_WDATA3, so where the
    // write may or may not be done the bench reads the register unchecked
    // and writes the value it finds, which leaves it as it is.
    if (lead < 0) begin
      post_abort_all(core_cycle, ABORT_ONCE);
      reg_read(addr, value);
    end else begin
      post_abort_all(core_cycle, ABORT_NONE);
      set_checking(0);
      reg_read(addr, value);
      set_checking(1);
      reg_write(addr, value);
    end
    offset = $sformatf("%0.3f", leave_edge - end_edge);
    if (leave_edge > end_edge) offset = {"+", offset};
    $display("bundle_reset: core out of reset %s ns from the clk_cfg edge at %0.3f ns, write %0s", offset, end_edge,
             (value == 32'd3) ? "done" : "not done");
    if (value != 32'd3 && value != previous)
      fail($sformatf("STA_WDATA3 reads 0x%08h after a withdrawn write of 3 over 0x%08h", value, previous));
    else if (lead < 0 && value != 32'd3)
      fail("a write that the core saw before the register port reset was not done");

    reg_read(neighbour, value);
    if (value != NEIGHBOUR_VALUE)
      fail($sformatf("STA_WDATA2 reads 0x%08h, the bundle driven after the register port reset was written", value));
  endtask

  task automatic test_bundle_reset();
    real quarter = core_period / 4.0;
    bit [31:0] value;
    int count = 0;

    reg_write(ADDR_STA_WDATA0 + 16'd2, NEIGHBOUR_VALUE);

    // the reported case, 228 ps after the edge, then each quarter of the core period
    for (int lead = 0; lead < 2; lead++) bundle_case(lead, 0.224, 0.232, 32'h5A5A0000 + 32'(count++));
    for (int window = 0; window < 4; window++)
      for (int lead = -2; lead <= 3; lead++)
        bundle_case(lead, window * quarter, (window + 1) * quarter, 32'h5A5A0000 + 32'(count++));

    reg_write(ADDR_K2, 32'h77);
    reg_read(ADDR_K2, value);
    if (value != 32'h77) fail("K2 does not take a write after the sweep");
    read_all_registers();
  endtask

  //--------------------------------------------------------------------------
  // extremes: full scale, variance ceiling, gain code 3, bad pixels, reject
  // count at 63
  //--------------------------------------------------------------------------
  task automatic test_extremes();
    row_t rows[4];
    row_t row;
    bit [7:0] k2_by_frame[7] = '{8'h90, 8'h90, 8'h90, 8'h90, 8'h90, 8'h00, 8'hFF};

    rows[0] = gain_row(0, 64, 0, 18'h3FFFF, 64, 0, 0, 0, 0, 0, 7'h55);
    rows[1] = gain_row(16000, 65535, 61, 16000, 1600, 0, 16000, 48000, 0);
    rows[2] = uniform_row(16000, 1600, 5, 1, 7'h7F);
    rows[3] = gain_row(16000, 0, 63, 16000, 1600, 0, 16000, 1600, 0);
    reg_write(ADDR_SHIFT, 32'h4F0);
    for (int i = 0; i < 4; i++) load_row(i, 1, rows[i]);

    for (int frame = 0; frame < 7; frame++) begin
      reg_write(ADDR_K2, 32'(k2_by_frame[frame]));
      flat_frame(1000);
      case (frame)
        0: begin
          source.samples[0] = sample(0, 16383);
          source.samples[1] = sample(0, 1255);
          source.samples[3] = sample(0, 1000);
        end
        1: begin
          source.samples[0] = sample(1, 0);
          source.samples[1] = sample(0, 1255);
          source.samples[3] = sample(0, 1001);
        end
        2: begin
          source.samples[0] = sample(2, 16383);
          source.samples[1] = sample(0, 1255);
          source.samples[3] = sample(0, 1000);
        end
        3: begin
          source.samples[1] = sample(2, 1150);
          source.samples[0] = sample(0, 0);
        end
        4: begin
          source.samples[0] = sample(3, 16383);
          source.samples[1] = sample(1, 16383);
          source.samples[2] = sample(0, 16383);
          source.samples[3] = sample(3, 0);
        end
        5: begin
          source.samples[0] = sample(0, 0);
          source.samples[1] = sample(3, 100);
        end
        default: begin
          source.samples[0] = sample(0, 16383);
          source.samples[1] = sample(3, 200);
        end
      endcase
      for (int x = LANES; x < PIXELS; x += 97) source.samples[x] = sample(3, x * 13);
      source.push_frame(1, frame != 6);
      source.push_idle(64);
      wait_stream(10);
    end

    for (int i = 0; i < 4; i++) read_row(i, 1, row);
    row = models[0].row_of(1, 1);
    if (row_variance(row, 0) != 65535 || row_rejects(row, 0) != 63)
      fail("pixel 1 gain 0 should sit at the variance ceiling with 63 rejects");
    if (row_variance(row, 2) != 65535) fail("the large variance step did not saturate");
    row = models[0].row_of(0, 1);
    if (row[127:121] != 7'h55) fail("spare flags were not kept");
    if (models[0].row_of(2, 1) != rows[2]) fail("a bad pixel's row changed");
    high_pedestals();
    threshold_sweep();
    clip_levels();
    update_corners();
    large_offsets();
  endtask

  // Dark updates with Ve << s from 2^27 to 2^31, where the variance offset
  // Ve << (s + 4) reaches the top bits of the 36-bit square and product and
  // the carry rows have bit 35 set: for Ve << s from 2^28 to 2^29 it is set
  // in every sample. Half the samples lie within 40 ADU of the pedestal and
  // are not hits, half are 300 ADU off and saturate, so both the square and
  // the clip product update the variance, each with and without a carry
  // from bit 17 into its high half. Six rows of each frame are read back,
  // and a light frame 20 ADU beyond each gain's clip level, below that of
  // the largest variance, shows every pixel's new variance in its hit flag.
  task automatic large_offsets();
    row_t row;
    bit [31:0] shifts[3] = '{32'hDEF, 32'hDEF, 32'hFCF};
    int variances[3][3] = '{'{12000, 20000, 40000}, '{5000, 40000, 65535}, '{30000, 65535, 65535}};
    reg_write(ADDR_K2, 32'h90);
    foreach (shifts[f]) begin
      reg_write(ADDR_SHIFT, shifts[f]);
      fill_rows(gain_row(16000, variances[f][0], 0, 16000, variances[f][1], 0, 16000, variances[f][2], 0));
      for (int x = 0; x < PIXELS; x++) begin
        int gain = (x / LANES + x) % 3;
        int off = (x % 2) ? rand_below(81) - 40 : ((x % 4 == 0) ? 300 : -300);
        source.samples[x] = sample(gain, 1000 + off);
      end
      source.push_frame(5, 1);
      source.push_idle(20);
      wait_stream();
      for (int word = 0; word < 3; word++) begin
        read_row(pixel_at(word, word), 5, row);
        read_row(pixel_at(word + 3, 23 - word), 5, row);
      end
      for (int x = 0; x < PIXELS; x++) begin
        int gain = (x / LANES + x) % 3;
        int off = int'($sqrt(9.0 * variances[f][gain] / 16.0)) + 20;
        source.samples[x] = sample(gain, 1000 + ((x % 2) ? off : -off));
      end
      source.push_frame(5, 0);
      source.push_idle(20);
      wait_stream();
    end
  endtask

  // Dark updates near the corners of the update path. Pedestals ending in
  // 0.25 ADU set bit 2 of every |d|. Gain 0 at s = 2 lands just above the
  // variance ceiling, gain 1 has bit 11 of |d| set as well, and gain 2 at
  // s = 13 is moved only by its dither. The even gain 0 variance must come
  // back unchanged in the rows that gains 1 and 2 wrote.
  task automatic update_corners();
    row_t row;
    reg_write(ADDR_SHIFT, 32'hD42);
    reg_write(ADDR_K2, 32'h90);
    fill_rows(gain_row(16004, 65534, 0, 16004, 40000, 0, 16004, 1600, 0));
    for (int frame = 0; frame < 4; frame++) begin
      for (int x = 0; x < PIXELS; x++) begin
        int lane = x % LANES;
        int gain = (x / LANES) % 3;
        if (gain == 2) source.samples[x] = sample(2, 999 + lane % 3);
        else if (frame > 0) source.samples[x] = sample(3, 1000);
        else if (gain == 0) source.samples[x] = sample(0, 1090 + 4 * (lane % 8));
        else source.samples[x] = sample(1, 872 - 2 * (lane % 8));
      end
      source.push_frame(2, 1);
    end
    source.push_idle(20);
    wait_stream();

    // every pipe of partition 0, one pipe of each other partition
    for (int word = 0; word < 3; word++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) read_row(pixel_at(word, pipe), 2, row);
      for (int part = 1; part < PARTITIONS; part++)
        read_row(pixel_at(word, PIPES * part + (part + word) % PIPES), 2, row);
    end

    // Rejected dark samples at s = 0, so that the clip level k2*Ve reaches
    // the variance step to its last bit. With k2 = 9.0 bit 5 of k2*Ve is
    // bit 1 of Ve, which no other run sets in a clipped sample.
    reg_write(ADDR_SHIFT, 32'h000);
    fill_rows(gain_row(16000, 1602, 0, 16000, 1603, 0, 16000, 1606, 0));
    for (int x = 0; x < PIXELS; x++) source.samples[x] = sample((x / LANES) % 3, 1100 + x % 7);
    source.push_frame(4, 1);
    source.push_idle(20);
    wait_stream();
    for (int lane = 0; lane < 6; lane++) read_row(pixel_at(lane % 3, lane), 4, row);
  endtask

  // Light frames whose squared deviations sit a step or two either side of
  // k2 times the variance, for several k2, in every lane and gain.
  task automatic threshold_sweep();
    int pedestal[3] = '{16005, 16011, 15998};
    int variance[3] = '{1600, 411, 9001};
    bit [7:0] k2_values[6] = '{8'h90, 8'h37, 8'hA5, 8'hFF, 8'h11, 8'h6B};
    fill_rows(gain_row(pedestal[0], variance[0], 0, pedestal[1], variance[1], 0, pedestal[2], variance[2], 0));
    foreach (k2_values[i]) begin
      reg_write(ADDR_K2, 32'(k2_values[i]));
      for (int x = 0; x < PIXELS; x++) begin
        int word = x / LANES;
        int gain = (x + word) % 3;
        int limit = int'($sqrt(real'(k2_values[i]) * variance[gain]));
        int step = ((x + 3 * word) % 7) - 3;
        int adc = (((x ^ word) & 1) ? pedestal[gain] + limit : pedestal[gain] - limit) / 16 + step;
        source.samples[x] = sample(gain, adc);
      end
      source.push_frame(i, 0);
      source.push_idle(40);
      wait_stream(10);
    end
  endtask

  // Each K2 write of clip_levels waits for word 0 of the frame before it,
  // whose idle run outlasts the write (some 70 cycles), so the gaps stay even.
  // A request raised in the cycle of word 0 may reach that frame, and the
  // outcomes followed would then differ by one step of the clip level, which
  // is the error that the sweep looks for.
  localparam int CLIP_GAP = 96;
  localparam int CLIP_TAGS = 1000;

  // Light frames that put m*m within 1 ADU^2 of k2 times the variance on
  // either side, for every |d| = m of 0 to 255 codes, in every lane. With a
  // variance of 16 ADU^2 the clip level is 256*k2, so m is taken at the k2
  // that holds m*m at or just under it and at the k2 below, where it hits.
  // A pedestal fraction f gives m = f or -f modulo 16, so three fills with
  // three fractions each reach every m. An error of one unit from bit 8 of
  // the square up changes a hit here.
  task automatic clip_levels();
    int fractions[3][3] = '{'{0, 1, 2}, '{3, 4, 5}, '{6, 7, 8}};
    int frame = 0;
    int start = 0;
    foreach (fractions[i]) begin
      fill_rows(gain_row(16000 + fractions[i][0], 256, 0, 16000 + fractions[i][1], 256, 0, 16000 + fractions[i][2], 256,
                         0));
      for (int k2 = 0; k2 < 256; k2++) begin
        bit [15:0] targets[$];
        for (int m = 0; m < 256; m++) begin
          int level = (m * m + 255) / 256;
          if (level != k2 && level != k2 + 1) continue;
          for (int gain = 0; gain < 3; gain++) begin
            int pedestal = 16000 + fractions[i][gain];
            if ((pedestal - m) % 16 == 0) begin
              targets.push_back(sample(gain, (pedestal - m) / 16));
              break;
            end
            if ((pedestal + m) % 16 == 0) begin
              targets.push_back(sample(gain, (pedestal + m) / 16));
              break;
            end
          end
        end
        if (targets.size() == 0) continue;

        reg_write(ADDR_K2, 32'(k2));
        for (int x = 0; x < PIXELS; x++) source.samples[x] = targets[(x / LANES + x % LANES) % targets.size()];
        source.push_frame(frame % 16, 0, CLIP_TAGS + frame);
        source.push_idle(CLIP_GAP);
        wait_tag(CLIP_TAGS + frame, start);
        wait_core(1);
        frame++;
      end
      wait_stream();
    end
  endtask

  // Pedestals near the top of their range in every lane: gain 0 at full
  // scale, gain 1 and 2 across the step from 8191 to 8192 ADU.
  task automatic high_pedestals();
    row_t row;
    reg_write(ADDR_K2, 32'h90);
    fill_rows(gain_row(18'h3FFFF, 64, 0, 18'h20000, 1600, 0, 18'h1FFF8, 65535, 0));
    for (int frame = 0; frame < 4; frame++) begin
      for (int x = 0; x < PIXELS; x++) begin
        int word = x / LANES;
        if (word % 3 == 0) source.samples[x] = sample(0, 16383 - rand_below(3));
        else if (word % 3 == 1) source.samples[x] = sample(1, 8190 + rand_below(5));
        else source.samples[x] = sample(2, 8189 + rand_below(7));
      end
      source.push_frame(frame, frame != 3);
      source.push_frame(frame, frame != 3);
    end
    source.push_idle(20);
    wait_stream();
    read_row(pixel_at(0, LANES - 1), 0, row);
    read_row(PIXELS - 1, 1, row);
  endtask

  //--------------------------------------------------------------------------
  // converge: a long dark run to a known pedestal and variance
  //--------------------------------------------------------------------------
  // Samples are 996 plus four uniform steps of 0 to 3 plus a step of 1 with
  // probability 1/4: mean 1002.25 ADU and variance 5.1875 ADU^2 exactly.
  bit [31:0] lane_state[LANES] = '{default: 32'h1};

  function automatic int lane_rand(int lane);
    bit [31:0] r = lane_state[lane];
    r ^= r << 13;
    r ^= r >> 17;
    r ^= r << 5;
    lane_state[lane] = r;
    return int'(r[30:0]);
  endfunction

  function automatic int known_sample(int lane, int base);
    int r = lane_rand(lane);
    return base + (r & 3) + ((r >> 2) & 3) + ((r >> 4) & 3) + ((r >> 6) & 3) + (((r >> 8) & 3) == 0 ? 1 : 0);
  endfunction

  function automatic bit quiet_pixel(int x);
    return x == pixel_at(0, 9) || x == pixel_at(9, 12) || x == pixel_at(24, 9);
  endfunction

  function automatic void converge_frame(int frame);
    for (int x = 0; x < PIXELS; x++) begin
      int lane = x % LANES;
      if (quiet_pixel(x)) source.samples[x] = sample(2, (frame < 70) ? 1100 : known_sample(lane, 1094));
      else if (x % 8 == 7) source.samples[x] = sample(1, known_sample(lane, 996));
      else source.samples[x] = sample(0, known_sample(lane, 996));
    end
  endfunction

  task automatic test_converge();
    row_t row;
    real mean_p0 = 0.0, mean_v0 = 0.0, mean_p1 = 0.0, mean_v1 = 0.0;
    int count0 = 0, count1 = 0;
    real truth_mean = 1002.25;
    real truth_variance = 5.1875;

    for (int lane = 0; lane < LANES; lane++) lane_state[lane] = 32'h9E3779B9 ^ (lane * 32'h01000193);
    reg_write(ADDR_SHIFT, 32'h283);
    reg_write(ADDR_K2, 32'h90);
    fill_rows(gain_row(16 * 995, 320, 0, 16036, 83, 0, 16 * 1100, 80, 0));

    for (int frame = 0; frame < 70; frame++) begin
      converge_frame(frame);
      source.push_frame(0, 1);
    end
    wait_stream();
    read_row(pixel_at(0, 9), 0, row);
    check_row_field("quiet pixel variance code at the floor", row_variance(row, 2), 1, 1);

    for (int frame = 70; frame < 120; frame++) begin
      converge_frame(frame);
      source.push_frame(0, 1);
    end
    wait_stream();
    read_row(pixel_at(0, 9), 0, row);
    check_row_field("quiet pixel variance code after noise returns", row_variance(row, 2), 48, 320);
    read_row(100, 0, row);
    check_row_field("gain 0 pedestal code", row_pedestal(row, 0), 16036 - 32, 16036 + 32);
    read_row(7, 0, row);
    check_row_field("gain 1 variance code at s = 8", row_variance(row, 1), 83 - 12, 83 + 12);

    // Figures over the tile, from the model rows that the outputs and
    // readbacks above have confirmed. The variance of a weighted mean with
    // weight a adds a/(2-a) to the sample variance.
    for (int x = 0; x < PIXELS; x++) begin
      row = models[0].row_of(x, 0);
      if (quiet_pixel(x)) continue;
      if (x % 8 == 7) begin
        mean_p1 += row_pedestal(row, 1) / 16.0;
        mean_v1 += row_variance(row, 1) / 16.0;
        count1++;
      end else begin
        mean_p0 += row_pedestal(row, 0) / 16.0;
        mean_v0 += row_variance(row, 0) / 16.0;
        count0++;
      end
    end
    mean_p0 /= count0;
    mean_v0 /= count0;
    mean_p1 /= count1;
    mean_v1 /= count1;
    $display("gain 0, s = 3: mean pedestal %0.4f ADU, mean variance %0.4f ADU^2 (expected %0.4f and %0.4f)", mean_p0,
             mean_v0, truth_mean, truth_variance * 2.0 / (2.0 - 1.0 / 8));
    $display("gain 1, s = 8: mean pedestal %0.4f ADU, mean variance %0.4f ADU^2 (expected %0.4f and %0.4f)", mean_p1,
             mean_v1, truth_mean, truth_variance * 2.0 / (2.0 - 1.0 / 256));
    if (mean_p0 < truth_mean - 0.1 || mean_p0 > truth_mean + 0.1) fail("gain 0 pedestals did not settle on the mean");
    if (mean_v0 < 0.9 * truth_variance * 2.0 / (2.0 - 1.0 / 8) || mean_v0 > 1.1 * truth_variance * 2.0 / (2.0 - 1.0 / 8))
      fail("gain 0 variances did not settle on the variance");
    if (mean_p1 < truth_mean - 0.1 || mean_p1 > truth_mean + 0.1) fail("gain 1 pedestals drifted");
    if (mean_v1 < 0.94 * 83.0 / 16 || mean_v1 > 1.06 * 83.0 / 16) fail("gain 1 variances drifted at s = 8");
  endtask

  //--------------------------------------------------------------------------
  // stream errors, status, reject counters, ID and unmapped addresses
  //--------------------------------------------------------------------------
  task automatic test_stream_errors();
    bit [31:0] value;
    bit [15:0] unmapped[14] = '{16'h0001, 16'h0005, 16'h0007, 16'h000B, 16'h000F, 16'h0012, 16'h001C, 16'h001F,
                                16'h0020, 16'h0030, 16'h0103, 16'h0402, 16'h8002, 16'hFFFF};
    bit [15:0] mapped[9] = '{ADDR_ID, ADDR_K2, ADDR_SHIFT, ADDR_STATUS, ADDR_REJECT0, ADDR_STA_PIXEL, ADDR_STA_CTRL,
                             ADDR_STA_WDATA0, ADDR_STA_RDATA0};

    // ID and unmapped addresses
    reg_read(ADDR_ID, value);
    foreach (unmapped[i]) reg_read(unmapped[i], value);
    foreach (unmapped[i]) reg_write(unmapped[i], 32'hFFFFFFFF);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STA_RDATA0, 32'h5A5A5A5A);
    foreach (mapped[i]) reg_read(mapped[i], value);

    // bits that are not listed
    reg_write(ADDR_K2, 32'hFFFFFFFF);
    reg_write(ADDR_SHIFT, 32'hFFFFFFFF);
    reg_write(ADDR_STA_PIXEL, 32'hFFFFFFFF);
    reg_read(ADDR_K2, value);
    reg_read(ADDR_SHIFT, value);
    reg_read(ADDR_STA_PIXEL, value);
    reg_write(ADDR_STA_CTRL, 32'hFFFFFFFC);
    wait_engine();
    reg_read(ADDR_STA_CTRL, value);
    reg_write(ADDR_K2, 32'h90);
    reg_write(ADDR_SHIFT, 32'h444);

    // an odd gap after a light frame
    flat_frame(1000);
    source.push_frame(0, 0);
    source.push_idle(3);
    source.push_frame(1, 0);
    source.push_idle(30);
    wait_stream();
    reg_read(ADDR_STATUS, value);
    reg_write(ADDR_STATUS, 32'h2);
    reg_read(ADDR_STATUS, value);
    reg_write(ADDR_STATUS, 32'h1);
    reg_read(ADDR_STATUS, value);

    // a short frame, then the next valid cycle starts word 0
    flat_frame(1000);
    source.push_frame(2, 1, 0, 10);
    source.push_idle(2);
    source.push_frame(3, 1);
    source.push_idle(30);
    wait_stream();
    reg_read(ADDR_STATUS, value);
    reg_write(ADDR_STATUS, 32'hF);
    reg_read(ADDR_STATUS, value);

    // short frames followed by a frame of the same storage cell: a collision at a
    // distance of 7 and a read before the update at a distance of 5
    flat_frame(1012);
    source.push_frame(4, 1, 0, 5);
    source.push_idle(2);
    source.push_frame(4, 1);
    source.push_idle(2);
    source.push_frame(6, 1, 0, 3);
    source.push_idle(2);
    source.push_frame(6, 1);
    source.push_idle(30);
    wait_stream();
    reg_read(ADDR_STATUS, value);
    reg_write(ADDR_STATUS, 32'hF);

    // reject counters: hits in each gain, gain code 3 and bad pixels not counted
    load_row(pixel_at(1, 8), 8, uniform_row(16000, 64, 0, 1));
    fill_frame_rejects();
    for (int storage = 7; storage < 10; storage++) source.push_frame(storage, 1);
    source.push_idle(30);
    wait_stream();
    for (int g = 0; g < 3; g++) reg_read(ADDR_REJECT0 + 16'(g), value);
    reg_write(ADDR_REJECT1, 32'h1234);
    for (int g = 0; g < 3; g++) reg_read(ADDR_REJECT0 + 16'(g), value);
    for (int storage = 7; storage < 11; storage++) source.push_frame(storage, 1);
    source.push_idle(30);
    wait_core(40);
    reg_write(ADDR_REJECT2, 32'h0);
    wait_stream();
    for (int g = 0; g < 3; g++) reg_read(ADDR_REJECT0 + 16'(g), value);
    reg_read(ADDR_STATUS, value);
  endtask

  // Every lane rejects once in gain 0, twice in gain 1 and three times in
  // gain 2, so that a lane counted in the wrong gain shows in the totals.
  function automatic void fill_frame_rejects();
    flat_frame(1000);
    for (int lane = 0; lane < LANES; lane++) begin
      source.samples[pixel_at(3, lane)] = sample(0, 1080);
      for (int w = 4; w < 6; w++) source.samples[pixel_at(w, lane)] = sample(1, 1080);
      for (int w = 6; w < 9; w++) source.samples[pixel_at(w, lane)] = sample(2, 1080);
    end
    source.samples[pixel_at(9, 10)] = sample(3, 9000);
    source.samples[pixel_at(1, 8)] = sample(0, 1080);
  endfunction

  //--------------------------------------------------------------------------
  // run control
  //--------------------------------------------------------------------------
  initial begin : watchdog
    real limit = 200000.0;
    if ($test$plusargs("test=core_reset")) limit = 800000.0;
    #(limit);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin : main
    real period = 0.0;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if ($value$plusargs("seed=%d", seed)) rng = rng ^ (32'(seed) * 32'h9E3779B9);
    phase3_cycles = int'(2.5 * CFG_PERIOD / core_period) + 3;
    begin
      pnt_model first = new(0, phase3_cycles);
      models.push_back(first);
    end
    $display("test %s, clk_core period %0.4f ns", test_name, core_period);

    prologue(BASE_ROW);
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "settings": test_settings();
      "engine": test_engine();
      "skew": test_skew();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "both_reset": test_both_reset();
      "bundle_reset": test_bundle_reset();
      "extremes": test_extremes();
      "converge": test_converge();
      "stream_errors": test_stream_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_stream(30);
    finish_run();
  end

endmodule
