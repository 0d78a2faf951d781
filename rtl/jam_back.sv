// Back of the lane: admission, line packing and unpacking around the delay controller, and egress.
module jam_back (
  input  logic         clk_core,
  input  logic         clk_port,
  input  logic         core_rst_n,         // core_rst_core_n
  input  logic         fifo_core_rst_n,    // core_rst_core_n & port_rst_core_n
  input  logic         fifo_port_rst_n,    // core_rst_port_n & port_rst_port_n

  input  logic         ed_valid,
  output logic         ed_ready,
  input  logic [127:0] ed_data,
  input  logic [15:0]  ed_keep,
  input  logic         ed_last,
  input  logic         ed_tuser,
  input  logic [1:0]   ed_action,
  input  logic [15:0]  ed_delay,
  input  logic [7:0]   ed_lines,

  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic         tx_tuser,
  output logic         tx_tvalid,
  input  logic         tx_tready,

  output logic         dly_wr_valid,
  output logic         dly_wr_ring,
  output logic         dly_wr_last,
  output logic [255:0] dly_wr_data,
  output logic [23:0]  dly_wr_desc,
  output logic         dly_rd_ready,
  input  logic         dly_phase,
  input  logic [255:0] dly_rd_data,
  input  logic         dly_rd_valid,
  input  logic         dly_rd_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  dly_rd_desc,        // the delay field and bits 23:22 are not needed on return
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         dly_rd_ring,
  input  logic [7:0]   dly_room_delay,
  input  logic [7:0]   dly_room_bypass,
  input  logic [7:0]   dly_used_delay,

  output logic         ev_tx_frame,
  output logic [4:0]   ev_tx_bytes,
  output logic         ev_rule_drop,
  output logic         ev_overflow_drop,
  output logic         ev_delayed,
  output logic         ev_delay_released,
  output logic         busy
);

  localparam int QUEUE = 4;                // core-side egress beats ahead of the FIFO

  // CONTROLLER INPUT REGISTERS
  // These take the lane ports with no logic in front, hence no reset. The phase
  // is free-running, so its registered value is the phase of the next cycle.
  logic         phase_next;
  logic [7:0]   room_delay;
  logic [7:0]   room_bypass;
  logic [7:0]   used_delay;
  logic         line_valid;
  logic         line_last;
  logic         line_ring;
  logic [5:0]   line_desc;
  logic [255:0] line_data;

  always_ff @(posedge clk_core) begin
    phase_next  <= dly_phase;
    room_delay  <= dly_room_delay;
    room_bypass <= dly_room_bypass;
    used_delay  <= dly_used_delay;
    line_valid  <= dly_rd_valid;
    line_last   <= dly_rd_last;
    line_ring   <= dly_rd_ring;
    line_desc   <= dly_rd_desc[21:16];
    line_data   <= dly_rd_data;
  end

  // The cycle with dly_phase 1 ends in a read slot and is followed by a write slot
  logic slot_turn;

  assign slot_turn = !phase_next;

  // PACKING
  logic freed_delay;
  logic freed_bypass;
  logic packer_busy;

  jam_packer u_packer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .ed_valid         (ed_valid),
    .ed_ready         (ed_ready),
    .ed_data          (ed_data),
    .ed_keep          (ed_keep),
    .ed_last          (ed_last),
    .ed_tuser         (ed_tuser),
    .ed_action        (ed_action),
    .ed_delay         (ed_delay),
    .ed_lines         (ed_lines),
    .write_slot_next  (slot_turn),
    .room_delay       (room_delay),
    .room_bypass      (room_bypass),
    .used_delay       (used_delay),
    .freed_delay      (freed_delay),
    .freed_bypass     (freed_bypass),
    .dly_wr_valid     (dly_wr_valid),
    .dly_wr_ring      (dly_wr_ring),
    .dly_wr_last      (dly_wr_last),
    .dly_wr_data      (dly_wr_data),
    .dly_wr_desc      (dly_wr_desc),
    .ev_rule_drop     (ev_rule_drop),
    .ev_overflow_drop (ev_overflow_drop),
    .ev_delayed       (ev_delayed),
    .busy             (packer_busy)
  );

  // UNPACKING
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [3:0]   beat_bytes;
  logic         beat_last;
  logic         beat_tuser;
  logic [4:0]   egress_used;
  logic         unpacker_busy;

  jam_unpacker #(
    .CAPACITY (8 + QUEUE)
  ) u_unpacker (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .egress_rst_n      (fifo_core_rst_n),
    .read_slot_now     (slot_turn),
    .line_valid        (line_valid),
    .line_last         (line_last),
    .line_ring         (line_ring),
    .line_desc         (line_desc),
    .line_data         (line_data),
    .egress_used       (egress_used),
    .dly_rd_ready      (dly_rd_ready),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_bytes        (beat_bytes),
    .beat_last         (beat_last),
    .beat_tuser        (beat_tuser),
    .freed_delay       (freed_delay),
    .freed_bypass      (freed_bypass),
    .ev_delay_released (ev_delay_released),
    .busy              (unpacker_busy)
  );

  // EGRESS
  logic egress_busy;

  jam_egress #(
    .QUEUE (QUEUE)
  ) u_egress (
    .clk_core    (clk_core),
    .clk_port    (clk_port),
    .core_rst_n  (fifo_core_rst_n),
    .port_rst_n  (fifo_port_rst_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_bytes  (beat_bytes),
    .beat_last   (beat_last),
    .beat_tuser  (beat_tuser),
    .used        (egress_used),
    .tx_tdata    (tx_tdata),
    .tx_tkeep    (tx_tkeep),
    .tx_tlast    (tx_tlast),
    .tx_tuser    (tx_tuser),
    .tx_tvalid   (tx_tvalid),
    .tx_tready   (tx_tready),
    .ev_tx_frame (ev_tx_frame),
    .ev_tx_bytes (ev_tx_bytes),
    .busy        (egress_busy)
  );

  assign busy = packer_busy || unpacker_busy || egress_busy;

endmodule
