// Header parser working on the taps of the beat delay line.
module jam_parser #(
  parameter int DEPTH = 14
) (
  input  logic                    clk,
  input  logic                    advance,
  input  logic [15:0]             udp_port,

  input  logic [DEPTH-1:0]        valid,
  input  logic [DEPTH-1:0]        last,
  input  logic [DEPTH-1:0]        cut,
  input  logic [DEPTH-1:0][15:0]  keep,
  input  logic [DEPTH-1:0][127:0] data,

  // record of the frame whose first beat is in stage 8
  output logic                    rec_roce,
  output logic                    rec_request,
  output logic                    rec_response,
  output logic                    rec_read,
  output logic                    rec_capsule,
  output logic [23:0]             rec_qp,
  output logic [23:0]             rec_psn,
  output logic [31:0]             rec_dma,
  output logic                    rec_ipv6,
  output logic [4:0]              rec_ip_pos,
  output logic [12:0]             rec_ip_end,
  output logic [6:0]              rec_bth_pos,
  output logic [7:0]              rec_lines,
  output logic [6:0]              rec_capsule_pos,
  output logic [8:0]              rec_capsule_room  // bytes from the capsule start to the ICRC, 0 to 256
);

  localparam int WINDOW_BEATS = 7;
  localparam int WINDOW_BYTES = 16 * WINDOW_BEATS;
  localparam int FRAME_MAX    = 4224;

  function automatic logic [7:0] beat_byte(input logic [127:0] beat, input int index);
    return beat[8*index +: 8];
  endfunction

  function automatic logic is_tpid(input logic [15:0] value);
    return (value == 16'h8100) || (value == 16'h88A8);
  endfunction

  function automatic logic [4:0] keep_bytes(input logic [15:0] value);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + 5'(value[i]);
    end
    return total;
  endfunction

  // STEP 1: TAGS AND IP VERSION (first beat in stage 5)
  logic [127:0] beat0;
  logic [127:0] beat1;
  logic [15:0]  type12;
  logic [15:0]  type16;
  logic [15:0]  type20;
  logic         vlan1;
  logic         vlan2;
  logic [15:0]  ether_type;
  logic [3:0]   ip_ihl;

  assign beat0      = data[5];
  assign beat1      = data[4] & {128{valid[4] & !last[5]}};
  assign type12     = {beat_byte(beat0, 12), beat_byte(beat0, 13)};
  assign type16     = {beat_byte(beat1, 0), beat_byte(beat1, 1)};
  assign type20     = {beat_byte(beat1, 4), beat_byte(beat1, 5)};
  assign vlan1      = is_tpid(type12);
  assign vlan2      = vlan1 && is_tpid(type16);
  assign ether_type = vlan2 ? type20 : (vlan1 ? type16 : type12);
  assign ip_ihl     = vlan2 ? beat1[51:48] : (vlan1 ? beat1[19:16] : beat0[115:112]);

  logic [2:0] s6_vlans;                  // one-hot: no tag, one tag, two tags
  logic       s6_ipv4;                   // IPv4 with IHL 5
  logic       s6_ipv6;

  always_ff @(posedge clk) begin
    if (advance) begin
      s6_vlans <= {vlan2, vlan1 & !vlan2, !vlan1};
      s6_ipv4  <= (ether_type == 16'h0800) && (ip_ihl == 4'd5);
      s6_ipv6  <= (ether_type == 16'h86DD);
    end
  end

  // STEP 2: FIELD SELECTION (first beat in stage 6, beat j in stage 6 - j)
  logic [WINDOW_BEATS-1:0] present;      // beat j belongs to the frame
  logic [WINDOW_BEATS-1:0] in_frame;     // and holds a beat
  logic [WINDOW_BEATS-1:0] frame_end;
  logic                    window_broken;
  logic                    window_cut;
  logic                    window_ended;
  logic [6:0]              window_length;
  logic [7:0]              header [WINDOW_BYTES];

  assign present[0] = 1'b1;

  for (genvar j = 1; j < WINDOW_BEATS; j++) begin : g_present
    assign present[j] = present[j-1] & valid[7-j] & !last[7-j];
  end

  always_comb begin
    for (int j = 0; j < WINDOW_BEATS; j++) begin
      in_frame[j]  = present[j] & valid[6-j];
      frame_end[j] = in_frame[j] & last[6-j];
    end
    window_broken = 1'b0;
    window_cut    = 1'b0;
    window_length = '0;
    for (int j = 0; j < WINDOW_BEATS; j++) begin
      window_broken = window_broken | (present[j] & !valid[6-j]);
      window_cut    = window_cut | (in_frame[j] & cut[6-j]);
      window_length = window_length | ({7{frame_end[j]}} & (7'(16 * j) + 7'(keep_bytes(keep[6-j]))));
    end
    window_ended = |frame_end;
    for (int n = 0; n < WINDOW_BYTES; n++) begin
      header[n] = beat_byte(data[6 - n / 16], n % 16) & {8{in_frame[n / 16]}};
    end
  end

  // Six layouts: no, one or two tags, then IPv4 or IPv6.
  logic [5:0]  layout;
  logic [15:0] sel_length;
  logic [7:0]  sel_protocol;
  logic [15:0] sel_port;
  logic [7:0]  sel_opcode;
  logic [23:0] sel_qp;
  logic [23:0] sel_psn;
  logic [31:0] sel_dma;

  assign layout = {s6_vlans & {3{s6_ipv6}}, s6_vlans & {3{s6_ipv4}}};

  always_comb begin
    sel_length   = '0;
    sel_protocol = '0;
    sel_port     = '0;
    sel_opcode   = '0;
    sel_qp       = '0;
    sel_psn      = '0;
    sel_dma      = '0;
    for (int c = 0; c < 6; c++) begin
      automatic int ip  = 14 + 4 * (c % 3);
      automatic int six = c / 3;
      automatic int bth = ip + ((six != 0) ? 48 : 28);
      if (layout[c]) begin
        if (six != 0) begin
          sel_length   = sel_length   | {header[ip+4], header[ip+5]};
          sel_protocol = sel_protocol | header[ip+6];
          sel_port     = sel_port     | {header[ip+42], header[ip+43]};
        end else begin
          sel_length   = sel_length   | {header[ip+2], header[ip+3]};
          sel_protocol = sel_protocol | header[ip+9];
          sel_port     = sel_port     | {header[ip+22], header[ip+23]};
        end
        sel_opcode = sel_opcode | header[bth];
        sel_qp     = sel_qp     | {header[bth+5], header[bth+6], header[bth+7]};
        sel_psn    = sel_psn    | {header[bth+9], header[bth+10], header[bth+11]};
        sel_dma    = sel_dma    | {header[bth+24], header[bth+25], header[bth+26], header[bth+27]};
      end
    end
  end

  logic [1:0]  s7_vlans;                 // no tag, one tag
  logic        s7_ipv4;
  logic        s7_ipv6;
  logic [15:0] s7_length;
  logic [7:0]  s7_protocol;
  logic [15:0] s7_port;
  logic [7:0]  s7_opcode;
  logic [23:0] s7_qp;
  logic [23:0] s7_psn;
  logic [31:0] s7_dma;
  logic        s7_bad;
  logic        s7_ended;
  logic [6:0]  s7_frame_length;

  always_ff @(posedge clk) begin
    if (advance) begin
      s7_vlans        <= s6_vlans[1:0];
      s7_ipv4         <= s6_ipv4;
      s7_ipv6         <= s6_ipv6;
      s7_length       <= sel_length;
      s7_protocol     <= sel_protocol;
      s7_port         <= sel_port;
      s7_opcode       <= sel_opcode;
      s7_qp           <= sel_qp;
      s7_psn          <= sel_psn;
      s7_dma          <= sel_dma;
      s7_bad          <= window_broken | window_cut;
      s7_ended        <= window_ended;
      s7_frame_length <= window_length;
    end
  end

  // STEP 3: CHECKS AND POSITIONS (first beat in stage 7)
  logic [4:0]  ip_pos;
  logic [6:0]  bth_pos;
  logic [16:0] ip_end;
  logic        header_ok;
  logic        request;
  logic        response;

  assign ip_pos  = s7_vlans[0] ? 5'd14 : (s7_vlans[1] ? 5'd18 : 5'd22);
  assign bth_pos = 7'(ip_pos) + (s7_ipv6 ? 7'd48 : 7'd28);
  assign ip_end  = 17'(ip_pos) + 17'(s7_length) + (s7_ipv6 ? 17'd40 : 17'd0);

  assign header_ok = (s7_ipv4 || s7_ipv6)
                     && (s7_protocol == 8'd17)
                     && (s7_port == udp_port)
                     && !s7_bad
                     && (!s7_ended || (s7_frame_length >= 7'd64));

  assign request  = (s7_opcode <= 8'h0C)
                    || (s7_opcode == 8'h13) || (s7_opcode == 8'h14)
                    || (s7_opcode == 8'h16) || (s7_opcode == 8'h17);
  assign response = (s7_opcode >= 8'h0D) && (s7_opcode <= 8'h12);

  logic        s8_header_ok;
  logic        s8_ended;
  logic [6:0]  s8_frame_length;
  logic [16:0] s8_ip_end;
  logic [4:0]  s8_ip_pos;
  logic [6:0]  s8_bth_pos;
  logic        s8_capsule_long;          // capsule after 4 bytes of immediate data or IETH

  always_ff @(posedge clk) begin
    if (advance) begin
      s8_header_ok    <= header_ok;
      s8_ended        <= s7_ended;
      s8_frame_length <= s7_frame_length;
      s8_ip_end       <= ip_end;
      s8_ip_pos       <= ip_pos;
      s8_bth_pos      <= bth_pos;
      rec_ipv6        <= s7_ipv6;
      rec_request     <= request;
      rec_response    <= response;
      rec_read        <= (s7_opcode == 8'h0C);
      rec_capsule     <= (s7_opcode == 8'h00) || (s7_opcode == 8'h04)
                         || (s7_opcode == 8'h05) || (s7_opcode == 8'h17);
      s8_capsule_long <= (s7_opcode == 8'h05) || (s7_opcode == 8'h17);
      rec_qp          <= s7_qp;
      rec_psn         <= s7_psn;
      rec_dma         <= s7_dma;
    end
  end

  // STEP 4: LENGTH CHECKS AND RECORD (first beat in stage 8)
  // A frame longer than the window is checked against the longest frame only,
  // because its own length is not known when the record is made.
  logic        end_after_bth;
  logic        end_before_fcs;
  logic [12:0] padded_end;
  logic [13:0] room;

  assign end_after_bth  = s8_ip_end >= 17'(s8_bth_pos) + 17'd16;
  assign end_before_fcs = s8_ended ? (s8_ip_end + 17'd4 <= 17'(s8_frame_length))
                                   : (s8_ip_end <= 17'(FRAME_MAX - 4));
  assign rec_roce       = s8_header_ok && end_after_bth && end_before_fcs;

  assign padded_end      = (s8_ip_end[12:0] < 13'd60) ? 13'd60 : s8_ip_end[12:0];
  assign rec_lines       = 8'((padded_end + 13'd35) >> 5);
  assign rec_ip_pos      = s8_ip_pos;
  assign rec_ip_end      = s8_ip_end[12:0];
  assign rec_bth_pos     = s8_bth_pos;
  assign rec_capsule_pos = s8_bth_pos + (s8_capsule_long ? 7'd16 : 7'd12);

  assign room             = 14'(s8_ip_end[12:0]) - 14'd4 - 14'(rec_capsule_pos);
  assign rec_capsule_room = room[13] ? 9'd0 : ((room > 14'd256) ? 9'd256 : room[8:0]);

endmodule
