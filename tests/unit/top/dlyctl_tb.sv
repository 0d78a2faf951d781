// Delay controller and its bank pair against a cycle model, driven by a lane stand-in.
`timescale 1ns/1ps
module dlyctl_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [19:0] now;                           // the controller's own count, kept alongside

  always #0.5 clk = ~clk;

  always_ff @(posedge clk) begin
    now <= rst_n ? now + 1'b1 : 20'h0;
  end

  // DUT
  logic         dly_phase;
  logic         wr_valid;
  logic         wr_ring;
  logic         wr_last;
  logic [255:0] wr_data;
  logic [23:0]  wr_desc;
  logic         rd_ready;
  logic         rd_valid;
  logic         rd_last;
  logic [23:0]  rd_desc;
  logic         rd_ring;
  logic [255:0] rd_data;
  logic [7:0]   room_delay;
  logic [7:0]   room_bypass;
  logic [7:0]   used_delay;
  logic         empty;
  logic         bank_ce;
  logic         bank_we;
  logic [7:0]   bank_addr;

  jam_dlyctl dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
    .dly_phase       (dly_phase),
    .dly_wr_valid    (wr_valid),
    .dly_wr_ring     (wr_ring),
    .dly_wr_last     (wr_last),
    .dly_wr_desc     (wr_desc),
    .dly_rd_ready    (rd_ready),
    .dly_rd_valid    (rd_valid),
    .dly_rd_last     (rd_last),
    .dly_rd_desc     (rd_desc),
    .dly_rd_ring     (rd_ring),
    .dly_room_delay  (room_delay),
    .dly_room_bypass (room_bypass),
    .dly_used_delay  (used_delay),
    .dly_empty       (empty),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr)
  );

  jam_sram u_bank_a (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (wr_data[127:0]),
    .rdata (rd_data[127:0])
  );

  jam_sram u_bank_b (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (wr_data[255:128]),
    .rdata (rd_data[255:128])
  );

  // MODEL
  typedef struct {
    int           frame;
    int           line;
    bit           last;
    logic [255:0] data;
    logic [5:0]   desc;
    int           written;                    // now at the write edge
  } line_t;

  typedef struct {
    int  frame;
    bit  complete;
    int  complete_at;
    int  first_at;
    int  release_at;
    int  lines;
  } frame_t;

  line_t  unread [2][$];
  frame_t frames [2][$];                      // frames with unread lines, oldest first
  bit     open_frame [2];
  int     next_line [2];
  int     frame_count [2];
  bit     in_frame;
  bit     frame_ring;
  bit     read_due;
  bit     read_ring;
  bit     expect_valid;
  line_t  expect_line;
  bit     expect_ring;
  int     model_used [2];
  int     model_slots [2];
  int     delay_push_pending;
  int     room_history [3][2];
  int     used_history [3];
  bit     empty_history [3];
  int     errors;
  int     lines_read;
  int     cut_through;
  int     last_line_written_at [int];
  int     first_read_at [int];
  int     delay_waits;

  function automatic bit due(int at, int release_at);
    logic [19:0] wait_time;
    wait_time = 20'(at - release_at);
    return !wait_time[19];
  endfunction

  function automatic int room_of(int ring);
    int size;
    size = ring ? 160 : 96;
    return (model_slots[ring] == 32) ? 0 : size - model_used[ring];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        unread[r].delete();
        frames[r].delete();
        open_frame[r] = 1'b0;
        next_line[r] = 0;
        model_used[r] = 0;
        model_slots[r] = 0;
      end
      in_frame = 1'b0;
      read_due = 1'b0;
      expect_valid = 1'b0;
      delay_push_pending = 0;
      // The registered counts read zero room in reset.
      for (int h = 0; h < 3; h++) begin
        room_history[h][0] = (h == 0) ? 96 : 0;
        room_history[h][1] = (h == 0) ? 160 : 0;
        used_history[h] = 0;
        empty_history[h] = 1'b1;
      end
    end else begin

      if (dut.now !== now) begin
        $error("time base %0d, expected %0d", dut.now, now);
        errors++;
      end

      // RETURNED LINE
      if (rd_valid !== expect_valid) begin
        $error("cycle %0d: rd_valid %b, expected %b", now, rd_valid, expect_valid);
        errors++;
      end else if (expect_valid) begin
        if (rd_data !== expect_line.data || rd_last !== expect_line.last || rd_ring !== expect_ring) begin
          $error("cycle %0d: frame %0d line %0d came back wrong (last %b ring %b)",
                 now, expect_line.frame, expect_line.line, rd_last, rd_ring);
          errors++;
        end
        if (expect_line.last && rd_desc !== {2'b00, expect_line.desc, 16'h0000}) begin
          $error("cycle %0d: frame %0d descriptor %h", now, expect_line.frame, rd_desc);
          errors++;
        end
      end
      expect_valid = 1'b0;

      // REGISTERED COUNTS
      if (room_delay !== 8'(room_history[1][0]) || room_bypass !== 8'(room_history[1][1])
          || used_delay !== 8'(used_history[1]) || empty !== empty_history[1]) begin
        $error("cycle %0d: room %0d/%0d used %0d empty %b, expected %0d/%0d %0d %b", now,
               room_delay, room_bypass, used_delay, empty,
               room_history[1][0], room_history[1][1], used_history[1], empty_history[1]);
        errors++;
      end

      // Slot pushes of the delay ring land one edge after the last line.
      if (delay_push_pending > 0) begin
        model_slots[0]++;
        delay_push_pending = 0;
      end

      if (!dly_phase) begin
        // WRITE SLOT
        if (wr_valid) begin
          line_t line;
          int r;
          r = wr_ring;
          line.frame = frame_count[r];
          line.line = next_line[r];
          line.last = wr_last;
          line.data = wr_data;
          line.desc = wr_desc[21:16];
          line.written = now;
          if (!open_frame[r]) begin
            frame_t frame;
            frame.frame = frame_count[r];
            frame.complete = 1'b0;
            frame.first_at = now;
            frame.lines = 0;
            frames[r].push_back(frame);
            open_frame[r] = 1'b1;
          end
          frames[r][$].lines++;
          unread[r].push_back(line);
          model_used[r]++;
          next_line[r]++;
          if (wr_last) begin
            frames[r][$].complete = 1'b1;
            frames[r][$].complete_at = now;
            frames[r][$].release_at = frames[r][$].first_at + 4 * int'(wr_desc[15:0]);
            last_line_written_at[r * 100000 + frame_count[r]] = now;
            open_frame[r] = 1'b0;
            next_line[r] = 0;
            frame_count[r]++;
            if (r == 1) begin
              model_slots[1]++;
            end else begin
              delay_push_pending = 1;
            end
          end
        end

        // CHOICE FOR THE NEXT READ SLOT
        read_due = 1'b0;
        if (rd_ready) begin
          bit bypass_ready;
          bit delay_ready;
          bypass_ready = unread[1].size() > 0;
          delay_ready = frames[0].size() > 0 && frames[0][0].complete
                        && frames[0][0].complete_at != int'(now)
                        && due(now, frames[0][0].release_at);
          if (in_frame) begin
            read_ring = frame_ring;
            read_due = frame_ring ? bypass_ready : 1'b1;
          end else if (delay_ready) begin
            read_ring = 1'b0;
            read_due = 1'b1;
          end else begin
            read_ring = 1'b1;
            read_due = bypass_ready;
          end
        end
      end else if (read_due) begin
        // READ SLOT
        line_t line;
        line = unread[read_ring].pop_front();
        expect_valid = 1'b1;
        expect_line = line;
        expect_ring = read_ring;
        model_used[read_ring]--;
        lines_read++;
        if (line.line == 0) begin
          first_read_at[read_ring * 100000 + line.frame] = now;
          if (read_ring == 1'b1 && !line.last && unread[1].size() == 0) begin
            cut_through++;
          end
          if (read_ring == 1'b0) begin
            if (!due(now - 1, frames[0][0].release_at)) begin
              $error("cycle %0d: delay frame %0d read before its release", now, line.frame);
              errors++;
            end
            delay_waits++;
          end
        end
        in_frame = !line.last;
        frame_ring = read_ring;
        if (line.last) begin
          void'(frames[read_ring].pop_front());
          model_slots[read_ring]--;
        end
        read_due = 1'b0;
      end

      // Expected registered counts: taken from the state after this edge
      // and seen two edges later.
      room_history[2] = room_history[1];
      room_history[1] = room_history[0];
      room_history[0][0] = room_of(0);
      room_history[0][1] = room_of(1);
      used_history[2] = used_history[1];
      used_history[1] = used_history[0];
      used_history[0] = model_used[0];
      empty_history[2] = empty_history[1];
      empty_history[1] = empty_history[0];
      empty_history[0] = (model_used[0] == 0) && (model_used[1] == 0);
    end
  end

  // LANE STAND-IN
  // Writes only in write slots, counts its own writes of the last three
  // cycles against the registered room, and takes reads as a lane would.
  int  ready_pct = 100;
  int  gap_pct = 0;
  int  recent_lines [2][3];
  int  recent_frames [2][3];
  int  written_lines;

  function automatic int room_seen(int ring);
    int room;
    room = ring ? int'(room_bypass) : int'(room_delay);
    return room - recent_lines[ring][0] - recent_lines[ring][1] - recent_lines[ring][2];
  endfunction

  function automatic bit slot_known(int ring);
    return recent_frames[ring][0] + recent_frames[ring][1] + recent_frames[ring][2] == 0;
  endfunction

  always @(negedge clk) begin
    for (int r = 0; r < 2; r++) begin
      recent_lines[r][2] = recent_lines[r][1];
      recent_lines[r][1] = recent_lines[r][0];
      recent_lines[r][0] = 0;
      recent_frames[r][2] = recent_frames[r][1];
      recent_frames[r][1] = recent_frames[r][0];
      recent_frames[r][0] = 0;
    end
    rd_ready <= ($urandom_range(99) < ready_pct);
  end

  task automatic write_frame(int ring, int lines, int delay, logic [5:0] desc);
    for (int line = 0; line < lines; line++) begin
      bit placed;
      placed = 1'b0;
      while (!placed) begin
        @(negedge clk);
        #0.1;
        wr_valid = 1'b0;
        wr_desc = $urandom;
        if (dly_phase == 1'b0 && $urandom_range(99) >= gap_pct) begin
          if (line == 0) begin
            placed = slot_known(ring) && room_seen(ring) >= (ring ? 1 : lines);
          end else begin
            placed = ring ? room_seen(ring) >= 1 : 1'b1;
          end
        end
        if (placed) begin
          wr_valid = 1'b1;
          wr_ring = 1'(ring);
          wr_last = (line == lines - 1);
          wr_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          if (line == lines - 1) begin
            wr_desc = {2'b00, desc, 16'(delay)};
            recent_frames[ring][0] = 1;
          end
          recent_lines[ring][0] = 1;
          written_lines++;
        end
      end
    end
    @(negedge clk);
    #0.1;
    wr_valid = 1'b0;
  endtask

  task automatic drain();
    ready_pct = 100;
    while (unread[0].size() + unread[1].size() > 0 || expect_valid) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (!empty || used_delay != 0 || room_delay != 96 || room_bypass != 160) begin
      $error("not empty after drain: room %0d/%0d used %0d empty %b", room_delay, room_bypass, used_delay, empty);
      errors++;
    end
  endtask

  function automatic logic [5:0] random_desc();
    return 6'($urandom);
  endfunction

  // SCENARIOS
  initial begin
    int order_d1;
    int order_d2;
    int order_b;
    wr_valid = 1'b0;
    wr_ring = 1'b0;
    wr_last = 1'b0;
    wr_data = '0;
    wr_desc = '0;
    errors = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Frame slots: 32 one-line bypass frames fill the slots before the lines.
    ready_pct = 0;
    for (int f = 0; f < 32; f++) begin
      write_frame(1, 1, 0, random_desc());
    end
    repeat (6) @(posedge clk);
    if (room_bypass != 0) begin
      $error("bypass room %0d with 32 frames held", room_bypass);
      errors++;
    end
    fork
      write_frame(1, 1, 0, random_desc());
      begin
        repeat (20) @(posedge clk);
        if (written_lines != 32) begin
          $error("a frame was written into a ring without a free slot");
          errors++;
        end
        ready_pct = 100;
      end
    join
    drain();
    $display("slots: bypass ring held 32 frames and room read 0");

    // Delay ring slots, then lines.
    ready_pct = 0;
    for (int f = 0; f < 32; f++) begin
      write_frame(0, 2, 30, random_desc());
    end
    repeat (6) @(posedge clk);
    if (room_delay != 0 || used_delay != 64) begin
      $error("delay room %0d used %0d with 32 frames held", room_delay, used_delay);
      errors++;
    end
    ready_pct = 100;
    drain();
    ready_pct = 0;
    for (int f = 0; f < 3; f++) begin
      write_frame(0, 32, 200, random_desc());
    end
    repeat (6) @(posedge clk);
    if (room_delay != 0 || used_delay != 96) begin
      $error("delay room %0d used %0d with 96 lines held", room_delay, used_delay);
      errors++;
    end
    ready_pct = 100;
    drain();
    $display("slots: delay ring held 32 frames, then 96 lines");

    // Release order: a later delay frame with a shorter delay waits for the
    // earlier one, and bypass frames go first while neither is due.
    write_frame(0, 3, 100, random_desc());
    write_frame(0, 2, 0, random_desc());
    for (int f = 0; f < 6; f++) begin
      write_frame(1, 4, 0, random_desc());
    end
    drain();
    order_d1 = first_read_at[0 * 100000 + frame_count[0] - 2];
    order_d2 = first_read_at[0 * 100000 + frame_count[0] - 1];
    order_b = first_read_at[1 * 100000 + frame_count[1] - 6];
    if (!(order_b < order_d1 && order_d1 < order_d2)) begin
      $error("release order: bypass %0d, delay 100 at %0d, delay 0 at %0d", order_b, order_d1, order_d2);
      errors++;
    end
    $display("order: bypass first, then the delay frames in arrival order");

    // Cut-through: a slow bypass frame is read while it is being written.
    gap_pct = 85;
    begin
      int cut_before;
      cut_before = cut_through;
      write_frame(1, 60, 0, random_desc());
      drain();
      if (first_read_at[1 * 100000 + frame_count[1] - 1]
          >= last_line_written_at[1 * 100000 + frame_count[1] - 1] || cut_through == cut_before) begin
        $error("the slow bypass frame was not read before its last line was written");
        errors++;
      end
    end
    gap_pct = 0;
    $display("cut-through: bypass lines left before their frame was complete");

    // Longest delay, across the wrap of the time base.
    wait (now == 20'hC0100);
    write_frame(0, 2, 65535, random_desc());
    for (int f = 0; f < 40; f++) begin
      write_frame(1, 3, 0, random_desc());
    end
    drain();
    begin
      logic [19:0] held;
      held = 20'(first_read_at[0 * 100000 + frame_count[0] - 1] - last_line_written_at[0 * 100000 + frame_count[0] - 1]);
      if (held < 20'd262138) begin
        $error("longest delay left after %0d cycles", held);
        errors++;
      end
      $display("longest delay: read %0d cycles after its last line", held);
    end

    // Random traffic.
    gap_pct = 30;
    ready_pct = 70;
    for (int f = 0; f < 3000; f++) begin
      if ($urandom_range(99) < 35) begin
        write_frame(0, $urandom_range(1, 24), $urandom_range(0, 80), random_desc());
      end else begin
        write_frame(1, $urandom_range(1, 40), 0, random_desc());
      end
      if (f % 500 == 250) begin
        ready_pct = 100;
      end else if (f % 500 == 499) begin
        ready_pct = $urandom_range(20, 90);
      end
    end
    drain();
    $display("random: %0d lines read, %0d delay frames, %0d bypass frames cut through",
             lines_read, delay_waits, cut_through);

    if (errors == 0) begin
      $display("DLYCTL PASS");
    end else begin
      $display("DLYCTL FAIL: %0d errors", errors);
      $error("failed");
    end
    $finish;
  end

  initial begin
    #4ms;
    $error("watchdog");
    $finish;
  end

endmodule
