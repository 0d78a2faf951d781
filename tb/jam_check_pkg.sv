package jam_check_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import jam_frame_pkg::*;
  import jam_model_pkg::*;

  localparam int      LANES        = 8;
  localparam int      DELAY_LINES  = 96;
  localparam int      BYPASS_LINES = 160;
  localparam int      RING_SLOTS   = 32;
  // Bench bound on the time from a frame's last beat on rx to its admission, and the
  // slack allowed beyond the release time when egress is free. Both are generous
  // limits on the implementation, used only where the specification leaves timing open.
  localparam realtime ADMIT_BOUND  = 300.0;
  localparam realtime RELEASE_SLACK = 1500.0;
  localparam int      MAX_REPORTS  = 40;
  // Beats taken on rx and not yet sent on tx beyond which some must be waiting for
  // egress: more than the ingress FIFO and the pipeline ahead of the bypass ring hold.
  // A bench bound, since the specification gives no depth or latency.
  localparam int      BACKLOG_BEATS = 64;

  // A frame queued for an rx port
  class jam_item;
    jam_frame f;
    int       idle_before;
    int       gap_pct;
    realtime  t_first;
    realtime  t_last;
    bit       tuser_noise;   // tuser toggles on beats before the last
    int       pause_beat;    // this beat waits pause_cycles port cycles
    int       pause_cycles;

    function new(jam_frame frame, int idle = 0, int gaps = 0);
      f = frame;
      idle_before = idle;
      gap_pct = gaps;
      pause_beat = 0;
      pause_cycles = 0;
      t_first = -1.0;
      t_last = -1.0;
      tuser_noise = 1'b0;
    endfunction
  endclass

  // A frame expected on a tx port
  class jam_expect;
    jam_frame f;
    jam_frame source;
    int       index;
    jam_frame alt;
    int       group;
    bit       optional;
    bit       overflow_candidate;
    bit       cut_ok;
    bit       delayed;
    bit       admit_certain;
    realtime  rx_first;
    realtime  rx_last;
    realtime  release_lb;
    realtime  release_ub;
    realtime  tx_first;
    realtime  tx_last;
    int       lines;
    int       delay;
    int       seq;
    string    what;

    function new();
      alt = null;
      group = 0;
      optional = 1'b0;
      overflow_candidate = 1'b0;
      cut_ok = 1'b0;
      delayed = 1'b0;
      admit_certain = 1'b0;
      tx_first = -1.0;
      tx_last = -1.0;
      lines = 0;
      delay = 0;
      seq = 0;
    endfunction
  endclass

  class jam_lane_board;
    jam_expect direct [$];
    jam_expect delayq [$];
    jam_expect flight [$];
    bit        split_seen [int];
    bit        tx_free;
    realtime   last_delay_end;
    int        seq;
    int        matched;
    int        lost;
    realtime   last_rx;
    realtime   last_tx;

    function new();
      tx_free = 1'b1;
      last_delay_end = 0.0;
      seq = 0;
      matched = 0;
      lost = 0;
      last_rx = 0.0;
      last_tx = 0.0;
    endfunction

    function int pending();
      return direct.size() + delayq.size();
    endfunction

    function int pending_required();
      int total = 0;
      foreach (direct[i]) if (!direct[i].optional) total++;
      foreach (delayq[i]) if (!delayq[i].optional) total++;
      return total;
    endfunction
  endclass

  // SHARED STATE
  jam_model      model;
  jam_lane_board board [LANES];
  jam_item       rx_queue [LANES][$];
  real           core_period = 1.0;
  int            errors = 0;
  int            reports = 0;
  bit            started = 1'b0;
  bit            armed = 1'b0;
  bit            rx_busy [LANES];
  bit            cut_required [LANES];
  int            cut_seen [LANES];
  bit            tx_busy [LANES];
  bit            window_on = 1'b0;
  longint        win_beats [LANES];
  longint        win_cycles [LANES];
  longint        rx_beats [LANES];
  longint        rx_stalls [LANES];
  int            stall_run [LANES];        // refused cycles in a row inside a frame
  int            stall_run_max [LANES];
  longint        tx_offers [LANES];        // port cycles with tx_tvalid not low
  int            tx_ready_pct [LANES];
  bit            tx_hold [LANES];
  longint        tx_hold_from [LANES];     // tx_beats at which tx_hold sets itself, -1 for never
  bit            tx_pattern [LANES][$];    // tx_tready for the coming port cycles, ahead of tx_ready_pct
  bit            tx_pattern_repeat [LANES];
  bit            tx_free_before [LANES];
  longint        tx_beats [LANES];         // beats taken on tx outside reset
  int            tx_window_left [LANES];   // steady port cycles still to count once the pattern ends
  longint        tx_window_cycles [LANES];
  longint        tx_window_beats [LANES];
  bit            ready_watch [LANES];
  longint        ready_backlog [LANES];    // tx_tready high with a backlog in the lane
  longint        ready_unused [LANES];     // of those, with no beat taken
  realtime       ready_unused_first [LANES];
  longint        backlog_max [LANES];
  realtime       core_release = -1.0e9;
  int            count_low_slack [LANES][16];
  int            count_high_slack [LANES][16];
  bit [31:0]     prng_state = 32'h1F2E3D4C;
  string         test_name = "";

  function automatic void init(real period);
    crc_init();
    model = new();
    core_period = period;
    for (int n = 0; n < LANES; n++) begin
      board[n] = new();
      win_beats[n] = 0;
      win_cycles[n] = 0;
      rx_beats[n] = 0;
      rx_stalls[n] = 0;
      stall_run[n] = 0;
      stall_run_max[n] = 0;
      tx_offers[n] = 0;
      tx_ready_pct[n] = 100;
      tx_hold[n] = 1'b0;
      tx_hold_from[n] = -1;
      tx_pattern[n].delete();
      tx_pattern_repeat[n] = 1'b0;
      tx_free_before[n] = 1'b1;
      tx_beats[n] = 0;
      tx_window_left[n] = 0;
      tx_window_cycles[n] = 0;
      tx_window_beats[n] = 0;
      ready_watch[n] = 1'b0;
      ready_backlog[n] = 0;
      ready_unused[n] = 0;
      ready_unused_first[n] = -1.0;
      backlog_max[n] = 0;
      rx_busy[n] = 1'b0;
      cut_required[n] = 1'b0;
      cut_seen[n] = 0;
      tx_busy[n] = 1'b0;
      for (int c = 0; c < 16; c++) begin
        count_low_slack[n][c] = 0;
        count_high_slack[n][c] = 0;
      end
    end
    errors = 0;
    started = 1'b1;
  endfunction

  function automatic int unsigned random32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // TX_TREADY SHAPES
  // A shape is a string of 1 and 0, one per port cycle, started at character
  // phase. With no cycle count it repeats until tx_steady; otherwise it is
  // queued behind the shapes before it for that many cycles.
  function automatic void tx_shape(int n, string shape, int phase, int cycles = 0);
    int at = phase % shape.len();
    if (tx_pattern[n].size() == 0) tx_free_before[n] = board[n].tx_free;
    tx_pattern_repeat[n] = (cycles == 0);
    if (cycles == 0) tx_pattern[n].delete();
    for (int i = 0; i < ((cycles == 0) ? shape.len() : cycles); i++) begin
      tx_pattern[n].push_back(shape[at] == "1");
      at = (at + 1) % shape.len();
    end
    board[n].tx_free = 1'b0;
  endfunction

  function automatic void tx_toggle(int n);
    tx_shape(n, "10", n);
  endfunction

  function automatic void tx_steady(int n);
    if (tx_pattern[n].size() > 0) board[n].tx_free = tx_free_before[n];
    tx_pattern[n].delete();
    tx_pattern_repeat[n] = 1'b0;
  endfunction

  function automatic longint core_cycle();
    return longint'($realtime / core_period);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("ERROR %0.3f ns (core cycle %0d) %s: %s", $realtime, core_cycle(), test_name, message);
    end else if (reports == MAX_REPORTS) begin
      $display("ERROR further reports suppressed");
    end
    reports++;
  endfunction

  function automatic void finish_run();
    int checked = 0;
    int lost = 0;
    for (int n = 0; n < LANES; n++) begin
      checked += board[n].matched;
      lost += board[n].lost;
    end
    $display("NOTE  %0d frames compared, %0d allowed losses", checked, lost);
    $display("FIGURE cycles %0d", core_cycle());
    $display("NOTE  %0d checks failed", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns %s", $realtime, message);
  endfunction

  // COMPARISON
  function automatic bit same(jam_frame a, jam_frame b);
    if (a.size() != b.size() || a.tuser != b.tuser) return 1'b0;
    foreach (a.b[i]) if (a.b[i] != b.b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // A port reset ends a frame after some whole beats with one byte of 0 and tuser set
  function automatic bit is_cut_of(jam_frame whole, jam_frame got);
    int kept = got.size() - 1;
    if (!got.tuser || kept < 16 || kept % 16 != 0 || kept >= whole.size()) return 1'b0;
    if (got.b[kept] != 8'h00) return 1'b0;
    for (int i = 0; i < kept; i++) if (got.b[i] != whole.b[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int first_difference(jam_frame a, jam_frame b);
    int limit = (a.size() < b.size()) ? a.size() : b.size();
    for (int i = 0; i < limit; i++) if (a.b[i] != b.b[i]) return i;
    return limit;
  endfunction

  function automatic string describe(jam_frame expected, jam_frame got);
    int at = first_difference(expected, got);
    int from = (at >= 16) ? ((at - 16) & ~15) : 0;
    return $sformatf("size %0d/%0d tuser %0d/%0d first difference at byte %0d\n      expected [%0d..] %s\n      observed [%0d..] %s",
                     expected.size(), got.size(), expected.tuser, got.tuser, at,
                     from, expected.hex(from, 48), from, got.hex(from, 48));
  endfunction

  function automatic int match_mode(int n, jam_expect x, jam_frame got);
    if (x.group != 0 && board[n].split_seen.exists(x.group)) begin
      return same(x.alt, got) ? 2 : 0;
    end
    if (same(x.f, got)) return 1;
    if (x.alt != null && same(x.alt, got)) return 2;
    if (x.cut_ok && is_cut_of(x.f, got)) return 3;
    return 0;
  endfunction

  function automatic void lose(int n, jam_expect x);
    if (!x.optional) fail($sformatf("lane %0d: %s lost", n, x.what));
    board[n].lost++;
    if (x.overflow_candidate) model.count_event(n, C_OVERFLOW_DROP);
    x.tx_last = 0.0;
  endfunction

  // EXPECTATIONS
  function automatic jam_expect expect_frame(int n, jam_outcome r, jam_item item);
    jam_lane_board b = board[n];
    jam_expect x = new();
    x.f = r.out;
    x.source = item.f;
    x.index = (r.h.roce && r.h.cls != CLASS_OTHER) ? (r.h.qp & 8'hFF) : -1;
    x.rx_first = item.t_first;
    x.rx_last = item.t_last;
    x.lines = (r.out.size() + 31) / 32;
    x.seq = b.seq++;
    x.what = $sformatf("frame %0d (%s, id %0d, %0d bytes, %s)", x.seq, item.f.what, item.f.id,
                       item.f.size(), r.note);
    return x;
  endfunction

  function automatic void admit_delayed(int n, jam_expect x, jam_outcome r);
    jam_lane_board b = board[n];
    int slots_high = 0;
    int lines_high = 0;
    int slots_low = 0;
    int lines_low = 0;
    int bypass_high = 0;
    int need = r.lines;
    jam_expect keep [$];

    foreach (b.flight[i]) begin
      jam_expect g = b.flight[i];
      bit gone = (g.tx_last >= 0.0) && (g.tx_last < x.rx_first);
      if (!gone) keep.push_back(g);
      if (gone) continue;
      if (g.delayed) begin
        slots_high++;
        lines_high += g.lines;
        if (g.admit_certain && g.release_lb > x.rx_last + ADMIT_BOUND) begin
          slots_low++;
          lines_low += g.lines;
        end
      end else begin
        bypass_high += g.lines;
      end
    end
    b.flight = keep;
    if (bypass_high > BYPASS_LINES) bypass_high = BYPASS_LINES;

    x.delayed = 1'b1;
    x.delay = r.delay;
    x.release_lb = x.rx_first + 4.0 * r.delay * core_period;
    x.release_ub = x.rx_last + ADMIT_BOUND + 4.0 * r.delay * core_period;
    if (need > DELAY_LINES || slots_low + 1 > RING_SLOTS || lines_low + need > DELAY_LINES) begin
      model.count_event(n, C_OVERFLOW_DROP);
      return;
    end
    if (slots_high + 1 <= RING_SLOTS && lines_high + need <= DELAY_LINES &&
        BYPASS_LINES - bypass_high >= lines_high + need) begin
      x.admit_certain = 1'b1;
      model.count_event(n, C_DELAYED);
      // Longer than its IP length: it is cut where the ring fills
      if (lines_high + x.lines > DELAY_LINES) begin
        if (lines_high != lines_low) begin
          fail($sformatf("lane %0d: %s: the bench cannot tell where the ring fills", n, x.what));
        end
        x.f = r.out.copy();
        while (x.f.size() > 32 * (DELAY_LINES - lines_high)) void'(x.f.b.pop_back());
        x.f.tuser = 1'b1;
        x.lines = DELAY_LINES - lines_high;
        x.what = {x.what, ", cut where the ring fills"};
        model.count_event(n, C_OVERFLOW_DROP);
      end
    end else begin
      x.optional = 1'b1;
      x.overflow_candidate = 1'b1;
      x.what = {x.what, ", admission open"};
    end
    b.delayq.push_back(x);
    b.flight.push_back(x);
  endfunction

  // One entry whose states are kept, so that a read under traffic can be placed
  int            track_lane = -1;
  int            track_index = -1;
  entry_t        track_history [$];

  // A register write that may land anywhere among the frames of one window
  int            split_lane = -1;
  int            split_index = -1;
  int            split_group = 0;
  jam_model      split_model = null;   // predicts the other side of the split; none means the entry was disabled

  function automatic void split_begin(int n, int index, int group, realtime since);
    split_lane = n;
    split_index = index;
    split_group = group;
    foreach (board[n].direct[i]) begin
      jam_expect x = board[n].direct[i];
      if (x.index == index && x.rx_last >= since) begin
        x.alt = x.source.copy();
        x.group = group;
      end
    end
  endfunction

  function automatic void split_end(entry_t written);
    if (split_lane >= 0) model.lane[split_lane].bank[split_index] = written;
    split_lane = -1;
    split_index = -1;
  endfunction

  // A frame has been accepted on rx to its last beat
  function automatic jam_outcome frame_arrived(int n, jam_item item);
    jam_outcome r;
    jam_expect x;
    board[n].last_rx = item.t_last;
    r = model.predict(n, item.f);
    if (r.updated && n == track_lane && (r.h.qp & 8'hFF) == track_index) track_history.push_back(r.entry_out);
    x = expect_frame(n, r, item);
    if (n == split_lane && x.index == split_index) begin
      if (split_model != null) x.alt = split_model.predict(n, item.f).out;
      else x.alt = item.f.copy();
      x.group = split_group;
    end
    case (r.fate)
      FATE_FORWARD: begin
        board[n].direct.push_back(x);
        board[n].flight.push_back(x);
      end
      FATE_DELAY: admit_delayed(n, x, r);
      default: ;
    endcase
    return r;
  endfunction

  // The frame open on rx when a port reset came: its header had passed, so its update stands
  function automatic void frame_cut(int n, jam_item item, int beats_sent);
    jam_outcome r;
    jam_expect x;
    jam_frame marked = item.f.copy();
    marked.tuser = 1'b1;
    r = model.predict(n, marked);
    x = expect_frame(n, r, item);
    x.what = {x.what, ", cut"};
    x.cut_ok = 1'b1;
    x.optional = !cut_required[n];
    if (r.fate == FATE_FORWARD) begin
      board[n].direct.push_back(x);
      board[n].flight.push_back(x);
    end
    count_low_slack[n][C_RX_FRAMES]++;
    count_low_slack[n][C_RX_BYTES] += item.f.size();
    count_high_slack[n][C_RX_BYTES] += 1;
    model.count_event(n, C_PORT_CUT);
  endfunction

  // Frames inside lane n may be lost or cut by its port reset
  // A delayed frame whose release lies beyond the end of the reset is still in the ring,
  // which the port reset leaves alone, so it must leave whole.
  function automatic void port_reset_hit(int n, realtime reset_end);
    foreach (board[n].direct[i]) begin
      board[n].direct[i].optional = 1'b1;
      board[n].direct[i].cut_ok = 1'b1;
      count_high_slack[n][C_TX_FRAMES]++;
      count_high_slack[n][C_TX_BYTES] += board[n].direct[i].f.size();
    end
    foreach (board[n].delayq[i]) begin
      if (board[n].delayq[i].admit_certain && board[n].delayq[i].release_lb > reset_end) continue;
      board[n].delayq[i].optional = 1'b1;
      board[n].delayq[i].cut_ok = 1'b1;
      count_high_slack[n][C_TX_FRAMES]++;
      count_high_slack[n][C_TX_BYTES] += board[n].delayq[i].f.size();
    end
  endfunction

  // Everything inside every lane is gone after a core reset
  function automatic void core_reset_hit();
    for (int n = 0; n < LANES; n++) begin
      board[n].lost += board[n].pending();
      board[n].direct.delete();
      board[n].delayq.delete();
      board[n].flight.delete();
      board[n].split_seen.delete();
      model.lane[n].clear_bank();
      model.lane[n].clear_counts();
      for (int c = 0; c < 16; c++) begin
        count_low_slack[n][c] = 0;
        count_high_slack[n][c] = 0;
      end
    end
  endfunction

  function automatic int find(int n, bit delayed, jam_frame got, output int mode);
    jam_lane_board b = board[n];
    int size = delayed ? b.delayq.size() : b.direct.size();
    for (int i = 0; i < size; i++) begin
      jam_expect x = delayed ? b.delayq[i] : b.direct[i];
      mode = match_mode(n, x, got);
      if (mode != 0) return i;
      if (!x.optional) break;
    end
    mode = 0;
    return -1;
  endfunction

  // A frame has left on tx
  function automatic void frame_received(int n, jam_frame got, realtime t_first, realtime t_last);
    jam_lane_board b = board[n];
    int mode;
    int at;
    jam_expect x;
    bit from_delay = 1'b0;

    model.count_event(n, C_TX_FRAMES);
    for (int k = 0; k < got.size(); k += 16) model.count_event(n, C_TX_BYTES, (got.size() - k >= 16) ? 16 : got.size() - k);
    b.last_tx = t_last;

    at = find(n, 1'b0, got, mode);
    if (at < 0) begin
      at = find(n, 1'b1, got, mode);
      from_delay = (at >= 0);
    end
    if (at < 0) begin
      header_t h = parse(got, model.udp_port);
      string text = $sformatf("lane %0d: unexpected frame on tx (%0d bytes, tuser %0d%s) first beat at %0.3f ns",
                              n, got.size(), got.tuser,
                              h.roce ? $sformatf(", op %02h qp %06h psn %06h", h.opcode, h.qp, h.psn) : "", t_first);
      if (b.direct.size() > 0) text = {text, $sformatf("\n    direct head %s: %s", b.direct[0].what, describe(b.direct[0].f, got))};
      if (b.delayq.size() > 0) text = {text, $sformatf("\n    delay head %s: %s", b.delayq[0].what, describe(b.delayq[0].f, got))};
      if (b.pending() == 0) text = {text, $sformatf("\n    nothing expected; observed %s", got.hex(0, 64))};
      fail(text);
      return;
    end

    if (from_delay) begin
      for (int i = 0; i < at; i++) lose(n, b.delayq[i]);
      x = b.delayq[at];
      for (int i = 0; i <= at; i++) void'(b.delayq.pop_front());
    end else begin
      for (int i = 0; i < at; i++) lose(n, b.direct[i]);
      x = b.direct[at];
      for (int i = 0; i <= at; i++) void'(b.direct.pop_front());
    end
    x.tx_first = t_first;
    x.tx_last = t_last;
    b.matched++;
    if (mode == 2 && x.group != 0) b.split_seen[x.group] = 1'b1;
    if (mode == 3) cut_seen[n]++;

    if (x.delayed) begin
      if (!x.admit_certain) model.count_event(n, C_DELAYED);
      model.count_event(n, C_DELAY_RELEASED);
      if (t_first < x.release_lb - 0.001) begin
        fail($sformatf("lane %0d: %s left at %0.3f ns, before its release time %0.3f ns (delay %0d x 4 cycles)",
                       n, x.what, t_first, x.release_lb, x.delay));
      end
      if (b.tx_free) begin
        realtime bound = (x.release_ub > b.last_delay_end) ? x.release_ub : b.last_delay_end;
        if (t_first > bound + RELEASE_SLACK) begin
          fail($sformatf("lane %0d: %s left at %0.3f ns, later than %0.3f ns (release %0.3f ns, previous delayed end %0.3f ns)",
                         n, x.what, t_first, bound + RELEASE_SLACK, x.release_ub, b.last_delay_end));
        end
      end
      b.last_delay_end = t_last;
    end
  endfunction

  // Open expectations are resolved: overflow candidates are drops, others must have come
  function automatic void settle(int n);
    jam_lane_board b = board[n];
    foreach (b.delayq[i]) begin
      if (b.delayq[i].optional) lose(n, b.delayq[i]);
      else fail($sformatf("lane %0d: %s never left (delayed)", n, b.delayq[i].what));
    end
    foreach (b.direct[i]) begin
      if (b.direct[i].optional) lose(n, b.direct[i]);
      else fail($sformatf("lane %0d: %s never left (direct)", n, b.direct[i].what));
    end
    b.direct.delete();
    b.delayq.delete();
    b.flight.delete();
  endfunction

endpackage
