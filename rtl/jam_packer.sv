// Admission of edited frames to the delay rings and packing of their beats into lines.
module jam_packer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ed_valid,
  output logic         ed_ready,
  input  logic [127:0] ed_data,
  input  logic [15:0]  ed_keep,
  input  logic         ed_last,
  input  logic         ed_tuser,
  input  logic [1:0]   ed_action,
  input  logic [15:0]  ed_delay,
  input  logic [7:0]   ed_lines,

  input  logic         write_slot_next,    // the next cycle has dly_phase 0
  input  logic [7:0]   room_delay,         // controller counts, registered in the lane
  input  logic [7:0]   room_bypass,
  input  logic [7:0]   used_delay,
  input  logic         freed_delay,        // a frame's last line came back from the ring
  input  logic         freed_bypass,

  output logic         dly_wr_valid,
  output logic         dly_wr_ring,
  output logic         dly_wr_last,
  output logic [255:0] dly_wr_data,
  output logic [23:0]  dly_wr_desc,

  output logic         ev_rule_drop,
  output logic         ev_overflow_drop,
  output logic         ev_delayed,
  output logic         busy
);

  localparam int         LINES        = 2;       // line buffer entries, a power of two
  localparam int         ENTRY_BITS   = $clog2(LINES);
  localparam logic [7:0] DELAY_LINES  = 8'd96;
  localparam logic [5:0] SLOTS        = 6'd32;
  localparam logic [1:0] ACTION_DROP  = 2'd1;
  localparam logic [1:0] ACTION_DELAY = 2'd2;
  localparam logic       RING_DELAY   = 1'b0;
  localparam logic       RING_BYPASS  = 1'b1;

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   bytes;                   // bytes in the beat minus 1
    logic         last;
    logic         tuser;
    logic [1:0]   action;
    logic [15:0]  delay;
    logic [7:0]   lines;
  } beat_t;

  // tkeep is 2**k - 1, so its highest set bit gives the byte count
  function automatic logic [3:0] keep_bytes(input logic [15:0] keep);
    logic [3:0] result;
    result = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (keep[i]) begin
        result = 4'(i);
      end
    end
    return result;
  endfunction

  // INPUT REGISTER
  beat_t incoming;
  beat_t head;
  beat_t spare;
  logic  head_valid;
  logic  spare_valid;
  logic  take;

  assign incoming = {ed_data, keep_bytes(ed_keep), ed_last, ed_tuser, ed_action, ed_delay, ed_lines};
  assign ed_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!head_valid || take) begin
      head_valid  <= spare_valid || ed_valid;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid || ed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || take) begin
      head <= spare_valid ? spare : incoming;
    end
    if (!spare_valid) begin
      spare <= incoming;
    end
  end

  // FRAME STATE
  logic        in_frame;                   // the head beat is not a first beat
  logic        discarding;                 // the rest of the frame is dropped
  logic        frame_ring;
  logic [15:0] frame_delay;
  logic        upper_half;                 // the next beat completes the entry being filled
  logic [7:0]  reserve_left;               // delay lines held for this frame, not yet filled

  // LINE BUFFER
  logic [127:0]     line_lower [LINES];
  logic [127:0]     line_upper [LINES];
  logic [21:0]      line_desc  [LINES];
  logic [LINES-1:0] line_full;
  logic [LINES-1:0] line_ring;
  logic [LINES-1:0] line_last;
  logic [LINES-1:0] line_first;
  logic [ENTRY_BITS-1:0] fill_ptr;
  logic [ENTRY_BITS-1:0] send_ptr;

  // RING ACCOUNTING
  logic [7:0]        pending;              // delay lines held or buffered, not yet written
  logic [5:0]        frames_delay;         // frame slots in use as the lane counts them
  logic [5:0]        frames_bypass;
  logic              sent_delay;           // internal copies of the line write register
  logic              sent_bypass;
  logic              sent_first_bypass;
  logic [4:0]        recent_delay;         // writes of the five cycles before this one
  logic [4:0]        recent_bypass;
  logic signed [9:0] avail_delay;          // delay room less unreflected and pending lines
  logic signed [9:0] avail_guard;          // bypass room less the delay lines in use
  logic              bypass_room;
  logic              stale;                // pending grew at the last edge

  // BEAT DECISION
  logic       first_beat;
  logic [7:0] lines_needed;
  logic       entry_free;
  logic       admit_ok;
  logic       fill_lower;
  logic       fill_upper;
  logic       line_done;
  logic       admit;
  logic       reject;
  logic       drop_rule;
  logic       extend;
  logic       cut;
  logic       ring_now;
  logic [15:0] delay_now;

  assign first_beat   = !in_frame;
  assign lines_needed = (head.lines == 8'd0) ? 8'd1 : head.lines;
  assign entry_free   = !line_full[fill_ptr];
  assign admit_ok     = (head.lines <= DELAY_LINES)
                        && (signed'({2'b00, lines_needed}) <= avail_delay)
                        && (signed'({2'b00, lines_needed}) <= avail_guard)
                        && (frames_delay < SLOTS);

  always_comb begin
    take       = 1'b0;
    fill_lower = 1'b0;
    fill_upper = 1'b0;
    admit      = 1'b0;
    reject     = 1'b0;
    drop_rule  = 1'b0;
    extend     = 1'b0;
    cut        = 1'b0;
    if (head_valid) begin
      if (first_beat) begin
        if (head.action == ACTION_DROP) begin
          take      = 1'b1;
          drop_rule = 1'b1;
        end else if (head.action == ACTION_DELAY) begin
          // Admission reads avail_delay, which lags pending by one edge
          if (entry_free && !stale) begin
            take       = 1'b1;
            admit      = admit_ok;
            reject     = !admit_ok;
            fill_lower = admit_ok;
          end
        end else if (entry_free) begin
          take       = 1'b1;
          fill_lower = 1'b1;
        end
      end else if (discarding) begin
        take = 1'b1;
      end else if (!upper_half) begin
        take       = entry_free;
        fill_lower = entry_free;
      end else if (frame_ring == RING_DELAY && !head.last && reserve_left == 8'd1) begin
        // A delayed frame longer than its IP length needs one more line before
        // this one may leave without the last mark
        if (!stale) begin
          take       = 1'b1;
          fill_upper = 1'b1;
          extend     = (avail_delay > 10'sd0);
          cut        = !(avail_delay > 10'sd0);
        end
      end else begin
        take       = 1'b1;
        fill_upper = 1'b1;
      end
    end
  end

  assign line_done = fill_upper || (fill_lower && head.last);
  assign ring_now  = first_beat ? (admit ? RING_DELAY : RING_BYPASS) : frame_ring;
  assign delay_now = first_beat ? (admit ? head.delay : 16'd0) : frame_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      discarding   <= 1'b0;
      frame_ring   <= RING_BYPASS;
      frame_delay  <= '0;
      upper_half   <= 1'b0;
      reserve_left <= '0;
    end else if (take) begin
      in_frame <= !head.last;
      if (first_beat) begin
        discarding   <= (drop_rule || reject) && !head.last;
        frame_ring   <= ring_now;
        frame_delay  <= delay_now;
        reserve_left <= lines_needed;
      end else if (cut) begin
        discarding <= 1'b1;
      end else if (fill_upper && !extend) begin
        reserve_left <= reserve_left - 8'd1;
      end
      if (fill_lower) begin
        upper_half <= !head.last;
      end else if (fill_upper) begin
        upper_half <= 1'b0;
      end
    end
  end

  // LINE WRITE
  logic send;
  logic send_bypass_ok;

  assign send_bypass_ok = bypass_room && (!line_first[send_ptr] || frames_bypass < SLOTS);
  assign send = write_slot_next && line_full[send_ptr]
                && (line_ring[send_ptr] == RING_DELAY || send_bypass_ok);

  always_ff @(posedge clk) begin
    if (fill_lower) begin
      line_lower[fill_ptr] <= head.data;
    end
    if (fill_upper) begin
      line_upper[fill_ptr] <= head.data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_full  <= '0;
      line_ring  <= '0;
      line_last  <= '0;
      line_first <= '0;
      for (int i = 0; i < LINES; i++) begin
        line_desc[i] <= '0;
      end
      fill_ptr <= '0;
      send_ptr <= '0;
    end else begin
      if (fill_lower) begin
        line_ring[fill_ptr]  <= ring_now;
        line_first[fill_ptr] <= first_beat;
      end
      if (line_done) begin
        line_full[fill_ptr] <= 1'b1;
        line_last[fill_ptr] <= head.last || cut;
        if (cut) begin
          line_desc[fill_ptr] <= {1'b1, 4'd15, 1'b1, delay_now};
        end else begin
          line_desc[fill_ptr] <= {head.tuser, head.bytes, fill_upper, delay_now};
        end
        fill_ptr <= fill_ptr + 1'b1;
      end
      if (send) begin
        line_full[send_ptr] <= 1'b0;
        send_ptr <= send_ptr + 1'b1;
      end
    end
  end

  // The data, ring, last and descriptor registers follow the buffer head in
  // every cycle, and only dly_wr_valid marks a write. The port registers drive
  // nothing inside, so the accounting keeps copies of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dly_wr_valid      <= 1'b0;
      sent_delay        <= 1'b0;
      sent_bypass       <= 1'b0;
      sent_first_bypass <= 1'b0;
    end else begin
      dly_wr_valid      <= send;
      sent_delay        <= send && line_ring[send_ptr] == RING_DELAY;
      sent_bypass       <= send && line_ring[send_ptr] == RING_BYPASS;
      sent_first_bypass <= send && line_ring[send_ptr] == RING_BYPASS && line_first[send_ptr];
    end
    dly_wr_ring <= line_ring[send_ptr];
    dly_wr_last <= line_last[send_ptr];
    dly_wr_data <= {line_upper[send_ptr], line_lower[send_ptr]};
    dly_wr_desc <= {2'b00, line_desc[send_ptr]};
  end

  // PENDING DELAY LINES
  logic [7:0] pending_add;
  logic [7:0] pending_release;

  always_comb begin
    pending_add = 8'd0;
    if (admit) begin
      pending_add = head.last ? 8'd1 : lines_needed;
    end else if (extend) begin
      pending_add = 8'd1;
    end
  end

  // Lines held for a delayed frame that ended early go back at its last line
  assign pending_release = (!first_beat && frame_ring == RING_DELAY && line_done && head.last)
                           ? reserve_left - 8'd1 : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      stale   <= 1'b0;
    end else begin
      pending <= pending + pending_add - pending_release - 8'(sent_delay);
      stale   <= admit || extend;
    end
  end

  // FRAME SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_delay  <= '0;
      frames_bypass <= '0;
    end else begin
      frames_delay  <= frames_delay + 6'(admit) - 6'(freed_delay);
      frames_bypass <= frames_bypass + 6'(sent_first_bypass) - 6'(freed_bypass);
    end
  end

  // ROOM AFTER OWN WRITES
  // A line written in cycle k is in the controller's count from k+1, in its
  // registered room from k+2 and in the lane's input register from k+3. The lane
  // therefore subtracts exactly its writes of the two cycles before this one
  // (and, for the bypass ring, of this one), so that a frame that fits is never
  // refused. A delay line is pending up to the cycle it is written in; the
  // longer history only keeps the lane busy until its writes are reflected.
  logic [2:0] count_delay;
  logic [2:0] count_bypass;

  function automatic logic [2:0] ones(input logic [5:0] bits);
    logic [2:0] result;
    result = 3'd0;
    for (int i = 0; i < 6; i++) begin
      result = result + 3'(bits[i]);
    end
    return result;
  endfunction

  assign count_delay  = ones({4'd0, recent_delay[1:0]});
  assign count_bypass = ones({3'd0, recent_bypass[1:0], sent_bypass});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_delay  <= '0;
      recent_bypass <= '0;
      avail_delay   <= '0;
      avail_guard   <= '0;
      bypass_room   <= 1'b0;
    end else begin
      recent_delay  <= {recent_delay[3:0], sent_delay};
      recent_bypass <= {recent_bypass[3:0], sent_bypass};
      avail_delay   <= signed'({2'b00, room_delay}) - signed'({7'd0, count_delay})
                       - signed'({2'b00, pending});
      avail_guard   <= signed'({2'b00, room_bypass}) - signed'({7'd0, count_bypass})
                       - signed'({2'b00, used_delay}) - signed'({7'd0, count_delay})
                       - signed'({2'b00, pending});
      bypass_room   <= room_bypass > {5'd0, count_bypass};
    end
  end

  // EVENTS
  assign ev_rule_drop     = take && drop_rule;
  assign ev_overflow_drop = (take && reject) || cut;
  assign ev_delayed       = admit;

  assign busy = head_valid || spare_valid || in_frame || (|line_full) || sent_delay || sent_bypass
                || (|recent_delay) || (|recent_bypass) || (pending != 8'd0);

endmodule
