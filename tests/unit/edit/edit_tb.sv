// Unit testbench of the lane's edit unit against a byte-level reference.
`timescale 1ps/1ps
module edit_tb;

  typedef logic [7:0] bytes_t[$];

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = !clk;

  // DUT
  logic         fr_valid = 1'b0;
  logic         fr_ready;
  logic [127:0] fr_data = '0;
  logic [15:0]  fr_keep = '0;
  logic         fr_last = 1'b0;
  logic         fr_err = 1'b0;
  logic [1:0]   fr_action = '0;
  logic [15:0]  fr_delay = '0;
  logic [7:0]   fr_lines = '0;
  logic         fr_roce = 1'b0;
  logic         fr_ipv6 = 1'b0;
  logic [4:0]   fr_ip_pos = '0;
  logic [12:0]  fr_ip_end = '0;
  logic         fr_rewrite = 1'b0;
  logic [6:0]   fr_bth_pos = '0;
  logic [23:0]  fr_psn = '0;
  logic         fr_corrupt = 1'b0;
  logic [12:0]  fr_corrupt_pos = '0;
  logic [7:0]   fr_corrupt_mask = '0;
  logic         ed_valid;
  logic         ed_ready = 1'b0;
  logic [127:0] ed_data;
  logic [15:0]  ed_keep;
  logic         ed_last;
  logic         ed_tuser;
  logic [1:0]   ed_action;
  logic [15:0]  ed_delay;
  logic [7:0]   ed_lines;
  logic         ev_crc_error;
  logic         ev_corrupted;
  logic         busy;

  jam_edit dut (.*);

  // REFERENCE CRC
  function automatic logic [31:0] crc32(bytes_t data, int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'd0, data[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] icrc_of(bytes_t frame, bit ipv6, int ip_pos, int bth_pos, int ip_end);
    bytes_t covered;
    for (int i = 0; i < 8; i++) begin
      covered.push_back(8'hFF);
    end
    for (int p = ip_pos; p < ip_end - 4; p++) begin
      int offset;
      logic [7:0] value;
      offset = p - ip_pos;
      value = frame[p];
      if (ipv6) begin
        if (offset == 0) value = value | 8'h0F;
        if ((offset >= 1 && offset <= 3) || offset == 7) value = 8'hFF;
      end else begin
        if (offset == 1 || offset == 8 || offset == 10 || offset == 11) value = 8'hFF;
      end
      if (p == bth_pos - 2 || p == bth_pos - 1 || p == bth_pos + 4) value = 8'hFF;
      covered.push_back(value);
    end
    return crc32(covered, covered.size());
  endfunction

  function automatic logic [31:0] read32(bytes_t frame, int position);
    return {frame[position + 3], frame[position + 2], frame[position + 1], frame[position]};
  endfunction

  function automatic void write32(ref bytes_t frame, input int position, input logic [31:0] value);
    for (int i = 0; i < 4; i++) begin
      frame[position + i] = value[8*i +: 8];
    end
  endfunction

  // FRAMES
  class frame_c;
    bytes_t      data;
    bytes_t      expected;
    bit          roce;
    bit          ipv6;
    int          ip_pos;
    int          ip_end;
    int          bth_pos;
    bit          rewrite;
    logic [23:0] psn;
    bit          corrupt;
    int          corrupt_pos;
    logic [7:0]  corrupt_mask;
    bit          err;
    logic [1:0]  action;
    logic [15:0] delay;
    logic [7:0]  lines;
    bit          crc_error;
    longint      taken_cycle;
  endclass

  frame_c send_queue[$];
  frame_c expect_queue[$];
  int     expected_crc_errors = 0;
  int     expected_corrupted = 0;
  int     overlap_frames = 0;             // edited, with the ICRC reaching into the last 4 bytes
  int     last_lengths[17];
  int     edited_last_lengths[17];
  int     errors = 0;

  // A RoCE frame with a good ICRC and FCS over random header and payload bytes.
  function automatic frame_c roce_frame(bit ipv6, int vlans, int payload, int pad);
    frame_c frame;
    int ip_length;
    int length;
    frame = new();
    frame.roce    = 1'b1;
    frame.ipv6    = ipv6;
    frame.ip_pos  = 14 + 4 * vlans;
    frame.bth_pos = frame.ip_pos + (ipv6 ? 40 : 20) + 8;
    ip_length     = (ipv6 ? 40 : 20) + 8 + 12 + payload + 4;
    frame.ip_end  = frame.ip_pos + ip_length;
    length        = frame.ip_end + pad + 4;
    for (int i = 0; i < length; i++) begin
      frame.data.push_back(8'($urandom));
    end
    write32(frame.data, frame.ip_end - 4,
            icrc_of(frame.data, ipv6, frame.ip_pos, frame.bth_pos, frame.ip_end));
    write32(frame.data, length - 4, crc32(frame.data, length - 4));
    frame.lines = 8'((ip_length + 4 + 31) / 32);
    return frame;
  endfunction

  function automatic frame_c plain_frame(int length, bit good_fcs);
    frame_c frame;
    frame = new();
    for (int i = 0; i < length; i++) begin
      frame.data.push_back(8'($urandom));
    end
    if (good_fcs && length >= 4) begin
      write32(frame.data, length - 4, crc32(frame.data, length - 4));
    end
    frame.lines = 8'd132;
    return frame;
  endfunction

  // The outgoing bytes and events as the specification gives them.
  function automatic void finish(frame_c frame);
    int  length;
    bit  icrc_here;
    bit  changed;
    bit  icrc_bad;
    bit  fcs_bad;
    length = frame.data.size();
    icrc_here = frame.roce && (frame.ip_end <= length);
    icrc_bad = icrc_here && (icrc_of(frame.data, frame.ipv6, frame.ip_pos, frame.bth_pos, frame.ip_end)
                             != read32(frame.data, frame.ip_end - 4));
    fcs_bad = (length < 4) || (crc32(frame.data, length - 4) != read32(frame.data, length - 4));
    frame.crc_error = icrc_bad || fcs_bad || frame.err;
    frame.action = 2'($urandom_range(0, 2));
    frame.delay  = 16'($urandom);
    frame.expected = frame.data;
    // A cut frame may end before its edits, and then its bytes do not change.
    changed = (frame.rewrite && frame.bth_pos + 9 < length) || (frame.corrupt && frame.corrupt_pos < length);
    if (changed) begin
      for (int i = 0; i < 3; i++) begin
        if (frame.rewrite && frame.bth_pos + 9 + i < length) begin
          frame.expected[frame.bth_pos + 9 + i] = frame.psn[23 - 8*i -: 8];
        end
      end
      if (frame.corrupt && frame.corrupt_pos < length) begin
        frame.expected[frame.corrupt_pos] = frame.expected[frame.corrupt_pos] ^ frame.corrupt_mask;
      end
      if (icrc_here) begin
        write32(frame.expected, frame.ip_end - 4,
                icrc_of(frame.expected, frame.ipv6, frame.ip_pos, frame.bth_pos, frame.ip_end)
                ^ {32{icrc_bad}});
      end
      write32(frame.expected, length - 4, crc32(frame.expected, length - 4) ^ {32{fcs_bad || frame.err}});
      overlap_frames += int'(icrc_here && frame.ip_end > length - 4);
      edited_last_lengths[(length - 1) % 16 + 1]++;
    end
    last_lengths[(length - 1) % 16 + 1]++;
    expected_crc_errors += int'(frame.crc_error);
    expected_corrupted  += int'(frame.corrupt && frame.corrupt_pos < length);
    send_queue.push_back(frame);
    expect_queue.push_back(frame);
  endfunction

  // Rewrite, corruption, damage and error mark drawn at random.
  function automatic void roce_case(bit ipv6, int vlans, int payload, int pad, int edit_pct, int damage_pct);
    frame_c frame;
    int     length;
    frame = roce_frame(ipv6, vlans, payload, pad);
    length = frame.data.size();
    frame.rewrite = ($urandom_range(0, 99) < edit_pct);
    frame.psn = 24'($urandom);
    frame.corrupt = ($urandom_range(0, 99) < edit_pct) && (frame.ip_end - 4 > frame.bth_pos + 12);
    frame.corrupt_pos = $urandom_range(frame.bth_pos + 12, frame.ip_end - 5);
    frame.corrupt_mask = 8'($urandom_range(1, 255));
    if ($urandom_range(0, 99) < damage_pct) begin
      int         place;
      logic [7:0] flip;
      flip = 8'd1 << $urandom_range(0, 7);
      case ($urandom_range(0, 3))
        0:       place = $urandom_range(frame.ip_end - 4, frame.ip_end - 1);  // ICRC and FCS bad
        1:       place = $urandom_range(length - 4, length - 1);              // FCS bad
        2:       place = $urandom_range(frame.ip_pos, frame.ip_end - 5);      // ICRC and FCS bad
        default: place = -1;
      endcase
      if (place >= 0) begin
        frame.data[place] = frame.data[place] ^ flip;
      end else begin
        place = $urandom_range(frame.ip_end - 4, frame.ip_end - 1);          // ICRC bad only
        frame.data[place] = frame.data[place] ^ flip;
        write32(frame.data, length - 4, crc32(frame.data, length - 4));
      end
    end
    frame.err = ($urandom_range(0, 99) < damage_pct / 2);
    finish(frame);
  endfunction

  // A RoCE frame cut after some full beats by a port reset: a one-byte beat of
  // value 0 and the error mark end it, and its ICRC may be missing or reach
  // into the last 4 bytes.
  function automatic void roce_cut_case(bit ipv6, int vlans, int payload, bit near_icrc);
    frame_c frame;
    int     beats;
    frame = roce_frame(ipv6, vlans, payload, 0);
    beats = near_icrc ? (frame.ip_end + 2) / 16 : $urandom_range(1, frame.data.size() / 16 - 1);
    if (beats < 1) beats = 1;
    while (frame.data.size() > 16 * beats) begin
      void'(frame.data.pop_back());
    end
    frame.data.push_back(8'd0);
    frame.rewrite = $urandom_range(0, 1);
    frame.psn = 24'($urandom);
    frame.corrupt = $urandom_range(0, 1) && (frame.ip_end - 4 > frame.bth_pos + 12);
    frame.corrupt_pos = $urandom_range(frame.bth_pos + 12, frame.ip_end - 5);
    frame.corrupt_mask = 8'($urandom_range(1, 255));
    frame.err = 1'b1;
    finish(frame);
  endfunction

  // DRIVER
  bit     flush = 1'b0;                     // drop every frame not yet sent or checked
  int     valid_pct = 100;
  int     ready_pct = 100;
  frame_c sending;
  int     send_beat = 0;
  longint taken_beats = 0;
  longint cycle = 0;

  function automatic logic [127:0] beat_data(frame_c frame, int beat);
    logic [127:0] value;
    for (int lane = 0; lane < 16; lane++) begin
      int position;
      position = 16 * beat + lane;
      value[8*lane +: 8] = (position < frame.data.size()) ? frame.data[position] : 8'($urandom);
    end
    return value;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (flush) begin
      send_queue.delete();
      sending = null;
      send_beat = 0;
      fr_valid <= 1'b0;
    end else if (fr_valid && fr_ready) begin
      taken_beats++;
      if (send_beat == 0) begin
        sending.taken_cycle = cycle;
      end
      if (fr_last) begin
        sending = null;
        send_beat = 0;
      end else begin
        send_beat++;
      end
    end
    if (!flush && (!fr_valid || fr_ready)) begin
      if (sending == null && send_queue.size() > 0) begin
        sending = send_queue.pop_front();
      end
      if (sending != null && $urandom_range(0, 99) < valid_pct) begin
        int beats;
        int bytes_left;
        beats = (sending.data.size() + 15) / 16;
        bytes_left = sending.data.size() - 16 * send_beat;
        fr_valid <= 1'b1;
        fr_data  <= beat_data(sending, send_beat);
        fr_last  <= (send_beat == beats - 1);
        fr_keep  <= (bytes_left >= 16) ? 16'hFFFF : 16'((32'd1 << bytes_left) - 1);
        fr_err   <= (send_beat == beats - 1) ? sending.err : 1'($urandom);
        if (send_beat == 0) begin
          fr_action       <= sending.action;
          fr_delay        <= sending.delay;
          fr_lines        <= sending.lines;
          fr_roce         <= sending.roce;
          fr_ipv6         <= sending.ipv6;
          fr_ip_pos       <= 5'(sending.ip_pos);
          fr_ip_end       <= 13'(sending.ip_end);
          fr_rewrite      <= sending.rewrite;
          fr_bth_pos      <= 7'(sending.bth_pos);
          fr_psn          <= sending.psn;
          fr_corrupt      <= sending.corrupt;
          fr_corrupt_pos  <= 13'(sending.corrupt_pos);
          fr_corrupt_mask <= sending.corrupt_mask;
        end else begin
          // Fields of the later beats are not read.
          fr_action       <= 2'($urandom);
          fr_delay        <= 16'($urandom);
          fr_lines        <= 8'($urandom);
          fr_roce         <= 1'($urandom);
          fr_ipv6         <= 1'($urandom);
          fr_ip_pos       <= 5'($urandom);
          fr_ip_end       <= 13'($urandom);
          fr_rewrite      <= 1'($urandom);
          fr_bth_pos      <= 7'($urandom);
          fr_psn          <= 24'($urandom);
          fr_corrupt      <= 1'($urandom);
          fr_corrupt_pos  <= 13'($urandom);
          fr_corrupt_mask <= 8'($urandom);
        end
      end else begin
        fr_valid <= 1'b0;
        fr_data  <= {4{32'($urandom)}};
      end
    end
  end

  // MONITOR
  frame_c receiving;
  int     receive_beat = 0;
  longint sent_beats = 0;
  int     crc_errors = 0;
  int     corrupted = 0;
  int     frames_done = 0;
  longint latency_min = 1000;
  longint latency_max = 0;

  always @(posedge clk) begin
    ed_ready <= ($urandom_range(0, 99) < ready_pct);
    if (rst_n) begin
      crc_errors += int'(ev_crc_error);
      corrupted  += int'(ev_corrupted);
    end
    if (flush) begin
      expect_queue.delete();
      receiving = null;
      receive_beat = 0;
    end else if (ed_valid && ed_ready) begin
      int beats;
      int bytes_left;
      logic [15:0] keep;
      sent_beats++;
      if (receiving == null) begin
        if (expect_queue.size() == 0) begin
          $error("beat with no frame expected");
          errors++;
        end else begin
          receiving = expect_queue.pop_front();
        end
      end
      if (receiving != null) begin
        beats = (receiving.expected.size() + 15) / 16;
        bytes_left = receiving.expected.size() - 16 * receive_beat;
        keep = (bytes_left >= 16) ? 16'hFFFF : 16'((32'd1 << bytes_left) - 1);
        if (ed_keep !== keep || ed_last !== (receive_beat == beats - 1)) begin
          $error("frame %0d beat %0d: keep %h last %b", frames_done, receive_beat, ed_keep, ed_last);
          errors++;
        end
        for (int lane = 0; lane < 16 && lane < bytes_left; lane++) begin
          if (ed_data[8*lane +: 8] !== receiving.expected[16 * receive_beat + lane]) begin
            $error("frame %0d byte %0d: %h, expected %h (received %h, length %0d, roce %0d, edited %0d, ip_end %0d, rewrite %0d, corrupt %0d at %0d)",
                   frames_done, 16 * receive_beat + lane, ed_data[8*lane +: 8],
                   receiving.expected[16 * receive_beat + lane], receiving.data[16 * receive_beat + lane],
                   receiving.data.size(), receiving.roce, receiving.rewrite || receiving.corrupt, receiving.ip_end, receiving.rewrite, receiving.corrupt, receiving.corrupt_pos);
            errors++;
          end
        end
        if (receive_beat == 0) begin
          if (cycle - receiving.taken_cycle < latency_min) latency_min = cycle - receiving.taken_cycle;
          if (cycle - receiving.taken_cycle > latency_max) latency_max = cycle - receiving.taken_cycle;
        end
        if (receive_beat == 0 && (ed_action !== receiving.action || ed_delay !== receiving.delay
                                  || ed_lines !== receiving.lines)) begin
          $error("frame %0d: first-beat fields %0d %0d %0d", frames_done, ed_action, ed_delay, ed_lines);
          errors++;
        end
        if (ed_tuser !== (ed_last && receiving.err)) begin
          $error("frame %0d beat %0d: tuser %b", frames_done, receive_beat, ed_tuser);
          errors++;
        end
        if (ed_last) begin
          receiving = null;
          receive_beat = 0;
          frames_done++;
        end else begin
          receive_beat++;
        end
      end
    end
  end

  // PHASES
  function automatic void check_events(string phase);
    if (crc_errors != expected_crc_errors || corrupted != expected_corrupted) begin
      $error("%s: crc_error %0d, expected %0d; corrupted %0d, expected %0d",
             phase, crc_errors, expected_crc_errors, corrupted, expected_corrupted);
      errors++;
    end
  endfunction

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 50) begin
      @(posedge clk);
      idle = (send_queue.size() == 0 && sending == null && expect_queue.size() == 0
              && receiving == null && !busy) ? idle + 1 : 0;
    end
  endtask

  // Payload that gives a RoCE frame of about base bytes whose last beat holds last_bytes.
  function automatic int payload_for(bit ipv6, int vlans, int pad, int base, int last_bytes);
    int fixed;
    int payload;
    fixed = 14 + 4 * vlans + (ipv6 ? 40 : 20) + 8 + 12 + 4 + pad + 4;
    payload = base - fixed;
    if (payload < 0) payload = 0;
    while ((fixed + payload) % 16 != last_bytes % 16 || fixed + payload < 64) begin
      payload++;
    end
    return payload;
  endfunction

  initial begin
    int seed;
    longint start_taken;
    longint start_sent;
    int window;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Known-good frames without edits pass bit-exact.
    for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
      for (int vlans = 0; vlans < 3; vlans++) begin
        for (int last_bytes = 1; last_bytes <= 16; last_bytes++) begin
          roce_case(ipv6[0], vlans, payload_for(ipv6[0], vlans, 0, 64, last_bytes), 0, 0, 0);
        end
      end
    end
    drain();
    $display("known-good frames: %0d, errors %0d", frames_done, errors);

    // Every last-beat length, both IP versions, 0 to 2 tags, padding, edits and damage,
    // under random stalls on both sides.
    valid_pct = 70;
    ready_pct = 60;
    for (int round = 0; round < 6; round++) begin
      for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
        for (int vlans = 0; vlans < 3; vlans++) begin
          for (int last_bytes = 1; last_bytes <= 16; last_bytes++) begin
            int pad;
            pad = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 40) : 0;
            roce_case(ipv6[0], vlans,
                      payload_for(ipv6[0], vlans, pad, $urandom_range(64, 320), last_bytes),
                      pad, 60, 30);
          end
        end
      end
    end
    drain();
    $display("edited frames: %0d, errors %0d", frames_done, errors);

    // Other traffic: good and bad FCS, short and cut frames, the error mark.
    for (int i = 0; i < 200; i++) begin
      frame_c frame;
      int length;
      length = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 63) : $urandom_range(64, 300);
      frame = plain_frame(length, $urandom_range(0, 3) != 0);
      frame.err = ($urandom_range(0, 9) == 0);
      finish(frame);
    end
    drain();
    $display("other frames: %0d, errors %0d", frames_done, errors);

    // Cut RoCE frames, edited or not.
    for (int i = 0; i < 150; i++) begin
      roce_cut_case(1'($urandom), $urandom_range(0, 2), $urandom_range(0, 120), $urandom_range(0, 1));
    end
    drain();
    $display("cut frames: %0d, %0d with the ICRC in the last 4 bytes, errors %0d",
             frames_done, overlap_frames, errors);
    if (overlap_frames == 0) begin
      $error("no edited frame had its ICRC in the last 4 bytes");
      errors++;
    end

    // Minimum frames back to back with no stalls: one beat per cycle in and out.
    valid_pct = 100;
    ready_pct = 100;
    for (int i = 0; i < 200; i++) begin
      roce_case(1'b0, 0, payload_for(1'b0, 0, 2, 64, 16), 2, 50, 10);
    end
    repeat (40) @(posedge clk);
    start_taken = taken_beats;
    start_sent = sent_beats;
    window = 400;
    repeat (window) @(posedge clk);
    $display("FIGURE edit_in_beats_per_cycle %0.3f", real'(taken_beats - start_taken) / window);
    $display("FIGURE edit_out_beats_per_cycle %0.3f", real'(sent_beats - start_sent) / window);
    $display("FIGURE edit_latency_cycles %0d", latency_min);
    if (taken_beats - start_taken != longint'(window) || sent_beats - start_sent != longint'(window)) begin
      $error("rate below one beat per cycle");
      errors++;
    end
    drain();

    // Edited frames again with the port side stalling hard.
    valid_pct = 90;
    ready_pct = 20;
    for (int i = 0; i < 150; i++) begin
      roce_case(1'($urandom), $urandom_range(0, 2),
                payload_for(1'b0, 0, 0, $urandom_range(64, 200), $urandom_range(1, 16)), 0, 80, 30);
    end
    drain();

    check_events("before reset");

    // Core reset in mid-traffic, and a frame offered in the first cycle after it.
    valid_pct = 90;
    ready_pct = 70;
    for (int i = 0; i < 20; i++) begin
      roce_case(1'($urandom), $urandom_range(0, 2), $urandom_range(0, 100), 0, 80, 30);
    end
    repeat (37) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    repeat (4) begin
      @(negedge clk);
      if (fr_ready !== 1'b0 || ed_valid !== 1'b0 || busy !== 1'b0) begin
        $error("in reset: fr_ready %b ed_valid %b busy %b", fr_ready, ed_valid, busy);
        errors++;
      end
    end
    expected_crc_errors = crc_errors;
    expected_corrupted = corrupted;
    valid_pct = 100;
    for (int i = 0; i < 20; i++) begin
      roce_case(1'($urandom), $urandom_range(0, 2), $urandom_range(0, 100), 0, 80, 30);
    end
    repeat (2) @(negedge clk);
    if (fr_valid !== 1'b1) begin
      $error("no beat offered for the first cycle after reset");
      errors++;
    end
    start_taken = taken_beats;
    rst_n = 1'b1;
    @(negedge clk);
    if (taken_beats != start_taken + 1) begin
      $error("beat offered in the first cycle after reset not taken");
      errors++;
    end
    drain();

    for (int k = 1; k <= 16; k++) begin
      if (edited_last_lengths[k] == 0) begin
        $error("no edited frame ended with %0d bytes in its last beat", k);
        errors++;
      end
    end
    check_events("after reset");
    $display("frames %0d, crc_error %0d, corrupted %0d, errors %0d",
             frames_done, crc_errors, corrupted, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Control outputs are never unknown once the reset has acted.
  logic reset_seen = 1'b0;

  always @(negedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    if (reset_seen && $isunknown({fr_ready, ed_valid, busy, ev_crc_error, ev_corrupted})) begin
      $error("unknown control output");
      errors++;
    end
  end

  initial begin
    #400ms;
    $error("watchdog");
    $finish;
  end

endmodule
