// Smoke test of the lane's joins: non-RoCE frames from rx to tx through the top's delay controller and banks.
`timescale 1ps/1ps
module lane_tb;

  localparam int FRAMES = 300;

  logic core_clk = 1'b0;
  logic port_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic port_rst_n = 1'b0;

  always #500 core_clk = !core_clk;
  always #621 port_clk = !port_clk;

  // LANE
  logic [127:0] rx_tdata;
  logic [15:0]  rx_tkeep;
  logic         rx_tlast;
  logic         rx_tuser = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic         rx_tready;
  logic [127:0] tx_tdata;
  logic [15:0]  tx_tkeep;
  logic         tx_tlast;
  logic         tx_tuser;
  logic         tx_tvalid;
  logic         tx_tready = 1'b1;
  logic         rx_waiting;
  logic [7:0]   st_addr;
  logic         st_ce;
  logic         st_we;
  logic [127:0] st_wdata;
  logic [127:0] st_rdata;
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
  logic         mgmt_ack;
  logic [127:0] mgmt_rdata;
  logic         mgmt_ready;
  logic [15:0]  stat_event;
  logic [4:0]   stat_rx_bytes;
  logic [4:0]   stat_tx_bytes;
  logic         stat_idle;
  logic [3:0]   scan_out;

  jam_lane dut (
    .core_clk        (core_clk),
    .port_clk        (port_clk),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'h0),
    .scan_out        (scan_out),
    .mgmt_req        (1'b0),
    .mgmt_we         (1'b0),
    .mgmt_index      (8'h00),
    .mgmt_wdata      (128'h0),
    .cfg_enable      (1'b1),
    .cfg_rules       (1'b1),
    .cfg_udp_port    (16'd4791),
    .*
  );

  // TOP SIDE
  logic [19:0] now;
  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  jam_dlyctl u_dlyctl (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_mode       (1'b0),
    .now             (now),
    .dly_phase       (dly_phase),
    .dly_wr_valid    (dly_wr_valid),
    .dly_wr_ring     (dly_wr_ring),
    .dly_wr_last     (dly_wr_last),
    .dly_wr_desc     (dly_wr_desc),
    .dly_rd_ready    (dly_rd_ready),
    .dly_rd_valid    (dly_rd_valid),
    .dly_rd_last     (dly_rd_last),
    .dly_rd_desc     (dly_rd_desc),
    .dly_rd_ring     (dly_rd_ring),
    .dly_room_delay  (dly_room_delay),
    .dly_room_bypass (dly_room_bypass),
    .dly_used_delay  (dly_used_delay),
    .dly_empty       (dly_empty),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr)
  );

  jam_sram u_delay_lower (
    .clk   (core_clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (dly_wr_data[127:0]),
    .rdata (dly_rd_data[127:0])
  );

  jam_sram u_delay_upper (
    .clk   (core_clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (dly_wr_data[255:128]),
    .rdata (dly_rd_data[255:128])
  );

  jam_sram u_state (
    .clk   (core_clk),
    .ce    (st_ce),
    .we    (st_we),
    .addr  (st_addr),
    .wdata (st_wdata),
    .rdata (st_rdata)
  );

  // FRAMES
  // Ethertype 0x88B5 keeps every frame out of the parser's RoCE path.
  int     frame_beats [FRAMES];
  int     frame_bytes [FRAMES];
  logic [127:0] frame_data [FRAMES][$];

  function automatic logic [15:0] keep_of(int bytes);
    return 16'((32'd1 << bytes) - 1);
  endfunction

  initial begin
    for (int f = 0; f < FRAMES; f++) begin
      frame_beats[f] = (f % 7 == 0) ? $urandom_range(20, 90) : $urandom_range(4, 12);
      frame_bytes[f] = $urandom_range(1, 16);
      for (int b = 0; b < frame_beats[f]; b++) begin
        logic [127:0] data;
        data = {$urandom, $urandom, $urandom, $urandom};
        if (b == 0) begin
          data[31:0] = 32'(f);
          data[103:96] = 8'h88;
          data[111:104] = 8'hB5;
        end
        frame_data[f].push_back(data);
      end
    end
  end

  // RX SOURCE
  int rx_frame = 0;
  int rx_beat = 0;
  longint rx_bytes_sent = 0;

  always @(posedge port_clk) begin
    if (rx_tvalid && rx_tready) begin
      rx_bytes_sent += (rx_tlast ? frame_bytes[rx_frame] : 16);
      if (rx_tlast) begin
        rx_frame++;
        rx_beat = 0;
      end else begin
        rx_beat++;
      end
    end
    if (!rx_tvalid || rx_tready) begin
      if (port_rst_n && rx_frame < FRAMES && $urandom_range(0, 9) != 0) begin
        rx_tvalid <= 1'b1;
        rx_tdata  <= frame_data[rx_frame][rx_beat];
        rx_tlast  <= (rx_beat == frame_beats[rx_frame] - 1);
        rx_tkeep  <= (rx_beat == frame_beats[rx_frame] - 1) ? keep_of(frame_bytes[rx_frame]) : 16'hFFFF;
      end else begin
        rx_tvalid <= 1'b0;
      end
    end
  end

  // TX MONITOR
  int tx_frame = 0;
  int tx_beat = 0;
  longint tx_bytes_seen = 0;

  always @(posedge port_clk) begin
    tx_tready <= ($urandom_range(0, 9) != 0);
    if (tx_tvalid && tx_tready) begin
      logic [15:0] keep;
      logic [127:0] mask;
      keep = (tx_beat == frame_beats[tx_frame] - 1) ? keep_of(frame_bytes[tx_frame]) : 16'hFFFF;
      for (int i = 0; i < 16; i++) mask[8*i +: 8] = {8{keep[i]}};
      if (tx_tkeep != keep) $error("frame %0d beat %0d keep %h", tx_frame, tx_beat, tx_tkeep);
      if (((tx_tdata ^ frame_data[tx_frame][tx_beat]) & mask) != '0) $error("frame %0d beat %0d data", tx_frame, tx_beat);
      if (tx_tlast != (tx_beat == frame_beats[tx_frame] - 1)) $error("frame %0d beat %0d last", tx_frame, tx_beat);
      if (tx_tuser) $error("frame %0d tuser", tx_frame);
      tx_bytes_seen += frame_bytes[tx_frame] * int'(tx_tlast) + 16 * int'(!tx_tlast);
      if (tx_tlast) begin
        tx_frame++;
        tx_beat = 0;
      end else begin
        tx_beat++;
      end
    end
  end

  // STATISTICS
  int     events [16];
  longint rx_bytes_counted = 0;
  longint tx_bytes_counted = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int c = 0; c < 16; c++) events[c] += int'(stat_event[c]);
      if (stat_event[9]) rx_bytes_counted += stat_rx_bytes;
      if (stat_event[10]) tx_bytes_counted += stat_tx_bytes;
      if (stat_event[9] != (stat_rx_bytes != 0)) $error("rx beat strobe without its bytes");
      if (stat_event[10] != (stat_tx_bytes != 0)) $error("tx beat strobe without its bytes");
    end
  end

  initial begin
    int waited;
    repeat (5) @(posedge core_clk);
    core_rst_n <= 1'b1;
    port_rst_n <= 1'b1;
    repeat (5) @(posedge core_clk);
    // In a four-state run, no control output is unknown once the resets are released
    if ($isunknown({dly_wr_valid, dly_wr_ring, dly_wr_last, dly_wr_desc, dly_rd_ready,
                    tx_tvalid, tx_tlast, tx_tuser, tx_tkeep, rx_tready, rx_waiting,
                    st_ce, st_we, mgmt_ack, mgmt_ready,
                    stat_event, stat_rx_bytes, stat_tx_bytes, stat_idle, scan_out})) begin
      $error("control output unknown after reset");
    end
    while (!mgmt_ready) @(posedge core_clk);
    waited = 0;
    while (tx_frame < FRAMES && waited < 200000) begin
      @(posedge core_clk);
      waited++;
      if (stat_idle && rx_frame < FRAMES && waited > 100) $error("idle with traffic");
    end
    repeat (40) @(posedge core_clk);
    if (tx_frame != FRAMES) $error("%0d of %0d frames left", tx_frame, FRAMES);
    if (!stat_idle) $error("lane not idle after the traffic");
    if (events[0] != FRAMES || events[1] != FRAMES) $error("frame events %0d rx %0d tx", events[0], events[1]);
    if (events[14] != FRAMES) $error("%0d frames counted as other", events[14]);
    if (rx_bytes_counted != rx_bytes_sent) $error("rx bytes %0d counted, %0d sent", rx_bytes_counted, rx_bytes_sent);
    if (tx_bytes_counted != tx_bytes_seen) $error("tx bytes %0d counted, %0d seen", tx_bytes_counted, tx_bytes_seen);
    for (int c = 2; c < 16; c++) begin
      if (c != 5 && c != 9 && c != 10 && c != 14 && events[c] != 0) $error("event %0d counted %0d times", c, events[c]);
    end
    if (scan_out != 4'h0) $error("scan_out driven");
    $display("LANE SMOKE: %0d frames, %0d bytes, %0d with a bad FCS", tx_frame, tx_bytes_seen, events[5]);
    $finish;
  end

  initial begin
    #400000000;
    $error("watchdog");
    $finish;
  end

endmodule
