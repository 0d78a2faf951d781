// Edit unit of the lane: PSN rewrite, corruption, CRC check and CRC regeneration.
module jam_edit (
  input  logic         clk,
  input  logic         rst_n,               // core_rst_core_n

  input  logic         fr_valid,
  output logic         fr_ready,
  input  logic [127:0] fr_data,
  input  logic [15:0]  fr_keep,
  input  logic         fr_last,
  input  logic         fr_err,
  input  logic [1:0]   fr_action,
  input  logic [15:0]  fr_delay,
  input  logic [7:0]   fr_lines,
  input  logic         fr_roce,
  input  logic         fr_ipv6,
  input  logic [4:0]   fr_ip_pos,
  input  logic [12:0]  fr_ip_end,
  input  logic         fr_rewrite,
  input  logic [6:0]   fr_bth_pos,
  input  logic [23:0]  fr_psn,
  input  logic         fr_corrupt,
  input  logic [12:0]  fr_corrupt_pos,
  input  logic [7:0]   fr_corrupt_mask,

  output logic         ed_valid,
  input  logic         ed_ready,
  output logic [127:0] ed_data,
  output logic [15:0]  ed_keep,
  output logic         ed_last,
  output logic         ed_tuser,
  output logic [1:0]   ed_action,
  output logic [15:0]  ed_delay,
  output logic [7:0]   ed_lines,

  output logic         ev_crc_error,
  output logic         ev_corrupted,
  output logic         busy
);

  // Both CRCs run from a zero state, which gives the same states as the usual
  // initial value: the FCS stream has its first 4 bytes inverted, and the
  // ICRC stream has 4 bytes of 0xFF just before the IP header. Bytes after a
  // CRC's end enter as zeros, so every beat takes the same 16-byte step and
  // no beat is shifted.

  // A beat keeps only the lane of its last byte, because tkeep is 2**k - 1.
  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   keep_lane;
    logic         last;
    logic         err;
    logic [1:0]   action;
    logic [15:0]  delay;
    logic [7:0]   lines;
  } beat_t;

  typedef struct packed {
    logic       edited;                     // an edit lands in this beat
    logic       corrupted;                  // ... the corruption does
    logic       icrc_end;                   // the ICRC ends in this beat
    logic [3:0] icrc_lane;                  // lane of the ICRC's last byte
  } mark_t;

  // RESIDUES
  // State after a good CRC ending at lane L and 15 - L zero bytes, taken back
  // over 4 bytes as every state here is.
  localparam logic [31:0] POLY = 32'hEDB88320;

  function automatic logic [31:0] zero_bytes(logic [31:0] crc, int count);
    logic [31:0] value;
    value = crc;
    for (int n = 0; n < 8 * count; n++) begin
      value = {1'b0, value[31:1]} ^ (value[0] ? POLY : 32'd0);
    end
    return value;
  endfunction

  function automatic logic [15:0][31:0] residue_table();
    logic [15:0][31:0] table_;
    for (int lane = 0; lane < 16; lane++) begin
      table_[lane] = zero_bytes(32'hFFFFFFFF, 15 - lane);
    end
    return table_;
  endfunction

  localparam logic [15:0][31:0] RESIDUE = residue_table();

  // LANE MASKS
  function automatic logic [15:0] lanes_at(logic [12:0] position, logic [8:0] beat);
    return (position[12:4] == beat) ? (16'd1 << position[3:0]) : 16'd0;
  endfunction

  function automatic logic [15:0] lanes_from(logic [12:0] position, logic [8:0] beat);
    if (beat > position[12:4]) begin
      return 16'hFFFF;
    end
    if (beat == position[12:4]) begin
      return 16'hFFFF << position[3:0];
    end
    return 16'd0;
  endfunction

  function automatic logic [15:0] lanes_upto(logic [3:0] last_lane);
    return 16'hFFFF >> (4'd15 - last_lane);
  endfunction

  function automatic logic [127:0] byte_mask(logic [15:0] lanes);
    logic [127:0] mask;
    for (int lane = 0; lane < 16; lane++) begin
      mask[8*lane +: 8] = {8{lanes[lane]}};
    end
    return mask;
  endfunction

  // Lanes of the 4 CRC bytes ending at last_lane, in its beat and in the beat before.
  function automatic logic [15:0] tail_lanes(logic [3:0] last_lane);
    return (last_lane >= 4'd3) ? (lanes_upto(last_lane) & (16'hFFFF << (last_lane - 4'd3)))
                               : lanes_upto(last_lane);
  endfunction

  function automatic logic [15:0] spill_lanes(logic [3:0] last_lane);
    return (last_lane < 4'd3) ? (16'hFFFF << (5'd13 + {1'b0, last_lane})) : 16'd0;
  endfunction

  // CRC bytes go out least significant first, so lane L takes byte (L - last_lane - 1) mod 4.
  function automatic logic [127:0] spread(logic [31:0] value, logic [1:0] last_lane);
    logic [31:0] word;
    case (last_lane)
      2'd0:    word = {value[23:0], value[31:24]};
      2'd1:    word = {value[15:0], value[31:16]};
      2'd2:    word = {value[7:0],  value[31:8]};
      default: word = value;
    endcase
    return {4{word}};
  endfunction

  // FLOW CONTROL
  // Every stage moves on advance. The front and the back register their own
  // side of each handshake, so ready passes through here combinationally.
  logic advance;
  logic take;
  logic in_frame;

  assign fr_ready = advance && rst_n;
  assign take     = fr_valid && fr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (take) begin
      in_frame <= !fr_last;
    end
  end

  // FRAME FIELDS
  // The port's fields on a first beat, then the copy held for the rest of the frame.
  logic        ctx_roce;
  logic        ctx_ipv6;
  logic [4:0]  ctx_ip_pos;
  logic [12:0] ctx_ip_end;
  logic        ctx_rewrite;
  logic [6:0]  ctx_bth_pos;
  logic [23:0] ctx_psn;
  logic        ctx_corrupt;
  logic [12:0] ctx_corrupt_pos;
  logic [7:0]  ctx_corrupt_mask;
  logic [8:0]  last_index;                  // beat number of the last beat taken

  always_ff @(posedge clk) begin
    if (take && !in_frame) begin
      ctx_roce         <= fr_roce;
      ctx_ipv6         <= fr_ipv6;
      ctx_ip_pos       <= fr_ip_pos;
      ctx_ip_end       <= fr_ip_end;
      ctx_rewrite      <= fr_rewrite;
      ctx_bth_pos      <= fr_bth_pos;
      ctx_psn          <= fr_psn;
      ctx_corrupt      <= fr_corrupt;
      ctx_corrupt_pos  <= fr_corrupt_pos;
      ctx_corrupt_mask <= fr_corrupt_mask;
    end
  end

  logic        roce;
  logic        ipv6;
  logic        rewrite;
  logic        corrupt;
  logic [12:0] ip_pos;
  logic [12:0] ip_end;
  logic [12:0] bth_pos;
  logic [12:0] corrupt_pos;
  logic [12:0] icrc_last;
  logic [8:0]  index;

  assign roce        = in_frame ? ctx_roce : fr_roce;
  assign ipv6        = in_frame ? ctx_ipv6 : fr_ipv6;
  assign rewrite     = in_frame ? ctx_rewrite : fr_rewrite;
  assign corrupt     = in_frame ? ctx_corrupt : fr_corrupt;
  assign ip_pos      = {8'd0, in_frame ? ctx_ip_pos : fr_ip_pos};
  assign ip_end      = in_frame ? ctx_ip_end : fr_ip_end;
  assign bth_pos     = {6'd0, in_frame ? ctx_bth_pos : fr_bth_pos};
  assign corrupt_pos = in_frame ? ctx_corrupt_pos : fr_corrupt_pos;
  assign icrc_last   = ip_end - 13'd1;
  assign index       = in_frame ? last_index + 9'd1 : 9'd0;

  always_ff @(posedge clk) begin
    if (take) begin
      last_index <= index;
    end
  end

  // INPUT STAGE
  // Lane selects of the beat on the port for the CRC streams and the edits.
  logic [15:0] icrc_on;
  logic [15:0] icrc_fill;
  logic [15:0] icrc_nibble;
  logic [3:0]  keep_lane;
  logic [15:0] edit_lanes;                  // a cut frame can end before its edits
  logic [15:0] psn_high_lanes;
  logic [15:0] psn_middle_lanes;
  logic [15:0] psn_low_lanes;
  logic [15:0] corrupt_lanes;
  mark_t       mark;

  always_comb begin
    icrc_on = lanes_from(ip_pos - 13'd4, index) & ~lanes_from(ip_end, index);
    if (!roce) begin
      icrc_on = 16'd0;
    end

    icrc_fill = ~lanes_from(ip_pos, index);
    icrc_fill |= lanes_at(ip_pos + 13'd1, index);
    icrc_fill |= lanes_at(ip_pos + (ipv6 ? 13'd2 : 13'd8), index);
    icrc_fill |= lanes_at(ip_pos + (ipv6 ? 13'd3 : 13'd10), index);
    icrc_fill |= lanes_at(ip_pos + (ipv6 ? 13'd7 : 13'd11), index);
    icrc_fill |= lanes_at(bth_pos - 13'd2, index);
    icrc_fill |= lanes_at(bth_pos - 13'd1, index);
    icrc_fill |= lanes_at(bth_pos + 13'd4, index);

    icrc_nibble = ipv6 ? lanes_at(ip_pos, index) : 16'd0;
  end

  always_comb begin
    keep_lane = 4'd0;
    for (int lane = 1; lane < 16; lane++) begin
      if (fr_keep[lane]) begin
        keep_lane = lane[3:0];
      end
    end
  end

  assign edit_lanes       = lanes_upto(keep_lane);
  assign psn_high_lanes   = rewrite ? lanes_at(bth_pos + 13'd9, index) & edit_lanes : 16'd0;
  assign psn_middle_lanes = rewrite ? lanes_at(bth_pos + 13'd10, index) & edit_lanes : 16'd0;
  assign psn_low_lanes    = rewrite ? lanes_at(bth_pos + 13'd11, index) & edit_lanes : 16'd0;
  assign corrupt_lanes    = corrupt ? lanes_at(corrupt_pos, index) & edit_lanes : 16'd0;

  // A cut frame can end before its ICRC does, and then has none.
  always_comb begin
    mark.edited    = (psn_high_lanes | psn_middle_lanes | psn_low_lanes | corrupt_lanes) != 16'd0;
    mark.corrupted = corrupt_lanes != 16'd0;
    mark.icrc_end  = roce && (icrc_last[12:4] == index) && (!fr_last || icrc_last[3:0] <= keep_lane);
    mark.icrc_lane = icrc_last[3:0];
  end

  logic        s1_valid;
  logic        s1_first;
  beat_t       s1_beat;
  mark_t       s1_mark;
  logic [15:0] s1_icrc_data;                // lanes taken as received
  logic [15:0] s1_icrc_fill;                // lanes taken as 0xFF
  logic [15:0] s1_icrc_nibble;              // IPv6 byte 0, low 4 bits taken as 1
  logic [3:0]  s1_fcs_invert;               // leading bytes of the FCS stream
  logic [15:0] s1_psn_high;
  logic [15:0] s1_psn_middle;
  logic [15:0] s1_psn_low;
  logic [15:0] s1_corrupt;
  logic [23:0] s1_psn;
  logic [7:0]  s1_corrupt_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s1_first          <= !in_frame;
      s1_beat.data      <= fr_data;
      s1_beat.keep_lane <= keep_lane;
      s1_beat.last      <= fr_last;
      s1_beat.err       <= fr_err;
      s1_beat.action    <= fr_action;
      s1_beat.delay     <= fr_delay;
      s1_beat.lines     <= fr_lines;
      s1_mark           <= mark;
      s1_icrc_data      <= icrc_on & ~icrc_fill;
      s1_icrc_fill      <= icrc_on & icrc_fill;
      s1_icrc_nibble    <= icrc_on & icrc_nibble;
      s1_fcs_invert     <= in_frame ? 4'd0 : fr_keep[3:0];
      s1_psn_high       <= psn_high_lanes;
      s1_psn_middle     <= psn_middle_lanes;
      s1_psn_low        <= psn_low_lanes;
      s1_corrupt        <= corrupt_lanes;
      s1_psn            <= in_frame ? ctx_psn : fr_psn;
      s1_corrupt_mask   <= in_frame ? ctx_corrupt_mask : fr_corrupt_mask;
    end
  end

  // STATE STAGE
  // Edits, the three CRC streams and the state after each beat.
  logic [127:0] edited_data;
  logic [127:0] delta_stream;
  logic [127:0] icrc_stream;
  logic [127:0] fcs_stream;
  logic [15:0]  fcs_lanes;

  assign fcs_lanes = lanes_upto(s1_beat.keep_lane);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [7:0] received;
      logic [7:0] value;
      received = s1_beat.data[8*lane +: 8];

      value = received;
      if (s1_psn_high[lane]) begin
        value = s1_psn[23:16];
      end
      if (s1_psn_middle[lane]) begin
        value = s1_psn[15:8];
      end
      if (s1_psn_low[lane]) begin
        value = s1_psn[7:0];
      end
      if (s1_corrupt[lane]) begin
        value = value ^ s1_corrupt_mask;
      end
      edited_data[8*lane +: 8]  = value;
      delta_stream[8*lane +: 8] = value ^ received;

      icrc_stream[8*lane +: 8] = (received & {8{s1_icrc_data[lane]}})
                               | {8{s1_icrc_fill[lane]}}
                               | {4'd0, {4{s1_icrc_nibble[lane]}}};

      fcs_stream[8*lane +: 8] = received & {8{fcs_lanes[lane]}};
      if (lane < 4) begin
        fcs_stream[8*lane +: 8] = fcs_stream[8*lane +: 8] ^ {8{s1_fcs_invert[lane]}};
      end
    end
  end

  logic        crc_load;
  logic [31:0] fcs_state;
  logic [31:0] icrc_state;
  logic [31:0] delta_state;

  assign crc_load = advance && s1_valid;

  jam_crc #(.REWIND(4)) u_fcs_crc (
    .clk   (clk),
    .load  (crc_load),
    .first (s1_first),
    .data  (fcs_stream),
    .state (fcs_state)
  );

  jam_crc #(.REWIND(4)) u_icrc_crc (
    .clk   (clk),
    .load  (crc_load),
    .first (s1_first),
    .data  (icrc_stream),
    .state (icrc_state)
  );

  jam_crc #(.REWIND(4)) u_delta_crc (
    .clk   (clk),
    .load  (crc_load),
    .first (s1_first),
    .data  (delta_stream),
    .state (delta_state)
  );

  logic        s2_valid;
  logic        s2_first;
  beat_t       s2_beat;
  mark_t       s2_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_first     <= s1_first;
      s2_beat      <= s1_beat;
      s2_beat.data <= edited_data;
      s2_mark      <= s1_mark;
    end
  end

  // CHECK STAGE
  // A received CRC is good when the state after its beat equals the residue
  // for its end lane. No frame under 4 bytes matches one. Rewound to the CRC's
  // first byte, the state is the received CRC XOR the one the bytes call for,
  // so it gives the patch without taking the CRC out of the beats.
  //
  // Edits lie inside the ICRC's coverage on bytes that it does not mask, so
  // the new ICRC undoes their effect on the FCS, and only a bad received ICRC
  // reaches it. In a frame without an ICRC the edits reach the FCS directly.
  logic        edited_seen;                 // an edit landed in an earlier beat of this frame
  logic        corrupted_seen;
  logic        icrc_seen;                   // an earlier beat of this frame ended its ICRC
  logic        icrc_bad_seen;               // ... and the ICRC was bad
  logic        edited;
  logic        corrupted;
  logic        icrc_done;
  logic        icrc_bad;
  logic        fcs_good;
  logic [31:0] icrc_value;
  logic [31:0] fcs_value;

  assign edited     = s2_mark.edited || (!s2_first && edited_seen);
  assign corrupted  = s2_mark.corrupted || (!s2_first && corrupted_seen);
  assign icrc_done  = s2_mark.icrc_end || (!s2_first && icrc_seen);
  assign icrc_bad   = s2_mark.icrc_end ? (icrc_state != RESIDUE[s2_mark.icrc_lane])
                                       : (!s2_first && icrc_bad_seen);
  assign fcs_good   = fcs_state == RESIDUE[s2_beat.keep_lane];
  assign icrc_value = icrc_state ^ delta_state;

  always_comb begin
    if (!icrc_done) begin
      fcs_value = fcs_state ^ delta_state;
    end else if (icrc_bad) begin
      fcs_value = fcs_state ^ icrc_state;
    end else begin
      fcs_value = fcs_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edited_seen    <= 1'b0;
      corrupted_seen <= 1'b0;
      icrc_seen      <= 1'b0;
      icrc_bad_seen  <= 1'b0;
    end else if (advance && s2_valid) begin
      edited_seen    <= edited;
      corrupted_seen <= corrupted;
      icrc_seen      <= icrc_done;
      icrc_bad_seen  <= icrc_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_crc_error <= 1'b0;
      ev_corrupted <= 1'b0;
    end else begin
      ev_crc_error <= advance && s2_valid && s2_beat.last && (icrc_bad || !fcs_good || s2_beat.err);
      ev_corrupted <= advance && s2_valid && s2_beat.last && corrupted;
    end
  end

  // The states are taken back 4 bytes already. The rest, 15 - icrc_lane bytes
  // for the ICRC and 15 - keep_lane for the FCS, is taken here and in the
  // next stage.
  logic [31:0] icrc_back8;
  logic [31:0] fcs_back8;

  jam_crc32_rewind #(.BYTES(8)) u_icrc_back8 (.value(icrc_value), .result(icrc_back8));
  jam_crc32_rewind #(.BYTES(8)) u_fcs_back8  (.value(fcs_value),  .result(fcs_back8));

  logic        s3_valid;
  logic        s3_first;
  beat_t       s3_beat;
  logic        s3_icrc_here;                // the ICRC of an edited frame ends in this beat
  logic        s3_fcs_here;                 // last beat of an edited frame
  logic [3:0]  s3_icrc_lane;
  logic        s3_icrc_good;
  logic        s3_fcs_good;                 // good and no error mark
  logic [31:0] s3_icrc_part;
  logic [31:0] s3_fcs_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_first     <= s2_first;
      s3_beat      <= s2_beat;
      s3_icrc_here <= edited && s2_mark.icrc_end;
      s3_fcs_here  <= edited && s2_beat.last;
      s3_icrc_lane <= s2_mark.icrc_lane;
      s3_icrc_good <= !icrc_bad;
      s3_fcs_good  <= fcs_good && !s2_beat.err;
      s3_icrc_part <= !s2_mark.icrc_lane[3] ? icrc_back8 : icrc_value;
      s3_fcs_part  <= !s2_beat.keep_lane[3] ? fcs_back8 : fcs_value;
    end
  end

  // PATCH STAGE
  logic [31:0] icrc_far_back4;
  logic [31:0] icrc_far;
  logic [31:0] icrc_far_back2;
  logic [31:0] icrc_near;
  logic [31:0] icrc_near_back1;
  logic [31:0] fcs_far_back4;
  logic [31:0] fcs_far;
  logic [31:0] fcs_far_back2;
  logic [31:0] fcs_near;
  logic [31:0] fcs_near_back1;

  jam_crc32_rewind #(.BYTES(4)) u_icrc_far_back4  (.value(s3_icrc_part), .result(icrc_far_back4));
  assign icrc_far = !s3_icrc_lane[2] ? icrc_far_back4 : s3_icrc_part;
  jam_crc32_rewind #(.BYTES(2)) u_icrc_far_back2  (.value(icrc_far),     .result(icrc_far_back2));
  assign icrc_near = !s3_icrc_lane[1] ? icrc_far_back2 : icrc_far;
  jam_crc32_rewind #(.BYTES(1)) u_icrc_near_back1 (.value(icrc_near),    .result(icrc_near_back1));

  jam_crc32_rewind #(.BYTES(4)) u_fcs_far_back4   (.value(s3_fcs_part),  .result(fcs_far_back4));
  assign fcs_far = !s3_beat.keep_lane[2] ? fcs_far_back4 : s3_fcs_part;
  jam_crc32_rewind #(.BYTES(2)) u_fcs_far_back2   (.value(fcs_far),      .result(fcs_far_back2));
  assign fcs_near = !s3_beat.keep_lane[1] ? fcs_far_back2 : fcs_far;
  jam_crc32_rewind #(.BYTES(1)) u_fcs_near_back1  (.value(fcs_near),     .result(fcs_near_back1));

  logic        s4_valid;
  logic        s4_first;
  beat_t       s4_beat;
  logic        s4_icrc_here;
  logic        s4_fcs_here;
  logic [3:0]  s4_icrc_lane;
  logic [31:0] s4_icrc_patch;
  logic [31:0] s4_fcs_patch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_first      <= s3_first;
      s4_beat       <= s3_beat;
      s4_icrc_here  <= s3_icrc_here;
      s4_fcs_here   <= s3_fcs_here;
      s4_icrc_lane  <= s3_icrc_lane;
      s4_icrc_patch <= (!s3_icrc_lane[0] ? icrc_near_back1 : icrc_near) ^ {32{s3_icrc_good}};
      s4_fcs_patch  <= (!s3_beat.keep_lane[0] ? fcs_near_back1 : fcs_near) ^ {32{s3_fcs_good}};
    end
  end

  // HOLD STAGE
  // A beat waits here for the next beat of its frame, because a CRC that
  // ends in the first 3 lanes of a beat starts in the beat before. The held
  // beat is offered on ed_* once its successor is in the patch stage, or at
  // once if it is a last beat.
  logic [3:0]   s4_keep_lane;
  logic [15:0]  icrc_tail;
  logic [15:0]  fcs_tail;
  logic [15:0]  icrc_spill;
  logic [15:0]  fcs_spill;
  logic [127:0] icrc_spread;
  logic [127:0] fcs_spread;
  logic [127:0] patch_new;
  logic [127:0] patch_held;
  logic         hold_valid;
  beat_t        hold_beat;

  assign s4_keep_lane = s4_beat.keep_lane;
  assign icrc_tail    = s4_icrc_here ? tail_lanes(s4_icrc_lane) : 16'd0;
  assign fcs_tail     = s4_fcs_here ? tail_lanes(s4_keep_lane) : 16'd0;
  assign icrc_spill   = (s4_icrc_here && !s4_first) ? spill_lanes(s4_icrc_lane) : 16'd0;
  assign fcs_spill    = (s4_fcs_here && !s4_first) ? spill_lanes(s4_keep_lane) : 16'd0;
  assign icrc_spread  = spread(s4_icrc_patch, s4_icrc_lane[1:0]);
  assign fcs_spread   = spread(s4_fcs_patch, s4_keep_lane[1:0]);
  // The two patches can share bytes in a cut frame, so they add.
  assign patch_new    = (icrc_spread & byte_mask(icrc_tail)) ^ (fcs_spread & byte_mask(fcs_tail));
  assign patch_held   = (icrc_spread & byte_mask(icrc_spill)) ^ (fcs_spread & byte_mask(fcs_spill));

  assign ed_valid = hold_valid && (s4_valid || hold_beat.last);
  assign advance  = !ed_valid || ed_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (advance) begin
      hold_valid <= s4_valid || (hold_valid && !ed_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s4_valid) begin
      hold_beat      <= s4_beat;
      hold_beat.data <= s4_beat.data ^ patch_new;
    end
  end

  // OUTPUTS
  assign ed_data   = hold_beat.data ^ (s4_valid ? patch_held : 128'd0);
  assign ed_keep   = lanes_upto(hold_beat.keep_lane);
  assign ed_last   = hold_beat.last;
  assign ed_tuser  = hold_beat.last && hold_beat.err;
  assign ed_action = hold_beat.action;
  assign ed_delay  = hold_beat.delay;
  assign ed_lines  = hold_beat.lines;

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || hold_valid;

endmodule
