// State unit: bank schedule, PSN check and update, rules, register access and bank clear.
module jam_state (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rules,             // RULES, registered
  input  logic         issue,             // a RoCE record enters the index register
  input  logic         rec_request,
  input  logic         rec_response,
  input  logic         rec_read,
  input  logic         rec_capsule,
  input  logic [23:0]  rec_qp,
  input  logic [23:0]  rec_psn,
  input  logic [31:0]  rec_dma,
  input  logic         rec_ipv6,
  input  logic [4:0]   rec_ip_pos,
  input  logic [12:0]  rec_ip_end,
  input  logic [6:0]   rec_bth_pos,
  input  logic [7:0]   rec_lines,
  input  logic [6:0]   rec_capsule_pos,
  input  logic [8:0]   rec_capsule_room,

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
  output logic         clear_done,        // copy of mgmt_ready for use inside the front
  output logic         stall,             // hold the front for one cycle to make a grant slot

  // decision of the oldest record, taken with its first beat
  input  logic         pop,
  output logic         head_valid,
  output logic [1:0]   head_action,
  output logic [15:0]  head_delay,
  output logic [7:0]   head_lines,
  output logic         head_ipv6,
  output logic [4:0]   head_ip_pos,
  output logic [12:0]  head_ip_end,
  output logic         head_rewrite,
  output logic [6:0]   head_bth_pos,
  output logic [23:0]  head_psn,
  output logic         head_corrupt,
  output logic [12:0]  head_corrupt_pos,
  output logic [7:0]   head_corrupt_mask,

  output logic         ev_tag_mismatch,
  output logic         ev_psn_error,
  output logic         busy
);

  localparam int QUEUE_DEPTH = 2;

  // INPUT REGISTERS
  logic [127:0] entry;                   // bank read data, meaningful only after a read
  logic         req_q;
  logic         we_q;
  logic [7:0]   index_q;
  logic [127:0] wdata_q;

  always_ff @(posedge clk) begin
    entry   <= st_rdata;
    req_q   <= mgmt_req;
    we_q    <= mgmt_we;
    index_q <= mgmt_index;
    wdata_q <= mgmt_wdata;
  end

  // RECORD REGISTER
  // Records are at least four cycles apart, so one register holds a record
  // through cycles 0 to 3 of its schedule.
  logic        r_request;
  logic        r_read;
  logic        r_capsule;
  logic [23:0] r_qp;
  logic [23:0] r_psn;
  logic [31:0] r_dma;
  logic        r_ipv6;
  logic [4:0]  r_ip_pos;
  logic [12:0] r_ip_end;
  logic [6:0]  r_bth_pos;
  logic [7:0]  r_lines;
  logic [6:0]  r_capsule_pos;
  logic [8:0]  r_capsule_room;

  always_ff @(posedge clk) begin
    if (issue) begin
      r_request      <= rec_request;
      r_read         <= rec_read;
      r_capsule      <= rec_capsule;
      r_qp           <= rec_qp;
      r_psn          <= rec_psn;
      r_dma          <= rec_dma;
      r_ipv6         <= rec_ipv6;
      r_ip_pos       <= rec_ip_pos;
      r_ip_end       <= rec_ip_end;
      r_bth_pos      <= rec_bth_pos;
      r_lines        <= rec_lines;
      r_capsule_pos  <= rec_capsule_pos;
      r_capsule_room <= rec_capsule_room;
    end
  end

  // SCHEDULE
  logic [3:0] cycle;                     // record in cycle k of its schedule
  logic [3:0] access;                    // and it reads and may write the bank

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle  <= '0;
      access <= '0;
    end else begin
      cycle  <= {cycle[2:0], issue};
      access <= {access[2:0], issue & (rec_request | rec_response)};
    end
  end

  // NEXT PSN FOR EACH PATH MTU
  // The step of a READ REQUEST is ceil(DMA length / MTU), at least 1, so each
  // candidate is the PSN plus the shifted length with the round-up as carry in.
  // The sums are split over cycles 0 and 1 and are ready for cycle 3.
  logic [4:0][12:0] low_sum;             // low 12 bits with their carry out
  logic [4:0][11:0] high_term;
  logic [4:0][23:0] next_psn;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      automatic int          shift = 8 + p;
      automatic logic [31:0] low_mask = (32'd1 << shift) - 32'd1;
      automatic logic [23:0] whole = r_read ? 24'(r_dma >> shift) : 24'd0;
      automatic logic        round_up = !r_read || ((r_dma & low_mask) != 32'd0) || (r_dma == 32'd0);
      low_sum[p]   <= 13'(r_psn[11:0]) + 13'(whole[11:0]) + 13'(round_up);
      high_term[p] <= r_psn[23:12] + whole[23:12];
      next_psn[p]  <= {high_term[p] + 12'(low_sum[p][12]), low_sum[p][11:0]};
    end
  end

  // CHECK AND UPDATE (cycle 3)
  logic [23:0] entry_tag;
  logic [23:0] entry_epsn;
  logic [23:0] entry_req_offset;
  logic [23:0] entry_rsp_offset;
  logic        entry_enable;
  logic [1:0]  entry_action;
  logic        entry_on_req;
  logic        entry_on_rsp;
  logic [2:0]  entry_pmtu;
  logic [7:0]  entry_count;
  logic [15:0] entry_param;

  assign entry_tag        = entry[127:104];
  assign entry_epsn       = entry[103:80];
  assign entry_req_offset = entry[79:56];
  assign entry_rsp_offset = entry[55:32];
  assign entry_enable     = entry[31];
  assign entry_action     = entry[30:29];
  assign entry_on_req     = entry[28];
  assign entry_on_rsp     = entry[27];
  assign entry_pmtu       = entry[26:24];
  assign entry_count      = entry[23:16];
  assign entry_param      = entry[15:0];

  logic        check;
  logic        update;
  logic        mismatch;
  logic [23:0] distance;
  logic        behind;
  logic [23:0] step_psn;
  logic [23:0] new_epsn;
  logic        applies;
  logic [7:0]  new_count;
  logic [23:0] offset;
  logic [23:0] request_psn;             // both sums are formed before the class selects one
  logic [23:0] response_psn;
  logic [23:0] new_psn;
  logic [12:0] corrupt_pos;
  logic        corrupt;
  logic [1:0]  action;
  logic        delay;

  assign check    = cycle[3] & access[3];
  assign update   = check & entry_enable & (entry_tag == r_qp);
  assign mismatch = check & entry_enable & (entry_tag != r_qp);
  assign distance = r_psn - entry_epsn;
  assign behind   = distance[23];

  always_comb begin
    case (entry_pmtu)
      3'd2:    step_psn = next_psn[1];
      3'd3:    step_psn = next_psn[2];
      3'd4:    step_psn = next_psn[3];
      3'd5:    step_psn = next_psn[4];
      default: step_psn = next_psn[0];
    endcase
  end

  assign new_epsn = (r_request && !behind) ? step_psn : entry_epsn;

  assign applies = update
                   && (entry_action != 2'd0)
                   && (entry_count != 8'd0)
                   && rules
                   && (r_request ? entry_on_req : entry_on_rsp)
                   && ((entry_action != 2'd1) || r_capsule);

  assign new_count = (applies && (entry_count != 8'hFF)) ? entry_count - 8'd1 : entry_count;
  assign offset    = r_request ? entry_req_offset : entry_rsp_offset;
  assign request_psn  = r_psn + entry_req_offset;
  assign response_psn = r_psn + entry_rsp_offset;
  assign new_psn   = r_request ? request_psn : response_psn;
  assign corrupt_pos = 13'(r_capsule_pos) + 13'(entry_param[15:8]);
  assign corrupt   = applies
                     && (entry_action == 2'd1)
                     && (entry_param[7:0] != 8'd0)
                     && ({1'b0, entry_param[15:8]} < r_capsule_room);
  assign delay     = applies && (entry_action == 2'd3);
  assign action    = !applies ? 2'd0 : ((entry_action == 2'd2) ? 2'd1 : (delay ? 2'd2 : 2'd0));

  // MANAGEMENT HANDSHAKE
  // A grant needs four cycles with no record in cycles 0 to 3. When only the
  // next record is in the way, the front stalls one cycle to make the slot.
  typedef enum logic [1:0] {
    MGMT_IDLE,
    MGMT_BUSY,
    MGMT_ACK
  } mgmt_state_t;

  mgmt_state_t mgmt_state;
  logic        pending;
  logic        slot_now;
  logic        slot_next;
  logic        grant;
  logic [2:0]  mgmt_step;                // access at the bank pins, bank data, read register
  logic        mgmt_read;
  logic        withdrawn;

  assign pending   = (mgmt_state == MGMT_IDLE) && req_q && clear_done;
  assign slot_now  = (access == 4'd0);
  assign slot_next = (access[2:0] == 3'd0);
  assign grant     = pending && slot_now;
  assign stall     = pending && !slot_now && slot_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mgmt_state <= MGMT_IDLE;
      mgmt_step  <= '0;
      mgmt_read  <= 1'b0;
      withdrawn  <= 1'b0;
      mgmt_ack   <= 1'b0;
    end else begin
      mgmt_step <= {mgmt_step[1:0], grant};
      case (mgmt_state)
        MGMT_IDLE: begin
          if (grant) begin
            mgmt_state <= MGMT_BUSY;
            mgmt_read  <= !we_q;
            withdrawn  <= 1'b0;
          end
        end
        MGMT_BUSY: begin
          if (!req_q) begin
            withdrawn <= 1'b1;
          end
          if (mgmt_step[2]) begin
            if (withdrawn || !req_q) begin
              mgmt_state <= MGMT_IDLE;
            end else begin
              mgmt_state <= MGMT_ACK;
              mgmt_ack   <= 1'b1;
            end
          end
        end
        default: begin
          if (!req_q) begin
            mgmt_state <= MGMT_IDLE;
            mgmt_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mgmt_step[2] && mgmt_read) begin
      mgmt_rdata <= entry;
    end
  end

  // BANK CLEAR
  // The port register mgmt_ready has a twin for the logic inside, so that the
  // port sees one flop and a buffer.
  logic       clearing;
  logic [7:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_index <= '0;
      clear_done  <= 1'b0;
      mgmt_ready  <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hFF) begin
        clearing   <= 1'b0;
        clear_done <= 1'b1;
        mgmt_ready <= 1'b1;
      end
    end
  end

  // BANK PINS
  // Clear, grant, record read and record write never fall in one cycle. The
  // write data is loaded for every checked record, and the tag check reaches
  // only the enables, to keep it off the wide multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_ce   <= 1'b0;
      st_we   <= 1'b0;
      st_addr <= '0;
    end else begin
      st_ce <= 1'b0;
      st_we <= 1'b0;
      if (clearing) begin
        st_ce   <= 1'b1;
        st_we   <= 1'b1;
        st_addr <= clear_index;
      end else if (grant) begin
        st_ce   <= 1'b1;
        st_we   <= we_q;
        st_addr <= index_q;
      end else if (cycle[0] && access[0]) begin
        st_ce   <= 1'b1;
        st_addr <= r_qp[7:0];
      end else if (update) begin
        st_ce   <= 1'b1;
        st_we   <= 1'b1;
        st_addr <= r_qp[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      st_wdata <= '0;
    end else if (grant) begin
      st_wdata <= wdata_q;
    end else if (check) begin
      st_wdata <= {entry_tag, new_epsn, entry[79:24], new_count, entry_param};
    end
  end

  // DECISION QUEUE
  // Decisions leave on schedule and wait here for their first beat, which the
  // edit can hold back at any time.
  typedef struct packed {
    logic [1:0]  action;
    logic [15:0] delay;
    logic [7:0]  lines;
    logic        ipv6;
    logic [4:0]  ip_pos;
    logic [12:0] ip_end;
    logic        rewrite;
    logic [6:0]  bth_pos;
    logic [23:0] psn;
    logic        corrupt;
    logic [12:0] corrupt_pos;
    logic [7:0]  corrupt_mask;
  } decision_t;

  decision_t                         decision;
  decision_t [QUEUE_DEPTH-1:0]       queue;
  logic [$clog2(QUEUE_DEPTH)-1:0]    queue_write;
  logic [$clog2(QUEUE_DEPTH)-1:0]    queue_read;
  logic [$clog2(QUEUE_DEPTH):0]      queue_count;
  decision_t                         head;

  always_comb begin
    decision                = '0;
    decision.action         = action;
    decision.delay          = delay ? entry_param : 16'd0;
    decision.lines          = r_lines;
    decision.ipv6           = r_ipv6;
    decision.ip_pos         = r_ip_pos;
    decision.ip_end         = r_ip_end;
    decision.rewrite        = update && (offset != 24'd0);
    decision.bth_pos        = r_bth_pos;
    decision.psn            = update ? new_psn : r_psn;
    decision.corrupt        = corrupt;
    decision.corrupt_pos    = corrupt ? corrupt_pos : 13'd0;
    decision.corrupt_mask   = corrupt ? entry_param[7:0] : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (cycle[3]) begin
      queue[queue_write] <= decision;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (cycle[3]) begin
        queue_write <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + ($clog2(QUEUE_DEPTH)+1)'(cycle[3]) - ($clog2(QUEUE_DEPTH)+1)'(pop);
    end
  end

  assign head              = queue[queue_read];
  assign head_valid        = (queue_count != '0);
  assign head_action       = head.action;
  assign head_delay        = head.delay;
  assign head_lines        = head.lines;
  assign head_ipv6         = head.ipv6;
  assign head_ip_pos       = head.ip_pos;
  assign head_ip_end       = head.ip_end;
  assign head_rewrite      = head.rewrite;
  assign head_bth_pos      = head.bth_pos;
  assign head_psn          = head.psn;
  assign head_corrupt      = head.corrupt;
  assign head_corrupt_pos  = head.corrupt_pos;
  assign head_corrupt_mask = head.corrupt_mask;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_tag_mismatch <= 1'b0;
      ev_psn_error    <= 1'b0;
      busy            <= 1'b0;
    end else begin
      ev_tag_mismatch <= mismatch;
      ev_psn_error    <= update && r_request && (distance != 24'd0);
      busy            <= (cycle != '0) || (queue_count != '0) || (mgmt_state != MGMT_IDLE)
                         || clearing;
    end
  end

  // SCHEDULE CHECKS
  // Checks start once reset has been seen at a clock edge: a simulation
  // applies an asynchronous clear only on an edge, so from a random start
  // a synchronized reset can read released for the first cycles, before
  // reset has reached this unit. Simulation only.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(pop && queue_count == '0));
      assert (!(cycle[3] && !pop && queue_count == ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH)));
      assert (!(issue && (cycle[2:0] != '0)));
      assert (!(grant && clearing));
    end
  end
`endif

endmodule
