// Unit testbench of the lane's back unit against a behavioural delay controller.
`timescale 1ps/1ps
module back_tb;

  localparam int MAX_FRAMES = 4096;
  localparam int ACTION_FORWARD = 0;
  localparam int ACTION_DROP    = 1;
  localparam int ACTION_DELAY   = 2;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_port = 1'b0;
  logic core_rst_n = 1'b0;
  logic fifo_core_rst_n = 1'b0;
  logic fifo_port_rst_n = 1'b0;

  always #500 clk_core = !clk_core;
  always #621 clk_port = !clk_port;

  // DUT
  logic         ed_valid = 1'b0;
  logic         ed_ready;
  logic [127:0] ed_data = '0;
  logic [15:0]  ed_keep = '0;
  logic         ed_last = 1'b0;
  logic         ed_tuser = 1'b0;
  logic [1:0]   ed_action = '0;
  logic [15:0]  ed_delay = '0;
  logic [7:0]   ed_lines = '0;
  logic [127:0] tx_tdata;
  logic [15:0]  tx_tkeep;
  logic         tx_tlast;
  logic         tx_tuser;
  logic         tx_tvalid;
  logic         tx_tready = 1'b1;
  logic         dly_wr_valid;
  logic         dly_wr_ring;
  logic         dly_wr_last;
  logic [255:0] dly_wr_data;
  logic [23:0]  dly_wr_desc;
  logic         dly_rd_ready;
  logic         dly_phase;
  logic [255:0] dly_rd_data;
  logic         dly_rd_valid;
  logic         dly_rd_last;
  logic [23:0]  dly_rd_desc;
  logic         dly_rd_ring;
  logic [7:0]   dly_room_delay;
  logic [7:0]   dly_room_bypass;
  logic [7:0]   dly_used_delay;
  logic         dly_empty;
  logic         ev_tx_frame;
  logic [4:0]   ev_tx_bytes;
  logic         ev_rule_drop;
  logic         ev_overflow_drop;
  logic         ev_delayed;
  logic         ev_delay_released;
  logic         busy;

  jam_back dut (.*);

  dly_model #(.LAG(3)) u_model (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .dly_phase       (dly_phase),
    .dly_wr_valid    (dly_wr_valid),
    .dly_wr_ring     (dly_wr_ring),
    .dly_wr_last     (dly_wr_last),
    .dly_wr_data     (dly_wr_data),
    .dly_wr_desc     (dly_wr_desc),
    .dly_rd_ready    (dly_rd_ready),
    .dly_rd_data     (dly_rd_data),
    .dly_rd_valid    (dly_rd_valid),
    .dly_rd_last     (dly_rd_last),
    .dly_rd_desc     (dly_rd_desc),
    .dly_rd_ring     (dly_rd_ring),
    .dly_room_delay  (dly_room_delay),
    .dly_room_bypass (dly_room_bypass),
    .dly_used_delay  (dly_used_delay),
    .dly_empty       (dly_empty)
  );

  // FRAME TABLE
  typedef enum int {WAITING, FORWARDED, ADMITTED, REJECTED, DROPPED} status_t;

  int      frame_beats  [MAX_FRAMES];
  int      frame_bytes  [MAX_FRAMES];     // bytes in the last beat
  int      frame_action [MAX_FRAMES];
  int      frame_delay  [MAX_FRAMES];
  int      frame_lines  [MAX_FRAMES];     // ed_lines
  bit      frame_tuser  [MAX_FRAMES];
  status_t frame_status [MAX_FRAMES];
  bit      frame_cut    [MAX_FRAMES];
  bit      frame_seen   [MAX_FRAMES];
  int      frame_count = 0;

  int send_queue [$];
  int bypass_order [$];
  int delay_order [$];

  function automatic logic [31:0] mix(int id, int beat, int word);
    logic [31:0] value;
    value = 32'(id) * 32'h9E3779B1 ^ 32'(beat) * 32'h85EBCA77 ^ 32'(word) * 32'hC2B2AE3D;
    return value ^ (value >> 15);
  endfunction

  function automatic logic [127:0] beat_data(int id, int beat);
    logic [127:0] data;
    for (int w = 0; w < 4; w++) begin
      data[32*w +: 32] = mix(id, beat, w);
    end
    if (beat == 0) begin
      data[31:0] = 32'(id);
    end
    return data;
  endfunction

  function automatic logic [15:0] keep_of(int bytes);
    return 16'((32'd1 << bytes) - 1);
  endfunction

  function automatic int add_frame(int beats, int bytes, int action, int delay, int lines, bit tuser);
    int id;
    id = frame_count;
    frame_count++;
    if (beats == 1 && bytes < 4) bytes = 4;
    frame_beats[id]  = beats;
    frame_bytes[id]  = bytes;
    frame_action[id] = action;
    frame_delay[id]  = delay;
    frame_lines[id]  = lines;
    frame_tuser[id]  = tuser;
    frame_status[id] = WAITING;
    frame_cut[id]    = 1'b0;
    frame_seen[id]   = 1'b0;
    send_queue.push_back(id);
    return id;
  endfunction

  function automatic int lines_of(int beats);
    return (beats + 1) / 2;
  endfunction

  // SOURCE
  // The source offers a beat in a cycle when its rate accumulator allows,
  // in thousandths of a beat per cycle.
  int  source_rate = 1000;
  int  source_credit = 0;
  int  source_limit = 2000;                // credit kept while the back stalls the source
  int  source_beat = 0;
  int  max_backlog = 0;
  longint accepted_beats = 0;

  always @(posedge clk_core) begin
    if (ed_valid && ed_ready) begin
      accepted_beats++;
    end
    source_credit += source_rate;
    if (source_credit > source_limit) source_credit = source_limit;
    if (source_credit / 1000 > max_backlog) max_backlog = source_credit / 1000;
    if (!ed_valid || ed_ready) begin
      ed_valid <= 1'b0;
      if (core_rst_n && send_queue.size() > 0 && source_credit >= 1000) begin
        int id;
        int beat;
        id = send_queue[0];
        beat = source_beat;
        source_credit -= 1000;
        ed_valid <= 1'b1;
        ed_data  <= beat_data(id, beat);
        ed_last  <= (beat == frame_beats[id] - 1);
        ed_keep  <= (beat == frame_beats[id] - 1) ? keep_of(frame_bytes[id]) : 16'hFFFF;
        ed_tuser <= (beat == frame_beats[id] - 1) ? frame_tuser[id] : 1'b0;
        if (beat == 0) begin
          ed_action <= 2'(frame_action[id]);
          ed_delay  <= 16'(frame_delay[id]);
          ed_lines  <= 8'(frame_lines[id]);
        end else begin
          // first-beat fields are ignored on the other beats
          ed_action <= 2'($urandom_range(0, 3));
          ed_delay  <= 16'($urandom);
          ed_lines  <= 8'($urandom);
        end
        if (beat == frame_beats[id] - 1) begin
          void'(send_queue.pop_front());
          source_beat = 0;
        end else begin
          source_beat = beat + 1;
        end
      end
    end
  end

  // ADMISSION OBSERVED AT THE PACKER
  int current_id = -1;

  always @(posedge clk_core) begin
    if (core_rst_n && dut.u_packer.take) begin
      if (dut.u_packer.first_beat) begin
        int id;
        id = int'(dut.u_packer.head.data[31:0]);
        current_id = id;
        if (frame_status[id] != WAITING) $error("frame %0d admitted twice", id);
        if (dut.u_packer.drop_rule) begin
          frame_status[id] = DROPPED;
          if (frame_action[id] != ACTION_DROP) $error("frame %0d dropped by rule", id);
        end else if (dut.u_packer.reject) begin
          frame_status[id] = REJECTED;
          if (frame_action[id] != ACTION_DELAY) $error("frame %0d rejected", id);
        end else if (dut.u_packer.admit) begin
          frame_status[id] = ADMITTED;
          delay_order.push_back(id);
          if (frame_action[id] != ACTION_DELAY) $error("frame %0d delayed", id);
        end else begin
          frame_status[id] = FORWARDED;
          bypass_order.push_back(id);
          if (frame_action[id] == ACTION_DROP || frame_action[id] == ACTION_DELAY) begin
            $error("frame %0d forwarded", id);
          end
        end
      end
      if (dut.u_packer.cut) begin
        frame_cut[current_id] = 1'b1;
      end
    end
  end

  // LINE WRITES
  int write_id [2] = '{-1, -1};
  int write_line [2];

  always @(posedge clk_core) begin
    if (core_rst_n && dly_wr_valid) begin
      int r;
      int id;
      int k;
      int beats;
      r = dly_wr_ring ? 1 : 0;
      if (write_id[r] < 0) begin
        write_id[r] = int'(dly_wr_data[31:0]);
        write_line[r] = 0;
      end
      id = write_id[r];
      k = write_line[r];
      if (dly_wr_desc[23:22] != 2'b00) $error("descriptor bits 23:22 set");
      if ((r == 0) != (frame_status[id] == ADMITTED)) $error("frame %0d in ring %0d", id, r);
      beats = frame_beats[id];
      if (dly_wr_data[127:0] !== beat_data(id, 2 * k)) begin
        $error("frame %0d line %0d lower half", id, k);
      end
      if (2 * k + 1 < beats && dly_wr_data[255:128] !== beat_data(id, 2 * k + 1)) begin
        $error("frame %0d line %0d upper half", id, k);
      end
      if (dly_wr_last) begin
        logic [21:0] expected;
        if (frame_cut[id]) begin
          expected = {1'b1, 4'd15, 1'b1, 16'(frame_delay[id])};
          if (2 * k + 2 >= beats) $error("frame %0d cut at its end", id);
        end else begin
          expected = {frame_tuser[id], 4'(frame_bytes[id] - 1), beats % 2 == 0, 16'(frame_delay[id])};
          if (k != lines_of(beats) - 1) $error("frame %0d ends at line %0d", id, k);
        end
        if (r == 1) expected[15:0] = 16'd0;
        if (dly_wr_desc[21:0] != expected) begin
          $error("frame %0d descriptor %h, expected %h", id, dly_wr_desc[21:0], expected);
        end
        write_id[r] = -1;
      end else begin
        write_line[r] = k + 1;
        if (k + 1 >= lines_of(beats)) $error("frame %0d line %0d past its end", id, k);
      end
    end
  end

  // EVENTS
  int count_tx_frame = 0;
  longint count_tx_bytes = 0;
  int count_rule_drop = 0;
  int count_overflow = 0;
  int count_delayed = 0;
  int count_released = 0;

  always @(posedge clk_core) begin
    if (core_rst_n) begin
      count_tx_frame  += int'(ev_tx_frame);
      count_tx_bytes  += longint'(ev_tx_bytes);
      count_rule_drop += int'(ev_rule_drop);
      count_overflow  += int'(ev_overflow_drop);
      count_delayed   += int'(ev_delayed);
      count_released  += int'(ev_delay_released);
    end
  end

  // EGRESS MONITOR
  logic [127:0] rx_beats [$];
  logic [15:0]  rx_keeps [$];
  logic         rx_users [$];
  int  received = 0;
  longint received_bytes = 0;
  int  lost = 0;
  bit  resync [2] = '{1'b0, 1'b0};       // frames of a ring may be missing after a port reset
  int  bypass_next = 0;
  int  delay_next = 0;
  longint tx_beats = 0;
  longint port_cycles = 0;
  bit  tready_random = 1'b0;
  int  tready_percent = 100;

  function automatic int bytes_of(logic [15:0] keep);
    int n;
    n = 0;
    for (int i = 0; i < 16; i++) n += int'(keep[i]);
    return n;
  endfunction

  task automatic check_frame();
    int id;
    int n;
    int expected_beats;
    id = int'(rx_beats[0][31:0]);
    n = rx_beats.size();
    if (id < 0 || id >= frame_count) begin
      $error("frame with unknown id %0d", id);
      return;
    end
    if (frame_seen[id]) $error("frame %0d sent twice", id);
    frame_seen[id] = 1'b1;
    received++;
    if (frame_status[id] == FORWARDED) begin
      while (bypass_next < bypass_order.size() && bypass_order[bypass_next] != id && resync[1]) begin
        bypass_next++;
        lost++;
      end
      if (bypass_next >= bypass_order.size() || bypass_order[bypass_next] != id) begin
        $error("bypass frame %0d out of order, expected %0d", id, bypass_order[bypass_next]);
      end
      bypass_next++;
      resync[1] = 1'b0;
    end else if (frame_status[id] == ADMITTED) begin
      while (delay_next < delay_order.size() && delay_order[delay_next] != id && resync[0]) begin
        delay_next++;
        lost++;
      end
      if (delay_next >= delay_order.size() || delay_order[delay_next] != id) begin
        $error("delayed frame %0d out of order", id);
      end
      delay_next++;
      resync[0] = 1'b0;
    end else begin
      $error("frame %0d left with status %s", id, frame_status[id].name());
    end
    expected_beats = frame_cut[id] ? n : frame_beats[id];
    if (frame_cut[id] && (n % 2 != 0 || n >= frame_beats[id])) begin
      $error("cut frame %0d left with %0d beats", id, n);
    end
    if (n != expected_beats) begin
      $error("frame %0d left with %0d beats, expected %0d", id, n, expected_beats);
      return;
    end
    for (int b = 0; b < n; b++) begin
      logic [15:0] keep;
      logic [127:0] mask;
      keep = (b == n - 1 && !frame_cut[id]) ? keep_of(frame_bytes[id]) : 16'hFFFF;
      for (int i = 0; i < 16; i++) mask[8*i +: 8] = {8{keep[i]}};
      if (rx_keeps[b] != keep) $error("frame %0d beat %0d keep %h, expected %h", id, b, rx_keeps[b], keep);
      if (((rx_beats[b] ^ beat_data(id, b)) & mask) != '0) $error("frame %0d beat %0d data", id, b);
      if (b < n - 1 && rx_users[b]) $error("frame %0d tuser before its last beat", id);
      received_bytes += bytes_of(rx_keeps[b]);
    end
    if (rx_users[n-1] != (frame_cut[id] || frame_tuser[id])) $error("frame %0d tuser", id);
  endtask

  logic port_reset_seen = 1'b0;

  always @(posedge clk_port) begin
    port_cycles++;
    port_reset_seen <= !fifo_port_rst_n;
    if (!fifo_port_rst_n) begin
      // The output register clears at the first port edge of the reset
      if (tx_tvalid && port_reset_seen) $error("tx_tvalid during the port reset");
      resync = '{1'b1, 1'b1};
      rx_beats.delete();
      rx_keeps.delete();
      rx_users.delete();
    end else if (tx_tvalid && tx_tready) begin
      tx_beats++;
      rx_beats.push_back(tx_tdata);
      rx_keeps.push_back(tx_tkeep);
      rx_users.push_back(tx_tuser);
      if (tx_tlast) begin
        check_frame();
        rx_beats.delete();
        rx_keeps.delete();
        rx_users.delete();
      end
    end
    if (tready_random) begin
      tx_tready <= ($urandom_range(0, 99) < tready_percent);
    end
  end

  // AXI4-Stream: the beat and valid hold while tready is low
  logic [127:0] held_data;
  logic         held_valid = 1'b0;

  always @(posedge clk_port) begin
    if (fifo_port_rst_n && held_valid && !tx_tvalid) $error("tx_tvalid fell before tready");
    if (fifo_port_rst_n && held_valid && tx_tdata !== held_data) $error("tx_tdata changed before tready");
    held_valid <= fifo_port_rst_n && tx_tvalid && !tx_tready;
    held_data  <= tx_tdata;
  end

  // HELPERS
  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic drain(int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 200; i++) begin
      @(posedge clk_core);
      if (send_queue.size() == 0 && !busy && dly_empty && !tx_tvalid) quiet++;
      else quiet = 0;
    end
    if (quiet < 200) $error("traffic did not drain in %0d cycles", limit);
  endtask

  function automatic int random_bytes();
    return $urandom_range(1, 16);
  endfunction

  function automatic int random_beats();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 10) return $urandom_range(1, 3);
    if (pick < 85) return $urandom_range(4, 12);
    if (pick < 97) return $urandom_range(13, 64);
    return $urandom_range(180, 264);
  endfunction

  // Lines from an IP length: usually exact, sometimes larger or smaller than the frame
  function automatic int random_lines(int beats);
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) return lines_of(beats) + $urandom_range(1, 4);
    if (pick == 1 && beats > 4) return $urandom_range(1, lines_of(beats) - 1);
    return lines_of(beats);
  endfunction

  task automatic mixed_frames(int count, int max_delay);
    for (int i = 0; i < count; i++) begin
      int pick;
      int beats;
      int action;
      pick = $urandom_range(0, 99);
      beats = random_beats();
      action = (pick < 60) ? ACTION_FORWARD : (pick < 85) ? ACTION_DELAY : ACTION_DROP;
      if (action == ACTION_DELAY && beats < 4) beats = 4;
      void'(add_frame(beats, random_bytes(), action, $urandom_range(0, max_delay),
                      random_lines(beats), $urandom_range(0, 9) == 0));
    end
  endtask

  task automatic final_checks(bit exact);
    int expected_rule;
    int expected_admitted;
    int expected_rejected;
    int expected_cut;
    int expected_sent;
    // Frames at the end of a ring's order that a port reset took are lost too
    if (resync[1]) begin
      lost += bypass_order.size() - bypass_next;
      bypass_next = bypass_order.size();
    end
    if (resync[0]) begin
      lost += delay_order.size() - delay_next;
      delay_next = delay_order.size();
    end
    expected_rule = 0;
    expected_admitted = 0;
    expected_rejected = 0;
    expected_cut = 0;
    expected_sent = 0;
    for (int id = 0; id < frame_count; id++) begin
      if (frame_status[id] == WAITING) $error("frame %0d never reached the packer", id);
      if (frame_status[id] == DROPPED) expected_rule++;
      if (frame_status[id] == REJECTED) expected_rejected++;
      if (frame_status[id] == ADMITTED) expected_admitted++;
      if (frame_cut[id]) expected_cut++;
      if (frame_status[id] == FORWARDED || frame_status[id] == ADMITTED) begin
        expected_sent++;
        if (!frame_seen[id] && exact) $error("frame %0d never left", id);
      end
    end
    if (count_rule_drop != expected_rule) $error("rule drops %0d, expected %0d", count_rule_drop, expected_rule);
    if (count_delayed != expected_admitted) $error("delayed %0d, expected %0d", count_delayed, expected_admitted);
    if (count_overflow != expected_rejected + expected_cut) begin
      $error("overflow drops %0d, expected %0d", count_overflow, expected_rejected + expected_cut);
    end
    if (received + lost != expected_sent) $error("received %0d of %0d", received, expected_sent);
    if (exact) begin
      if (count_tx_frame != received) $error("tx frame events %0d, received %0d", count_tx_frame, received);
      if (count_tx_bytes != received_bytes) $error("tx byte events %0d, received %0d", count_tx_bytes, received_bytes);
      if (count_released != expected_admitted) $error("released %0d, admitted %0d", count_released, expected_admitted);
    end
    $display("frames %0d: sent %0d, lost to resets %0d, rule drops %0d, delayed %0d, rejected %0d, cut %0d",
             frame_count, received, lost, expected_rule, expected_admitted, expected_rejected, expected_cut);
    $display("model: delay ring peak %0d lines %0d frames, bypass ring peak %0d lines %0d frames",
             u_model.max_used[0], u_model.max_frames[0], u_model.max_used[1], u_model.max_frames[1]);
  endtask

  // Both sides enter the reset at once, between clock edges, as the reset
  // synchronizers assert it, and leave it on their own clocks.
  task automatic port_reset(int length);
    #137;
    fifo_core_rst_n = 1'b0;
    fifo_port_rst_n = 1'b0;
    cycles(length);
    @(posedge clk_core);
    fifo_core_rst_n <= 1'b1;
    repeat (2) @(posedge clk_port);
    fifo_port_rst_n <= 1'b1;
  endtask

  // TESTS
  string test;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "mixed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (4) @(posedge clk_core);
    core_rst_n <= 1'b1;
    fifo_core_rst_n <= 1'b1;
    @(posedge clk_port);
    fifo_port_rst_n <= 1'b1;
    cycles(10);

    case (test)
      "mixed": begin
        source_rate = 900;
        tready_random = 1'b1;
        tready_percent = 90;
        mixed_frames(800, 60);
        drain(400000);
        final_checks(1'b1);
      end

      "lengths": begin
        for (int beats = 1; beats <= 6; beats++) begin
          for (int bytes = 1; bytes <= 16; bytes++) begin
            void'(add_frame(beats, bytes, ACTION_FORWARD, 0, lines_of(beats), bytes % 3 == 0));
            if (beats >= 2) begin
              void'(add_frame(beats, bytes, ACTION_DELAY, 3, lines_of(beats), bytes % 5 == 0));
            end
          end
        end
        drain(50000);
        final_checks(1'b1);
      end

      "overflow": begin
        // Eight-beat frames held for 8000 cycles fill the 96-line delay ring
        for (int i = 0; i < 30; i++) void'(add_frame(8, 16, ACTION_DELAY, 2000, 4, 1'b0));
        cycles(600);
        if (count_delayed < 22 || count_delayed > 24) $error("%0d of 30 frames admitted", count_delayed);
        $display("admitted %0d of 30 four-line frames", count_delayed);
        // A frame longer than its IP length is cut where the ring fills
        drain_then_fill();
        drain(40000);
        final_checks(1'b1);
      end

      "slots": begin
        // Two-line frames run out of frame slots before lines
        for (int i = 0; i < 40; i++) void'(add_frame(4, 16, ACTION_DELAY, 1000, 2, 1'b0));
        cycles(400);
        if (count_delayed != 32) $error("%0d of 40 two-line frames admitted", count_delayed);
        // Single-beat direct frames with the port stalled fill the bypass slots
        tx_tready <= 1'b0;
        for (int i = 0; i < 60; i++) void'(add_frame(1, 16, ACTION_FORWARD, 0, 1, 1'b0));
        cycles(600);
        if (u_model.max_frames[1] != 32) $error("bypass ring peaked at %0d frames", u_model.max_frames[1]);
        tx_tready <= 1'b1;
        drain(40000);
        final_checks(1'b1);
      end

      "guard": begin
        // Direct frames fill the bypass ring to 100 lines with the port stalled,
        // so delayed frames are admitted only while the delay ring's lines stay
        // within the bypass ring's 60 free lines
        int free_lines;
        tx_tready <= 1'b0;
        for (int i = 0; i < 25; i++) void'(add_frame(8, 16, ACTION_FORWARD, 0, 4, 1'b0));
        cycles(400);
        free_lines = 160 - u_model.lines[1].size();
        for (int i = 0; i < 20; i++) void'(add_frame(8, 16, ACTION_DELAY, 3000, 4, 1'b0));
        cycles(400);
        $display("admitted %0d of 20 four-line frames beside %0d free bypass lines", count_delayed, free_lines);
        if (count_delayed < free_lines / 4 - 1 || count_delayed > free_lines / 4) begin
          $error("%0d delayed frames admitted", count_delayed);
        end
        tx_tready <= 1'b1;
        drain(60000);
        final_checks(1'b1);
      end

      "backpressure": begin
        source_rate = 1000;
        tready_random = 1'b1;
        tready_percent = 35;
        mixed_frames(300, 30);
        cycles(3000);
        tready_random = 1'b0;
        tx_tready <= 1'b0;
        cycles(3000);
        // A direct frame still to come must now be held off, not dropped
        foreach (send_queue[i]) begin
          if (frame_action[send_queue[i]] == ACTION_FORWARD && ed_ready) begin
            $error("ed_ready high with the port stalled and a direct frame waiting");
            break;
          end
        end
        $display("port stalled: bypass ring holds %0d lines", u_model.lines[1].size());
        tready_random = 1'b1;
        drain(400000);
        final_checks(1'b1);
      end

      "portreset": begin
        source_rate = 950;
        tready_random = 1'b1;
        tready_percent = 95;
        mixed_frames(600, 20);
        for (int i = 0; i < 4; i++) begin
          int waited;
          cycles($urandom_range(1500, 3000));
          // wait for a frame in the middle of leaving, while traffic lasts
          waited = 0;
          while (!(tx_tvalid && !tx_tlast && rx_beats.size() > 0) && waited < 20000) begin
            @(posedge clk_port);
            waited++;
          end
          if (waited < 20000) port_reset($urandom_range(10, 60));
        end
        drain(400000);
        final_checks(1'b0);
        if (lost == 0) $error("no frame was cut by the port resets");
      end

      "rate": begin
        real rate;
        longint start_beats;
        longint start_tx;
        longint start_port;
        // Minimum frames at one beat per core cycle
        // (the bypass ring reaches its 32 frame slots after about 600 cycles)
        for (int i = 0; i < 2000; i++) void'(add_frame(4, 16, ACTION_FORWARD, 0, 2, 1'b0));
        cycles(20);
        start_beats = accepted_beats;
        cycles(500);
        rate = real'(accepted_beats - start_beats) / 500.0;
        $display("four-beat frames accepted at %0.3f beats per cycle", rate);
        if (rate < 0.99) $error("packer rate %0.3f", rate);
        // Egress with the bypass ring full
        cycles(1000);
        start_tx = tx_beats;
        start_port = port_cycles;
        cycles(1500);
        rate = real'(tx_beats - start_tx) / real'(port_cycles - start_port);
        $display("egress at %0.3f beats per port cycle", rate);
        if (rate < 0.99) $error("egress rate %0.3f", rate);
        drain(40000);
        // Five-beat frames at the port rate, with the beats the back holds off
        // kept as a backlog, as the ingress FIFO would
        source_rate = 806;
        source_limit = 1000000;
        max_backlog = 0;
        for (int i = 0; i < 1500; i++) void'(add_frame(5, 16, ACTION_FORWARD, 0, 3, 1'b0));
        start_beats = accepted_beats;
        cycles(8000);
        rate = real'(accepted_beats - start_beats) / 8000.0;
        $display("five-beat frames at the port rate: %0.3f beats per cycle, largest backlog %0d beats",
                 rate, max_backlog);
        if (max_backlog > 8) $error("backlog of %0d beats", max_backlog);
        drain(40000);
        final_checks(1'b1);
      end

      default: $error("unknown test %s", test);
    endcase

    cycles(10);
    $display("BACK TEST %s DONE", test);
    $finish;
  end

  task automatic drain_then_fill();
    // Wait until the delay ring has emptied, then nearly fill it again
    while (!dly_empty) @(posedge clk_core);
    cycles(50);
    for (int i = 0; i < 22; i++) void'(add_frame(8, 16, ACTION_DELAY, 2000, 4, 1'b0));
    cycles(400);
    void'(add_frame(40, 16, ACTION_DELAY, 10, 2, 1'b0));
    cycles(400);
  endtask

  initial begin
    #2000000000;
    $error("watchdog");
    $finish;
  end

endmodule
