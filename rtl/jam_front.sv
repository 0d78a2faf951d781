// Lane front: ingress FIFO, header gate, parser, beat delay line and state unit.
module jam_front (
  input  logic         clk_core,
  input  logic         clk_port,
  input  logic         core_rst_n,        // core_rst_core_n
  input  logic         fifo_core_rst_n,   // core_rst_core_n & port_rst_core_n
  input  logic         fifo_port_rst_n,   // core_rst_port_n & port_rst_port_n
  input  logic         port_cut_n,        // port_rst_core_n
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tuser,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  output logic         rx_waiting,
  output logic         rx_admit,
  input  logic         cfg_enable,
  input  logic         cfg_rules,
  input  logic [15:0]  cfg_udp_port,
  output logic [7:0]   st_addr,
  output logic         st_ce,
  output logic         st_we,
  output logic [127:0] st_wdata,
  input  logic [127:0] st_rdata,
  input  logic         mgmt_req,
  input  logic         mgmt_we,
  input  logic [7:0]   mgmt_index,
  input  logic [127:0] mgmt_wdata,
  output logic         mgmt_ack,
  output logic [127:0] mgmt_rdata,
  output logic         mgmt_ready,
  output logic         fr_valid,
  input  logic         fr_ready,
  output logic [127:0] fr_data,
  output logic [15:0]  fr_keep,
  output logic         fr_last,
  output logic         fr_err,
  output logic [1:0]   fr_action,
  output logic [15:0]  fr_delay,
  output logic [7:0]   fr_lines,
  output logic         fr_roce,
  output logic         fr_ipv6,
  output logic [4:0]   fr_ip_pos,
  output logic [12:0]  fr_ip_end,
  output logic         fr_rewrite,
  output logic [6:0]   fr_bth_pos,
  output logic [23:0]  fr_psn,
  output logic         fr_corrupt,
  output logic [12:0]  fr_corrupt_pos,
  output logic [7:0]   fr_corrupt_mask,
  output logic         ev_rx_frame,
  output logic [4:0]   ev_rx_bytes,
  output logic         ev_tag_mismatch,
  output logic         ev_psn_error,
  output logic         ev_request,
  output logic         ev_response,
  output logic         ev_other,
  output logic         ev_port_cut,
  output logic         busy               // any beat, record or access inside
);

  localparam int DEPTH        = 14;      // beat delay line stages
  localparam int RECORD_STAGE = 8;       // first beat's stage when its record is issued
  localparam int LAST_STAGE   = DEPTH - 1;
  localparam logic [7:0] OTHER_LINES = 8'd132;

  // CONFIGURATION REGISTERS
  logic        enable_q;
  logic        rules_q;
  logic [15:0] udp_port_q;

  always_ff @(posedge clk_core) begin
    enable_q   <= cfg_enable;
    rules_q    <= cfg_rules;
    udp_port_q <= cfg_udp_port;
  end

  // PIPELINE CONTROL
  // The line and everything before it move together. The output stage has a
  // skid register, so the edit's ready reaches only the last two registers.
  logic skid_full;
  logic stall;
  logic clear_done;
  logic advance;

  assign advance = !skid_full && !stall;

  // INGRESS
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic         beat_err;
  logic         beat_cut;
  logic [15:0]  beat_keep;
  logic [127:0] beat_data;
  logic         ingress_busy;

  jam_ingress u_ingress (
    .clk_core        (clk_core),
    .clk_port        (clk_port),
    .core_rst_n      (core_rst_n),
    .fifo_core_rst_n (fifo_core_rst_n),
    .fifo_port_rst_n (fifo_port_rst_n),
    .port_cut_n      (port_cut_n),
    .rx_tdata        (rx_tdata),
    .rx_tkeep        (rx_tkeep),
    .rx_tlast        (rx_tlast),
    .rx_tuser        (rx_tuser),
    .rx_tvalid       (rx_tvalid),
    .rx_tready       (rx_tready),
    .rx_waiting      (rx_waiting),
    .rx_admit        (rx_admit),
    .enable          (enable_q),
    .clear_done      (clear_done),
    .take            (advance),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_err        (beat_err),
    .beat_cut        (beat_cut),
    .beat_keep       (beat_keep),
    .beat_data       (beat_data),
    .busy            (ingress_busy),
    .ev_rx_frame     (ev_rx_frame),
    .ev_rx_bytes     (ev_rx_bytes),
    .ev_port_cut     (ev_port_cut)
  );

  // BEAT DELAY LINE
  logic [DEPTH-1:0]        line_valid;
  logic [DEPTH-1:0]        line_first;
  logic [DEPTH-1:0]        line_last;
  logic [DEPTH-1:0]        line_err;
  logic [DEPTH-1:0]        line_cut;
  logic [DEPTH-1:0]        line_mark;
  logic [DEPTH-1:0][15:0]  line_keep;
  logic [DEPTH-1:0][127:0] line_data;
  logic                    record_here;
  logic                    roce_record;

  jam_beat_delay #(.DEPTH(DEPTH), .MARK_STAGE(RECORD_STAGE + 1)) u_line (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .advance  (advance),
    .in_valid (beat_valid),
    .in_first (beat_first),
    .in_last  (beat_last),
    .in_err   (beat_err),
    .in_cut   (beat_cut),
    .in_keep  (beat_keep),
    .in_data  (beat_data),
    .mark_in  (roce_record),
    .valid    (line_valid),
    .first    (line_first),
    .last     (line_last),
    .err      (line_err),
    .cut      (line_cut),
    .mark     (line_mark),
    .keep     (line_keep),
    .data     (line_data)
  );

  // PARSER
  logic        rec_roce;
  logic        rec_request;
  logic        rec_response;
  logic        rec_read;
  logic        rec_capsule;
  logic [23:0] rec_qp;
  logic [23:0] rec_psn;
  logic [31:0] rec_dma;
  logic        rec_ipv6;
  logic [4:0]  rec_ip_pos;
  logic [12:0] rec_ip_end;
  logic [6:0]  rec_bth_pos;
  logic [7:0]  rec_lines;
  logic [6:0]  rec_capsule_pos;
  logic [8:0]  rec_capsule_room;

  jam_parser #(.DEPTH(DEPTH)) u_parser (
    .clk              (clk_core),
    .advance          (advance),
    .udp_port         (udp_port_q),
    .valid            (line_valid),
    .last             (line_last),
    .cut              (line_cut),
    .keep             (line_keep),
    .data             (line_data),
    .rec_roce         (rec_roce),
    .rec_request      (rec_request),
    .rec_response     (rec_response),
    .rec_read         (rec_read),
    .rec_capsule      (rec_capsule),
    .rec_qp           (rec_qp),
    .rec_psn          (rec_psn),
    .rec_dma          (rec_dma),
    .rec_ipv6         (rec_ipv6),
    .rec_ip_pos       (rec_ip_pos),
    .rec_ip_end       (rec_ip_end),
    .rec_bth_pos      (rec_bth_pos),
    .rec_lines        (rec_lines),
    .rec_capsule_pos  (rec_capsule_pos),
    .rec_capsule_room (rec_capsule_room)
  );

  assign record_here = line_valid[RECORD_STAGE] && line_first[RECORD_STAGE];
  assign roce_record = record_here && rec_roce;

  // STATE UNIT
  logic        pop;
  logic        head_valid;
  logic [1:0]  head_action;
  logic [15:0] head_delay;
  logic [7:0]  head_lines;
  logic        head_ipv6;
  logic [4:0]  head_ip_pos;
  logic [12:0] head_ip_end;
  logic        head_rewrite;
  logic [6:0]  head_bth_pos;
  logic [23:0] head_psn;
  logic        head_corrupt;
  logic [12:0] head_corrupt_pos;
  logic [7:0]  head_corrupt_mask;
  logic        state_busy;

  jam_state u_state (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .rules             (rules_q),
    .issue             (advance && roce_record),
    .rec_request       (rec_request),
    .rec_response      (rec_response),
    .rec_read          (rec_read),
    .rec_capsule       (rec_capsule),
    .rec_qp            (rec_qp),
    .rec_psn           (rec_psn),
    .rec_dma           (rec_dma),
    .rec_ipv6          (rec_ipv6),
    .rec_ip_pos        (rec_ip_pos),
    .rec_ip_end        (rec_ip_end),
    .rec_bth_pos       (rec_bth_pos),
    .rec_lines         (rec_lines),
    .rec_capsule_pos   (rec_capsule_pos),
    .rec_capsule_room  (rec_capsule_room),
    .st_addr           (st_addr),
    .st_ce             (st_ce),
    .st_we             (st_we),
    .st_wdata          (st_wdata),
    .st_rdata          (st_rdata),
    .mgmt_req          (mgmt_req),
    .mgmt_we           (mgmt_we),
    .mgmt_index        (mgmt_index),
    .mgmt_wdata        (mgmt_wdata),
    .mgmt_ack          (mgmt_ack),
    .mgmt_rdata        (mgmt_rdata),
    .mgmt_ready        (mgmt_ready),
    .clear_done        (clear_done),
    .stall             (stall),
    .pop               (pop),
    .head_valid        (head_valid),
    .head_action       (head_action),
    .head_delay        (head_delay),
    .head_lines        (head_lines),
    .head_ipv6         (head_ipv6),
    .head_ip_pos       (head_ip_pos),
    .head_ip_end       (head_ip_end),
    .head_rewrite      (head_rewrite),
    .head_bth_pos      (head_bth_pos),
    .head_psn          (head_psn),
    .head_corrupt      (head_corrupt),
    .head_corrupt_pos  (head_corrupt_pos),
    .head_corrupt_mask (head_corrupt_mask),
    .ev_tag_mismatch   (ev_tag_mismatch),
    .ev_psn_error      (ev_psn_error),
    .busy              (state_busy)
  );

  // CLASS EVENTS
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ev_request  <= 1'b0;
      ev_response <= 1'b0;
      ev_other    <= 1'b0;
    end else begin
      ev_request  <= advance && roce_record && rec_request;
      ev_response <= advance && roce_record && rec_response;
      ev_other    <= advance && record_here && !(rec_roce && (rec_request || rec_response));
    end
  end

  // DECISION JOIN
  // The decision of a RoCE frame is in the queue by the time its first beat
  // leaves the line, which the schedule and the line depth guarantee.
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic         err;
    logic [1:0]   action;
    logic [15:0]  delay;
    logic [7:0]   lines;
    logic         roce;
    logic         ipv6;
    logic [4:0]   ip_pos;
    logic [12:0]  ip_end;
    logic         rewrite;
    logic [6:0]   bth_pos;
    logic [23:0]  psn;
    logic         corrupt;
    logic [12:0]  corrupt_pos;
    logic [7:0]   corrupt_mask;
  } beat_t;

  logic  new_valid;
  logic  new_roce;
  beat_t new_beat;
  beat_t out_beat;
  beat_t skid_beat;

  assign new_valid = line_valid[LAST_STAGE];
  assign new_roce  = line_mark[LAST_STAGE];
  assign pop       = advance && new_valid && new_roce;

  always_comb begin
    new_beat      = '0;
    new_beat.data = line_data[LAST_STAGE];
    new_beat.keep = line_keep[LAST_STAGE];
    new_beat.last = line_last[LAST_STAGE];
    new_beat.err  = line_err[LAST_STAGE];
    if (new_roce) begin
      new_beat.action       = head_action;
      new_beat.delay        = head_delay;
      new_beat.lines        = head_lines;
      new_beat.roce         = 1'b1;
      new_beat.ipv6         = head_ipv6;
      new_beat.ip_pos       = head_ip_pos;
      new_beat.ip_end       = head_ip_end;
      new_beat.rewrite      = head_rewrite;
      new_beat.bth_pos      = head_bth_pos;
      new_beat.psn          = head_psn;
      new_beat.corrupt      = head_corrupt;
      new_beat.corrupt_pos  = head_corrupt_pos;
      new_beat.corrupt_mask = head_corrupt_mask;
    end else begin
      new_beat.lines = OTHER_LINES;
    end
  end

  // OUTPUT STAGE AND SKID
  logic out_free;

  assign out_free = !fr_valid || fr_ready;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fr_valid  <= 1'b0;
      skid_full <= 1'b0;
    end else if (skid_full) begin
      if (fr_ready) begin
        skid_full <= 1'b0;
      end
    end else if (advance) begin
      if (out_free) begin
        fr_valid <= new_valid;
      end else if (new_valid) begin
        skid_full <= 1'b1;
      end
    end else if (fr_ready) begin
      fr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (skid_full) begin
      if (fr_ready) begin
        out_beat <= skid_beat;
      end
    end else if (advance && new_valid) begin
      if (out_free) begin
        out_beat <= new_beat;
      end else begin
        skid_beat <= new_beat;
      end
    end
  end

  assign fr_data         = out_beat.data;
  assign fr_keep         = out_beat.keep;
  assign fr_last         = out_beat.last;
  assign fr_err          = out_beat.err;
  assign fr_action       = out_beat.action;
  assign fr_delay        = out_beat.delay;
  assign fr_lines        = out_beat.lines;
  assign fr_roce         = out_beat.roce;
  assign fr_ipv6         = out_beat.ipv6;
  assign fr_ip_pos       = out_beat.ip_pos;
  assign fr_ip_end       = out_beat.ip_end;
  assign fr_rewrite      = out_beat.rewrite;
  assign fr_bth_pos      = out_beat.bth_pos;
  assign fr_psn          = out_beat.psn;
  assign fr_corrupt      = out_beat.corrupt;
  assign fr_corrupt_pos  = out_beat.corrupt_pos;
  assign fr_corrupt_mask = out_beat.corrupt_mask;

  // BUSY
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ingress_busy || state_busy || (line_valid != '0) || fr_valid || skid_full;
    end
  end

  // JOIN CHECKS
  // Checks start once reset has been seen at a clock edge: a simulation
  // applies an asynchronous clear only on an edge, so from a random start
  // a synchronized reset can read released for the first cycles, before
  // reset has reached this unit. Simulation only.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;
  always @(posedge clk_core) if (!core_rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk_core) begin
    if (core_rst_n && checks_on) begin
      assert (!(pop && !head_valid));
    end
  end
`endif

endmodule
