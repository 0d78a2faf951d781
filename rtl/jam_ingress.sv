// Ingress FIFO with its port side, the header gate and the port-cut beat.
module jam_ingress (
  input  logic         clk_core,
  input  logic         clk_port,
  input  logic         core_rst_n,
  input  logic         fifo_core_rst_n,
  input  logic         fifo_port_rst_n,
  input  logic         port_cut_n,

  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tuser,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  output logic         rx_waiting,
  output logic         rx_admit,

  input  logic         enable,           // lane-enable bit, registered in the core domain
  input  logic         clear_done,       // bank clear done, core domain

  input  logic         take,             // the beat line advances this cycle
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_err,
  output logic         beat_cut,
  output logic [15:0]  beat_keep,
  output logic [127:0] beat_data,

  output logic         busy,
  output logic         ev_rx_frame,
  output logic [4:0]   ev_rx_bytes,
  output logic         ev_port_cut
);

  localparam int WIDTH       = 146;
  localparam int DEPTH       = 16;
  localparam int COUNT_WIDTH = 6;        // frames written, wide enough to go negative
  localparam int HEADER_BEATS = 7;

  function automatic logic [COUNT_WIDTH-1:0] gray_to_bin(input logic [COUNT_WIDTH-1:0] value);
    logic [COUNT_WIDTH-1:0] result;
    result[COUNT_WIDTH-1] = value[COUNT_WIDTH-1];
    for (int i = COUNT_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [4:0] keep_bytes(input logic [15:0] keep);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + 5'(keep[i]);
    end
    return total;
  endfunction

  logic                     wr_en;
  logic [WIDTH-1:0]         wr_data;
  logic                     wr_full;
  logic [$clog2(DEPTH):0]   wr_count;
  logic                     rd_en;
  logic [WIDTH-1:0]         rd_data;
  logic                     rd_empty;
  logic [$clog2(DEPTH):0]   rd_count;

  // PORT SIDE INPUT REGISTERS
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic         in_user;
  logic         in_valid;

  always_ff @(posedge clk_port) begin
    in_data  <= rx_tdata;
    in_keep  <= rx_tkeep;
    in_last  <= rx_tlast;
    in_user  <= rx_tuser;
    in_valid <= rx_tvalid;
  end

  // PORT SIDE READY
  // The beat in the input registers was transferred when ready was high at its
  // edge. The lane-enable bit does not stop a beat here: the MAC slice in the
  // top admits a frame at its first beat from rx_admit, since it has taken
  // beats before the lane sees them, and every frame it admits must pass.
  logic ready_q;                         // twin of rx_tready for the logic inside
  logic ready_held;                      // ready at the edge that loaded in_*
  logic accept;
  logic enable_port;
  logic open_port;
  logic room;
  logic ready_next;

  assign accept        = in_valid & ready_held;
  assign room          = ({1'b0, wr_count} + 6'(accept) + 6'(ready_q)) < 6'(DEPTH);
  assign ready_next    = open_port & room;

  always_ff @(posedge clk_port) begin
    if (!fifo_port_rst_n) begin
      ready_q    <= 1'b0;
      rx_tready  <= 1'b0;
      ready_held <= 1'b0;
      rx_waiting <= 1'b0;
    end else begin
      ready_q    <= ready_next;
      rx_tready  <= ready_next;
      ready_held <= ready_q;
      rx_waiting <= accept | (wr_count != '0);
    end
  end

  assign wr_en     = accept;
  assign wr_data   = {in_user, in_last, in_keep, in_data};

  // FRAMES WRITTEN
  // The count moves three port cycles after the last beat's pointer, so the core
  // side never sees a frame complete before it sees all of its beats.
  logic [2:0]             last_written;
  logic [COUNT_WIDTH-1:0] frames_bin;
  logic [COUNT_WIDTH-1:0] frames_bin_next;
  logic [COUNT_WIDTH-1:0] frames_gray;

  assign frames_bin_next = frames_bin + COUNT_WIDTH'(last_written[2]);

  always_ff @(posedge clk_port) begin
    if (!fifo_port_rst_n) begin
      last_written <= '0;
      frames_bin   <= '0;
      frames_gray  <= '0;
    end else begin
      last_written <= {last_written[1:0], accept & in_last};
      frames_bin   <= frames_bin_next;
      frames_gray  <= frames_bin_next ^ (frames_bin_next >> 1);
    end
  end

  // CROSSINGS
  logic                   open_core;
  logic [COUNT_WIDTH-1:0] frames_gray_core;

  always_ff @(posedge clk_core) begin
    if (!fifo_core_rst_n) begin
      open_core <= 1'b0;
    end else begin
      open_core <= clear_done;
    end
  end

  jam_sync u_enable_sync (
    .clk   (clk_port),
    .rst_n (fifo_port_rst_n),
    .d     (enable),
    .q     (enable_port)
  );

  assign rx_admit = enable_port;

  jam_sync u_open_sync (
    .clk   (clk_port),
    .rst_n (fifo_port_rst_n),
    .d     (open_core),
    .q     (open_port)
  );

  jam_sync #(.WIDTH(COUNT_WIDTH)) u_frames_sync (
    .clk   (clk_core),
    .rst_n (fifo_core_rst_n),
    .d     (frames_gray),
    .q     (frames_gray_core)
  );

  // FIFO
  jam_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo (
    .wr_clk   (clk_port),
    .wr_rst_n (fifo_port_rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .wr_count (wr_count),
    .rd_clk   (clk_core),
    .rd_rst_n (fifo_core_rst_n),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty),
    .rd_count (rd_count)
  );

  // HEADER GATE
  // A frame starts only when its first seven beats, or all of it, are in the
  // FIFO, so the parser's header window always holds consecutive beats.
  logic [COUNT_WIDTH-1:0] frames_done;
  logic [COUNT_WIDTH-1:0] frames_ahead;
  logic                   frame_complete;
  logic                   gate_open;
  logic                   frame_open;
  logic                   cut_pending;
  logic                   fifo_ready;
  logic                   rd_last;
  logic                   rd_user;

  assign rd_last        = rd_data[144];
  assign rd_user        = rd_data[145];
  assign frames_ahead   = gray_to_bin(frames_gray_core) - frames_done;
  assign frame_complete = !frames_ahead[COUNT_WIDTH-1] && (frames_ahead != '0);
  assign gate_open      = (rd_count >= 5'(HEADER_BEATS)) || frame_complete;
  assign fifo_ready     = fifo_core_rst_n && !rd_empty && !cut_pending && (frame_open || gate_open);
  assign rd_en          = take && fifo_ready;

  always_ff @(posedge clk_core) begin
    if (!fifo_core_rst_n) begin
      frames_done <= '0;
    end else if (rd_en && rd_last) begin
      frames_done <= frames_done + 1'b1;
    end
  end

  // CORE SIDE FRAME STATE
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      frame_open  <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      if (take && beat_valid) begin
        frame_open <= !beat_last;
      end
      if (take && cut_pending) begin
        cut_pending <= 1'b0;
      end else if (!port_cut_n && frame_open) begin
        cut_pending <= 1'b1;
      end
    end
  end

  // BEAT TO THE LINE
  // A cut frame ends with one byte of zero carrying the error mark.
  assign beat_valid = cut_pending | fifo_ready;
  assign beat_cut   = cut_pending;
  assign beat_first = !cut_pending & !frame_open;
  assign beat_last  = cut_pending | rd_last;
  assign beat_err   = cut_pending | (rd_last & rd_user);
  assign beat_keep  = cut_pending ? 16'h0001 : rd_data[143:128];
  assign beat_data  = cut_pending ? '0 : rd_data[127:0];

  // FIFO CHECKS
  // Checks start once reset has been seen at a clock edge: a simulation
  // applies an asynchronous clear only on an edge, so from a random start
  // a synchronized reset can read released for the first cycles, before
  // reset has reached this unit. Simulation only.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;
  always @(posedge clk_port) if (!fifo_port_rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk_port) begin
    if (fifo_port_rst_n && checks_on) begin
      assert (!(wr_en && wr_full));
    end
  end
`endif

  // EVENTS
  // The byte count of a beat is taken from a copy of its keep one cycle after
  // the read, away from the FIFO's read multiplexer.
  logic        read_q;
  logic        read_last;
  logic [15:0] read_keep;

  always_ff @(posedge clk_core) begin
    read_last <= rd_last;
    read_keep <= rd_data[143:128];
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_q      <= 1'b0;
      ev_rx_frame <= 1'b0;
      ev_rx_bytes <= '0;
      ev_port_cut <= 1'b0;
      busy        <= 1'b0;
    end else begin
      read_q      <= rd_en;
      ev_rx_frame <= read_q & read_last;
      ev_rx_bytes <= read_q ? keep_bytes(read_keep) : '0;
      ev_port_cut <= take & cut_pending;
      busy        <= !rd_empty | frame_open | cut_pending | read_q;
    end
  end

endmodule
