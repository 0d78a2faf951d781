package jam_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import jam_frame_pkg::*;

  typedef struct packed {
    logic [23:0] qp_tag;
    logic [23:0] req_epsn;
    logic [23:0] req_offset;
    logic [23:0] rsp_offset;
    logic        enable;
    logic [1:0]  action;
    logic        on_req;
    logic        on_rsp;
    logic [2:0]  pmtu;
    logic [7:0]  count;
    logic [15:0] param;
  } entry_t;

  localparam int ACT_NONE    = 0;
  localparam int ACT_CORRUPT = 1;
  localparam int ACT_DROP    = 2;
  localparam int ACT_DELAY   = 3;

  // Counter numbers
  localparam int C_RX_FRAMES      = 0;
  localparam int C_TX_FRAMES      = 1;
  localparam int C_RULE_DROP      = 2;
  localparam int C_OVERFLOW_DROP  = 3;
  localparam int C_DELAYED        = 4;
  localparam int C_CRC_ERROR      = 5;
  localparam int C_TAG_MISMATCH   = 6;
  localparam int C_PSN_ERROR      = 7;
  localparam int C_CORRUPTED      = 8;
  localparam int C_RX_BYTES       = 9;
  localparam int C_TX_BYTES       = 10;
  localparam int C_PORT_CUT       = 11;
  localparam int C_REQUESTS       = 12;
  localparam int C_RESPONSES      = 13;
  localparam int C_OTHER          = 14;
  localparam int C_DELAY_RELEASED = 15;

  localparam int CLASS_OTHER    = 0;
  localparam int CLASS_REQUEST  = 1;
  localparam int CLASS_RESPONSE = 2;

  localparam int FATE_FORWARD = 0;
  localparam int FATE_DROP    = 1;
  localparam int FATE_DELAY   = 2;

  function automatic entry_t make_entry(int qp, int epsn, int req_offset, int rsp_offset,
                                        int action, bit on_req, bit on_rsp, int pmtu,
                                        int count, int param);
    entry_t e;
    e.qp_tag = 24'(qp);
    e.req_epsn = 24'(epsn);
    e.req_offset = 24'(req_offset);
    e.rsp_offset = 24'(rsp_offset);
    e.enable = 1'b1;
    e.action = 2'(action);
    e.on_req = on_req;
    e.on_rsp = on_rsp;
    e.pmtu = 3'(pmtu);
    e.count = 8'(count);
    e.param = 16'(param);
    return e;
  endfunction

  // Headers of one frame as the lane reads them
  typedef struct {
    bit           roce;
    bit           ipv6;
    int           ip_pos;
    int           ip_end;
    int           udp_pos;
    int           bth_pos;
    byte unsigned opcode;
    int           qp;
    int           psn;
    int           cls;
    int           capsule_pos;   // -1 without a capsule
    bit [31:0]    dma_length;
    bit           icrc;          // the datagram ends before the FCS, so it has an ICRC
  } header_t;

  function automatic header_t parse(jam_frame f, bit [15:0] udp_port);
    header_t h;
    int pos = 12;
    int ethertype;
    int tags = 0;
    int ip_length;
    h.roce = 1'b0;
    h.ipv6 = 1'b0;
    h.ip_pos = 0;
    h.ip_end = 0;
    h.udp_pos = 0;
    h.bth_pos = 0;
    h.opcode = 8'h00;
    h.qp = 0;
    h.psn = 0;
    h.cls = CLASS_OTHER;
    h.capsule_pos = -1;
    h.dma_length = 32'd0;
    h.icrc = 1'b0;
    if (f.size() < 64) return h;

    ethertype = f.get16(pos);
    while ((ethertype == 16'h8100 || ethertype == 16'h88A8) && tags < 2) begin
      pos += 4;
      tags++;
      ethertype = f.get16(pos);
    end
    h.ip_pos = pos + 2;
    if (ethertype == 16'h0800) begin
      if ((f.b[h.ip_pos] & 8'h0F) != 5) return h;
      if (f.b[h.ip_pos + 9] != 17) return h;
      ip_length = f.get16(h.ip_pos + 2);
      h.udp_pos = h.ip_pos + 20;
    end else if (ethertype == 16'h86DD) begin
      h.ipv6 = 1'b1;
      if (f.b[h.ip_pos + 6] != 17) return h;
      ip_length = 40 + f.get16(h.ip_pos + 4);
      h.udp_pos = h.ip_pos + 40;
    end else begin
      return h;
    end
    h.bth_pos = h.udp_pos + 8;
    h.ip_end = h.ip_pos + ip_length;
    if (h.bth_pos + 12 > f.size() - 4) return h;
    if (f.get16(h.udp_pos + 2) != int'(udp_port)) return h;
    // Beyond the first 7 beats only the longest frame bounds the datagram
    if (f.size() <= 112 && h.ip_end > f.size() - 4) return h;
    if (h.ip_end > 4220) return h;
    if (h.ip_end < h.bth_pos + 12 + 4) return h;
    h.roce = 1'b1;
    h.icrc = h.ip_end <= f.size() - 4;

    h.opcode = f.b[h.bth_pos];
    h.qp = f.get24(h.bth_pos + 5);
    h.psn = f.get24(h.bth_pos + 9);
    if (h.opcode <= 8'h0C || h.opcode == 8'h13 || h.opcode == 8'h14 || h.opcode == 8'h16 ||
        h.opcode == 8'h17) begin
      h.cls = CLASS_REQUEST;
    end else if (h.opcode >= 8'h0D && h.opcode <= 8'h12) begin
      h.cls = CLASS_RESPONSE;
    end
    if (h.opcode == 8'h00 || h.opcode == 8'h04) h.capsule_pos = h.bth_pos + 12;
    if (h.opcode == 8'h05 || h.opcode == 8'h17) h.capsule_pos = h.bth_pos + 16;
    if (h.opcode == OP_READ_REQUEST && h.bth_pos + 28 <= f.size()) begin
      h.dma_length = f.get32(h.bth_pos + 24);
    end
    return h;
  endfunction

  function automatic int pmtu_bytes(logic [2:0] pmtu);
    if (pmtu >= 1 && pmtu <= 5) return 256 << (pmtu - 1);
    return 256;
  endfunction

  function automatic int psn_step(header_t h, entry_t e);
    longint unsigned length = h.dma_length;
    longint unsigned mtu = pmtu_bytes(e.pmtu);
    longint unsigned packets;
    if (h.opcode != OP_READ_REQUEST) return 1;
    packets = (length + mtu - 1) / mtu;
    if (packets < 1) packets = 1;
    return int'(packets & 64'hFFFFFF);
  endfunction

  // Result of one frame
  class jam_outcome;
    jam_frame  out;
    int        fate;
    int        delay;        // units of 4 cycles
    int        lines;        // delay-ring lines from the IP length
    header_t   h;
    bit        changed;
    bit        crc_error;
    bit        icrc_bad;
    bit        fcs_bad;
    bit        updated;      // the entry was written back
    entry_t    entry_in;
    entry_t    entry_out;
    string     note;
  endclass

  class jam_lane_model;
    entry_t          bank [256];
    longint unsigned count [16];

    function new();
      clear_bank();
      clear_counts();
    endfunction

    function void clear_bank();
      for (int i = 0; i < 256; i++) bank[i] = '0;
    endfunction

    function void clear_counts();
      for (int c = 0; c < 16; c++) count[c] = 0;
    endfunction
  endclass

  class jam_model;
    jam_lane_model lane [8];
    bit            rules;
    bit [15:0]     udp_port;

    function new();
      for (int n = 0; n < 8; n++) lane[n] = new();
      rules = 1'b1;
      udp_port = 16'd4791;
    endfunction

    function void count_event(int n, int c, longint unsigned amount = 1);
      lane[n].count[c] = (lane[n].count[c] + amount) & 64'hFFFF_FFFF_FFFF;
    endfunction

    // Bytes and counters of one frame accepted on rx
    function jam_outcome predict(int n, jam_frame f);
      jam_outcome r = new();
      header_t h = parse(f, udp_port);
      entry_t e;
      int offset;
      int step;
      int d;
      bit rule;
      int corrupt_pos = -1;
      byte unsigned corrupt_mask = 8'h00;
      bit rewrite = 1'b0;
      int new_psn;
      int ip_frame;

      r.h = h;
      r.out = f.copy();
      r.fate = FATE_FORWARD;
      r.delay = 0;
      r.changed = 1'b0;
      r.updated = 1'b0;
      r.note = "";
      r.fcs_bad = !f.fcs_good();
      r.icrc_bad = h.icrc && (icrc_calc(f, h.ip_pos, h.ipv6, h.ip_end) != f.get_le32(h.ip_end - 4));
      r.crc_error = r.fcs_bad || r.icrc_bad || f.tuser;
      ip_frame = h.ip_end + 4;
      if (ip_frame < 64) ip_frame = 64;
      r.lines = (ip_frame + 31) / 32;

      count_event(n, C_RX_FRAMES);
      for (int k = 0; k < f.size(); k += 16) count_event(n, C_RX_BYTES, (f.size() - k >= 16) ? 16 : f.size() - k);
      if (r.crc_error) count_event(n, C_CRC_ERROR);
      if (h.roce && h.cls == CLASS_REQUEST) count_event(n, C_REQUESTS);
      else if (h.roce && h.cls == CLASS_RESPONSE) count_event(n, C_RESPONSES);
      else count_event(n, C_OTHER);

      if (!h.roce || h.cls == CLASS_OTHER) begin
        r.note = h.roce ? "roce, no class" : "not roce";
        return r;
      end

      e = lane[n].bank[h.qp & 8'hFF];
      r.entry_in = e;
      r.entry_out = e;
      if (!e.enable) begin
        r.note = "entry disabled";
        return r;
      end
      if (int'(e.qp_tag) != h.qp) begin
        count_event(n, C_TAG_MISMATCH);
        r.note = "tag mismatch";
        return r;
      end

      // PSN check and offset
      if (h.cls == CLASS_REQUEST) begin
        offset = e.req_offset;
        step = psn_step(h, e);
        d = (h.psn - int'(e.req_epsn)) & 24'hFFFFFF;
        if (d == 0) begin
          e.req_epsn = 24'(h.psn + step);
        end else if (d >= 24'h800000) begin
          count_event(n, C_PSN_ERROR);
          r.note = "duplicate";
        end else begin
          e.req_epsn = 24'(h.psn + step);
          count_event(n, C_PSN_ERROR);
          r.note = "ahead";
        end
      end else begin
        offset = e.rsp_offset;
      end
      new_psn = (h.psn + offset) & 24'hFFFFFF;
      rewrite = (offset != 0);

      // Rule
      rule = (e.action != 0) && (e.count != 0) && rules &&
             ((h.cls == CLASS_REQUEST) ? e.on_req : e.on_rsp) &&
             (e.action != ACT_CORRUPT || h.capsule_pos >= 0);
      if (rule) begin
        if (e.count != 8'd255) e.count = e.count - 8'd1;
        case (int'(e.action))
          ACT_CORRUPT: begin
            corrupt_pos = h.capsule_pos + int'(e.param[15:8]);
            corrupt_mask = e.param[7:0];
            if (corrupt_pos >= h.ip_end - 4 || corrupt_mask == 0) corrupt_pos = -1;
          end
          ACT_DROP: r.fate = FATE_DROP;
          ACT_DELAY: begin
            r.fate = FATE_DELAY;
            r.delay = e.param;
          end
          default: ;
        endcase
      end
      lane[n].bank[h.qp & 8'hFF] = e;
      r.entry_out = e;
      r.updated = 1'b1;
      if (r.fate == FATE_DROP) count_event(n, C_RULE_DROP);

      // Edit and CRCs
      if (rewrite) begin
        r.out.b[h.bth_pos + 9] = byte'(new_psn >> 16);
        r.out.b[h.bth_pos + 10] = byte'(new_psn >> 8);
        r.out.b[h.bth_pos + 11] = byte'(new_psn);
      end
      if (corrupt_pos >= 0) begin
        r.out.b[corrupt_pos] ^= corrupt_mask;
        count_event(n, C_CORRUPTED);
      end
      r.changed = rewrite || (corrupt_pos >= 0);
      if (r.changed) begin
        if (h.icrc) begin
          r.out.put_le32(h.ip_end - 4, icrc_calc(r.out, h.ip_pos, h.ipv6, h.ip_end) ^ (r.icrc_bad ? 32'hFFFFFFFF : 32'h0));
        end
        r.out.put_le32(r.out.size() - 4, r.out.fcs_calc() ^ ((r.fcs_bad || f.tuser) ? 32'hFFFFFFFF : 32'h0));
      end
      return r;
    endfunction
  endclass

endpackage
