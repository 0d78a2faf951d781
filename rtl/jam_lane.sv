// One lane: reset synchronizers, the front, edit and back units, idle detect and statistics.
module jam_lane (
  input  logic         core_clk,
  input  logic         port_clk,
  input  logic         core_rst_n,
  input  logic         port_rst_n,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,            // the chains are stitched after synthesis
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tuser,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic         tx_tuser,
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic         rx_waiting,
  output logic         rx_admit,

  output logic [7:0]   st_addr,
  output logic         st_ce,
  output logic         st_we,
  output logic [127:0] st_wdata,
  input  logic [127:0] st_rdata,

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
  input  logic [23:0]  dly_rd_desc,
  input  logic         dly_rd_ring,
  input  logic [7:0]   dly_room_delay,
  input  logic [7:0]   dly_room_bypass,
  input  logic [7:0]   dly_used_delay,
  input  logic         dly_empty,

  input  logic         mgmt_req,
  input  logic         mgmt_we,
  input  logic [7:0]   mgmt_index,
  input  logic [127:0] mgmt_wdata,
  output logic         mgmt_ack,
  output logic [127:0] mgmt_rdata,
  output logic         mgmt_ready,

  input  logic         cfg_enable,
  input  logic         cfg_rules,
  input  logic [15:0]  cfg_udp_port,

  output logic [15:0]  stat_event,
  output logic [4:0]   stat_rx_bytes,
  output logic [4:0]   stat_tx_bytes,
  output logic         stat_idle
);

  // CLOCKS
  // The top selects scan_clk ahead of both clock pins, so one tree serves
  // each clock in every mode.
  logic clk_core;
  logic clk_port;

  assign clk_core = core_clk;
  assign clk_port = port_clk;

  // RESETS
  logic core_rst_core_n;
  logic port_rst_core_n;
  logic core_rst_port_n;
  logic port_rst_port_n;
  logic fifo_core_rst_n;
  logic fifo_port_rst_n;

  jam_rst_sync u_core_rst_core (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_core_n)
  );

  jam_rst_sync u_port_rst_core (
    .clk        (clk_core),
    .rst_n      (port_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (port_rst_core_n)
  );

  jam_rst_sync u_core_rst_port (
    .clk        (clk_port),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_port_n)
  );

  // The port side leaves a port reset only after the core side has: the
  // core side resets on its gated clock, which the top opens for a port
  // reset, and until then the FIFO pointers on the two sides may differ.
  logic port_rst_both_n;

  assign port_rst_both_n = port_rst_n && port_rst_core_n;

  jam_rst_sync u_port_rst_port (
    .clk        (clk_port),
    .rst_n      (port_rst_both_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (port_rst_port_n)
  );

  assign fifo_core_rst_n = core_rst_core_n && port_rst_core_n;
  assign fifo_port_rst_n = core_rst_port_n && port_rst_port_n;

  // FRONT
  logic         fr_valid;
  logic         fr_ready;
  logic [127:0] fr_data;
  logic [15:0]  fr_keep;
  logic         fr_last;
  logic         fr_err;
  logic [1:0]   fr_action;
  logic [15:0]  fr_delay;
  logic [7:0]   fr_lines;
  logic         fr_roce;
  logic         fr_ipv6;
  logic [4:0]   fr_ip_pos;
  logic [12:0]  fr_ip_end;
  logic         fr_rewrite;
  logic [6:0]   fr_bth_pos;
  logic [23:0]  fr_psn;
  logic         fr_corrupt;
  logic [12:0]  fr_corrupt_pos;
  logic [7:0]   fr_corrupt_mask;

  logic         ev_rx_frame;
  logic [4:0]   ev_rx_bytes;
  logic         ev_tag_mismatch;
  logic         ev_psn_error;
  logic         ev_request;
  logic         ev_response;
  logic         ev_other;
  logic         ev_port_cut;
  logic         front_busy;

  jam_front u_front (
    .clk_core        (clk_core),
    .clk_port        (clk_port),
    .core_rst_n      (core_rst_core_n),
    .fifo_core_rst_n (fifo_core_rst_n),
    .fifo_port_rst_n (fifo_port_rst_n),
    .port_cut_n      (port_rst_core_n),
    .rx_tdata        (rx_tdata),
    .rx_tkeep        (rx_tkeep),
    .rx_tlast        (rx_tlast),
    .rx_tuser        (rx_tuser),
    .rx_tvalid       (rx_tvalid),
    .rx_tready       (rx_tready),
    .rx_waiting      (rx_waiting),
    .rx_admit        (rx_admit),
    .cfg_enable      (cfg_enable),
    .cfg_rules       (cfg_rules),
    .cfg_udp_port    (cfg_udp_port),
    .st_addr         (st_addr),
    .st_ce           (st_ce),
    .st_we           (st_we),
    .st_wdata        (st_wdata),
    .st_rdata        (st_rdata),
    .mgmt_req        (mgmt_req),
    .mgmt_we         (mgmt_we),
    .mgmt_index      (mgmt_index),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_ack        (mgmt_ack),
    .mgmt_rdata      (mgmt_rdata),
    .mgmt_ready      (mgmt_ready),
    .fr_valid        (fr_valid),
    .fr_ready        (fr_ready),
    .fr_data         (fr_data),
    .fr_keep         (fr_keep),
    .fr_last         (fr_last),
    .fr_err          (fr_err),
    .fr_action       (fr_action),
    .fr_delay        (fr_delay),
    .fr_lines        (fr_lines),
    .fr_roce         (fr_roce),
    .fr_ipv6         (fr_ipv6),
    .fr_ip_pos       (fr_ip_pos),
    .fr_ip_end       (fr_ip_end),
    .fr_rewrite      (fr_rewrite),
    .fr_bth_pos      (fr_bth_pos),
    .fr_psn          (fr_psn),
    .fr_corrupt      (fr_corrupt),
    .fr_corrupt_pos  (fr_corrupt_pos),
    .fr_corrupt_mask (fr_corrupt_mask),
    .ev_rx_frame     (ev_rx_frame),
    .ev_rx_bytes     (ev_rx_bytes),
    .ev_tag_mismatch (ev_tag_mismatch),
    .ev_psn_error    (ev_psn_error),
    .ev_request      (ev_request),
    .ev_response     (ev_response),
    .ev_other        (ev_other),
    .ev_port_cut     (ev_port_cut),
    .busy            (front_busy)
  );

  // EDIT
  logic         ed_valid;
  logic         ed_ready;
  logic [127:0] ed_data;
  logic [15:0]  ed_keep;
  logic         ed_last;
  logic         ed_tuser;
  logic [1:0]   ed_action;
  logic [15:0]  ed_delay;
  logic [7:0]   ed_lines;
  logic         ev_crc_error;
  logic         ev_corrupted;
  logic         edit_busy;

  jam_edit u_edit (
    .clk             (clk_core),
    .rst_n           (core_rst_core_n),
    .fr_valid        (fr_valid),
    .fr_ready        (fr_ready),
    .fr_data         (fr_data),
    .fr_keep         (fr_keep),
    .fr_last         (fr_last),
    .fr_err          (fr_err),
    .fr_action       (fr_action),
    .fr_delay        (fr_delay),
    .fr_lines        (fr_lines),
    .fr_roce         (fr_roce),
    .fr_ipv6         (fr_ipv6),
    .fr_ip_pos       (fr_ip_pos),
    .fr_ip_end       (fr_ip_end),
    .fr_rewrite      (fr_rewrite),
    .fr_bth_pos      (fr_bth_pos),
    .fr_psn          (fr_psn),
    .fr_corrupt      (fr_corrupt),
    .fr_corrupt_pos  (fr_corrupt_pos),
    .fr_corrupt_mask (fr_corrupt_mask),
    .ed_valid        (ed_valid),
    .ed_ready        (ed_ready),
    .ed_data         (ed_data),
    .ed_keep         (ed_keep),
    .ed_last         (ed_last),
    .ed_tuser        (ed_tuser),
    .ed_action       (ed_action),
    .ed_delay        (ed_delay),
    .ed_lines        (ed_lines),
    .ev_crc_error    (ev_crc_error),
    .ev_corrupted    (ev_corrupted),
    .busy            (edit_busy)
  );

  // BACK
  logic       ev_tx_frame;
  logic [4:0] ev_tx_bytes;
  logic       ev_rule_drop;
  logic       ev_overflow_drop;
  logic       ev_delayed;
  logic       ev_delay_released;
  logic       back_busy;

  jam_back u_back (
    .clk_core          (clk_core),
    .clk_port          (clk_port),
    .core_rst_n        (core_rst_core_n),
    .fifo_core_rst_n   (fifo_core_rst_n),
    .fifo_port_rst_n   (fifo_port_rst_n),
    .ed_valid          (ed_valid),
    .ed_ready          (ed_ready),
    .ed_data           (ed_data),
    .ed_keep           (ed_keep),
    .ed_last           (ed_last),
    .ed_tuser          (ed_tuser),
    .ed_action         (ed_action),
    .ed_delay          (ed_delay),
    .ed_lines          (ed_lines),
    .tx_tdata          (tx_tdata),
    .tx_tkeep          (tx_tkeep),
    .tx_tlast          (tx_tlast),
    .tx_tuser          (tx_tuser),
    .tx_tvalid         (tx_tvalid),
    .tx_tready         (tx_tready),
    .dly_wr_valid      (dly_wr_valid),
    .dly_wr_ring       (dly_wr_ring),
    .dly_wr_last       (dly_wr_last),
    .dly_wr_data       (dly_wr_data),
    .dly_wr_desc       (dly_wr_desc),
    .dly_rd_ready      (dly_rd_ready),
    .dly_phase         (dly_phase),
    .dly_rd_data       (dly_rd_data),
    .dly_rd_valid      (dly_rd_valid),
    .dly_rd_last       (dly_rd_last),
    .dly_rd_desc       (dly_rd_desc),
    .dly_rd_ring       (dly_rd_ring),
    .dly_room_delay    (dly_room_delay),
    .dly_room_bypass   (dly_room_bypass),
    .dly_used_delay    (dly_used_delay),
    .ev_tx_frame       (ev_tx_frame),
    .ev_tx_bytes       (ev_tx_bytes),
    .ev_rule_drop      (ev_rule_drop),
    .ev_overflow_drop  (ev_overflow_drop),
    .ev_delayed        (ev_delayed),
    .ev_delay_released (ev_delay_released),
    .busy              (back_busy)
  );

  // STATISTICS
  always_ff @(posedge clk_core) begin
    if (!core_rst_core_n) begin
      stat_event    <= '0;
      stat_rx_bytes <= '0;
      stat_tx_bytes <= '0;
    end else begin
      stat_event <= {ev_delay_released,
                     ev_other,
                     ev_response,
                     ev_request,
                     ev_port_cut,
                     ev_tx_bytes != 5'd0,
                     ev_rx_bytes != 5'd0,
                     ev_corrupted,
                     ev_psn_error,
                     ev_tag_mismatch,
                     ev_crc_error,
                     ev_delayed,
                     ev_overflow_drop,
                     ev_rule_drop,
                     ev_tx_frame,
                     ev_rx_frame};
      stat_rx_bytes <= ev_rx_bytes;
      stat_tx_bytes <= ev_tx_bytes;
    end
  end

  // IDLE DETECT
  // dly_empty comes from a register in the top and is registered again here
  // like every other lane input.
  localparam logic [4:0] IDLE_CYCLES = 5'd16;

  logic       rings_empty;
  logic       quiet;
  logic [4:0] quiet_count;

  always_ff @(posedge clk_core) begin
    rings_empty <= dly_empty;
  end

  assign quiet = !front_busy && !edit_busy && !back_busy && rings_empty;

  always_ff @(posedge clk_core) begin
    if (!core_rst_core_n) begin
      quiet_count <= '0;
      stat_idle   <= 1'b0;
    end else begin
      if (!quiet) begin
        quiet_count <= '0;
      end else if (quiet_count != IDLE_CYCLES) begin
        quiet_count <= quiet_count + 5'd1;
      end
      stat_idle <= quiet && (quiet_count >= IDLE_CYCLES - 5'd1);
    end
  end

  // SCAN
  assign scan_out = 4'b0000;

endmodule
