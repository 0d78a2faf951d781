module jam_tb_port #(
  parameter int LANE = 0
) (
  input  logic         port_clk,
  input  logic         core_rst_n,     // as driven
  input  logic         port_rst_n,
  output logic [127:0] rx_tdata,
  output logic [15:0]  rx_tkeep,
  output logic         rx_tlast,
  output logic         rx_tuser,
  output logic         rx_tvalid,
  input  logic         rx_tready,
  input  logic [127:0] tx_tdata,
  input  logic [15:0]  tx_tkeep,
  input  logic         tx_tlast,
  input  logic         tx_tuser,
  input  logic         tx_tvalid,
  output logic         tx_tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import jam_frame_pkg::*;
  import jam_model_pkg::*;
  import jam_check_pkg::*;

  // RX STATE
  jam_item     current = null;
  int          beat = 0;
  int          idle = 0;
  logic        ready_seen = 1'b0;
  logic [2:0]  reset_history = 3'b111;
  logic        in_reset = 1'b1;       // core or port reset of this lane
  logic        port_reset = 1'b1;     // this lane's port reset
  logic        port_reset_before = 1'b1;

  // TX STATE
  jam_frame    collecting = null;
  realtime     collect_first = 0.0;
  logic        tx_valid_seen = 1'b0;
  logic [127:0] tx_data_seen = '0;
  logic [15:0] tx_keep_seen = '0;
  logic        tx_last_seen = 1'b0;
  logic        tx_user_seen = 1'b0;
  bit          window_edge = 1'b0;   // the coming edge is one of the steady window's

  initial begin
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
    rx_tuser = 1'b0;
    rx_tvalid = 1'b0;
    tx_tready = 1'b0;
  end

  function automatic void load_beat();
    logic [127:0] data;
    logic [15:0] keep;
    current.f.beat(beat, data, keep);
    // Bytes outside tkeep, and tuser before the last beat, carry noise the lane must ignore
    for (int k = 0; k < 16; k++) if (!keep[k]) data[8*k +: 8] = 8'(random32());
    rx_tdata = data;
    rx_tkeep = keep;
    rx_tlast = (beat == current.f.beats() - 1);
    rx_tuser = rx_tlast ? current.f.tuser : current.tuser_noise && (random32() % 2 == 1);
    rx_tvalid = 1'b1;
  endfunction

  // Transfers are judged at the falling edge from what both sides held at the rising edge before
  function automatic void rx_step();
    bit fired = rx_tvalid && (ready_seen === 1'b1);
    bit hold;

    if (fired && in_reset) begin
      // The beat went into a FIFO that the reset clears
      if (armed && reset_history[1] && reset_history[2]) begin
        fail($sformatf("lane %0d: rx beat accepted while the lane was in reset", LANE));
      end
      if (current != null && beat == 0) current = null;
    end else if (fired) begin
      if (armed && reset_history[1] && reset_history[2]) begin
        fail($sformatf("lane %0d: rx beat accepted while the lane was in reset", LANE));
      end
      if ($realtime - core_release < 256.0 * core_period) begin
        fail($sformatf("lane %0d: rx beat accepted %0.3f ns after the core reset, inside the bank clear",
                       LANE, $realtime - core_release));
      end
      rx_beats[LANE]++;
      stall_run[LANE] = 0;
      if (window_on) win_beats[LANE]++;
      if (beat == 0) current.t_first = $realtime;
      beat++;
      if (beat == current.f.beats()) begin
        current.t_last = $realtime;
        void'(frame_arrived(LANE, current));
        current = null;
        beat = 0;
      end
    end else if (rx_tvalid) begin
      rx_stalls[LANE]++;
      if (beat > 0) begin
        stall_run[LANE]++;
        if (stall_run[LANE] > stall_run_max[LANE]) stall_run_max[LANE] = stall_run[LANE];
      end
    end
    if (window_on) win_cycles[LANE]++;

    // A reset ends the frame on the wire; the MAC starts the next one afresh
    if (in_reset && current != null && beat > 0) begin
      if (port_reset) frame_cut(LANE, current, beat);
      current = null;
      beat = 0;
      rx_tvalid = 1'b0;
      fired = 1'b1;
    end

    hold = rx_tvalid && !fired;
    if (!hold) begin
      if (current == null && rx_queue[LANE].size() > 0) begin
        current = rx_queue[LANE].pop_front();
        idle = current.idle_before;
        beat = 0;
      end
      if (current == null) begin
        rx_tvalid = 1'b0;
      end else if (idle > 0) begin
        idle--;
        rx_tvalid = 1'b0;
      end else if (beat > 0 && beat == current.pause_beat && current.pause_cycles > 0) begin
        current.pause_cycles--;
        rx_tvalid = 1'b0;
      end else if (beat > 0 && current.gap_pct > 0 && random_below(100) < current.gap_pct) begin
        rx_tvalid = 1'b0;
      end else begin
        load_beat();
      end
    end
    rx_busy[LANE] = (current != null) || (rx_queue[LANE].size() > 0);
    ready_seen = rx_tready;
  endfunction

  function automatic void tx_step();
    bit taken = (tx_valid_seen === 1'b1) && tx_tready;
    int bytes;

    if (taken && armed && reset_history[1] && reset_history[2]) begin
      fail($sformatf("lane %0d: tx beat sent while the lane was in reset", LANE));
    end
    // Beat, window and backlog counts
    if (taken && !in_reset) tx_beats[LANE]++;
    if (window_edge) begin
      tx_window_cycles[LANE]++;
      if (taken && !in_reset) tx_window_beats[LANE]++;
    end
    if (ready_watch[LANE] && rx_beats[LANE] - tx_beats[LANE] > backlog_max[LANE]) backlog_max[LANE] = rx_beats[LANE] - tx_beats[LANE];
    if (ready_watch[LANE] && tx_tready && !in_reset && rx_beats[LANE] - tx_beats[LANE] >= BACKLOG_BEATS) begin
      ready_backlog[LANE]++;
      if (!taken) begin
        if (ready_unused[LANE] == 0) ready_unused_first[LANE] = $realtime;
        ready_unused[LANE]++;
      end
    end

    // A frame that ends as a reset hits is lost with the expectations the reset cleared
    if (taken && in_reset) begin
      collecting = null;
    end else if (taken) begin
      if (collecting == null) begin
        collecting = new();
        collect_first = $realtime;
      end
      bytes = 0;
      while (bytes < 16 && tx_keep_seen[bytes]) bytes++;
      if (!tx_last_seen && tx_keep_seen !== 16'hFFFF) begin
        fail($sformatf("lane %0d: tx beat before the last with tkeep %04h", LANE, tx_keep_seen));
      end
      if (tx_last_seen && (bytes == 0 || (tx_keep_seen >> bytes) != 0)) begin
        fail($sformatf("lane %0d: tx last beat with tkeep %04h", LANE, tx_keep_seen));
      end
      for (int k = 0; k < bytes; k++) collecting.b.push_back(tx_data_seen[8*k +: 8]);
      if (tx_last_seen) begin
        collecting.tuser = tx_user_seen;
        frame_received(LANE, collecting, collect_first, $realtime);
        collecting = null;
      end
    end

    // A beat offered and not taken must stay as it was
    if (armed && (tx_valid_seen === 1'b1) && !tx_tready && !in_reset && !reset_history[1]) begin
      if (tx_tvalid !== 1'b1 || tx_tdata !== tx_data_seen || tx_tkeep !== tx_keep_seen ||
          tx_tlast !== tx_last_seen || (tx_tlast && tx_tuser !== tx_user_seen)) begin
        fail($sformatf("lane %0d: tx beat changed or withdrawn before it was taken", LANE));
      end
    end
    if (in_reset) collecting = null;
    tx_busy[LANE] = (collecting != null);

    if (tx_tvalid !== 1'b0) tx_offers[LANE]++;
    tx_valid_seen = tx_tvalid;
    tx_data_seen = tx_tdata;
    tx_keep_seen = tx_tkeep;
    tx_last_seen = tx_tlast;
    tx_user_seen = tx_tuser;
    window_edge = 1'b0;
    if (tx_hold_from[LANE] >= 0 && tx_beats[LANE] >= tx_hold_from[LANE]) begin
      tx_hold[LANE] = 1'b1;
      tx_hold_from[LANE] = -1;
    end
    if (tx_hold[LANE]) begin
      tx_tready = 1'b0;
    end else if (tx_pattern[LANE].size() > 0) begin
      tx_tready = tx_pattern[LANE].pop_front();
      if (tx_pattern_repeat[LANE]) tx_pattern[LANE].push_back(tx_tready);
      else if (tx_pattern[LANE].size() == 0) board[LANE].tx_free = tx_free_before[LANE];
    end else if (tx_window_left[LANE] > 0) begin
      tx_tready = 1'b1;
      window_edge = 1'b1;
      tx_window_left[LANE]--;
    end else if (tx_ready_pct[LANE] >= 100) begin
      tx_tready = 1'b1;
    end else begin
      tx_tready = (random_below(100) < tx_ready_pct[LANE]);
    end
  endfunction

  // Outputs come from registers on the rising edge, so none may move while the clock is low
  always @(tx_tvalid or tx_tdata or tx_tkeep or tx_tlast or tx_tuser) begin
    if (started && armed && port_clk === 1'b0 && core_rst_n && port_rst_n && reset_history == 3'b000) begin
      fail($sformatf("lane %0d: a port output changed while port_clk was low", LANE));
    end
  end

  // rx_tready is watched through resets as well, because a reset asserted in the
  // low phase must still take it low only at the next rising edge
  always @(rx_tready) begin
    if (started && armed && port_clk === 1'b0) begin
      fail($sformatf("lane %0d: rx_tready changed to %b while port_clk was low%s", LANE, rx_tready,
                     (core_rst_n && port_rst_n) ? "" : ", with a reset asserted"));
    end
  end

  always @(negedge port_clk) begin
    in_reset = !core_rst_n || !port_rst_n;
    port_reset = !port_rst_n;
    reset_history = {reset_history[1:0], in_reset};
    // Both outputs are low from the first edge of a port reset until its release
    if (started && armed && port_reset && port_reset_before && (rx_tready !== 1'b0 || tx_tvalid !== 1'b0)) begin
      fail($sformatf("lane %0d: rx_tready %b, tx_tvalid %b in the port reset", LANE, rx_tready, tx_tvalid));
    end
    port_reset_before = port_reset;
    if (started) begin
      if (armed && !in_reset && !reset_history[1] && ($isunknown(rx_tready) || $isunknown(tx_tvalid))) begin
        fail($sformatf("lane %0d: rx_tready or tx_tvalid unknown after reset", LANE));
      end
      rx_step();
      tx_step();
    end
  end

endmodule
