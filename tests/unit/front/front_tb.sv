// Unit test of the lane front against a small reference of parsing and state update.
`timescale 1ns/1ps

module front_tb;

  typedef byte unsigned frame_t[$];

  typedef struct {
    bit          roce;
    bit          ipv6;
    int          ip_pos;
    int          ip_end;
    int          bth_pos;
    int          lines;
    int          action;
    int          delay;
    bit          rewrite;
    int          psn;
    bit          corrupt;
    int          corrupt_pos;
    int          corrupt_mask;
  } record_t;

  typedef struct {
    frame_t  bytes;
    bit      user;
    record_t record;
    bit      may_cut;                    // a port reset may cut it
    int      index;
    logic [127:0] entry_after;           // bank entry if the record stands
    logic [127:0] entry_before;
    bit      touched;
  } expect_t;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_port = 1'b0;
  logic core_rst_raw = 1'b0;
  logic port_rst_raw = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #0.62054 clk_port = ~clk_port;

  logic core_rst_core_n;
  logic port_rst_core_n;
  logic core_rst_port_n;
  logic port_rst_port_n;

  jam_rst_sync u_core_core (.clk(clk_core), .rst_n(core_rst_raw), .scan_mode(1'b0), .rst_sync_n(core_rst_core_n));
  jam_rst_sync u_port_core (.clk(clk_core), .rst_n(port_rst_raw), .scan_mode(1'b0), .rst_sync_n(port_rst_core_n));
  jam_rst_sync u_core_port (.clk(clk_port), .rst_n(core_rst_raw), .scan_mode(1'b0), .rst_sync_n(core_rst_port_n));
  jam_rst_sync u_port_port (.clk(clk_port), .rst_n(port_rst_raw), .scan_mode(1'b0), .rst_sync_n(port_rst_port_n));

  // DUT
  logic [127:0] rx_tdata = '0;
  logic [15:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_tuser = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic         rx_tready;
  logic         rx_waiting;
  logic         cfg_enable = 1'b1;
  logic         cfg_rules = 1'b1;
  logic [15:0]  cfg_udp_port = 16'd4791;
  logic [7:0]   st_addr;
  logic         st_ce;
  logic         st_we;
  logic [127:0] st_wdata;
  logic [127:0] st_rdata;
  logic         mgmt_req = 1'b0;
  logic         mgmt_we = 1'b0;
  logic [7:0]   mgmt_index = '0;
  logic [127:0] mgmt_wdata = '0;
  logic         mgmt_ack;
  logic [127:0] mgmt_rdata;
  logic         mgmt_ready;
  logic         fr_valid;
  logic         fr_ready = 1'b1;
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
  logic         busy;

  jam_front dut (
    .clk_core        (clk_core),
    .clk_port        (clk_port),
    .core_rst_n      (core_rst_core_n),
    .fifo_core_rst_n (core_rst_core_n & port_rst_core_n),
    .fifo_port_rst_n (core_rst_port_n & port_rst_port_n),
    .port_cut_n      (port_rst_core_n),
    .*
  );

  jam_sram u_bank (
    .clk   (clk_core),
    .ce    (st_ce),
    .we    (st_we),
    .addr  (st_addr),
    .wdata (st_wdata),
    .rdata (st_rdata)
  );

  // REFERENCE BANK
  logic [127:0] shadow [256];
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  function automatic int byte_at(input frame_t f, input int n);
    return (n < f.size()) ? int'(f[n]) : 0;
  endfunction

  function automatic int field(input frame_t f, input int n, input int count);
    int value = 0;
    for (int i = 0; i < count; i++) value = (value << 8) | byte_at(f, n + i);
    return value;
  endfunction

  // FRAME BUILDER
  function automatic frame_t build(input int vlans, input bit ipv6, input int port, input int opcode,
                                   input int qp, input int psn, input longint dma, input int payload,
                                   input int length_adjust = 0);
    frame_t f;
    int ip_pos;
    int datagram;
    int extension;
    extension = (opcode == 8'h0C) ? 16 : ((opcode == 8'h05 || opcode == 8'h17) ? 4 : 0);
    datagram = (ipv6 ? 40 : 20) + 8 + 12 + extension + payload + 4;
    for (int i = 0; i < 12; i++) f.push_back(8'($urandom));
    for (int v = 0; v < vlans; v++) begin
      if ((v + vlans) % 2 == 0) begin f.push_back(8'h88); f.push_back(8'hA8); end
      else begin f.push_back(8'h81); f.push_back(8'h00); end
      f.push_back(8'($urandom_range(0, 15)));
      f.push_back(8'($urandom));
    end
    ip_pos = f.size() + 2;
    if (ipv6) begin
      f.push_back(8'h86); f.push_back(8'hDD);
      f.push_back(8'h60); f.push_back(8'h01); f.push_back(8'h23); f.push_back(8'h45);
      f.push_back(8'((datagram - 40 + length_adjust) >> 8)); f.push_back(8'(datagram - 40 + length_adjust));
      f.push_back(8'd17); f.push_back(8'd64);
      for (int i = 0; i < 32; i++) f.push_back(8'($urandom));
    end else begin
      f.push_back(8'h08); f.push_back(8'h00);
      f.push_back(8'h45); f.push_back(8'h00);
      f.push_back(8'((datagram + length_adjust) >> 8)); f.push_back(8'(datagram + length_adjust));
      f.push_back(8'h12); f.push_back(8'h34); f.push_back(8'h40); f.push_back(8'h00);
      f.push_back(8'd64); f.push_back(8'd17); f.push_back(8'h00); f.push_back(8'h00);
      for (int i = 0; i < 8; i++) f.push_back(8'($urandom));
    end
    f.push_back(8'hC0); f.push_back(8'h01);
    f.push_back(8'(port >> 8)); f.push_back(8'(port));
    f.push_back(8'((datagram - (ipv6 ? 40 : 20)) >> 8)); f.push_back(8'(datagram - (ipv6 ? 40 : 20)));
    f.push_back(8'h00); f.push_back(8'h00);
    f.push_back(8'(opcode)); f.push_back(8'h40); f.push_back(8'hFF); f.push_back(8'hFF);
    f.push_back(8'h00); f.push_back(8'(qp >> 16)); f.push_back(8'(qp >> 8)); f.push_back(8'(qp));
    f.push_back(8'h00); f.push_back(8'(psn >> 16)); f.push_back(8'(psn >> 8)); f.push_back(8'(psn));
    if (opcode == 8'h0C) begin
      for (int i = 0; i < 12; i++) f.push_back(8'($urandom));
      f.push_back(8'(dma >> 24)); f.push_back(8'(dma >> 16)); f.push_back(8'(dma >> 8)); f.push_back(8'(dma));
    end else if (extension != 0) begin
      for (int i = 0; i < 4; i++) f.push_back(8'($urandom));
    end
    for (int i = 0; i < payload; i++) f.push_back(8'($urandom));
    for (int i = 0; i < 4; i++) f.push_back(8'($urandom));
    while (f.size() < 60) f.push_back(8'h00);
    for (int i = 0; i < 4; i++) f.push_back(8'($urandom));
    if (ip_pos < 0) f.delete();
    return f;
  endfunction

  function automatic frame_t plain(input int length);
    frame_t f;
    for (int i = 0; i < length; i++) f.push_back(8'($urandom));
    if (length > 13) begin
      f[12] = 8'h08;
      f[13] = 8'h06;
    end
    return f;
  endfunction

  // REFERENCE
  int exp_requests = 0;
  int exp_responses = 0;
  int exp_other = 0;
  int exp_mismatch = 0;
  int exp_psn_errors = 0;

  function automatic bit is_tpid(input int value);
    return (value == 16'h8100) || (value == 16'h88A8);
  endfunction

  task automatic reference(input frame_t f, output record_t r, output int index,
                                    output logic [127:0] entry_old, output logic [127:0] entry_new,
                                    output bit touched);
    int length = f.size();
    int vlans = 0;
    int ether_type = field(f, 12, 2);
    int ip_pos;
    bit v4;
    bit v6;
    int protocol;
    int ip_end;
    int udp_port;
    int bth;
    int opcode;
    bit request;
    bit response;
    logic [127:0] e;
    r = '{default: 0};
    r.lines = 132;
    index = 0;
    touched = 0;
    entry_old = '0;
    entry_new = '0;
    if (is_tpid(ether_type)) begin
      vlans = 1;
      ether_type = field(f, 16, 2);
      if (is_tpid(ether_type)) begin
        vlans = 2;
        ether_type = field(f, 20, 2);
      end
    end
    ip_pos = 14 + 4 * vlans;
    v4 = (ether_type == 16'h0800) && ((byte_at(f, ip_pos) & 15) == 5);
    v6 = (ether_type == 16'h86DD);
    protocol = v6 ? byte_at(f, ip_pos + 6) : byte_at(f, ip_pos + 9);
    ip_end = v6 ? ip_pos + 40 + field(f, ip_pos + 4, 2) : ip_pos + field(f, ip_pos + 2, 2);
    udp_port = field(f, ip_pos + (v6 ? 42 : 22), 2);
    bth = ip_pos + (v6 ? 48 : 28);
    if (!((v4 || v6) && protocol == 17 && udp_port == cfg_udp_port && length >= 64
          && ip_end >= bth + 16 && ip_end <= length - 4)) begin
      exp_other++;
      return;
    end
    r.roce = 1;
    r.ipv6 = v6;
    r.ip_pos = ip_pos;
    r.ip_end = ip_end;
    r.bth_pos = bth;
    r.lines = ((ip_end < 60 ? 60 : ip_end) + 4 + 31) / 32;
    r.psn = field(f, bth + 9, 3);
    opcode = byte_at(f, bth);
    request = (opcode <= 8'h0C) || opcode == 8'h13 || opcode == 8'h14 || opcode == 8'h16 || opcode == 8'h17;
    response = (opcode >= 8'h0D && opcode <= 8'h12);
    if (request) exp_requests++;
    else if (response) exp_responses++;
    else begin
      exp_other++;
      return;
    end
    index = field(f, bth + 7, 1);
    e = shadow[index];
    entry_old = e;
    if (!e[31]) return;
    if (e[127:104] != 24'(field(f, bth + 5, 3))) begin
      exp_mismatch++;
      return;
    end
    begin
      int psn = field(f, bth + 9, 3);
      int offset = request ? int'(e[79:56]) : int'(e[55:32]);
      int action = e[30:29];
      int count = e[23:16];
      bit applies;
      bit capsule = (opcode == 8'h00 || opcode == 8'h04 || opcode == 8'h05 || opcode == 8'h17);
      int capsule_pos = bth + 12 + ((opcode == 8'h05 || opcode == 8'h17) ? 4 : 0);
      r.psn = (psn + offset) & 24'hFFFFFF;
      r.rewrite = (offset != 0);
      if (request) begin
        int d = (psn - int'(e[103:80])) & 24'hFFFFFF;
        longint step = 1;
        if (opcode == 8'h0C) begin
          int pmtu = e[26:24];
          longint mtu = (pmtu >= 1 && pmtu <= 5) ? (longint'(256) << (pmtu - 1)) : 256;
          longint dma = field(f, bth + 24, 4) & 64'hFFFFFFFF;
          step = (dma + mtu - 1) / mtu;
          if (step < 1) step = 1;
        end
        if (d != 0) exp_psn_errors++;
        if (d < (1 << 23)) e[103:80] = 24'(longint'(psn) + step);
      end
      applies = action != 0 && count != 0 && cfg_rules && (request ? e[28] : e[27]) && (action != 1 || capsule);
      if (applies) begin
        if (count != 255) e[23:16] = 8'(count - 1);
        if (action == 1) begin
          int pos = capsule_pos + int'(e[15:8]);
          if (pos < ip_end - 4 && e[7:0] != 0) begin
            r.corrupt = 1;
            r.corrupt_pos = pos;
            r.corrupt_mask = e[7:0];
          end
        end else if (action == 2) begin
          r.action = 1;
        end else begin
          r.action = 2;
          r.delay = e[15:0];
        end
      end
      shadow[index] = e;
      touched = 1;
    end
    entry_new = e;
  endtask

  function automatic logic [127:0] make_entry(input int tag, input int epsn, input int req_offset,
                                              input int rsp_offset, input bit enable, input int action,
                                              input bit on_req, input bit on_rsp, input int pmtu,
                                              input int count, input int param);
    return {24'(tag), 24'(epsn), 24'(req_offset), 24'(rsp_offset), enable, 2'(action), on_req, on_rsp,
            3'(pmtu), 8'(count), 16'(param)};
  endfunction

  // PORT DRIVER
  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    bit           last;
    bit           user;
  } beat_t;

  beat_t   send_queue[$];
  bit      collect = 0;                  // keep records for a later search instead of comparing
  record_t collected[$];
  expect_t expect_queue[$];
  int      gap_percent = 0;
  int      ready_percent = 100;
  int      frames_sent = 0;

  int exp_bytes = 0;

  task automatic send(input frame_t f, input bit user = 0, input bit may_cut = 0);
    expect_t x;
    x.bytes = f;
    x.user = user;
    x.may_cut = may_cut;
    if (collect) x.record = '{default: 0};
    else reference(x.bytes, x.record, x.index, x.entry_before, x.entry_after, x.touched);
    exp_bytes += f.size();
    expect_queue.push_back(x);
    for (int b = 0; b * 16 < f.size(); b++) begin
      beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      for (int i = 0; i < 16 && b * 16 + i < f.size(); i++) begin
        beat.data[8*i +: 8] = f[b * 16 + i];
        beat.keep[i] = 1'b1;
      end
      beat.last = (b + 1) * 16 >= f.size();
      beat.user = beat.last & user;
      send_queue.push_back(beat);
    end
    frames_sent++;
  endtask

  bit taken = 0;

  always @(posedge clk_port) begin
    taken = rx_tvalid && rx_tready;
    if (taken) void'(send_queue.pop_front());
  end

  // A beat once offered stays until it is taken.
  always @(negedge clk_port) begin
    if (send_queue.size() != 0 && ((rx_tvalid && !taken) || $urandom_range(0, 99) >= gap_percent)) begin
      rx_tvalid = 1'b1;
      rx_tdata  = send_queue[0].data;
      rx_tkeep  = send_queue[0].keep;
      rx_tlast  = send_queue[0].last;
      rx_tuser  = send_queue[0].user;
    end else begin
      rx_tvalid = 1'b0;
    end
  end

  // OUTPUT MONITOR
  frame_t  seen;
  bit      seen_first = 1;
  record_t seen_record;
  int      frames_seen = 0;
  int      cut_seen = 0;
  int      lost_seen = 0;
  int      cut_kept = 0;                 // cut after the record, which stands
  int      roce_seen = 0;
  int      count_rx_frame = 0;
  int      count_rx_bytes = 0;
  int      count_requests = 0;
  int      count_responses = 0;
  int      count_other = 0;
  int      count_mismatch = 0;
  int      count_psn_errors = 0;
  int      count_port_cut = 0;

  always @(posedge clk_core) begin
    fr_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  always @(posedge clk_core) begin
    if (core_rst_core_n) begin
      count_rx_frame   += ev_rx_frame;
      count_rx_bytes   += ev_rx_bytes;
      count_requests   += ev_request;
      count_responses  += ev_response;
      count_other      += ev_other;
      count_mismatch   += ev_tag_mismatch;
      count_psn_errors += ev_psn_error;
      count_port_cut   += ev_port_cut;
    end
    if (core_rst_core_n && fr_valid && fr_ready) begin
      if (seen_first) begin
        seen_record.roce = fr_roce;
        seen_record.ipv6 = fr_ipv6;
        seen_record.ip_pos = fr_ip_pos;
        seen_record.ip_end = fr_ip_end;
        seen_record.bth_pos = fr_bth_pos;
        seen_record.lines = fr_lines;
        seen_record.action = fr_action;
        seen_record.delay = fr_delay;
        seen_record.rewrite = fr_rewrite;
        seen_record.psn = fr_psn;
        seen_record.corrupt = fr_corrupt;
        seen_record.corrupt_pos = fr_corrupt_pos;
        seen_record.corrupt_mask = fr_corrupt_mask;
      end
      seen_first = fr_last;
      for (int i = 0; i < 16; i++) begin
        if (fr_keep[i]) seen.push_back(fr_data[8*i +: 8]);
      end
      if (fr_last) check_frame(fr_err, fr_keep);
    end
  end

  function automatic bit same_record(record_t a, record_t b);
    if (a.roce != b.roce || a.lines != b.lines || a.action != b.action || a.delay != b.delay
        || a.rewrite != b.rewrite || a.corrupt != b.corrupt) return 0;
    if (a.roce && (a.ipv6 != b.ipv6 || a.ip_pos != b.ip_pos || a.ip_end != b.ip_end || a.bth_pos != b.bth_pos))
      return 0;
    if (a.rewrite && a.psn != b.psn) return 0;
    if (a.corrupt && (a.corrupt_pos != b.corrupt_pos || a.corrupt_mask != b.corrupt_mask)) return 0;
    return 1;
  endfunction

  task automatic check_frame(input bit err, input logic [15:0] keep);
    expect_t x;
    bit cut;
    if (expect_queue.size() == 0) begin
      fail("frame with nothing expected");
      seen.delete();
      return;
    end
    x = expect_queue.pop_front();
    frames_seen++;
    cut = x.may_cut && (seen.size() != x.bytes.size() || err && !x.user) && keep == 16'h0001
          && seen[seen.size()-1] == 0 && err;
    if (cut) begin
      cut_seen++;
      for (int i = 0; i < seen.size() - 1; i++) begin
        if (seen[i] != x.bytes[i]) begin
          fail($sformatf("cut frame %0d byte %0d differs", frames_seen, i));
          break;
        end
      end
      if (((seen.size() - 1) % 16) != 0) fail("cut beat does not follow a whole beat");
      // A cut frame either keeps its record and update or has neither.
      if (seen_record.roce) begin
        if (!same_record(seen_record, x.record)) fail($sformatf("cut frame %0d record differs", frames_seen));
        roce_seen++;
        cut_kept++;
      end else if (seen_record.lines != 132 || seen_record.action != 0 || seen_record.rewrite
                   || seen_record.corrupt) begin
        fail("cut frame without record carries a decision");
      end else if (x.touched) begin
        shadow[x.index] = x.entry_before;
      end
    end else begin
      if (seen.size() != x.bytes.size()) begin
        fail($sformatf("frame %0d has %0d bytes, expected %0d", frames_seen, seen.size(), x.bytes.size()));
      end else begin
        for (int i = 0; i < seen.size(); i++) begin
          if (seen[i] != x.bytes[i]) begin
            fail($sformatf("frame %0d byte %0d differs", frames_seen, i));
            break;
          end
        end
      end
      if (err != x.user) fail($sformatf("frame %0d error mark %0d, expected %0d", frames_seen, err, x.user));
      if (collect) begin
        collected.push_back(seen_record);
      end else if (!same_record(seen_record, x.record)) begin
        fail($sformatf("frame %0d record: roce %0d lines %0d action %0d delay %0d rewrite %0d psn %06h corrupt %0d at %0d mask %02h ip %0d..%0d bth %0d v6 %0d; expected roce %0d lines %0d action %0d delay %0d rewrite %0d psn %06h corrupt %0d at %0d mask %02h ip %0d..%0d bth %0d v6 %0d",
          frames_seen, seen_record.roce, seen_record.lines, seen_record.action, seen_record.delay,
          seen_record.rewrite, seen_record.psn, seen_record.corrupt, seen_record.corrupt_pos,
          seen_record.corrupt_mask, seen_record.ip_pos, seen_record.ip_end, seen_record.bth_pos, seen_record.ipv6,
          x.record.roce, x.record.lines, x.record.action, x.record.delay, x.record.rewrite, x.record.psn,
          x.record.corrupt, x.record.corrupt_pos, x.record.corrupt_mask, x.record.ip_pos, x.record.ip_end,
          x.record.bth_pos, x.record.ipv6));
      end
      if (seen_record.roce) roce_seen++;
    end
    seen.delete();
  endtask

  // REGISTER ACCESS
  task automatic mgmt_access(input bit write, input int index, input logic [127:0] wdata,
                             output logic [127:0] rdata);
    @(posedge clk_core);
    mgmt_req   <= 1'b1;
    mgmt_we    <= write;
    mgmt_index <= 8'(index);
    mgmt_wdata <= wdata;
    do @(posedge clk_core); while (!mgmt_ack);
    rdata = mgmt_rdata;
    mgmt_req <= 1'b0;
    mgmt_we  <= 1'bx;
    mgmt_wdata <= 'x;
    do @(posedge clk_core); while (mgmt_ack);
  endtask

  task automatic settle();
    int idle = 0;
    while (idle < 40) begin
      @(posedge clk_core);
      if (send_queue.size() == 0 && !busy && !rx_tvalid && !rx_waiting) idle++;
      else idle = 0;
    end
  endtask

  task automatic drain();
    settle();
    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d frames missing", expect_queue.size()));
      expect_queue.delete();
    end
  endtask

  task automatic check_events();
    if (count_rx_frame != frames_sent || count_rx_bytes != exp_bytes || count_requests != exp_requests
        || count_responses != exp_responses || count_other != exp_other || count_mismatch != exp_mismatch
        || count_psn_errors != exp_psn_errors)
      fail($sformatf("events rx %0d/%0d bytes %0d/%0d req %0d/%0d rsp %0d/%0d other %0d/%0d mismatch %0d/%0d psn %0d/%0d",
                     count_rx_frame, frames_sent, count_rx_bytes, exp_bytes, count_requests, exp_requests,
                     count_responses, exp_responses, count_other, exp_other, count_mismatch, exp_mismatch,
                     count_psn_errors, exp_psn_errors));
  endtask

  task automatic write_entry(input int index, input logic [127:0] value);
    logic [127:0] unused;
    drain();
    mgmt_access(1, index, value, unused);
    shadow[index] = value;
  endtask

  task automatic check_entry(input int index);
    logic [127:0] value;
    drain();
    mgmt_access(0, index, '0, value);
    if (value !== shadow[index]) fail($sformatf("entry %0d is %032h, expected %032h", index, value, shadow[index]));
  endtask

  // BANK PIN CHECKS
  // A record's read never meets an open write on its index, and no pin is unknown.
  always @(posedge clk_core) begin
    if (core_rst_core_n) begin
      if ($isunknown(st_ce) || $isunknown(st_we) || $isunknown(rx_tready) || $isunknown(fr_valid)
          || $isunknown(mgmt_ack) || $isunknown(busy))
        fail("control output unknown");
      if (st_ce && ($isunknown(st_addr) || (st_we && $isunknown(st_wdata)))) fail("bank pins unknown");
      if (fr_valid && fr_last === 1'bx) fail("fr_last unknown");
    end
  end

  // No transfer before the bank clear is done
  always @(posedge clk_port) begin
    if (core_rst_core_n && !mgmt_ready && rx_tready) fail("ready during the bank clear");
  end

  // RATE
  int accepted_beats = 0;
  int port_cycles = 0;
  bit measure = 0;
  int ready_low = 0;

  always @(posedge clk_port) begin
    if (measure && send_queue.size() != 0) begin
      port_cycles++;
      if (rx_tvalid && rx_tready) accepted_beats++;
      if (rx_tvalid && !rx_tready) ready_low++;
    end
  end

  // TESTS
  int qp_a = 24'h000105;
  int qp_b = 24'h000205;

  task automatic reset_all();
    core_rst_raw = 1'b0;
    port_rst_raw = 1'b0;
    repeat (5) @(posedge clk_core);
    core_rst_raw = 1'b1;
    port_rst_raw = 1'b1;
    for (int i = 0; i < 256; i++) shadow[i] = '0;
    wait (mgmt_ready);
  endtask

  initial begin
    logic [127:0] value;
    string places;
    for (int i = 0; i < 256; i++) u_bank.u_macro.mem[i] = {$urandom, $urandom, $urandom, $urandom};
    reset_all();

    // Bank clear
    check_entry(8'h05);
    check_entry(8'hFF);

    // Non-RoCE, short and long
    send(plain(64));
    send(plain(17));
    send(plain(1));
    send(plain(1514));
    send(build(0, 0, 4790, 8'h04, qp_a, 10, 0, 32));
    drain();

    // Entry with offsets and no rule
    write_entry(8'h05, make_entry(qp_a, 100, 24'h000010, 24'hFFFFF0, 1, 0, 0, 0, 3, 0, 0));
    for (int v = 0; v < 3; v++) begin
      send(build(v, 0, 4791, 8'h04, qp_a, 100 + 2 * v, 0, 32));
      send(build(v, 1, 4791, 8'h0A, qp_a, 101 + 2 * v, 0, 100));
      send(build(v, v == 1, 4791, 8'h11, qp_a, 5000, 0, 0));
    end
    check_entry(8'h05);

    // Tag mismatch, disabled entry, other opcodes
    send(build(0, 0, 4791, 8'h04, qp_b, 106, 0, 16));
    send(build(1, 0, 4791, 8'h81, qp_a, 106, 0, 16));
    send(build(2, 1, 4791, 8'h15, qp_a, 106, 0, 16));
    send(build(0, 0, 4791, 8'h00, 24'h000007, 3, 0, 16));
    check_entry(8'h05);

    // Duplicate, ahead and wrap
    send(build(0, 0, 4791, 8'h04, qp_a, 50, 0, 8));
    send(build(0, 0, 4791, 8'h04, qp_a, 300, 0, 8));
    write_entry(8'h05, make_entry(qp_a, 24'hFFFFFF, 24'hFFFFFF, 0, 1, 0, 0, 0, 1, 0, 0));
    send(build(0, 0, 4791, 8'h04, qp_a, 24'hFFFFFF, 0, 8));
    send(build(0, 0, 4791, 8'h0D, qp_a, 24'h000123, 0, 8));
    send(build(0, 0, 4791, 8'h04, qp_a, 0, 0, 8));
    check_entry(8'h05);

    // READ REQUEST steps for every path MTU
    for (int pmtu = 0; pmtu < 8; pmtu++) begin
      automatic longint lengths[6] = '{0, 1, 256, 257, 4096, 64'hFFFFFFFF};
      foreach (lengths[k]) begin
        write_entry(8'h05, make_entry(qp_a, 1000, 0, 0, 1, 0, 0, 0, pmtu, 0, 0));
        send(build(k % 3, k % 2, 4791, 8'h0C, qp_a, 1000, lengths[k], 0));
        check_entry(8'h05);
      end
    end

    // Rules: corrupt, drop, delay, count, RULES off
    write_entry(8'h05, make_entry(qp_a, 0, 0, 0, 1, 1, 1, 0, 1, 3, 16'h05A5));
    send(build(0, 0, 4791, 8'h04, qp_a, 0, 0, 64));
    send(build(1, 1, 4791, 8'h05, qp_a, 1, 0, 64));
    send(build(0, 0, 4791, 8'h01, qp_a, 2, 0, 64));
    send(build(0, 0, 4791, 8'h00, qp_a, 2, 0, 4));
    send(build(2, 0, 4791, 8'h17, qp_a, 3, 0, 64));
    send(build(0, 0, 4791, 8'h04, qp_a, 4, 0, 64));
    check_entry(8'h05);
    write_entry(8'h05, make_entry(qp_a, 0, 0, 0, 1, 1, 1, 1, 1, 255, 16'h4000));
    send(build(0, 0, 4791, 8'h04, qp_a, 0, 0, 64));
    send(build(0, 0, 4791, 8'h04, qp_a, 1, 0, 200));
    write_entry(8'h05, make_entry(qp_a, 0, 0, 7, 1, 2, 0, 1, 1, 2, 0));
    send(build(0, 0, 4791, 8'h04, qp_a, 0, 0, 64));
    send(build(0, 0, 4791, 8'h10, qp_a, 9, 0, 64));
    send(build(0, 0, 4791, 8'h11, qp_a, 9, 0, 64));
    send(build(0, 0, 4791, 8'h12, qp_a, 9, 0, 64));
    write_entry(8'h05, make_entry(qp_a, 0, 1, 7, 1, 3, 1, 1, 1, 255, 16'h1234));
    send(build(0, 0, 4791, 8'h04, qp_a, 0, 0, 64));
    send(build(0, 0, 4791, 8'h11, qp_a, 9, 0, 64));
    drain();
    cfg_rules = 1'b0;
    send(build(0, 0, 4791, 8'h04, qp_a, 1, 0, 64));
    drain();
    cfg_rules = 1'b1;
    cfg_udp_port = 16'd5000;
    send(build(0, 0, 4791, 8'h04, qp_a, 2, 0, 64));
    send(build(0, 1, 5000, 8'h04, qp_a, 2, 0, 64));
    drain();
    cfg_udp_port = 16'd4791;
    check_entry(8'h05);

    // Bad lengths and a frame with an error mark
    send(build(0, 0, 4791, 8'h04, qp_a, 3, 0, 8, 20));
    send(build(0, 1, 4791, 8'h04, qp_a, 3, 0, 20, -10));
    send(build(0, 0, 4791, 8'h04, qp_a, 3, 0, 8, -9));
    send(build(0, 0, 4791, 8'h04, qp_a, 3, 0, 8), 1);
    for (int adjust = -2; adjust <= 4; adjust++) begin
      send(build(adjust % 3, adjust < 0, 4791, 8'h04, qp_a, 4, 0, 24, adjust));
      send(build(0, 0, 4791, 8'h04, qp_a, 4, 0, 0, adjust));
    end
    check_entry(8'h05);

    // Back to back on one QP at full rate, with back-pressure
    write_entry(8'h05, make_entry(qp_a, 0, 24'h000100, 0, 1, 1, 1, 0, 1, 255, 16'h0011));
    write_entry(8'h06, make_entry(24'h000006, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0));
    for (int pass = 0; pass < 3; pass++) begin
      ready_percent = (pass == 0) ? 100 : ((pass == 1) ? 70 : 30);
      measure = (pass == 0);
      for (int i = 0; i < 60; i++) send(build(0, 0, 4791, 8'h04, qp_a, 200 * pass + i, 0, 0));
      drain();
      measure = 0;
      check_entry(8'h05);
    end
    ready_percent = 100;
    $display("front_tb: back-to-back minimum frames took %0d of %0d port cycles (ready low %0d)",
             accepted_beats, port_cycles, ready_low);

    // Register accesses under traffic: writes to another index, reads of the busy one
    begin
      logic [127:0] history[$];
      automatic int last_found = 0;
      history.push_back(shadow[8'h05]);
      fork
        begin
          for (int i = 0; i < 120; i++) begin
            send(build(i % 3, i % 2, 4791, (i % 4 == 3) ? 8'h11 : 8'h04, qp_a, 600 + i, 0, (i % 5) * 8));
            history.push_back(shadow[8'h05]);
          end
        end
        begin
          repeat (30) @(posedge clk_core);
          for (int i = 0; i < 40; i++) begin
            logic [127:0] read_value;
            logic [127:0] unused;
            mgmt_access(1, 8'h06, make_entry(24'h000006, i, 0, 0, 1, 0, 0, 0, 1, 0, 0), unused);
            mgmt_access(0, 8'h05, '0, read_value);
            begin
              automatic int found = -1;
              foreach (history[h]) if (history[h] === read_value && h >= last_found) begin found = h; break; end
              if (found < 0) fail("read under traffic returned no later state of the entry");
              else last_found = found;
            end
            repeat ($urandom_range(0, 12)) @(posedge clk_core);
          end
          shadow[8'h06] = make_entry(24'h000006, 39, 0, 0, 1, 0, 0, 0, 1, 0, 0);
        end
      join
      check_entry(8'h05);
      check_entry(8'h06);
    end

    // Access dropped after one cycle: granted at once on an idle bank, so it may
    // land, but it is never acknowledged.
    drain();
    @(posedge clk_core);
    mgmt_req <= 1'b1;
    mgmt_we <= 1'b1;
    mgmt_index <= 8'h07;
    mgmt_wdata <= '1;
    @(posedge clk_core);
    mgmt_req <= 1'b0;
    repeat (10) begin
      @(posedge clk_core);
      if (mgmt_ack) fail("withdrawn access acknowledged");
    end
    mgmt_access(0, 8'h07, '0, value);
    if (value !== '0 && value !== '1) fail("withdrawn access left a partial entry");
    shadow[8'h07] = value;

    // Port side gaps
    gap_percent = 40;
    for (int i = 0; i < 20; i++) send(build(i % 3, i % 2, 4791, 8'h04, qp_a, 900 + i, 0, i * 12));
    drain();
    gap_percent = 0;
    check_entry(8'h05);

    // Edit holds the front long enough to fill the FIFO
    for (int i = 0; i < 12; i++) send(build(i % 3, 0, 4791, 8'h0A, qp_a, 1100 + i, 0, 100));
    repeat (20) @(posedge clk_core);
    ready_percent = 0;
    repeat (300) @(posedge clk_core);
    if (rx_tready) fail("ready high with the FIFO full");
    ready_percent = 100;
    drain();
    check_entry(8'h05);

    // Lane disabled in the middle of a frame: the frame finishes, the next waits
    send(build(0, 0, 4791, 8'h04, qp_a, 1200, 0, 1200));
    send(build(0, 0, 4791, 8'h04, qp_a, 1201, 0, 8));
    repeat (30) @(posedge clk_port);
    cfg_enable = 1'b0;
    repeat (400) @(posedge clk_core);
    if (frames_seen != frames_sent - 1) fail($sformatf("%0d of %0d frames with the lane disabled mid-frame",
                                                      frames_seen, frames_sent));
    cfg_enable = 1'b1;
    drain();

    // Lane disabled between frames
    cfg_enable = 1'b0;
    repeat (20) @(posedge clk_core);
    send(build(0, 0, 4791, 8'h04, qp_a, 950, 0, 4));
    repeat (200) @(posedge clk_core);
    if (frames_seen != frames_sent - 1) fail("frame admitted while the lane is disabled");
    cfg_enable = 1'b1;
    drain();

    check_events();

    // Register write on the busy index under traffic. Exactly one place in the
    // frame order must explain every record and the final entry.
    places = "";
    for (int delay = 0; delay < 80; delay += 9) begin
      logic [127:0] start;
      logic [127:0] written;
      logic [127:0] final_entry;
      frame_t frames[$];
      automatic int explained = 0;
      drain();
      frames.delete();
      start = shadow[8'h05];
      written = make_entry(qp_a, 700, 24'h000020 + delay, 24'h5, 1, 1, 1, 0, 1, 255, 16'h0203);
      for (int i = 0; i < 24; i++) frames.push_back(build(i % 3, i % 2, 4791, 8'h04, qp_a, 700 + i, 0, (i % 4) * 4));
      collect = 1;
      collected.delete();
      foreach (frames[i]) send(frames[i]);
      begin
        logic [127:0] unused;
        repeat (delay) @(posedge clk_core);
        mgmt_access(1, 8'h05, written, unused);
      end
      drain();
      collect = 0;
      for (int k = 0; k <= frames.size(); k++) begin
        automatic bit same = 1;
        shadow[8'h05] = start;
        foreach (frames[i]) begin
          record_t r;
          int index;
          logic [127:0] entry_old;
          logic [127:0] entry_new;
          bit touched;
          if (i == k) shadow[8'h05] = written;
          reference(frames[i], r, index, entry_old, entry_new, touched);
          if (i >= collected.size() || !same_record(r, collected[i])) same = 0;
        end
        if (k == frames.size()) shadow[8'h05] = written;
        if (same) begin
          explained++;
          final_entry = shadow[8'h05];
          places = {places, $sformatf(" %0d", k)};
        end
      end
      if (explained != 1) fail($sformatf("write under traffic explained by %0d places", explained));
      shadow[8'h05] = final_entry;
      check_entry(8'h05);
    end
    $display("front_tb: writes under traffic landed after frames%s of 24", places);

    // Port cuts at several points of a long frame
    for (int cut_at = 1; cut_at < 60; cut_at += (cut_at < 30) ? 1 : 4) begin
      automatic frame_t f = build(cut_at % 3, cut_at % 2, 4791, 8'h04, qp_a, 1000 + cut_at, 0, 1000);
      gap_percent = 50;
      send(f, 0, 1);
      repeat (cut_at) @(posedge clk_port);
      port_rst_raw = 1'b0;
      repeat (3) @(posedge clk_port);
      port_rst_raw = 1'b1;
      send_queue.delete();
      gap_percent = 0;
      settle();
      // A cut frame that never left the FIFO leaves no trace.
      if (expect_queue.size() == 1) begin
        automatic expect_t x = expect_queue.pop_front();
        if (x.touched) shadow[x.index] = x.entry_before;
        lost_seen++;
      end
      send(build(1, 0, 4791, 8'h04, qp_a, 1001 + cut_at, 0, 4));
      drain();
      check_entry(8'h05);
    end
    if (count_port_cut != cut_seen) fail($sformatf("%0d cut events for %0d cut frames", count_port_cut, cut_seen));

    // Core reset in mid traffic, then an access in the first cycle after the clear
    for (int i = 0; i < 10; i++) send(build(0, 0, 4791, 8'h04, qp_a, 2000 + i, 0, 40));
    repeat (30) @(posedge clk_core);
    core_rst_raw = 1'b0;
    repeat (4) @(posedge clk_core);
    send_queue.delete();
    expect_queue.delete();
    seen.delete();
    seen_first = 1;
    core_rst_raw = 1'b1;
    for (int i = 0; i < 256; i++) shadow[i] = '0;
    // The read is raised during the clear and waits for it.
    repeat (20) @(posedge clk_core);
    if (mgmt_ready) fail("clear done too early");
    mgmt_access(0, 8'h05, '0, value);
    if (value !== '0) fail("entry not cleared after core reset");
    repeat (8) @(posedge clk_core);
    core_rst_raw = 1'b0;
    repeat (4) @(posedge clk_core);
    core_rst_raw = 1'b1;
    wait (mgmt_ready);
    mgmt_access(0, 8'hFF, '0, value);
    if (value !== '0) fail("entry not cleared after core reset");
    write_entry(8'h05, make_entry(qp_a, 5, 0, 0, 1, 0, 0, 0, 1, 0, 0));
    send(build(0, 0, 4791, 8'h04, qp_a, 5, 0, 4));
    check_entry(8'h05);
    drain();

    $display("front_tb: %0d frames sent, %0d seen, %0d RoCE, %0d cut (%0d after the record), %0d lost in the FIFO",
             frames_sent, frames_seen, roce_seen, cut_seen, cut_kept, lost_seen);
    $display("front_tb: events rx %0d, requests %0d, responses %0d, other %0d, mismatch %0d, psn errors %0d, cuts %0d",
             count_rx_frame, count_requests, count_responses, count_other, count_mismatch, count_psn_errors,
             count_port_cut);
    if (errors == 0) $display("front_tb: PASS");
    else $display("front_tb: FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("front_tb: FAIL, watchdog");
    $finish;
  end

endmodule
