package jam_frame_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // OPCODES
  localparam byte unsigned OP_SEND_FIRST      = 8'h00;
  localparam byte unsigned OP_SEND_MIDDLE     = 8'h01;
  localparam byte unsigned OP_SEND_LAST       = 8'h02;
  localparam byte unsigned OP_SEND_ONLY       = 8'h04;
  localparam byte unsigned OP_SEND_ONLY_IMM   = 8'h05;
  localparam byte unsigned OP_WRITE_FIRST     = 8'h06;
  localparam byte unsigned OP_WRITE_ONLY      = 8'h0A;
  localparam byte unsigned OP_READ_REQUEST    = 8'h0C;
  localparam byte unsigned OP_READ_RSP_FIRST  = 8'h0D;
  localparam byte unsigned OP_READ_RSP_MIDDLE = 8'h0E;
  localparam byte unsigned OP_READ_RSP_LAST   = 8'h0F;
  localparam byte unsigned OP_READ_RSP_ONLY   = 8'h10;
  localparam byte unsigned OP_ACK             = 8'h11;
  localparam byte unsigned OP_ATOMIC_ACK      = 8'h12;
  localparam byte unsigned OP_CMP_SWAP        = 8'h13;
  localparam byte unsigned OP_FETCH_ADD       = 8'h14;
  localparam byte unsigned OP_SEND_ONLY_INV   = 8'h17;
  localparam byte unsigned OP_CNP             = 8'h81;

  // CRC-32
  bit [31:0] crc_table [256];

  function automatic void crc_init();
    bit [31:0] value;
    for (int n = 0; n < 256; n++) begin
      value = n;
      for (int k = 0; k < 8; k++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      end
      crc_table[n] = value;
    end
  endfunction

  function automatic bit [31:0] crc_step(bit [31:0] crc, byte unsigned value);
    return (crc >> 8) ^ crc_table[(crc[7:0] ^ value)];
  endfunction

  class jam_frame;
    byte unsigned b[$];
    bit           tuser;
    int           id;
    string        what;

    function new();
      tuser = 1'b0;
      id = 0;
      what = "";
    endfunction

    function jam_frame copy();
      jam_frame other = new();
      other.b = b;
      other.tuser = tuser;
      other.id = id;
      other.what = what;
      return other;
    endfunction

    function int size();
      return b.size();
    endfunction

    function void push16(int value);
      b.push_back(byte'(value >> 8));
      b.push_back(byte'(value));
    endfunction

    function void push24(int value);
      b.push_back(byte'(value >> 16));
      b.push_back(byte'(value >> 8));
      b.push_back(byte'(value));
    endfunction

    function void push32(bit [31:0] value);
      push16(value[31:16]);
      push16(value[15:0]);
    endfunction

    function void push_le32(bit [31:0] value);
      for (int k = 0; k < 4; k++) b.push_back(value[8*k +: 8]);
    endfunction

    function void put_le32(int pos, bit [31:0] value);
      for (int k = 0; k < 4; k++) b[pos + k] = value[8*k +: 8];
    endfunction

    function bit [31:0] get_le32(int pos);
      bit [31:0] value;
      for (int k = 0; k < 4; k++) value[8*k +: 8] = b[pos + k];
      return value;
    endfunction

    function int get16(int pos);
      return (int'(b[pos]) << 8) | int'(b[pos + 1]);
    endfunction

    function int get24(int pos);
      return (int'(b[pos]) << 16) | (int'(b[pos + 1]) << 8) | int'(b[pos + 2]);
    endfunction

    function bit [31:0] get32(int pos);
      return {b[pos], b[pos + 1], b[pos + 2], b[pos + 3]};
    endfunction

    function bit [31:0] crc(int first, int count);
      bit [31:0] value = 32'hFFFFFFFF;
      for (int i = first; i < first + count; i++) value = crc_step(value, b[i]);
      return ~value;
    endfunction

    function bit [31:0] fcs_calc();
      return crc(0, b.size() - 4);
    endfunction

    function bit fcs_good();
      return b.size() >= 4 && fcs_calc() == get_le32(b.size() - 4);
    endfunction

    function void fcs_fix();
      put_le32(b.size() - 4, fcs_calc());
    endfunction

    // Beats of 16 bytes, byte 0 of the frame in tdata[7:0]
    function int beats();
      return (b.size() + 15) / 16;
    endfunction

    function void beat(int index, output logic [127:0] data, output logic [15:0] keep);
      data = '0;
      keep = '0;
      for (int k = 0; k < 16; k++) begin
        if (16*index + k < b.size()) begin
          data[8*k +: 8] = b[16*index + k];
          keep[k] = 1'b1;
        end
      end
    endfunction

    function string hex(int first, int count);
      string text = "";
      for (int i = first; i < first + count && i < b.size(); i++) begin
        text = {text, $sformatf("%02x", b[i])};
        if (i % 16 == 15) text = {text, " "};
      end
      return text;
    endfunction
  endclass

  // ICRC over the IP datagram with the variant fields masked
  function automatic bit [31:0] icrc_calc(jam_frame f, int ip_pos, bit ipv6, int ip_end);
    bit [31:0] value = 32'hFFFFFFFF;
    int udp_pos = ip_pos + (ipv6 ? 40 : 20);
    int bth_pos = udp_pos + 8;
    byte unsigned v;
    for (int k = 0; k < 8; k++) value = crc_step(value, 8'hFF);
    for (int i = ip_pos; i < ip_end - 4; i++) begin
      int rel = i - ip_pos;
      v = f.b[i];
      if (!ipv6 && (rel == 1 || rel == 8 || rel == 10 || rel == 11)) v = 8'hFF;
      if (ipv6 && rel == 0) v = v | 8'h0F;
      if (ipv6 && (rel == 1 || rel == 2 || rel == 3 || rel == 7)) v = 8'hFF;
      if (i == udp_pos + 6 || i == udp_pos + 7) v = 8'hFF;
      if (i == bth_pos + 4) v = 8'hFF;
      value = crc_step(value, v);
    end
    return ~value;
  endfunction

  // FRAME OPTIONS
  typedef struct {
    int           lane;
    int           vlans;        // 0 to 3 tags
    bit           ipv6;
    byte unsigned opcode;
    int           qp;
    int           psn;
    int           payload;      // bytes after the extension headers
    bit [31:0]    dma_length;   // RETH length of a READ REQUEST
    int           pad;          // padding bytes beyond the 60-byte minimum; -1 leaves a short frame short
    int           udp_port;
    int           ethertype;    // used when not IP
    int           ihl;
    int           protocol;
    int           ip_length_delta;
    byte unsigned bth_byte4;
    bit [15:0]    udp_checksum;
    byte unsigned tos;
    byte unsigned ttl;
    bit           bad_icrc;
    bit           bad_fcs;
    bit           tuser;
    int           id;
  } frame_opts_t;

  function automatic frame_opts_t roce_opts(int lane, byte unsigned opcode, int qp, int psn, int payload);
    frame_opts_t o;
    o.lane = lane;
    o.vlans = 0;
    o.ipv6 = 1'b0;
    o.opcode = opcode;
    o.qp = qp;
    o.psn = psn;
    o.payload = payload;
    o.dma_length = 32'd0;
    o.pad = 0;
    o.udp_port = 4791;
    o.ethertype = 16'h0800;
    o.ihl = 5;
    o.protocol = 17;
    o.ip_length_delta = 0;
    o.bth_byte4 = 8'h00;
    o.udp_checksum = 16'h0000;
    o.tos = 8'h00;
    o.ttl = 8'h40;
    o.bad_icrc = 1'b0;
    o.bad_fcs = 1'b0;
    o.tuser = 1'b0;
    o.id = 0;
    return o;
  endfunction

  // Extension headers between the BTH and the payload
  function automatic int ext_length(byte unsigned opcode);
    case (opcode)
      8'h03, 8'h05, 8'h09, 8'h16, 8'h17: return 4;
      8'h06, 8'h0A, 8'h0C: return 16;
      8'h0B: return 20;
      8'h0D, 8'h0F, 8'h10, 8'h11: return 4;
      8'h12: return 12;
      8'h13, 8'h14: return 28;
      8'h81: return 16;
      default: return 0;
    endcase
  endfunction

  function automatic jam_frame build_roce(frame_opts_t o);
    jam_frame f = new();
    int ip_pos;
    int ext = ext_length(o.opcode);
    int ip_payload = 8 + 12 + ext + o.payload + 4;
    int ip_length;
    int ip_end;
    int checksum;

    // ETHERNET
    f.b = '{8'h02, 8'h4A, 8'h41, 8'h4D, 8'h00, byte'(o.lane)};
    f.b.push_back(8'h02);
    f.b.push_back(8'h10);
    f.b.push_back(8'h20);
    f.b.push_back(8'h30);
    f.b.push_back(8'h40);
    f.b.push_back(byte'(o.lane));
    for (int t = 0; t < o.vlans; t++) begin
      f.push16((t == 0 && o.vlans >= 2) ? 16'h88A8 : 16'h8100);
      f.push16(16'h0100 + 16'(o.qp & 16'hFF) + 16'(t));
    end
    f.push16(o.ipv6 ? 16'h86DD : 16'h0800);
    ip_pos = f.size();

    // IP
    if (!o.ipv6) begin
      ip_length = 4 * o.ihl + ip_payload + o.ip_length_delta;
      f.b.push_back(byte'(8'h40 | o.ihl));
      f.b.push_back(o.tos);
      f.push16(ip_length);
      f.push16(o.id & 16'hFFFF);
      f.push16(16'h4000);
      f.b.push_back(o.ttl);
      f.b.push_back(byte'(o.protocol));
      f.push16(0);
      f.push32(32'h0A000001 + o.lane);
      f.push32(32'h0A000101 + o.lane);
      for (int k = 20; k < 4 * o.ihl; k++) f.b.push_back(8'h01);
      checksum = 0;
      for (int k = 0; k < 4 * o.ihl; k += 2) checksum += f.get16(ip_pos + k);
      checksum = (checksum & 16'hFFFF) + (checksum >> 16);
      checksum = (checksum & 16'hFFFF) + (checksum >> 16);
      checksum = ~checksum & 16'hFFFF;
      f.b[ip_pos + 10] = byte'(checksum >> 8);
      f.b[ip_pos + 11] = byte'(checksum);
    end else begin
      ip_length = 40 + ip_payload + o.ip_length_delta;
      f.b.push_back(byte'(8'h60 | (o.tos >> 4)));
      f.b.push_back(byte'(o.tos << 4) | 8'h0B);
      f.push16(16'hCDEF);
      f.push16(ip_length - 40);
      f.b.push_back(byte'(o.protocol));
      f.b.push_back(o.ttl);
      for (int k = 0; k < 16; k++) f.b.push_back(byte'(8'hA0 + k));
      for (int k = 0; k < 16; k++) f.b.push_back(byte'(8'hB0 + k + o.lane));
    end

    // UDP
    f.push16(16'hC000 | (o.qp & 16'h3FFF));
    f.push16(o.udp_port);
    f.push16(ip_payload);
    f.push16(o.udp_checksum);

    // BTH
    f.b.push_back(o.opcode);
    f.b.push_back(8'h00);
    f.push16(16'hFFFF);
    f.b.push_back(o.bth_byte4);
    f.push24(o.qp);
    f.b.push_back(8'h80);
    f.push24(o.psn);

    // EXTENSION HEADERS
    if (o.opcode == OP_READ_REQUEST || o.opcode == OP_WRITE_FIRST || o.opcode == OP_WRITE_ONLY ||
        o.opcode == 8'h0B) begin
      f.push32(32'h00001000);
      f.push32(32'h00010000 + o.id);
      f.push32(32'h0000ABCD);
      f.push32(o.opcode == OP_READ_REQUEST ? o.dma_length : 32'(o.payload));
      ext -= 16;
    end
    for (int k = 0; k < ext; k++) f.b.push_back(byte'(8'hE0 + k));

    // PAYLOAD
    for (int k = 0; k < o.payload; k++) begin
      if (k == 0) f.b.push_back(byte'(o.id >> 8));
      else if (k == 1) f.b.push_back(byte'(o.id));
      else f.b.push_back(byte'(o.id * 7 + k * 13));
    end

    // ICRC
    ip_end = ip_pos + ip_length - o.ip_length_delta;
    f.push_le32(32'h0);
    if (o.ihl == 5 || o.ipv6) begin
      f.put_le32(ip_end - 4, icrc_calc(f, ip_pos, o.ipv6, ip_end) ^ (o.bad_icrc ? 32'h00010000 : 32'h0));
    end

    // PADDING AND FCS
    while (f.size() < 60 && o.pad >= 0) f.b.push_back(8'h00);
    for (int k = 0; k < o.pad; k++) f.b.push_back(byte'(8'h5A + k));
    f.push_le32(32'h0);
    f.fcs_fix();
    if (o.bad_fcs) begin
      int at = f.size() - 2;
      f.b[at] = f.b[at] ^ 8'h20;
    end
    f.tuser = o.tuser;
    f.id = o.id;
    return f;
  endfunction

  // Plain Ethernet of a given length, FCS included
  function automatic jam_frame build_plain(int lane, int length, int ethertype, int id, bit bad_fcs);
    jam_frame f = new();
    f.b = '{8'h02, 8'h4A, 8'h41, 8'h4D, 8'h00, byte'(lane)};
    for (int k = 0; k < 6; k++) f.b.push_back(byte'(8'h70 + k));
    f.push16(ethertype);
    while (f.size() < length - 4) f.b.push_back(byte'(id * 3 + f.size()));
    f.push_le32(32'h0);
    f.fcs_fix();
    if (bad_fcs) begin
      int at = f.size() - 1;
      f.b[at] = f.b[at] ^ 8'h01;
    end
    f.id = id;
    return f;
  endfunction

endpackage
