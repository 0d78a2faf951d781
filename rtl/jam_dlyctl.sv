// Delay controller of one lane and its bank pair.
module jam_dlyctl (
  input  logic        clk,                    // the lane's gated core clock
  input  logic        rst_n,
  input  logic        scan_mode,

  // LANE SIDE
  output logic        dly_phase,
  input  logic        dly_wr_valid,
  input  logic        dly_wr_ring,
  input  logic        dly_wr_last,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0] dly_wr_desc,            // bits 23:22 are zero
  // verilator lint_on UNUSEDSIGNAL
  input  logic        dly_rd_ready,
  output logic        dly_rd_valid,
  output logic        dly_rd_last,
  output logic [23:0] dly_rd_desc,
  output logic        dly_rd_ring,
  output logic [7:0]  dly_room_delay,
  output logic [7:0]  dly_room_bypass,
  output logic [7:0]  dly_used_delay,
  output logic        dly_empty,

  // BANK PAIR
  output logic        bank_ce,
  output logic        bank_we,
  output logic [7:0]  bank_addr
);

  localparam logic [6:0] DELAY_LINES  = 7'd96;     // lines 0 to 95
  localparam logic [7:0] BYPASS_FIRST = 8'd96;     // lines 96 to 255
  localparam logic [7:0] BYPASS_LINES = 8'd160;
  localparam int         TIME_WIDTH   = 20;        // twice the longest delay, for the wrap-safe compare
  localparam int         DELAY_SLOT   = 7 + 6 + TIME_WIDTH;
  localparam int         BYPASS_SLOT  = 8 + 6;

  // SLOT PHASE
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign dly_phase = phase;

  logic go;                                        // read at the slot edge ending this cycle
  logic read_ring;                                 // ring of that read, 1 bypass
  logic read_last;                                 // that read ends its frame
  logic write_delay;
  logic write_bypass;
  logic read_delay;
  logic read_bypass;

  assign write_delay  = !phase && dly_wr_valid && !dly_wr_ring;
  assign write_bypass = !phase && dly_wr_valid && dly_wr_ring;
  assign read_delay   = phase && go && !read_ring;
  assign read_bypass  = phase && go && read_ring;

  // TIME
  // The count runs on the lane's gate, which stays open while a delayed
  // frame waits.
  logic [TIME_WIDTH-1:0] now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // DELAY RING POINTERS
  logic [6:0] delay_wr_ptr;
  logic [6:0] delay_rd_ptr;
  logic [6:0] delay_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_wr_ptr <= '0;
      delay_rd_ptr <= '0;
      delay_used <= '0;
    end else begin
      if (write_delay) begin
        delay_wr_ptr <= (delay_wr_ptr == DELAY_LINES - 1'b1) ? '0 : delay_wr_ptr + 1'b1;
      end
      if (read_delay) begin
        delay_rd_ptr <= (delay_rd_ptr == DELAY_LINES - 1'b1) ? '0 : delay_rd_ptr + 1'b1;
      end
      delay_used <= delay_used + 7'(write_delay) - 7'(read_delay);
    end
  end

  // BYPASS RING POINTERS
  logic [7:0] bypass_wr_ptr;
  logic [7:0] bypass_rd_ptr;
  logic [7:0] bypass_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_wr_ptr <= BYPASS_FIRST;
      bypass_rd_ptr <= BYPASS_FIRST;
      bypass_used <= '0;
    end else begin
      if (write_bypass) begin
        bypass_wr_ptr <= (bypass_wr_ptr == 8'd255) ? BYPASS_FIRST : bypass_wr_ptr + 1'b1;
      end
      if (read_bypass) begin
        bypass_rd_ptr <= (bypass_rd_ptr == 8'd255) ? BYPASS_FIRST : bypass_rd_ptr + 1'b1;
      end
      bypass_used <= bypass_used + 8'(write_bypass) - 8'(read_bypass);
    end
  end

  // RELEASE TIME
  // Until a delay frame opens, delay_first follows the time base one cycle
  // behind, so the release adder takes it with a carry in and needs no mux.
  logic                  delay_open;               // a delay frame has lines written
  logic [TIME_WIDTH-1:0] delay_first;
  logic [TIME_WIDTH-1:0] release_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_open <= 1'b0;
    end else if (write_delay) begin
      delay_open <= !dly_wr_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!delay_open && !write_delay) begin
      delay_first <= now;
    end
  end

  // A delay frame's slot is pushed at the read-slot edge after its last
  // line, with the release time added up in that cycle from registered
  // inputs. delay_first holds the frame's base until that edge. The frame's
  // first read could not come sooner anyway.
  logic        delay_push;
  logic [6:0]  delay_push_last;
  logic [5:0]  delay_push_desc;
  logic [15:0] delay_push_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_push <= 1'b0;
    end else begin
      delay_push <= write_delay && dly_wr_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_delay && dly_wr_last) begin
      delay_push_last <= delay_wr_ptr;
      delay_push_desc <= dly_wr_desc[21:16];
      delay_push_delay <= dly_wr_desc[15:0];
    end
  end

  assign release_time = delay_first + TIME_WIDTH'({delay_push_delay, 2'b00}) + 1'b1;

  // FRAME SLOTS
  // A slot holds the frame's last line, descriptor bits 21:16 and, in the
  // delay ring, the release time. The delay field itself is not kept.
  logic                   delay_head_valid;
  logic [DELAY_SLOT-1:0]  delay_head;
  logic                   delay_full;
  logic                   delay_pop;
  logic [6:0]             delay_head_last;
  logic [5:0]             delay_head_desc;
  logic [TIME_WIDTH-1:0]  delay_head_release;
  logic                   bypass_head_valid;
  logic [BYPASS_SLOT-1:0] bypass_head;
  logic                   bypass_full;
  logic                   bypass_pop;
  logic [7:0]             bypass_head_last;
  logic [5:0]             bypass_head_desc;

  jam_frame_slots #(.WIDTH(DELAY_SLOT)) u_delay_slots (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .push       (delay_push),
    .push_data  ({delay_push_last, delay_push_desc, release_time}),
    .pop        (delay_pop),
    .head_valid (delay_head_valid),
    .head       (delay_head),
    .full       (delay_full)
  );

  jam_frame_slots #(.WIDTH(BYPASS_SLOT)) u_bypass_slots (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .push       (write_bypass && dly_wr_last),
    .push_data  ({bypass_wr_ptr, dly_wr_desc[21:16]}),
    .pop        (bypass_pop),
    .head_valid (bypass_head_valid),
    .head       (bypass_head),
    .full       (bypass_full)
  );

  assign {delay_head_last, delay_head_desc, delay_head_release} = delay_head;
  assign {bypass_head_last, bypass_head_desc} = bypass_head;

  // READ CHOICE
  // Decided at the write-slot edge for the read-slot edge that follows.
  // A bypass line written at the same edge may already be chosen.
  logic                  in_frame;
  logic                  frame_ring;
  logic [TIME_WIDTH-1:0] delay_wait;
  logic                  delay_due;
  logic                  bypass_ready;
  logic                  pick_bypass;
  logic                  pick_any;
  logic                  delay_last;
  logic                  bypass_last;

  assign delay_wait   = now - delay_head_release;
  assign delay_due    = delay_head_valid && !delay_wait[TIME_WIDTH-1];
  assign bypass_ready = (bypass_used != '0) || write_bypass;

  // Whether the next read ends its frame is decided with the choice, so the
  // read-slot edge only acts on flops. A bypass frame whose last line is
  // written at this edge is not in the slots yet.
  assign delay_last  = delay_head_valid && (delay_rd_ptr == delay_head_last);
  assign bypass_last = bypass_head_valid ? (bypass_rd_ptr == bypass_head_last)
                                         : (write_bypass && dly_wr_last && bypass_rd_ptr == bypass_wr_ptr);

  always_comb begin
    if (in_frame) begin
      pick_bypass = frame_ring;
      pick_any = !frame_ring || bypass_ready;
    end else begin
      pick_bypass = !delay_due;
      pick_any = delay_due || bypass_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go <= 1'b0;
      read_ring <= 1'b0;
      read_last <= 1'b0;
      delay_pop <= 1'b0;
      bypass_pop <= 1'b0;
    end else begin
      go <= !phase && dly_rd_ready && pick_any;
      if (!phase) begin
        read_ring <= pick_bypass;
        read_last <= pick_bypass ? bypass_last : delay_last;
      end
      // The slot pops have flops of their own, since they fan out to the
      // whole head register.
      delay_pop <= !phase && dly_rd_ready && pick_any && !pick_bypass && delay_last;
      bypass_pop <= !phase && dly_rd_ready && pick_any && pick_bypass && bypass_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_ring <= 1'b0;
    end else if (phase && go) begin
      in_frame <= !read_last;
      frame_ring <= read_ring;
    end
  end

  // RETURN
  logic       return_valid;
  logic       return_last;
  logic       return_ring;
  logic [5:0] return_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_last <= 1'b0;
      return_ring <= 1'b0;
      return_desc <= '0;
    end else begin
      return_valid <= phase && go;
      return_last <= phase && go && read_last;
      return_ring <= read_ring;
      if (phase && go && read_last) begin
        return_desc <= read_ring ? bypass_head_desc : delay_head_desc;
      end
    end
  end

  assign dly_rd_valid = return_valid;
  assign dly_rd_last  = return_last;
  assign dly_rd_ring  = return_ring;
  assign dly_rd_desc  = {2'b00, return_desc, 16'h0000};

  // ROOM
  logic [7:0] room_delay;
  logic [7:0] room_bypass;
  logic [7:0] used_delay;
  logic       empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_delay <= '0;
      room_bypass <= '0;
      used_delay <= '0;
      empty <= 1'b1;
    end else begin
      room_delay <= delay_full ? '0 : {1'b0, DELAY_LINES - delay_used};
      room_bypass <= bypass_full ? '0 : BYPASS_LINES - bypass_used;
      used_delay <= {1'b0, delay_used};
      empty <= (delay_used == '0) && (bypass_used == '0);
    end
  end

  assign dly_room_delay  = room_delay;
  assign dly_room_bypass = room_bypass;
  assign dly_used_delay  = used_delay;
  assign dly_empty       = empty;

  // BANK PINS
  // Write slots take the lane's ring choice of this cycle, read slots the
  // registered choice.
  assign bank_ce   = phase ? go : dly_wr_valid;
  assign bank_we   = !phase && dly_wr_valid;
  assign bank_addr = phase ? (read_ring ? bypass_rd_ptr : {1'b0, delay_rd_ptr})
                           : (dly_wr_ring ? bypass_wr_ptr : {1'b0, delay_wr_ptr});

  // CHECKS
  // Checks start once reset has been seen at a clock edge: a simulation
  // applies an asynchronous clear only on an edge, so from a random start
  // a synchronized reset can read released for the first cycles, before
  // reset has reached this unit. Simulation only.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  a_write_slot : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    dly_wr_valid |-> !phase);
  a_delay_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    write_delay |-> delay_used < DELAY_LINES);
  a_bypass_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    write_bypass |-> bypass_used < BYPASS_LINES);
  a_delay_slot : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    delay_push |-> !delay_full || delay_pop);
  a_bypass_slot : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (write_bypass && dly_wr_last) |-> !bypass_full);
`endif

endmodule
