// Reference model of Kagera-PNT at the ports of kagera_pnt, bit-exact and cycle-true
package pnt_model_pkg;

  // tile size
  localparam int PIPES = 3;
  localparam int PARTITIONS = 8;
  localparam int WORDS = 32;
  localparam int LANES = PARTITIONS * PIPES;
  localparam int PIXELS = WORDS * LANES;
  localparam int MEMORIES = 2 * LANES;
  localparam int IN_WIDTH = 16 * LANES;
  localparam int OUT_WIDTH = 18 * LANES;

  localparam int MEMORY_ROWS = 256;
  localparam int RING = 32;
  localparam int HISTORY = 1024;
  localparam int LATENCY = 11;
  localparam int READ_OFFSET = 3;
  localparam int WRITE_OFFSET = 10;
  localparam int COLLISION_DISTANCE = WRITE_OFFSET - READ_OFFSET;
  localparam int RESET_WINDOW = 16;
  localparam int LEAVE_CYCLES = 6;
  localparam int IDLE_CYCLES = 9;
  localparam int FILL_STEPS = 256;

  // Slack on events that the ports do not time exactly: status bits, the
  // reject counters and the end of an engine access.
  localparam int STATUS_SLACK = 12;
  localparam int REJECT_LEAD = 0;
  localparam int REJECT_LAG = 4;
  localparam int ENGINE_SLACK = 16;

  // register map
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_K2 = 16'h0002;
  localparam bit [15:0] ADDR_SHIFT = 16'h0003;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_REJECT0 = 16'h0008;
  localparam bit [15:0] ADDR_REJECT1 = 16'h0009;
  localparam bit [15:0] ADDR_REJECT2 = 16'h000A;
  localparam bit [15:0] ADDR_STA_PIXEL = 16'h0010;
  localparam bit [15:0] ADDR_STA_CTRL = 16'h0011;
  localparam bit [15:0] ADDR_STA_WDATA0 = 16'h0014;
  localparam bit [15:0] ADDR_STA_RDATA0 = 16'h0018;

  localparam bit [31:0] ID_VALUE = {24'h504E54, 8'(PIPES)};
  localparam bit [7:0] K2_RESET = 8'h90;
  localparam bit [11:0] SHIFT_RESET = 12'h444;
  localparam bit [31:0] PIXEL_MASK = 32'h000F03FF;

  localparam int GAP_ODD = 0;
  localparam int FRAME_SHORT = 1;
  localparam int COLLISION = 2;
  localparam int STA_OVERRUN = 3;
  localparam int STA_BUSY = 8;

  // histories of register values
  localparam int H_K2 = 0;
  localparam int H_SHIFT = 1;
  localparam int H_PIXEL = 2;
  localparam int H_CTRL = 3;
  localparam int H_WDATA = 4;
  localparam int H_BUSY = 8;

  localparam int EV_OPEN = 0;
  localparam int EV_CLOSE = 1;
  localparam int EV_ABORT = 2;

  localparam int ABORT_NONE = 0;
  localparam int ABORT_ONCE = 1;
  localparam int ABORT_EITHER = 2;

  localparam int ENG_IDLE = 0;
  localparam int ENG_WAIT = 1;
  localparam int ENG_LAND = 2;
  localparam int ENG_FILL = 3;
  localparam int ENG_FILL_LAND = 4;

  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_FILL = 2;

  typedef bit [127:0] row_t;
  typedef bit [17:0] lane_t;

  typedef struct packed {
    lane_t result;
    row_t row;
    bit update;
    bit [1:0] reject;
  } outcome_t;

  typedef struct packed {
    int which;
    int lo;
    int hi;
    bit undefined;
    bit [31:0] value;
  } history_t;

  typedef struct packed {
    int lo;
    int hi;
    bit undefined;
    bit two;
    row_t first;
    row_t second;
    int memory;
    int address;
    int version;
  } read_history_t;

  typedef struct packed {
    int lo;
    int hi;
    bit [3:0] mask;
  } status_event_t;

  typedef struct packed {
    int gain;
    int lo;
    int hi;
  } window_t;

  typedef struct packed {
    longint gain0;
    longint gain1;
    longint gain2;
  } totals_t;

  typedef struct packed {
    int kind;
    int cycle;
    bit we;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    int mode;
  } port_event_t;

  // Dither LFSR
  function automatic bit [31:0] lfsr_next(bit [31:0] r);
    return {r[30:0], r[31] ^ r[21] ^ r[1] ^ r[0]};
  endfunction

  function automatic bit [31:0] lfsr_seed(int lane);
    return 32'd1 << (8 * (lane % PIPES));
  endfunction

  // Row fields
  function automatic row_t make_row(bit [17:0] pedestal[3], bit [15:0] variance[3], bit [5:0] rejects[3], bit bad,
                                    bit [6:0] spare);
    row_t row = '0;
    for (int g = 0; g < 3; g++) begin
      row[40*g +: 18] = pedestal[g];
      row[40*g+18 +: 16] = variance[g];
      row[40*g+34 +: 6] = rejects[g];
    end
    row[120] = bad;
    row[127:121] = spare;
    return row;
  endfunction

  function automatic bit [17:0] row_pedestal(row_t row, int g);
    return row[40*g +: 18];
  endfunction

  function automatic bit [15:0] row_variance(row_t row, int g);
    return row[40*g+18 +: 16];
  endfunction

  function automatic bit [5:0] row_rejects(row_t row, int g);
    return row[40*g+34 +: 6];
  endfunction

  // Memory and address of a pixel's row
  // STA_PIXEL holds ten bits, so a pixel beyond the tile gives a word index
  // past 31; like the address, the bank and row keep its five low bits.
  function automatic int pixel_memory(int pixel);
    int lane = pixel % LANES;
    bit [4:0] word = 5'(pixel / LANES);
    return 2 * lane + int'(word[0]);
  endfunction

  function automatic int pixel_address(int pixel, int storage_cell);
    bit [4:0] word = 5'(pixel / LANES);
    return int'({4'(storage_cell), word[4:1]});
  endfunction

  // One sample against its row
  function automatic outcome_t compute(bit [15:0] sample, row_t row, bit dark, bit [7:0] k2, bit [11:0] shift,
                                       bit [31:0] r);
    outcome_t o;
    longint adc, gain, p, v, n, d, value, ve, m, q, t, rp, rv, p_next, c, e, v_next, n_next, shift_g;
    bit hit;

    o.row = row;
    o.update = 0;
    o.reject = 0;
    adc = longint'(sample[13:0]);
    gain = longint'(sample[15:14]);

    if (gain == 3) begin
      o.result = {1'b1, 1'b0, 16'(2 * adc)};
      return o;
    end

    p = longint'(row[40*gain +: 18]);
    v = longint'(row[40*gain+18 +: 16]);
    n = longint'(row[40*gain+34 +: 6]);
    d = 16 * adc - p;
    value = d >>> 3;

    if (row[120]) begin
      o.result = {1'b1, 1'b0, 16'(value)};
      return o;
    end

    ve = (v < 1) ? 1 : v;
    m = (d < 0) ? -d : d;
    q = m * m;
    t = longint'(k2) * ve;
    hit = (m >= 4096) || (q > t);
    o.result = {1'b0, hit, 16'(value)};
    if (!dark) return o;

    shift_g = longint'(shift[4*gain +: 4]);
    rp = longint'(r >> 17) & ((64'sd1 << shift_g) - 1);
    rv = longint'(r) & ((64'sd1 << (shift_g + 4)) - 1);
    p_next = hit ? p : p + ((d + rp) >>> shift_g);
    c = hit ? t : q;
    e = c - 16 * ve;
    v_next = ve + ((e + rv) >>> (shift_g + 4));
    if (v_next < 1) v_next = 1;
    if (v_next > 65535) v_next = 65535;
    n_next = (hit && n < 63) ? n + 1 : n;

    o.row[40*gain +: 18] = 18'(p_next);
    o.row[40*gain+18 +: 16] = 16'(v_next);
    o.row[40*gain+34 +: 6] = 6'(n_next);
    o.update = 1;
    o.reject = hit ? 2'(gain + 1) : 2'd0;
    return o;
  endfunction

  typedef class pnt_model;

  // Outcomes split off during the last step, for the bench to take over
  pnt_model spawned[$];

  // The bench steps the model once per core cycle with the inputs at the
  // ports, posts each register transfer as it opens and closes, and asks it to
  // judge every output word and every read. Where an outcome is free for one
  // row (a write-back cut by a core reset, a fill that meets a burst), the row
  // keeps both allowed values until an output or a readback decides it. A
  // choice that spans many rows (a setting written around word 0, an access
  // cut by a reset) splits the model into copies that the bench follows until
  // one is ruled out.
  class pnt_model;
    bit checking;
    bit failed;
    int fail_cycle;
    string errors[$];
    int no_check_until;
    int phase3_cycles;
    int last_cycle;

    // state rows, each with at most one other allowed value
    row_t mem[MEMORIES][MEMORY_ROWS];
    row_t alt[MEMORIES][MEMORY_ROWS];
    bit has_alt[MEMORIES][MEMORY_ROWS];
    int version[MEMORIES][MEMORY_ROWS];
    bit rows_defined;
    bit fill_open;
    row_t fill_row;

    // A fill cut by a core reset has loaded the addresses below some bound.
    // Addresses from cut_lo up to cut_hi may hold either row, and every row
    // read there narrows the bound for all 48 memories.
    bit cut_active;
    row_t cut_row;
    int cut_lo;
    int cut_hi;
    int cut_version[MEMORIES][MEMORY_ROWS];
    row_t tail_old[MEMORIES][RESET_WINDOW];
    int tail_version[MEMORIES][RESET_WINDOW];

    // stream and core reset
    bit in_reset;
    int last_reset_fall;
    int release_cycle;
    bit leave_low_seen;
    bit armed;
    bit prev_valid;
    int prev_word;
    int gap_length;
    bit gap_checked;
    bit [3:0] frame_cell;
    bit frame_dark;
    bit [7:0] frame_k2;
    bit [11:0] frame_shift;
    bit [31:0] lfsr[LANES];
    int idle_run;
    bit valid_history[HISTORY];
    bit slot_history[HISTORY];
    bit suppress_status;

    // samples in flight, by presentation cycle
    bit e_valid[RING];
    int e_cycle[RING];
    bit e_due[RING];
    bit e_dark[RING];
    bit [4:0] e_word[RING];
    bit [3:0] e_cell[RING];
    bit [7:0] e_k2[RING];
    bit [11:0] e_shift[RING];
    bit [15:0] e_sample[RING][LANES];
    bit [31:0] e_lfsr[RING][LANES];
    bit e_read[RING];
    bit e_written[RING];
    bit e_collide[RING][LANES];
    int e_count[RING][LANES];
    outcome_t e_out[RING][LANES][2];
    row_t e_old[RING][LANES][2];
    int e_version[RING][LANES];
    bit e_counted[RING][LANES];

    // registers
    bit [7:0] k2;
    bit [11:0] shift;
    bit [31:0] sta_pixel;
    bit [1:0] sta_ctrl;
    bit [31:0] sta_wdata[4];
    bit pixel_known;
    bit [3:0] wdata_known;
    history_t history[$];
    read_history_t read_history[$];
    status_event_t status_sets[$];
    status_event_t status_clears[$];
    bit status_merge_open[4];

    // reject counters, counted by output cycle
    int cum_base;
    totals_t reject_cum[$];
    int reject_pending[RING][3];
    window_t reject_clears[$];

    // register transfer in progress
    port_event_t events[$];
    bit x_open;
    bit x_we;
    bit [15:0] x_addr;
    bit [31:0] x_wdata;
    int x_req;
    bit x_applied;
    bit x_reset_seen;
    int x_reset_cycle;
    bit x_after_reset;

    // state engine
    int eng_state;
    int eng_op;
    int eng_memory;
    int eng_address;
    row_t eng_data;
    int eng_issue_lo;
    int eng_issue_hi;
    int eng_land;
    int eng_early;
    int eng_late;
    int eng_early_done;
    int eng_fill_hi;
    int last_op;
    int last_issue;
    int last_memory;
    int last_address;
    int last_version;
    row_t last_old;
    row_t last_new;

    function new(int first_cycle = 0, int phase3 = 27);
      checking = 1;
      failed = 0;
      fail_cycle = -1;
      no_check_until = first_cycle + 4;
      phase3_cycles = phase3;
      last_cycle = first_cycle - 1;
      foreach (mem[i, j]) begin
        mem[i][j] = '0;
        alt[i][j] = '0;
        has_alt[i][j] = 0;
        version[i][j] = 0;
      end
      rows_defined = 0;
      fill_open = 0;
      fill_row = '0;
      cut_active = 0;
      cut_row = '0;
      cut_lo = 0;
      cut_hi = 0;
      foreach (cut_version[i, j]) cut_version[i][j] = 0;
      foreach (tail_old[i, j]) begin
        tail_old[i][j] = '0;
        tail_version[i][j] = -1;
      end
      in_reset = 1;
      last_reset_fall = first_cycle;
      release_cycle = first_cycle;
      leave_low_seen = 0;
      armed = 0;
      prev_valid = 0;
      prev_word = 0;
      gap_length = 0;
      gap_checked = 0;
      frame_cell = 0;
      frame_dark = 0;
      frame_k2 = K2_RESET;
      frame_shift = SHIFT_RESET;
      for (int lane = 0; lane < LANES; lane++) lfsr[lane] = lfsr_seed(lane);
      idle_run = 0;
      foreach (valid_history[i]) begin
        valid_history[i] = 0;
        slot_history[i] = 0;
      end
      suppress_status = 0;
      for (int s = 0; s < RING; s++) begin
        e_valid[s] = 0;
        e_cycle[s] = -1000;
        e_due[s] = 0;
        e_read[s] = 0;
        e_written[s] = 0;
        e_dark[s] = 0;
        e_word[s] = 0;
        e_cell[s] = 0;
        e_k2[s] = 0;
        e_shift[s] = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          e_sample[s][lane] = 0;
          e_lfsr[s][lane] = 0;
          e_collide[s][lane] = 0;
          e_count[s][lane] = 1;
          e_out[s][lane][0] = '0;
          e_out[s][lane][1] = '0;
          e_old[s][lane][0] = '0;
          e_old[s][lane][1] = '0;
          e_version[s][lane] = 0;
          e_counted[s][lane] = 0;
        end
        for (int g = 0; g < 3; g++) reject_pending[s][g] = 0;
      end
      k2 = K2_RESET;
      shift = SHIFT_RESET;
      sta_pixel = 0;
      sta_ctrl = 0;
      pixel_known = 0;
      wdata_known = 0;
      for (int i = 0; i < 4; i++) sta_wdata[i] = 0;
      history.delete();
      push_history(H_K2, first_cycle, first_cycle, 32'(K2_RESET));
      push_history(H_SHIFT, first_cycle, first_cycle, 32'(SHIFT_RESET));
      push_history(H_PIXEL, first_cycle, first_cycle, 0, 1);
      push_history(H_CTRL, first_cycle, first_cycle, 0);
      for (int i = 0; i < 4; i++) push_history(H_WDATA + i, first_cycle, first_cycle, 0, 1);
      push_history(H_BUSY, first_cycle, first_cycle, 0);
      read_history.delete();
      push_read_undefined(first_cycle);
      status_sets.delete();
      status_clears.delete();
      status_clears.push_back('{lo: first_cycle, hi: first_cycle, mask: 4'hF});
      for (int b = 0; b < 4; b++) status_merge_open[b] = 0;
      cum_base = first_cycle;
      reject_cum.delete();
      reject_clears.delete();
      for (int g = 0; g < 3; g++) push_reject_clear(g, first_cycle, first_cycle);
      events.delete();
      x_open = 0;
      x_we = 0;
      x_addr = 0;
      x_wdata = 0;
      x_req = 0;
      x_applied = 0;
      x_reset_seen = 0;
      x_reset_cycle = 0;
      x_after_reset = 0;
      eng_state = ENG_IDLE;
      eng_op = OP_READ;
      eng_memory = 0;
      eng_address = 0;
      eng_data = '0;
      eng_issue_lo = -1;
      eng_issue_hi = -1;
      eng_land = -1;
      eng_early = 0;
      eng_late = 0;
      eng_early_done = -1;
      eng_fill_hi = -1;
      last_op = -1;
      last_issue = -1000;
      last_memory = 0;
      last_address = 0;
      last_version = 0;
      last_old = '0;
      last_new = '0;
    endfunction

    function pnt_model fork_copy();
      pnt_model other = new this;
      return other;
    endfunction

    // Outcome reporting
    function void mismatch(int cycle, string text);
      if (!checking) return;
      if (!failed) fail_cycle = cycle;
      failed = 1;
      if (errors.size() < 8) errors.push_back($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    function void stimulus(int cycle, string text);
      mismatch(cycle, {"stimulus can not be judged: ", text});
    endfunction

    // Register histories
    function void push_history(int h, int lo, int hi, bit [31:0] value, bit undefined = 0);
      history_t entry;
      entry.which = h;
      entry.lo = lo;
      entry.hi = hi;
      entry.undefined = undefined;
      entry.value = value;
      history.push_back(entry);
      if (history.size() > 512) prune_history();
    endfunction

    // keep the last 16 values of each register
    function void prune_history();
      history_t kept[$];
      int later[16];
      foreach (later[h]) later[h] = 0;
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (later[history[i].which] < 16) kept.push_front(history[i]);
        later[history[i].which]++;
      end
      history = kept;
    endfunction

    function void history_of(int h, output history_t list[$]);
      list.delete();
      foreach (history[i]) if (history[i].which == h) list.push_back(history[i]);
    endfunction

    function bit history_allows(int h, int r0, int r1, bit [31:0] value);
      history_t list[$];
      int n;
      history_of(h, list);
      n = list.size();
      for (int i = 0; i < n; i++) begin
        int first;
        int last;
        first = (list[i].lo > r0) ? list[i].lo : r0;
        last = r1;
        if (i + 1 < n && list[i+1].hi - 1 < last) last = list[i+1].hi - 1;
        if (first <= last && (list[i].undefined || list[i].value == value)) return 1;
      end
      return 0;
    endfunction

    function int history_last(int h);
      for (int i = history.size() - 1; i >= 0; i--) if (history[i].which == h) return i;
      return -1;
    endfunction

    function bit [31:0] history_now(int h);
      int i = history_last(h);
      return (i >= 0) ? history[i].value : 0;
    endfunction

    function void push_read_undefined(int cycle);
      read_history_t entry;
      entry = '0;
      entry.lo = cycle;
      entry.hi = cycle;
      entry.undefined = 1;
      read_history.push_back(entry);
      while (read_history.size() > 16) read_history.delete(0);
    endfunction

    // Sticky status bits
    function void status_set(int index, int lo, int hi);
      int n = status_sets.size();
      if (!checking || suppress_status) return;
      if (status_merge_open[index] && n > 0 && status_sets[n-1].mask == (4'b1 << index)
          && lo <= status_sets[n-1].hi + 1) begin
        if (hi > status_sets[n-1].hi) status_sets[n-1].hi = hi;
        return;
      end
      status_sets.push_back('{lo: lo, hi: hi, mask: 4'(4'b1 << index)});
      for (int b = 0; b < 4; b++) status_merge_open[b] = 0;
      status_merge_open[index] = 1;
    endfunction

    function void status_clear(bit [3:0] mask, int lo, int hi);
      if (mask == 0) return;
      status_clears.push_back('{lo: lo, hi: hi, mask: mask});
      for (int b = 0; b < 4; b++) if (mask[b]) status_merge_open[b] = 0;
    endfunction

    function bit status_allows(int b, int t, bit value);
      if (value) begin
        foreach (status_sets[i]) begin
          int placed;
          bit killed = 0;
          if (!status_sets[i].mask[b] || status_sets[i].lo > t) continue;
          placed = (status_sets[i].hi < t) ? status_sets[i].hi : t;
          foreach (status_clears[j])
            if (status_clears[j].mask[b] && status_clears[j].lo > placed && status_clears[j].hi <= t) killed = 1;
          if (!killed) return 1;
        end
        return 0;
      end else begin
        int latest_clear = -1000000;
        foreach (status_clears[j]) begin
          int placed;
          if (!status_clears[j].mask[b] || status_clears[j].lo > t) continue;
          placed = (status_clears[j].hi < t) ? status_clears[j].hi : t;
          if (placed > latest_clear) latest_clear = placed;
        end
        foreach (status_sets[i]) begin
          if (!status_sets[i].mask[b] || status_sets[i].hi > t) continue;
          if (status_sets[i].lo >= latest_clear) return 0;
        end
        return 1;
      end
    endfunction

    function bit status_read_allows(int r0, int r1, bit [31:0] value);
      if (value & ~32'h0000010F) return 0;
      for (int t = r0; t <= r1; t++) begin
        bit ok = 1;
        for (int b = 0; b < 4; b++) if (!status_allows(b, t, value[b])) ok = 0;
        if (ok && history_allows(H_BUSY, t, t, 32'(value[STA_BUSY]))) return 1;
      end
      return 0;
    endfunction

    function bit [31:0] status_now(int t);
      bit [31:0] value = 0;
      for (int b = 0; b < 4; b++) value[b] = !status_allows(b, t, 0);
      value[STA_BUSY] = history_now(H_BUSY) != 0;
      return value;
    endfunction

    // Reject counters
    function void push_reject_clear(int g, int lo, int hi);
      window_t entry;
      entry.gain = g;
      entry.lo = lo;
      entry.hi = hi;
      reject_clears.push_back(entry);
    endfunction

    function longint total_of(totals_t t, int g);
      return (g == 0) ? t.gain0 : ((g == 1) ? t.gain1 : t.gain2);
    endfunction

    function longint reject_total(int g, int cycle);
      int index = cycle - cum_base;
      int n = reject_cum.size();
      longint total;
      if (index < 0 || n == 0) return 0;
      if (index < n) return total_of(reject_cum[index], g);
      total = total_of(reject_cum[n-1], g);
      for (int o = cum_base + n; o <= cycle && o < cum_base + n + RING; o++) total += reject_pending[o % RING][g];
      return total;
    endfunction

    function bit reject_allows(int g, int r0, int r1, bit [31:0] value, output longint low, output longint high);
      window_t list[$];
      int n;
      low = 0;
      high = 0;
      foreach (reject_clears[i]) if (reject_clears[i].gain == g) list.push_back(reject_clears[i]);
      n = list.size();
      for (int i = 0; i < n; i++) begin
        int first;
        int last;
        longint lo_count;
        longint hi_count;
        first = (list[i].lo > r0) ? list[i].lo : r0;
        last = r1;
        if (i + 1 < n && list[i+1].hi - 1 < last) last = list[i+1].hi - 1;
        if (first > last) continue;
        lo_count = reject_total(g, first - REJECT_LAG) - reject_total(g, list[i].hi + REJECT_LEAD);
        hi_count = reject_total(g, last + REJECT_LEAD) - reject_total(g, list[i].lo - REJECT_LAG);
        if (lo_count < 0) lo_count = 0;
        if (lo_count > 64'hFFFFFFFF) lo_count = 64'hFFFFFFFF;
        if (hi_count > 64'hFFFFFFFF) hi_count = 64'hFFFFFFFF;
        low = lo_count;
        high = hi_count;
        if (longint'(value) >= lo_count && longint'(value) <= hi_count) return 1;
      end
      return 0;
    endfunction

    // Bench interface: register transfers, in the cycles of the core
    function void post_open(int cycle, bit we, bit [15:0] addr, bit [31:0] wdata);
      events.push_back('{kind: EV_OPEN, cycle: cycle, we: we, addr: addr, wdata: wdata, rdata: 0, mode: 0});
    endfunction

    function void post_close(int cycle, bit [31:0] rdata);
      events.push_back('{kind: EV_CLOSE, cycle: cycle, we: 0, addr: 0, wdata: 0, rdata: rdata, mode: 0});
    endfunction

    function void post_abort(int cycle, int mode);
      events.push_back('{kind: EV_ABORT, cycle: cycle, we: 0, addr: 0, wdata: 0, rdata: 0, mode: mode});
    endfunction

    function void reset_asserted(int cycle);
      last_reset_fall = cycle;
    endfunction

    function bit is_setting(bit [15:0] addr);
      return addr == ADDR_K2 || addr == ADDR_SHIFT;
    endfunction

    function bit setting_changes();
      if (x_addr == ADDR_K2) return x_wdata[7:0] != k2;
      return x_wdata[11:0] != shift;
    endfunction

    function void apply_setting();
      if (x_addr == ADDR_K2) k2 = x_wdata[7:0];
      else shift = x_wdata[11:0];
      x_applied = 1;
    endfunction

    // Slot and history ring access
    function int slot(int cycle);
      return ((cycle % RING) + RING) % RING;
    endfunction

    function bit valid_at(int cycle);
      return valid_history[((cycle % HISTORY) + HISTORY) % HISTORY];
    endfunction

    function bit idle_slot_at(int cycle);
      return slot_history[((cycle % HISTORY) + HISTORY) % HISTORY];
    endfunction

    function bit frame_starts(bit rst_low, bit valid);
      if (rst_low || in_reset) return 0;
      if (last_cycle + 1 < release_cycle + LEAVE_CYCLES) return 0;
      return valid && armed && (!prev_valid || prev_word == WORDS - 1);
    endfunction

    // One cycle of the core. The bench calls it for every cycle, in order,
    // after the cycle has ended.
    function void step(int c, bit rst_low, bit valid, bit [3:0] in_cell, bit dark, bit [IN_WIDTH-1:0] data);
      while (events.size() > 0 && (events[0].cycle < c || (events[0].kind == EV_OPEN && events[0].cycle == c)))
        next_event(c);

      // A settings write that is still open may or may not be in force for
      // a frame that starts now, so both outcomes are followed.
      if (checking && x_open && x_we && !x_applied && is_setting(x_addr) && setting_changes()
          && frame_starts(rst_low, valid)) begin
        pnt_model other = fork_copy();
        other.apply_setting();
        other.step_body(c, rst_low, valid, in_cell, dark, data);
        spawned.push_back(other);
      end
      step_body(c, rst_low, valid, in_cell, dark, data);
    endfunction

    function void step_body(int c, bit rst_low, bit valid, bit [3:0] in_cell, bit dark, bit [IN_WIDTH-1:0] data);
      input_stage(c, rst_low, valid, in_cell, dark, data);
      write_entry(c - WRITE_OFFSET);
      engine_slot(c);
      read_entry(c - READ_OFFSET);
      begin
        totals_t totals = '0;
        if (reject_cum.size() > 0) totals = reject_cum[reject_cum.size()-1];
        totals.gain0 += reject_pending[slot(c)][0];
        totals.gain1 += reject_pending[slot(c)][1];
        totals.gain2 += reject_pending[slot(c)][2];
        reject_cum.push_back(totals);
        for (int g = 0; g < 3; g++) reject_pending[slot(c)][g] = 0;
      end
      while (events.size() > 0 && events[0].cycle <= c) next_event(c);
      last_cycle = c;
    endfunction

    // Stream input
    function void input_stage(int c, bit rst_low, bit valid, bit [3:0] in_cell, bit dark, bit [IN_WIDTH-1:0] data);
      int s = slot(c);
      int word;

      e_valid[s] = 0;
      e_read[s] = 0;
      e_written[s] = 0;
      e_due[s] = 0;
      e_cycle[s] = c;

      if (rst_low) begin
        if (!in_reset) core_reset(c);
        idle_run = 0;
        record_history(c, valid);
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        release_cycle = c;
        leave_low_seen = 0;
        for (int g = 0; g < 3; g++) push_reject_clear(g, c + LEAVE_CYCLES, c + LEAVE_CYCLES);
      end
      idle_run = valid ? 0 : idle_run + 1;
      record_history(c, valid);

      if (c < release_cycle + LEAVE_CYCLES) begin
        if (valid && leave_low_seen)
          stimulus(c, "in_valid rises while the core may still be leaving reset");
        if (!valid) leave_low_seen = 1;
        armed = 0;
        prev_valid = 0;
        gap_length = 0;
        gap_checked = 0;
        return;
      end

      if (!valid) begin
        if (prev_valid && prev_word != WORDS - 1) status_set(FRAME_SHORT, c, c + STATUS_SLACK);
        armed = 1;
        prev_valid = 0;
        gap_length++;
        return;
      end

      if (!armed) begin
        gap_length = 0;
        return;
      end

      if (gap_checked && gap_length % 2 == 1) status_set(GAP_ODD, c, c + STATUS_SLACK);
      word = (!prev_valid || prev_word == WORDS - 1) ? 0 : prev_word + 1;
      gap_length = 0;
      gap_checked = 1;
      if (word == 0) begin
        frame_cell = in_cell;
        frame_dark = dark;
        frame_k2 = k2;
        frame_shift = shift;
      end

      e_valid[s] = 1;
      e_due[s] = 1;
      e_dark[s] = frame_dark;
      e_word[s] = 5'(word);
      e_cell[s] = frame_cell;
      e_k2[s] = frame_k2;
      e_shift[s] = frame_shift;
      for (int lane = 0; lane < LANES; lane++) begin
        e_sample[s][lane] = data[16*lane +: 16];
        e_lfsr[s][lane] = lfsr[lane];
        if (frame_dark) lfsr[lane] = lfsr_next(lfsr[lane]);
      end
      prev_valid = 1;
      prev_word = word;
    endfunction

    function void record_history(int c, bit valid);
      int h = ((c % HISTORY) + HISTORY) % HISTORY;
      valid_history[h] = valid;
      slot_history[h] = !in_reset && idle_run >= IDLE_CYCLES;
    endfunction

    // Read of every lane's row, at the end of cycle e + 3
    function void read_entry(int e);
      int s = slot(e);
      int prior = slot(e - COLLISION_DISTANCE);
      bit prior_ok;
      if (!(e_cycle[s] == e && e_valid[s]) || e_read[s]) return;
      prior_ok = e_cycle[prior] == e - COLLISION_DISTANCE && e_valid[prior] && e_read[prior]
                 && e_word[prior][0] == e_word[s][0];
      for (int lane = 0; lane < LANES; lane++) begin
        int memory = 2 * lane + e_word[s][0];
        int address = {e_cell[s], e_word[s][4:1]};
        row_t first, second;
        bit two;
        e_collide[s][lane] = 0;
        e_count[s][lane] = 1;
        e_counted[s][lane] = 0;
        if (prior_ok) begin
          bit update0 = !e_collide[prior][lane] && e_out[prior][lane][0].update;
          bit update1 = (e_count[prior][lane] == 2) ? (!e_collide[prior][lane] && e_out[prior][lane][1].update)
                                                     : update0;
          if (update0 != update1) stimulus(e, $sformatf("lane %0d: a collision depends on an undecided row", lane));
          if (update0) begin
            e_collide[s][lane] = 1;
            e_out[s][lane][0] = '0;
            e_out[s][lane][0].result = 18'h20000;
            e_counted[s][lane] = 1;
            status_set(COLLISION, e, e + STATUS_SLACK);
            continue;
          end
        end
        if (!rows_defined && !fill_open)
          stimulus(e, $sformatf("lane %0d reads a row that was never loaded", lane));
        first = mem[memory][address];
        two = has_alt[memory][address];
        second = alt[memory][address];
        if (!two && fill_open && fill_row != first) begin
          two = 1;
          second = fill_row;
        end
        e_old[s][lane][0] = first;
        e_out[s][lane][0] = compute(e_sample[s][lane], first, e_dark[s], e_k2[s], e_shift[s], e_lfsr[s][lane]);
        if (two) begin
          e_old[s][lane][1] = second;
          e_out[s][lane][1] = compute(e_sample[s][lane], second, e_dark[s], e_k2[s], e_shift[s], e_lfsr[s][lane]);
          e_count[s][lane] = 2;
        end
        e_version[s][lane] = version[memory][address];
        if (e_count[s][lane] == 1 || e_out[s][lane][0].reject == e_out[s][lane][1].reject) begin
          if (e_out[s][lane][0].reject != 0 && !suppress_status)
            reject_pending[slot(e + LATENCY)][e_out[s][lane][0].reject - 1]++;
          e_counted[s][lane] = 1;
        end
      end
      e_read[s] = 1;
    endfunction

    // Write-back of every updating lane, at the end of cycle e + 10
    function void write_entry(int e);
      int s = slot(e);
      if (!(e_cycle[s] == e && e_valid[s] && e_read[s]) || e_written[s]) return;
      for (int lane = 0; lane < LANES; lane++) begin
        int memory = 2 * lane + e_word[s][0];
        int address = {e_cell[s], e_word[s][4:1]};
        if (e_collide[s][lane] || !e_out[s][lane][0].update) continue;
        if (e_count[s][lane] == 2 && e_out[s][lane][1].update != e_out[s][lane][0].update)
          stimulus(e, $sformatf("lane %0d: a write-back depends on an undecided row", lane));
        if (fill_open) stimulus(e, "a dark sample meets a fill in progress");
        mem[memory][address] = e_out[s][lane][0].row;
        has_alt[memory][address] = e_count[s][lane] == 2 && e_out[s][lane][1].row != e_out[s][lane][0].row;
        alt[memory][address] = e_out[s][lane][1].row;
        version[memory][address]++;
      end
      e_written[s] = 1;
    endfunction

    // A row that may hold either of two values
    function void row_either(int cycle, int memory, int address, row_t earlier, row_t later);
      if (earlier == later) return;
      if (has_alt[memory][address]) begin
        if (!((mem[memory][address] == earlier && alt[memory][address] == later)
              || (mem[memory][address] == later && alt[memory][address] == earlier)))
          stimulus(cycle, $sformatf("memory %0d row %0d has more than two allowed values", memory, address));
        return;
      end
      mem[memory][address] = later;
      alt[memory][address] = earlier;
      has_alt[memory][address] = 1;
      version[memory][address]++;
    endfunction

    // Core reset asserted in cycle a
    function void core_reset(int a);
      in_reset = 1;
      last_reset_fall = a;
      suppress_status = 1;

      // write-backs of the last 16 cycles may or may not be done
      for (int e = a - RESET_WINDOW; e < a; e++) begin
        int s = slot(e);
        if (!(e_cycle[s] == e && e_valid[s])) continue;
        if (!e_read[s]) read_entry(e);
        for (int lane = 0; lane < LANES; lane++) begin
          int memory = 2 * lane + e_word[s][0];
          int address = {e_cell[s], e_word[s][4:1]};
          if (e_collide[s][lane] || !e_out[s][lane][0].update) continue;
          if (e_count[s][lane] == 2) begin
            stimulus(a, "a write-back cut by the reset depends on an undecided row");
            continue;
          end
          if (e_written[s]) begin
            if (version[memory][address] != e_version[s][lane] + 1) begin
              stimulus(a, "a row written twice within the reset window");
              continue;
            end
            mem[memory][address] = e_old[s][lane][0];
            has_alt[memory][address] = 0;
          end
          row_either(a, memory, address, e_old[s][lane][0], e_out[s][lane][0].row);
        end
      end
      for (int s = 0; s < RING; s++) e_valid[s] = 0;
      suppress_status = 0;

      // State engine. An access issued in the last 16 cycles may or may not
      // be done, and so may each step of a fill.
      case (eng_state)
        ENG_LAND: if (eng_op == OP_WRITE)
          row_either(a, eng_memory, eng_address, mem[eng_memory][eng_address], eng_data);
        ENG_FILL, ENG_FILL_LAND: if (eng_issue_lo >= 0) begin
          int last_counted = (eng_state == ENG_FILL_LAND) ? eng_issue_hi : a - 1;
          int recent = 0;
          int done;
          for (int t = (eng_fill_hi > a - RESET_WINDOW) ? eng_fill_hi : a - RESET_WINDOW; t <= last_counted; t++)
            if (idle_slot_at(t)) recent++;
          done = eng_late - recent;
          cut_fill(a, (done < 0) ? 0 : done, (eng_early < FILL_STEPS) ? eng_early : FILL_STEPS, fill_row);
        end
        ENG_IDLE: if (last_op == OP_WRITE && last_issue >= a - RESET_WINDOW) begin
          if (version[last_memory][last_address] != last_version)
            stimulus(a, "a loaded row changed within the reset window");
          else row_either(a, last_memory, last_address, last_old, last_new);
        end else if (last_op == OP_FILL && last_issue >= a - RESET_WINDOW) begin
          int open_steps = 0;
          for (int t = a - RESET_WINDOW; t <= last_issue; t++) if (idle_slot_at(t)) open_steps++;
          cut_tail(a, open_steps);
        end
        default: ;
      endcase
      eng_state = ENG_IDLE;
      fill_open = 0;

      // registers, STA_PIXEL and STA_WDATA kept
      k2 = K2_RESET;
      shift = SHIFT_RESET;
      sta_ctrl = 0;
      push_history(H_K2, a, a, 32'(K2_RESET));
      push_history(H_SHIFT, a, a, 32'(SHIFT_RESET));
      push_history(H_CTRL, a, a, 0);
      push_history(H_BUSY, a, a, 0);
      push_read_undefined(a);
      status_sets.delete();
      status_clears.delete();
      status_clears.push_back('{lo: a, hi: a, mask: 4'hF});
      for (int b = 0; b < 4; b++) status_merge_open[b] = 0;
      for (int g = 0; g < 3; g++) push_reject_clear(g, a, a);

      // stream
      for (int lane = 0; lane < LANES; lane++) lfsr[lane] = lfsr_seed(lane);
      armed = 0;
      prev_valid = 0;
      gap_length = 0;
      gap_checked = 0;
      if (x_open) begin
        x_reset_seen = 1;
        x_reset_cycle = a;
        x_applied = 0;
      end
    endfunction

    // State engine
    function void engine_start(int c, int p_lo, int p_hi);
      int pixel = sta_pixel[9:0];
      int first_slot = -1;
      eng_op = sta_ctrl[1] ? OP_FILL : (sta_ctrl[0] ? OP_WRITE : OP_READ);
      if (eng_op != OP_FILL && !pixel_known) stimulus(c, "a state access with STA_PIXEL never written");
      if (eng_op != OP_READ && wdata_known != 4'hF) stimulus(c, "a state access with STA_WDATA never written");
      eng_fill_hi = p_hi;
      eng_memory = pixel_memory(pixel);
      eng_address = pixel_address(pixel, sta_pixel[19:16]);
      eng_data = {sta_wdata[3], sta_wdata[2], sta_wdata[1], sta_wdata[0]};
      push_history(H_BUSY, p_lo, p_hi, 1);
      if (p_hi - p_lo >= HISTORY - 16) begin
        stimulus(c, "a register transfer too long to follow");
        return;
      end

      for (int t = p_lo; t <= p_hi; t++) if (first_slot < 0 && idle_slot_at(t)) first_slot = t;
      if (first_slot >= 0)
        for (int t = first_slot; t <= p_hi; t++)
          if (valid_at(t)) stimulus(c, "an engine access may be issued before or after a sample");

      if (eng_op == OP_FILL) begin
        fill_row = eng_data;
        fill_open = first_slot >= 0;
        eng_early = 0;
        for (int t = p_lo; t <= p_hi; t++) if (idle_slot_at(t)) eng_early++;
        eng_late = idle_slot_at(p_hi) ? 1 : 0;
        eng_issue_lo = first_slot;
        eng_early_done = (eng_early >= FILL_STEPS) ? p_hi : -1;
        eng_state = ENG_FILL;
      end else if (first_slot >= 0) begin
        eng_issue_lo = first_slot;
        eng_issue_hi = p_hi;
        eng_land = p_hi + READ_OFFSET;
        eng_state = ENG_LAND;
      end else begin
        eng_issue_lo = -1;
        eng_state = ENG_WAIT;
      end
    endfunction

    function void engine_slot(int c);
      case (eng_state)
        ENG_WAIT: if (idle_slot_at(c)) begin
          eng_issue_lo = c;
          eng_issue_hi = c;
          eng_land = c + READ_OFFSET;
          eng_state = ENG_LAND;
        end
        ENG_LAND: if (c >= eng_land) engine_land(c);
        ENG_FILL: if (idle_slot_at(c)) begin
          if (eng_issue_lo < 0) eng_issue_lo = c;
          fill_open = 1;
          eng_early++;
          eng_late++;
          if (eng_early >= FILL_STEPS && eng_early_done < 0) eng_early_done = c;
          if (eng_late >= FILL_STEPS) begin
            eng_issue_hi = c;
            eng_land = c + READ_OFFSET;
            eng_state = ENG_FILL_LAND;
          end
        end
        ENG_FILL_LAND: if (c >= eng_land) begin
          foreach (mem[i, j]) begin
            int tail = j - (MEMORY_ROWS - RESET_WINDOW);
            if (tail >= 0) tail_old[i][tail] = mem[i][j];
            mem[i][j] = fill_row;
            version[i][j]++;
            if (tail >= 0) tail_version[i][tail] = has_alt[i][j] ? -1 : version[i][j];
            has_alt[i][j] = 0;
          end
          rows_defined = 1;
          fill_open = 0;
          cut_active = 0;
          push_history(H_BUSY, eng_early_done, eng_issue_hi + ENGINE_SLACK, 0);
          last_op = OP_FILL;
          last_issue = eng_issue_hi;
          eng_state = ENG_IDLE;
        end
        default: ;
      endcase
    endfunction

    function void engine_land(int c);
      if (eng_op == OP_READ) begin
        read_history_t entry;
        entry.lo = eng_issue_lo;
        entry.hi = eng_issue_hi + ENGINE_SLACK;
        entry.undefined = !rows_defined && !has_alt[eng_memory][eng_address];
        entry.two = has_alt[eng_memory][eng_address];
        entry.first = mem[eng_memory][eng_address];
        entry.second = alt[eng_memory][eng_address];
        entry.memory = eng_memory;
        entry.address = eng_address;
        entry.version = version[eng_memory][eng_address];
        read_history.push_back(entry);
        while (read_history.size() > 16) read_history.delete(0);
      end else begin
        last_old = mem[eng_memory][eng_address];
        mem[eng_memory][eng_address] = eng_data;
        has_alt[eng_memory][eng_address] = 0;
        version[eng_memory][eng_address]++;
        last_new = eng_data;
        last_version = version[eng_memory][eng_address];
      end
      last_op = eng_op;
      last_issue = eng_issue_hi;
      last_memory = eng_memory;
      last_address = eng_address;
      push_history(H_BUSY, eng_issue_lo, eng_issue_hi + ENGINE_SLACK, 0);
      eng_state = ENG_IDLE;
    endfunction

    // 0 idle, 1 busy, 2 either, over a perform window
    function int busy_over(int p_lo, int p_hi);
      bit can_idle = history_allows(H_BUSY, p_lo, p_hi, 0);
      bit can_busy = history_allows(H_BUSY, p_lo, p_hi, 1);
      if (can_busy && !can_idle) return 1;
      if (!can_busy) return 0;
      return 2;
    endfunction

    // Register transfers. Wide elements are copied out before they are
    // removed, because pop_front of Verilator 5.046 loses the last one.
    function void next_event(int c);
      port_event_t event_in = events[0];
      events.delete(0);
      process_event(c, event_in);
    endfunction

    function void process_event(int c, port_event_t event_in);
      case (event_in.kind)
        EV_OPEN: begin
          if (x_open) stimulus(c, "a register transfer opened over another");
          x_open = 1;
          x_we = event_in.we;
          x_addr = event_in.addr;
          x_wdata = event_in.wdata;
          x_req = event_in.cycle;
          x_applied = 0;
          x_reset_seen = 0;
          x_after_reset = in_reset || event_in.cycle < release_cycle + LEAVE_CYCLES;
        end
        EV_CLOSE: close_transfer(c, event_in.cycle, event_in.rdata);
        EV_ABORT: begin
          if (!x_open) return;
          if (event_in.mode == ABORT_EITHER && checking) begin
            pnt_model other = fork_copy();
            other.x_open = 0;
            if (x_we) other.perform_write(c, x_addr, x_wdata, x_req, event_in.cycle);
            spawned.push_back(other);
          end
          if (event_in.mode != ABORT_ONCE) begin
            if (x_applied) mismatch(c, "this outcome assumed a write that was never performed");
          end else if (x_we) begin
            perform_write(c, x_addr, x_wdata, x_req, event_in.cycle);
          end
          x_open = 0;
        end
        default: ;
      endcase
    endfunction

    function void close_transfer(int c, int c_ack, bit [31:0] rdata);
      int p_lo;
      bit phase3, phase12;
      if (!x_open) begin
        stimulus(c, "an acknowledge with no transfer open");
        return;
      end
      x_open = 0;
      p_lo = x_req;
      if (x_reset_seen || x_after_reset) p_lo = release_cycle + LEAVE_CYCLES;
      if (!x_we) begin
        check_read(c, x_addr, x_req, c_ack, rdata);
        return;
      end
      phase3 = x_reset_seen && (c_ack - x_reset_cycle <= phase3_cycles);
      phase12 = !x_reset_seen || (!in_reset && c_ack >= release_cycle + LEAVE_CYCLES);
      if (phase3 && phase12 && checking) begin
        pnt_model other = fork_copy();
        other.write_before_reset(c, x_addr, x_wdata);
        spawned.push_back(other);
      end
      if (phase12) perform_write(c, x_addr, x_wdata, (p_lo < c_ack) ? p_lo : c_ack, c_ack);
      else write_before_reset(c, x_addr, x_wdata);
    endfunction

    // A write that was acknowledged just before a core reset, so the reset
    // cleared its register and the access is not repeated. A row load it
    // started may or may not be done, and a fill may have loaded any number
    // of addresses from 0 up. STA_PIXEL and STA_WDATA are as the reset kept
    // them, and writes to them were refused while the access was busy.
    function void write_before_reset(int c, bit [15:0] addr, bit [31:0] data);
      row_t row = {sta_wdata[3], sta_wdata[2], sta_wdata[1], sta_wdata[0]};
      int busy;
      if (addr != ADDR_STA_CTRL) return;
      busy = busy_over(x_req, x_reset_cycle - 1);
      if (busy == 2) stimulus(c, "a STA_CTRL write cut by a core reset while STA_BUSY may change");
      if (busy != 0) return;
      if (data[1]) begin
        int issued = 0;
        if (x_reset_cycle - x_req >= HISTORY - 16) stimulus(c, "a register transfer too long to follow");
        for (int t = x_req; t < x_reset_cycle; t++) if (idle_slot_at(t)) issued++;
        cut_fill(c, 0, (issued < FILL_STEPS) ? issued : FILL_STEPS, row);
      end else if (data[0]) begin
        int memory = pixel_memory(sta_pixel[9:0]);
        int address = pixel_address(sta_pixel[9:0], sta_pixel[19:16]);
        row_either(c, memory, address, mem[memory][address], row);
      end
    endfunction

    // Fill cut by a core reset: the addresses below done are loaded, those
    // from issued up keep their rows, and each one in between holds either.
    function void cut_fill(int c, int done, int issued, row_t row);
      if (issued == 0) return;
      foreach (mem[i, j]) begin
        if (j < done) begin
          mem[i][j] = row;
          has_alt[i][j] = 0;
          version[i][j]++;
        end else if (j < issued) begin
          row_either(c, i, j, mem[i][j], row);
        end
        cut_version[i][j] = version[i][j];
      end
      if (done >= FILL_STEPS) begin
        rows_defined = 1;
        return;
      end
      cut_active = 1;
      cut_row = row;
      cut_lo = done;
      cut_hi = issued;
    endfunction

    // The last steps of a fill that had landed, within the reset window
    function void cut_tail(int c, int steps);
      int first = MEMORY_ROWS - steps;
      if (steps <= 0) return;
      foreach (mem[i, j]) begin
        cut_version[i][j] = version[i][j];
        if (j < first) continue;
        if (version[i][j] != tail_version[i][j - (MEMORY_ROWS - RESET_WINDOW)]) begin
          stimulus(c, "a filled row changed within the reset window");
          return;
        end
        row_either(c, i, j, tail_old[i][j - (MEMORY_ROWS - RESET_WINDOW)], mem[i][j]);
        cut_version[i][j] = version[i][j];
      end
      cut_active = 1;
      cut_row = fill_row;
      cut_lo = first;
      cut_hi = MEMORY_ROWS;
    endfunction

    // A row of a cut fill read as one of its two values. Every address below
    // one that holds the fill's row holds it too, and every address above one
    // that kept its row kept it too.
    function void cut_decided(int c, int memory, int address, row_t chosen);
      bit loaded;
      if (!cut_active || version[memory][address] != cut_version[memory][address]) return;
      loaded = chosen == cut_row;
      if ((address < cut_lo && !loaded) || (address >= cut_hi && loaded)) begin
        mismatch(c, $sformatf("memory %0d row %0d %s, but a fill cut by the core reset loads a run of rows from 0 (%0d to %0d open)",
                              memory, address, loaded ? "holds the fill's row" : "kept its row", cut_lo, cut_hi - 1));
        return;
      end
      if (loaded) begin
        for (int j = cut_lo; j <= address; j++) begin
          for (int i = 0; i < MEMORIES; i++) begin
            if (!has_alt[i][j] || version[i][j] != cut_version[i][j]) continue;
            if (alt[i][j] == cut_row) mem[i][j] = cut_row;
            has_alt[i][j] = 0;
          end
        end
        if (address + 1 > cut_lo) cut_lo = address + 1;
      end else begin
        for (int j = address; j < cut_hi; j++) begin
          for (int i = 0; i < MEMORIES; i++) begin
            if (!has_alt[i][j] || version[i][j] != cut_version[i][j]) continue;
            if (mem[i][j] == cut_row) mem[i][j] = alt[i][j];
            has_alt[i][j] = 0;
          end
        end
        if (address < cut_hi) cut_hi = address;
      end
    endfunction

    function void perform_write(int c, bit [15:0] addr, bit [31:0] data, int p_lo, int p_hi);
      case (addr)
        ADDR_K2: begin
          k2 = data[7:0];
          push_history(H_K2, p_lo, p_hi, 32'(data[7:0]));
        end
        ADDR_SHIFT: begin
          shift = data[11:0];
          push_history(H_SHIFT, p_lo, p_hi, 32'(data[11:0]));
        end
        ADDR_STATUS: status_clear(data[3:0], p_lo, p_hi);
        ADDR_REJECT0, ADDR_REJECT1, ADDR_REJECT2: begin
          push_reject_clear(addr - ADDR_REJECT0, p_lo, p_hi);
        end
        ADDR_STA_PIXEL, ADDR_STA_CTRL, ADDR_STA_WDATA0, ADDR_STA_WDATA0 + 1, ADDR_STA_WDATA0 + 2,
        ADDR_STA_WDATA0 + 3: begin
          int busy = busy_over(p_lo, p_hi);
          if (busy == 2) begin
            stimulus(c, $sformatf("write to 0x%04h while STA_BUSY may change", addr));
          end else if (busy == 1) begin
            status_set(STA_OVERRUN, p_lo, p_hi);
          end else if (addr == ADDR_STA_PIXEL) begin
            sta_pixel = data & PIXEL_MASK;
            pixel_known = 1;
            push_history(H_PIXEL, p_lo, p_hi, sta_pixel);
          end else if (addr == ADDR_STA_CTRL) begin
            sta_ctrl = data[1:0];
            push_history(H_CTRL, p_lo, p_hi, 32'(data[1:0]));
            engine_start(c, p_lo, p_hi);
          end else begin
            sta_wdata[addr - ADDR_STA_WDATA0] = data;
            wdata_known[addr - ADDR_STA_WDATA0] = 1;
            push_history(H_WDATA + addr - ADDR_STA_WDATA0, p_lo, p_hi, data);
          end
        end
        default: ;
      endcase
    endfunction

    function void check_read(int c, bit [15:0] addr, int r0, int r1, bit [31:0] value);
      bit ok;
      bit [31:0] expected;
      longint low, high;
      string detail = "";
      if (!checking) return;
      case (addr)
        ADDR_ID: begin
          expected = ID_VALUE;
          ok = value == expected;
        end
        ADDR_K2: begin
          expected = history_now(H_K2);
          ok = history_allows(H_K2, r0, r1, value);
        end
        ADDR_SHIFT: begin
          expected = history_now(H_SHIFT);
          ok = history_allows(H_SHIFT, r0, r1, value);
        end
        ADDR_STATUS: begin
          expected = status_now(r1);
          ok = status_read_allows(r0, r1, value);
          if (ok) learn_busy(r0, r1, value[STA_BUSY]);
        end
        ADDR_REJECT0, ADDR_REJECT1, ADDR_REJECT2: begin
          ok = reject_allows(addr - ADDR_REJECT0, r0, r1, value, low, high);
          expected = 32'(high);
          detail = $sformatf(" (allowed %0d to %0d)", low, high);
        end
        ADDR_STA_PIXEL: begin
          expected = history_now(H_PIXEL);
          ok = history_allows(H_PIXEL, r0, r1, value);
        end
        ADDR_STA_CTRL: begin
          expected = history_now(H_CTRL);
          ok = history_allows(H_CTRL, r0, r1, value);
        end
        ADDR_STA_WDATA0, ADDR_STA_WDATA0 + 1, ADDR_STA_WDATA0 + 2, ADDR_STA_WDATA0 + 3: begin
          expected = history_now(H_WDATA + addr - ADDR_STA_WDATA0);
          ok = history_allows(H_WDATA + addr - ADDR_STA_WDATA0, r0, r1, value);
        end
        ADDR_STA_RDATA0, ADDR_STA_RDATA0 + 1, ADDR_STA_RDATA0 + 2, ADDR_STA_RDATA0 + 3: begin
          ok = read_data_allows(addr - ADDR_STA_RDATA0, r0, r1, value, expected);
        end
        default: begin
          expected = 0;
          ok = value == 0;
        end
      endcase
      if (!ok)
        mismatch(c, $sformatf("register 0x%04h read 0x%08h, expected 0x%08h%s (transfer from cycle %0d)", addr, value,
                              expected, detail, r0));
    endfunction

    // A read of STATUS narrows when the last engine access ended
    function void learn_busy(int r0, int r1, bit busy);
      int last = history_last(H_BUSY);
      if (last < 0 || history[last].value != 0 || history[last].lo == history[last].hi) return;
      if (!busy) begin
        if (history[last].hi > r1) history[last].hi = r1;
        if (history[last].lo > r1) history[last].lo = r1;
        foreach (read_history[i]) begin
          if (read_history[i].hi > r1 && read_history[i].lo <= r1) read_history[i].hi = r1;
        end
      end else begin
        if (history[last].lo < r0) history[last].lo = r0;
        if (history[last].hi < history[last].lo) history[last].hi = history[last].lo;
      end
    endfunction

    function bit read_data_allows(int word, int r0, int r1, bit [31:0] value, output bit [31:0] expected);
      int n = read_history.size();
      int found = 0;
      int match_index = -1;
      int match_choice = 0;
      expected = read_history[n-1].first[32*word +: 32];
      for (int i = 0; i < n; i++) begin
        int first = (read_history[i].lo > r0) ? read_history[i].lo : r0;
        int last = r1;
        if (i + 1 < n && read_history[i+1].hi - 1 < last) last = read_history[i+1].hi - 1;
        if (first > last) continue;
        if (read_history[i].undefined) return 1;
        if (read_history[i].first[32*word +: 32] == value) begin
          found++;
          match_index = i;
          match_choice = 0;
        end
        if (read_history[i].two && read_history[i].second[32*word +: 32] == value) begin
          found++;
          match_index = i;
          match_choice = 1;
        end
      end
      if (found == 1 && read_history[match_index].two
          && read_history[match_index].first[32*word +: 32] != read_history[match_index].second[32*word +: 32]) begin
        read_history_t entry = read_history[match_index];
        row_t chosen = match_choice ? entry.second : entry.first;
        if (version[entry.memory][entry.address] == entry.version && has_alt[entry.memory][entry.address]) begin
          mem[entry.memory][entry.address] = chosen;
          has_alt[entry.memory][entry.address] = 0;
          cut_decided(r1, entry.memory, entry.address, chosen);
        end
        read_history[match_index].first = chosen;
        read_history[match_index].two = 0;
      end
      return found > 0;
    endfunction

    // Result check, lane by lane, for the output of cycle c
    function void check_output(int c, bit out_valid, bit [OUT_WIDTH-1:0] out_data);
      int e = c - LATENCY;
      int s = slot(e);
      int due = 0;
      if (e_cycle[s] == e && e_read[s] && e_due[s]) due = 1;
      // out_valid falls at the second edge after rst_core_n falls
      if (due == 1 && e < last_reset_fall && c >= last_reset_fall + 2) due = 0;
      if (!checking || c < no_check_until) return;
      if (due == 0) begin
        if (out_valid) mismatch(c, "out_valid is high with no result due");
        return;
      end
      if (!out_valid) begin
        if (due == 1) mismatch(c, $sformatf("out_valid is low, the result of the word of cycle %0d is due", e));
        return;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_t got = out_data[18*lane +: 18];
        bit match0 = got == e_out[s][lane][0].result;
        bit match1 = e_count[s][lane] == 2 && got == e_out[s][lane][1].result;
        if (!match0 && !match1) begin
          if (e_count[s][lane] == 2)
            mismatch(c, $sformatf("lane %0d (word %0d of cell %0d): expected %05h or %05h, got %05h", lane, e_word[s],
                                  e_cell[s], e_out[s][lane][0].result, e_out[s][lane][1].result, got));
          else
            mismatch(c, $sformatf("lane %0d (word %0d of cell %0d): expected %05h, got %05h", lane, e_word[s],
                                  e_cell[s], e_out[s][lane][0].result, got));
        end else if (e_count[s][lane] == 2 && match0 != match1) begin
          resolve(c, s, lane, match1);
        end
      end
    endfunction

    function void resolve(int c, int s, int lane, bit choice);
      int memory = 2 * lane + e_word[s][0];
      int address = {e_cell[s], e_word[s][4:1]};
      if (choice) begin
        e_out[s][lane][0] = e_out[s][lane][1];
        e_old[s][lane][0] = e_old[s][lane][1];
      end
      e_count[s][lane] = 1;
      if (!e_counted[s][lane]) begin
        if (e_out[s][lane][0].reject != 0) reject_pending[slot(c)][e_out[s][lane][0].reject - 1]++;
        e_counted[s][lane] = 1;
      end
      if (version[memory][address] == e_version[s][lane]) begin
        mem[memory][address] = e_old[s][lane][0];
        has_alt[memory][address] = 0;
        cut_decided(c, memory, address, e_old[s][lane][0]);
      end
    endfunction

    // Signature of the whole state, to merge outcomes that have become equal
    function longint signature();
      longint h = 64'h9E3779B97F4A7C15;
      foreach (mem[i, j]) begin
        h = (h ^ longint'(mem[i][j][63:0])) * 64'h100000001B3;
        h = (h ^ longint'(mem[i][j][127:64])) * 64'h100000001B3;
        if (has_alt[i][j]) begin
          h = (h ^ longint'(alt[i][j][63:0]) ^ 64'h5555) * 64'h100000001B3;
          h = (h ^ longint'(alt[i][j][127:64])) * 64'h100000001B3;
        end
      end
      h = (h ^ {k2, shift, sta_ctrl, rows_defined, fill_open, x_open, x_applied, in_reset}) * 64'h100000001B3;
      h = (h ^ longint'(sta_pixel) ^ (longint'(eng_state) << 40)) * 64'h100000001B3;
      h = (h ^ longint'(cut_lo) ^ (longint'(cut_hi) << 16) ^ (longint'(cut_active) << 32)) * 64'h100000001B3;
      for (int lane = 0; lane < LANES; lane++) h = (h ^ longint'(lfsr[lane])) * 64'h100000001B3;
      for (int s = 0; s < RING; s++) begin
        if (!(e_valid[s] || e_read[s])) continue;
        for (int lane = 0; lane < LANES; lane++) begin
          h = (h ^ longint'(e_out[s][lane][0].result) ^ (longint'(e_count[s][lane]) << 20)) * 64'h100000001B3;
          h = (h ^ longint'(e_out[s][lane][0].row[63:0])) * 64'h100000001B3;
        end
      end
      for (int g = 0; g < 3; g++)
        h = (h ^ reject_total(g, last_cycle) ^ (longint'(reject_clears.size()) << 48)) * 64'h100000001B3;
      h = (h ^ longint'(status_sets.size()) ^ (longint'(status_clears.size()) << 16)) * 64'h100000001B3;
      return h;
    endfunction

    // Rows as the model holds them, for the bench's own figures
    function row_t row_of(int pixel, int storage_cell);
      return mem[pixel_memory(pixel)][pixel_address(pixel, storage_cell)];
    endfunction

    // Rows taken over by a restarted model, for a reset that keeps them
    function void adopt_rows(pnt_model other);
      foreach (mem[i, j]) begin
        mem[i][j] = other.mem[i][j];
        alt[i][j] = other.alt[i][j];
        has_alt[i][j] = other.has_alt[i][j];
        version[i][j]++;
      end
      rows_defined = other.rows_defined;
    endfunction

  endclass

endpackage
