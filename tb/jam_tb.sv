// SIGNALS SHARED WITH THE BENCH CLASS
interface jam_tb_if;

  timeunit 1ns;
  timeprecision 1ps;

  logic        core_clk;
  logic        ctl_clk;
  logic [7:0]  port_clk;
  logic        core_rst_n;
  logic        ctl_rst_n;
  logic [7:0]  port_rst_n;
  logic [7:0]  rx_tready;

  logic [15:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

endinterface

// REGISTER ACCESS AND CASES
package jam_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import jam_frame_pkg::*;
  import jam_model_pkg::*;
  import jam_check_pkg::*;

  localparam real         PORT_PERIOD = 1.24108;
  localparam int          AXI_TIMEOUT = 4000;
  localparam real         IDLE_EARLY_NS = 8.0;   // 16 cycles less the egress crossing, the read's sampling and 2 ns
  localparam real         IDLE_LATE_NS  = 40.0;
  localparam real         CLEAR_EXIT_NS = 16.0;
  localparam real         ENABLE_WAIT_NS = 16.0;
  localparam real         WAKE_SLACK_NS = 4.0;
  localparam real         WAKE_OFFSETS [8] = '{1.5, 1.0, 0.5, 0.0, -0.5, -1.0, -1.5, -2.0};
  localparam int          PAUSE_BEAT = 3;
  localparam int          PAUSE_CYCLES = 48;     // port cycles, past the write and the clear's crossing
  localparam int          PAUSE_FRAME_BEATS = 12;
  localparam real         HOLD_NS = 800.0;       // tx_tready low with a last beat unsent
  localparam real         LOW_PHASE_NS = 0.2;    // reset asserted this long after a port clock's falling edge
  localparam int          GAP_PHASES = 40;
  localparam real         GAP_LEAD_NS = 16.0;    // reads ahead of the first beat
  localparam real         GAP_SPAN_NS = 32.0;    // port clock edges searched for each phase
  localparam real         GAP_SAMPLE_NS = 4.0;   // a status read may sample this long after its acceptance
  // ST_CMD write to an idle, gated lane, from the rising edge of ctl_clk that takes
  // it to the rise of bvalid, as the synthesized netlist answers it in gate
  // simulation. A ctl_clk register that took core values of the same edge would
  // answer 4 ns early.
  localparam real         ST_CMD_RESPONSE_NS = 20.0;

  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_LANE_ENABLE = 16'h0004;
  localparam logic [15:0] A_RULES       = 16'h0008;
  localparam logic [15:0] A_UDP_PORT    = 16'h000C;
  localparam logic [15:0] A_GATE_STATUS = 16'h0010;
  localparam logic [15:0] A_IDLE_STATUS = 16'h0014;
  localparam logic [15:0] A_STAT_INFO   = 16'h0018;

  function automatic logic [15:0] a_st_data(int n, int k);
    return 16'h1000 + 16'(n * 256) + 16'(4 * k);
  endfunction

  function automatic logic [15:0] a_st_cmd(int n);
    return 16'h1010 + 16'(n * 256);
  endfunction

  function automatic logic [15:0] a_st_status(int n);
    return 16'h1014 + 16'(n * 256);
  endfunction

  function automatic logic [15:0] a_stat_lo(int n, int c);
    return 16'h1080 + 16'(n * 256) + 16'(8 * c);
  endfunction

  // Register access, traffic helpers and the cases, kept in a class so that the
  // simulator compiles each once rather than at every call
  class jam_bench;
    virtual jam_tb_if vif;
    real              period_ns;

    function new(virtual jam_tb_if bus, real period);
      vif = bus;
      period_ns = period;
    endfunction

    task port_negedge(int n);
      case (n)
        0: @(negedge vif.port_clk[0]);
        1: @(negedge vif.port_clk[1]);
        2: @(negedge vif.port_clk[2]);
        3: @(negedge vif.port_clk[3]);
        4: @(negedge vif.port_clk[4]);
        5: @(negedge vif.port_clk[5]);
        6: @(negedge vif.port_clk[6]);
        default: @(negedge vif.port_clk[7]);
      endcase
    endtask

    task port_posedge(int n);
      case (n)
        0: @(posedge vif.port_clk[0]);
        1: @(posedge vif.port_clk[1]);
        2: @(posedge vif.port_clk[2]);
        3: @(posedge vif.port_clk[3]);
        4: @(posedge vif.port_clk[4]);
        5: @(posedge vif.port_clk[5]);
        6: @(posedge vif.port_clk[6]);
        default: @(posedge vif.port_clk[7]);
      endcase
    endtask

    // AXI4-LITE MASTER
    // Inputs change at the falling edge of vif.ctl_clk and outputs are sampled
    // half a core period later. A transfer is dated at the rising edge that took it.
    bit      axi_abort = 1'b0;     // a register reset ends the transfer in flight
    bit      write_busy = 1'b0;
    bit      read_busy = 1'b0;
    realtime last_ar_accept = 0.0;
    realtime last_aw_accept = 0.0;
    realtime last_b_time = 0.0;
    int      stat_counters = 8;
    int      response_wait = 0;     // cycles bready and rready stay low once a response is offered
    int      next_id = 1;

    task axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
      bit aw_done = 1'b0;
      bit w_done = 1'b0;
      bit b_done = 1'b0;
      bit aw_now;
      bit w_now;
      bit b_now;
      bit b_offered;
      bit b_was_offered = 1'b0;
      realtime edge_time;
      int waited = 0;
      logic [1:0] resp;
      int guard = 0;
      while (write_busy) @(negedge vif.ctl_clk);
      write_busy = 1'b1;
      @(negedge vif.ctl_clk);
      vif.s_axil_awaddr = addr;
      vif.s_axil_awvalid = 1'b1;
      vif.s_axil_wdata = data;
      vif.s_axil_wstrb = strb;
      vif.s_axil_wvalid = 1'b1;
      vif.s_axil_bready = (response_wait == 0);
      while (!b_done) begin
        #(period_ns / 2.0);
        aw_now = vif.s_axil_awvalid && (vif.s_axil_awready === 1'b1);
        w_now = vif.s_axil_wvalid && (vif.s_axil_wready === 1'b1);
        b_offered = (vif.s_axil_bvalid === 1'b1);
        b_now = vif.s_axil_bready && b_offered;
        resp = vif.s_axil_bresp;
        if (b_was_offered && !b_offered) fail($sformatf("write response to %04h withdrawn before it was taken", addr));
        b_was_offered = b_offered && !b_now;
        @(posedge vif.ctl_clk);
        edge_time = $realtime;
        @(negedge vif.ctl_clk);
        if (b_offered && !vif.s_axil_bready) begin
          waited++;
          if (waited >= response_wait) vif.s_axil_bready = 1'b1;
        end
        if (aw_now) begin
          aw_done = 1'b1;
          vif.s_axil_awvalid = 1'b0;
          last_aw_accept = edge_time;
        end
        if (w_now) begin
          w_done = 1'b1;
          vif.s_axil_wvalid = 1'b0;
        end
        if (b_now) begin
          if (!aw_done || !w_done) fail($sformatf("write response to %04h before its address and data were taken", addr));
          if (resp !== 2'b00) fail($sformatf("write to %04h answered %0b, not OKAY", addr, resp));
          b_done = 1'b1;
          vif.s_axil_bready = 1'b0;
          last_b_time = edge_time;
        end
        if (axi_abort) begin
          vif.s_axil_awvalid = 1'b0;
          vif.s_axil_wvalid = 1'b0;
          vif.s_axil_bready = 1'b0;
          break;
        end
        if (++guard > AXI_TIMEOUT) begin
          fail($sformatf("write to %04h not answered in %0d cycles", addr, AXI_TIMEOUT));
          vif.s_axil_awvalid = 1'b0;
          vif.s_axil_wvalid = 1'b0;
          vif.s_axil_bready = 1'b0;
          break;
        end
      end
      write_busy = 1'b0;
    endtask

    task axi_read(input logic [15:0] addr, output logic [31:0] data);
      bit ar_done = 1'b0;
      bit r_done = 1'b0;
      bit ar_now;
      bit r_now;
      bit r_offered;
      bit r_was_offered = 1'b0;
      realtime edge_time;
      int waited = 0;
      logic [31:0] value;
      logic [31:0] offered_value;
      logic [1:0] resp;
      int guard = 0;
      data = '0;
      while (read_busy) @(negedge vif.ctl_clk);
      read_busy = 1'b1;
      @(negedge vif.ctl_clk);
      vif.s_axil_araddr = addr;
      vif.s_axil_arvalid = 1'b1;
      vif.s_axil_rready = (response_wait == 0);
      while (!r_done) begin
        #(period_ns / 2.0);
        ar_now = vif.s_axil_arvalid && (vif.s_axil_arready === 1'b1);
        r_offered = (vif.s_axil_rvalid === 1'b1);
        r_now = vif.s_axil_rready && r_offered;
        value = vif.s_axil_rdata;
        resp = vif.s_axil_rresp;
        if (r_was_offered && (!r_offered || value !== offered_value)) begin
          fail($sformatf("read data of %04h withdrawn or changed before it was taken", addr));
        end
        r_was_offered = r_offered && !r_now;
        offered_value = value;
        @(posedge vif.ctl_clk);
        edge_time = $realtime;
        @(negedge vif.ctl_clk);
        if (r_offered && !vif.s_axil_rready) begin
          waited++;
          if (waited >= response_wait) vif.s_axil_rready = 1'b1;
        end
        if (ar_now) begin
          ar_done = 1'b1;
          vif.s_axil_arvalid = 1'b0;
          last_ar_accept = edge_time;
        end
        if (r_now) begin
          if (!ar_done) fail($sformatf("read data from %04h before its address was taken", addr));
          if (resp !== 2'b00) fail($sformatf("read of %04h answered %0b, not OKAY", addr, resp));
          if ($isunknown(value)) fail($sformatf("read of %04h returned %h", addr, value));
          data = value;
          r_done = 1'b1;
          vif.s_axil_rready = 1'b0;
        end
        if (axi_abort) begin
          vif.s_axil_arvalid = 1'b0;
          vif.s_axil_rready = 1'b0;
          break;
        end
        if (++guard > AXI_TIMEOUT) begin
          fail($sformatf("read of %04h not answered in %0d cycles", addr, AXI_TIMEOUT));
          vif.s_axil_arvalid = 1'b0;
          vif.s_axil_rready = 1'b0;
          break;
        end
      end
      read_busy = 1'b0;
    endtask

    task reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
      logic [31:0] value;
      axi_read(addr, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, addr, value, expected, mask));
      end
    endtask

    // STATE BANK ACCESS
    task st_write_raw(int n, int index, entry_t e);
      logic [127:0] bits = e;
      for (int k = 0; k < 4; k++) axi_write(a_st_data(n, k), bits[32*k +: 32]);
      axi_write(a_st_cmd(n), 32'h100 | index);
    endtask

    task st_write(int n, int index, entry_t e);
      st_write_raw(n, index, e);
      model.lane[n].bank[index] = e;
    endtask

    task st_read(int n, int index, output entry_t e);
      logic [127:0] bits;
      logic [31:0] word;
      axi_write(a_st_cmd(n), 32'(index));
      for (int k = 0; k < 4; k++) begin
        axi_read(a_st_data(n, k), word);
        bits[32*k +: 32] = word;
      end
      e = bits;
    endtask

    function string entry_text(entry_t e);
      return $sformatf("tag %06h epsn %06h req_off %06h rsp_off %06h en %0d act %0d req %0d rsp %0d pmtu %0d count %0d param %04h",
                       e.qp_tag, e.req_epsn, e.req_offset, e.rsp_offset, e.enable, e.action, e.on_req, e.on_rsp,
                       e.pmtu, e.count, e.param);
    endfunction

    task st_expect(int n, int index, string what);
      entry_t e;
      st_read(n, index, e);
      if (e !== model.lane[n].bank[index]) begin
        fail($sformatf("%s: lane %0d entry %02h\n      expected %s\n      observed %s", what, n, index,
                       entry_text(model.lane[n].bank[index]), entry_text(e)));
      end
    endtask

    // STATISTICS
    task stat_read(int n, int c, output longint unsigned value);
      logic [31:0] low;
      logic [31:0] high;
      axi_read(a_stat_lo(n, c), low);
      axi_read(a_stat_lo(n, c) + 16'd4, high);
      if (high[31:16] !== 16'h0) fail($sformatf("lane %0d counter %0d: STAT_HI bits 31:16 read %04h", n, c, high[31:16]));
      value = {high[15:0], low};
    endtask

    function string counter_name(int c);
      string names [16] = '{"rx_frames", "tx_frames", "rule_drop", "overflow_drop", "delayed", "crc_error",
                            "tag_mismatch", "psn_error", "corrupted", "rx_bytes", "tx_bytes", "port_cut",
                            "requests", "responses", "other", "delay_released"};
      return names[c];
    endfunction

    task check_counters(int n, string what);
      longint unsigned value;
      longint expected;
      longint low;
      longint high;
      for (int c = 0; c < stat_counters; c++) begin
        stat_read(n, c, value);
        expected = longint'(model.lane[n].count[c]);
        low = expected - count_low_slack[n][c];
        high = expected + count_high_slack[n][c];
        if (longint'(value) < low || longint'(value) > high) begin
          if (low == high) fail($sformatf("%s: lane %0d %s is %0d, expected %0d", what, n, counter_name(c), value, expected));
          else fail($sformatf("%s: lane %0d %s is %0d, expected %0d to %0d", what, n, counter_name(c), value, low, high));
        end
      end
    endtask

    task check_all_counters(string what);
      for (int n = 0; n < 8; n++) check_counters(n, what);
    endtask

    // Frame and PSN error counts since a mark, exactly, where the totals still carry the
    // range of earlier cuts
    int              marked [2] = '{C_RX_FRAMES, C_PSN_ERROR};
    longint unsigned count_mark [8][16];
    longint unsigned model_mark [8][16];

    task mark_counters(int n);
      foreach (marked[i]) begin
        int c = marked[i];
        stat_read(n, c, count_mark[n][c]);
        model_mark[n][c] = model.lane[n].count[c];
      end
    endtask

    task check_counters_since(int n, string what);
      longint unsigned value;
      longint unsigned counted;
      longint unsigned expected;
      foreach (marked[i]) begin
        int c = marked[i];
        stat_read(n, c, value);
        counted = (value - count_mark[n][c]) & 64'hFFFF_FFFF_FFFF;
        expected = (model.lane[n].count[c] - model_mark[n][c]) & 64'hFFFF_FFFF_FFFF;
        if (counted != expected) fail($sformatf("%s: lane %0d %s rose by %0d, expected %0d", what, n, counter_name(c), counted, expected));
      end
    endtask

    // TRAFFIC
    function jam_item send_item(int n, jam_frame f, int idle = 0, int gaps = 0, bit noise = 1'b0);
      jam_item item = new(f, idle, gaps);
      item.tuser_noise = noise;
      rx_queue[n].push_back(item);
      rx_busy[n] = 1'b1;
      return item;
    endfunction

    function void send(int n, jam_frame f, int idle = 0, int gaps = 0, bit noise = 1'b0);
      void'(send_item(n, f, idle, gaps, noise));
    endfunction

    function jam_frame roce(int n, byte unsigned opcode, int qp, int psn, int payload);
      frame_opts_t o = roce_opts(n, opcode, qp, psn, payload);
      jam_frame f;
      o.id = next_id++;
      f = build_roce(o);
      f.what = $sformatf("op %02h qp %06h psn %06h", opcode, qp, psn);
      return f;
    endfunction

    function jam_frame roce_with(frame_opts_t o, string what);
      jam_frame f;
      o.id = next_id++;
      f = build_roce(o);
      f.what = $sformatf("%s op %02h qp %06h psn %06h", what, o.opcode, o.qp, o.psn);
      return f;
    endfunction

    function jam_frame plain(int n, int length, int ethertype, string what, bit bad_fcs = 1'b0);
      jam_frame f;
      f = build_plain(n, length, ethertype, next_id, bad_fcs);
      next_id++;
      f.what = what;
      return f;
    endfunction

    function bit lanes_busy();
      for (int n = 0; n < 8; n++) if (rx_busy[n] || tx_busy[n] || board[n].pending_required() > 0) return 1'b1;
      return 1'b0;
    endfunction

    function realtime open_until();
      realtime open_end = 0.0;
      for (int n = 0; n < 8; n++) begin
        foreach (board[n].delayq[i]) begin
          if (board[n].delayq[i].release_ub + RELEASE_SLACK > open_end) open_end = board[n].delayq[i].release_ub + RELEASE_SLACK;
        end
      end
      return open_end;
    endfunction

    // Waits until every queued frame has gone in and every expected frame has come
    // out, or until egress has been silent well past every release time
    task drain(string what, realtime limit = 30000.0);
      realtime deadline = $realtime + limit;
      realtime open_end;
      while (lanes_busy() && $realtime < deadline) begin
        #(20.0);
        if (!rx_any_busy() && $realtime - last_activity() > 3000.0 && $realtime > open_until()) break;
      end
      if (lanes_busy()) fail($sformatf("%s: traffic did not drain", what));
      open_end = open_until();
      if (open_end > deadline) open_end = deadline;
      while ($realtime < open_end) #(20.0);
      #(100.0);
      for (int n = 0; n < 8; n++) settle(n);
    endtask

    // Waits until lane n has taken its queued frames and sent every one expected
    task wait_quiet(int n, realtime limit = 5000.0);
      realtime deadline = $realtime + limit;
      while ((rx_busy[n] || tx_busy[n] || board[n].pending_required() > 0) && $realtime < deadline) #(5.0);
      if ($realtime >= deadline) fail($sformatf("lane %0d did not go quiet", n));
    endtask

    function bit rx_any_busy();
      for (int n = 0; n < 8; n++) if (rx_busy[n] || tx_busy[n]) return 1'b1;
      return 1'b0;
    endfunction

    function realtime last_activity();
      realtime last = 0.0;
      for (int n = 0; n < 8; n++) begin
        if (board[n].last_tx > last) last = board[n].last_tx;
        if (board[n].last_rx > last) last = board[n].last_rx;
      end
      return last;
    endfunction

    // BRING-UP
    task wait_bank_clear(realtime since);
      logic [31:0] status;
      for (int n = 0; n < 8; n++) begin
        int polls = 0;
        do begin
          axi_read(a_st_status(n), status);
          polls++;
        end while (status[0] !== 1'b1 && polls < 400);
        if (status[0] !== 1'b1) fail($sformatf("lane %0d: bank clear not done %0.0f ns after the core reset", n, $realtime - since));
        else if ($realtime - since < 256.0 * period_ns) fail($sformatf("lane %0d: bank clear done after %0.1f ns, under 256 cycles", n, $realtime - since));
      end
    endtask

    task bring_up();
      logic [31:0] value;
      repeat (40) @(negedge vif.core_clk);
      @(negedge vif.core_clk);
      vif.core_rst_n = 1'b1;
      vif.ctl_rst_n = 1'b1;
      vif.port_rst_n = 8'hFF;
      core_release = $realtime;
      #(20.0);
      armed = 1'b1;
      wait_bank_clear(core_release);
      check_ctl_clock();
      reg_expect(A_ID, 32'h4A414D01, 32'hFFFFFFFF, "ID after reset");
      st_expect(0, 8'h7F, "entry after the bank clear");
      st_expect(7, 8'hA5, "entry after the bank clear");
      axi_read(A_STAT_INFO, value);
      stat_counters = int'(value[4:0]);
      if (stat_counters != 8) fail($sformatf("STAT_INFO reads %0d counters, the default is 8", stat_counters));
      if (stat_counters < 4 || stat_counters > 16) stat_counters = 8;
    endtask

    // ctl_clk_out is the core clock divided by 2
    task check_ctl_clock();
      realtime first;
      @(posedge vif.ctl_clk);
      first = $realtime;
      repeat (8) @(posedge vif.ctl_clk);
      if ($realtime - first < 16.0 * period_ns - 0.002 || $realtime - first > 16.0 * period_ns + 0.002) begin
        fail($sformatf("8 periods of ctl_clk_out took %0.3f ns, not 16 core periods", $realtime - first));
      end
    endtask

    task set_enable(logic [7:0] mask);
      axi_write(A_LANE_ENABLE, {24'h0, mask});
    endtask

    task set_rules(bit on);
      axi_write(A_RULES, {31'h0, on});
      model.rules = on;
    endtask

    task wait_lane_beats(int n, longint beats, realtime limit = 5000.0);
      realtime deadline = $realtime + limit;
      while (rx_beats[n] < beats && $realtime < deadline) port_negedge(n);
      if (rx_beats[n] < beats) fail($sformatf("lane %0d: only %0d of %0d beats accepted", n, rx_beats[n], beats));
    endtask


    // CASES

    function int qp_of(int n, int index, int high = 1);
      return ((n + 1) << 16) | ((high & 8'hFF) << 8) | (index & 8'hFF);
    endfunction

    function entry_t plain_entry(int qp, int epsn, int req_offset, int rsp_offset);
      return make_entry(qp, epsn, req_offset, rsp_offset, ACT_NONE, 1'b0, 1'b0, 1, 0, 0);
    endfunction

    // Minimum frames at full rate on every lane, runs of one queue pair among four
    task test_workload();
      int FRAMES = 450;
      int WINDOW = 1500;
      int req_psn [8][4];
      int rsp_psn [8][4];
      realtime start;
      realtime stop;
      longint beats = 0;
      longint cycles = 0;
      real rate;

      bring_up();
      for (int n = 0; n < 8; n++) begin
        for (int k = 0; k < 4; k++) begin
          req_psn[n][k] = (k == 1) ? (24'hFFFF80 + n) : (1000 * (k + 1) + 37 * n);
          rsp_psn[n][k] = 24'h400000 + 4096 * k + n;
          st_write(n, 8'h40 + k, plain_entry(qp_of(n, 8'h40 + k, k), req_psn[n][k],
                                             24'h010000 * (k + 1) + n, 24'h000300 + 16 * k + n));
        end
      end
      // Rules on the queue pair that gets the back-to-back runs
      st_write(0, 8'h40, make_entry(qp_of(0, 8'h40, 0), req_psn[0][0], 24'h010000, 24'h000300, ACT_CORRUPT, 1, 0, 1, 255, 16'h0080));
      st_write(1, 8'h40, make_entry(qp_of(1, 8'h40, 0), req_psn[1][0], 24'h010001, 24'h000301, ACT_DROP, 1, 0, 1, 40, 0));
      st_write(2, 8'h40, make_entry(qp_of(2, 8'h40, 0), req_psn[2][0], 24'h010002, 24'h000302, ACT_DELAY, 1, 0, 1, 30, 8));
      st_write(3, 8'h40, make_entry(qp_of(3, 8'h40, 0), req_psn[3][0], 24'h010003, 24'h000303, ACT_CORRUPT, 1, 1, 1, 60, 16'h0101));
      set_enable(8'hFF);

      for (int n = 0; n < 8; n++) begin
        for (int i = 0; i < FRAMES; i++) begin
          int k = (i % 16 < 5) ? 0 : random_below(4);
          int tag = k;
          // Lane 5 sends a third of its first queue pair's frames under another tag
          if (n == 5 && k == 0 && i % 3 == 1) tag = 9;
          if (random_below(4) == 0) begin
            send(n, roce(n, OP_READ_RSP_MIDDLE, qp_of(n, 8'h40 + k, tag), rsp_psn[n][k], 2), 0, 0, 1'b1);
            rsp_psn[n][k] = (rsp_psn[n][k] + 1) & 24'hFFFFFF;
          end else if (n == 4 && k == 0 && i % 7 == 6) begin
            // Lane 4 repeats a PSN now and then: a duplicate amid back-to-back frames
            send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h40 + k, tag), (req_psn[n][k] - 1) & 24'hFFFFFF, 2), 0, 0, 1'b1);
          end else begin
            send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h40 + k, tag), req_psn[n][k], 2), 0, 0, 1'b1);
            if (tag == k) req_psn[n][k] = (req_psn[n][k] + 1) & 24'hFFFFFF;
          end
        end
      end

      for (int n = 0; n < 8; n++) wait_lane_beats(n, 160);
      window_on = 1'b1;
      start = $realtime;
      $display("FIGURE workload_start_ns %0.1f", start);
      #(WINDOW * PORT_PERIOD);
      window_on = 1'b0;
      stop = $realtime;
      $display("FIGURE workload_end_ns %0.1f", stop);
      for (int n = 0; n < 8; n++) begin
        beats += win_beats[n];
        cycles += win_cycles[n];
        if (win_beats[n] != win_cycles[n]) begin
          fail($sformatf("lane %0d took %0d beats in %0d port cycles of the window", n, win_beats[n], win_cycles[n]));
        end
      end
      rate = 100.0 * beats / cycles;
      $display("FIGURE line_rate_pct %0.3f", rate);
      reg_expect(A_GATE_STATUS, 32'hFF, 32'hFF, "every lane gate open under traffic");
      reg_expect(A_IDLE_STATUS, 32'h00, 32'hFF, "no lane idle under traffic");

      drain("workload");
      check_all_counters("workload");
      for (int n = 0; n < 8; n++) for (int k = 0; k < 2; k++) st_expect(n, 8'h40 + k, "workload");
    endtask

    // Rules, PSN checks and offsets, one group of cases per lane
    task test_rules();
      frame_opts_t o;
      int q;
      bring_up();

      // Lane 0: corrupt
      st_write(0, 8'h11, make_entry(qp_of(0, 8'h11), 10, 24'h10, 24'h0, ACT_CORRUPT, 1, 0, 1, 3, 16'h05A5));
      st_write(0, 8'h12, make_entry(qp_of(0, 8'h12), 0, 24'h0, 24'h0, ACT_CORRUPT, 1, 0, 1, 255, 16'h0001));
      st_write(0, 8'h13, make_entry(qp_of(0, 8'h13), 0, 24'h0, 24'h0, ACT_CORRUPT, 1, 0, 1, 2, 16'hC8FF));
      st_write(0, 8'h14, make_entry(qp_of(0, 8'h14), 0, 24'h5, 24'h0, ACT_CORRUPT, 1, 0, 1, 1, 16'h0300));
      st_write(0, 8'h15, make_entry(qp_of(0, 8'h15), 0, 24'h0, 24'h0, ACT_CORRUPT, 0, 1, 1, 4, 16'h0011));
      st_write(0, 8'h16, make_entry(qp_of(0, 8'h16), 0, 24'h0, 24'h0, ACT_CORRUPT, 1, 1, 1, 255, 16'h2780));
      st_write(0, 8'h17, make_entry(qp_of(0, 8'h17), 0, 24'h0, 24'h0, ACT_CORRUPT, 1, 1, 1, 255, 16'h2880));
      st_write(0, 8'h19, make_entry(qp_of(0, 8'h19), 0, 24'h9, 24'h0, ACT_CORRUPT, 1, 1, 1, 255, 16'hFF3C));
      // Lane 1: drop
      st_write(1, 8'h21, make_entry(qp_of(1, 8'h21), 0, 24'h100, 24'h0, ACT_DROP, 1, 0, 1, 2, 0));
      st_write(1, 8'h22, make_entry(qp_of(1, 8'h22), 0, 24'h0, 24'h77, ACT_DROP, 0, 1, 1, 255, 0));
      st_write(1, 8'h23, make_entry(qp_of(1, 8'h23), 0, 24'h1, 24'h1, ACT_DROP, 1, 1, 1, 0, 0));
      // Lane 2: delay
      st_write(2, 8'h31, make_entry(qp_of(2, 8'h31), 0, 24'h31, 24'h0, ACT_DELAY, 1, 0, 1, 3, 50));
      st_write(2, 8'h32, make_entry(qp_of(2, 8'h32), 0, 24'h0, 24'h0, ACT_DELAY, 1, 1, 1, 1, 0));
      // Lane 3: PSN wrap and offsets
      st_write(3, 8'h41, make_entry(qp_of(3, 8'h41), 24'hFFFFFD, 24'h000005, 24'hFFFFFF, ACT_NONE, 0, 0, 1, 0, 0));
      st_write(3, 8'h42, make_entry(qp_of(3, 8'h42), 24'h10, 24'hFFFFF0, 24'h800000, ACT_NONE, 0, 0, 1, 0, 0));
      st_write(3, 8'h43, make_entry(qp_of(3, 8'h43), 24'h20, 24'h0, 24'h0, ACT_NONE, 0, 0, 1, 0, 0));
      // Lane 4: requests and responses on one queue pair
      st_write(4, 8'h51, make_entry(qp_of(4, 8'h51), 1000, 24'h100000, 24'h200000, ACT_NONE, 0, 0, 1, 0, 0));
      // Lane 5: two queue pairs on one index, and a disabled entry
      st_write(5, 8'h05, make_entry(24'h000105, 10, 24'h7, 24'h9, ACT_NONE, 0, 0, 1, 0, 0));
      begin
        entry_t off = make_entry(qp_of(5, 8'h06), 50, 24'h3, 24'h3, ACT_DROP, 1, 1, 1, 255, 0);
        off.enable = 1'b0;
        st_write(5, 8'h06, off);
      end
      // Lane 6: READ REQUEST steps
      st_write(6, 8'h61, make_entry(qp_of(6, 8'h61), 0, 24'h1000, 24'h0, ACT_NONE, 0, 0, 3, 0, 0));
      st_write(6, 8'h62, make_entry(qp_of(6, 8'h62), 100, 24'h1000, 24'h0, ACT_NONE, 0, 0, 0, 0, 0));
      st_write(6, 8'h63, make_entry(qp_of(6, 8'h63), 0, 24'h1000, 24'h0, ACT_NONE, 0, 0, 5, 0, 0));
      st_write(6, 8'h64, make_entry(qp_of(6, 8'h64), 0, 24'h1000, 24'h0, ACT_NONE, 0, 0, 6, 0, 0));
      st_write(6, 8'h65, make_entry(qp_of(6, 8'h65), 0, 24'h1000, 24'h0, ACT_NONE, 0, 0, 7, 0, 0));
      st_write(6, 8'h66, make_entry(qp_of(6, 8'h66), 5, 24'h1000, 24'h0, ACT_NONE, 0, 0, 1, 0, 0));
      // Lane 7: duplicate and ahead PSNs
      st_write(7, 8'h71, make_entry(qp_of(7, 8'h71), 100, 24'h22, 24'h33, ACT_NONE, 0, 0, 1, 0, 0));
      set_enable(8'hFF);

      // Lane 0 frames
      q = qp_of(0, 8'h11);
      for (int i = 0; i < 5; i++) send(0, roce(0, OP_SEND_ONLY, q, 10 + i, 40));
      q = qp_of(0, 8'h12);
      send(0, roce(0, OP_SEND_ONLY_IMM, q, 0, 20));
      send(0, roce(0, OP_SEND_ONLY_INV, q, 1, 20));
      send(0, roce(0, OP_SEND_FIRST, q, 2, 100));
      send(0, roce(0, OP_SEND_MIDDLE, q, 3, 100));
      send(0, roce(0, OP_SEND_LAST, q, 4, 100));
      send(0, roce(0, OP_WRITE_ONLY, q, 5, 32));
      o = roce_opts(0, OP_READ_REQUEST, q, 6, 0);
      o.dma_length = 32'd100;
      send(0, roce_with(o, "read"));
      send(0, roce(0, OP_SEND_ONLY, q, 7, 1));
      q = qp_of(0, 8'h13);
      for (int i = 0; i < 3; i++) send(0, roce(0, OP_SEND_ONLY, q, i, 16));
      q = qp_of(0, 8'h14);
      send(0, roce(0, OP_SEND_ONLY, q, 0, 16));
      send(0, roce(0, OP_SEND_ONLY, q, 1, 16));
      q = qp_of(0, 8'h15);
      send(0, roce(0, OP_SEND_ONLY, q, 0, 16));
      send(0, roce(0, OP_READ_RSP_ONLY, q, 70, 16));
      send(0, roce(0, OP_ACK, q, 71, 0));
      q = qp_of(0, 8'h16);
      send(0, roce(0, OP_SEND_ONLY, q, 0, 40));
      q = qp_of(0, 8'h17);
      send(0, roce(0, OP_SEND_ONLY, q, 0, 40));
      q = qp_of(0, 8'h19);
      send(0, roce(0, OP_SEND_ONLY, q, 0, 300));
      o = roce_opts(0, OP_SEND_ONLY, q, 1, 0);
      o.pad = -1;
      send(0, roce_with(o, "62 bytes"));
      send(0, roce(0, OP_SEND_ONLY, q, 1, 256));
      q = qp_of(0, 8'h16);
      o = roce_opts(0, OP_SEND_ONLY, q, 1, 200);
      o.ip_length_delta = 40;
      send(0, roce_with(o, "no ICRC"));

      // Lane 1 frames
      q = qp_of(1, 8'h21);
      for (int i = 0; i < 4; i++) send(1, roce(1, OP_SEND_ONLY, q, i, 8));
      q = qp_of(1, 8'h22);
      for (int i = 0; i < 3; i++) begin
        send(1, roce(1, OP_SEND_ONLY, q, i, 8));
        send(1, roce(1, OP_READ_RSP_ONLY, q, 300 + i, 8));
      end
      send(1, roce(1, OP_ACK, q, 303, 0));
      q = qp_of(1, 8'h23);
      send(1, roce(1, OP_SEND_ONLY, q, 0, 8));
      send(1, roce(1, OP_ACK, q, 9, 0));

      // Lane 2 frames
      q = qp_of(2, 8'h31);
      for (int i = 0; i < 5; i++) send(2, roce(2, OP_SEND_ONLY, q, i, 24));
      q = qp_of(2, 8'h32);
      send(2, roce(2, OP_READ_RSP_ONLY, q, 5, 24));
      send(2, roce(2, OP_READ_RSP_ONLY, q, 6, 24));

      // Lane 3 frames
      q = qp_of(3, 8'h41);
      for (int i = 0; i < 5; i++) send(3, roce(3, OP_SEND_ONLY, q, (24'hFFFFFD + i) & 24'hFFFFFF, 4));
      send(3, roce(3, OP_READ_RSP_ONLY, q, 0, 4));
      send(3, roce(3, OP_ACK, q, 1, 0));
      q = qp_of(3, 8'h42);
      send(3, roce(3, OP_SEND_ONLY, q, 24'h10, 4));
      send(3, roce(3, OP_SEND_ONLY, q, 24'h11, 4));
      send(3, roce(3, OP_ACK, q, 24'h7FFFFF, 0));
      q = qp_of(3, 8'h43);
      send(3, roce(3, OP_SEND_ONLY, q, 24'h20, 4));
      send(3, roce(3, OP_SEND_ONLY, q, 24'h21, 4));

      // Lane 4 frames: requests from the host and the target's responses share the queue pair
      q = qp_of(4, 8'h51);
      send(4, roce(4, OP_SEND_ONLY, q, 1000, 64));
      send(4, roce(4, OP_READ_RSP_FIRST, q, 50000, 256));
      send(4, roce(4, OP_READ_RSP_MIDDLE, q, 50001, 256));
      send(4, roce(4, OP_SEND_ONLY, q, 1001, 64));
      send(4, roce(4, OP_READ_RSP_LAST, q, 50002, 100));
      send(4, roce(4, OP_ACK, q, 50002, 0));
      send(4, roce(4, OP_SEND_ONLY, q, 1002, 64));
      o = roce_opts(4, OP_READ_REQUEST, q, 1003, 0);
      o.dma_length = 32'd512;
      send(4, roce_with(o, "read"));
      send(4, roce(4, OP_ATOMIC_ACK, q, 50003, 0));
      send(4, roce(4, OP_CNP, q, 12345, 0));
      send(4, roce(4, OP_SEND_ONLY, q, 1005, 64));
      send(4, roce(4, OP_CMP_SWAP, q, 1006, 0));
      send(4, roce(4, OP_FETCH_ADD, q, 1007, 0));
      send(4, roce(4, 8'h16, q, 1008, 32));
      send(4, roce(4, OP_SEND_ONLY_INV, q, 1009, 32));
      send(4, roce(4, OP_ACK, q, 50004, 0));
      send(4, roce(4, 8'h15, q, 1010, 8));
      send(4, roce(4, 8'h64, q, 1010, 8));

      // Lane 5 frames
      send(5, roce(5, OP_SEND_ONLY, 24'h000105, 10, 8));
      send(5, roce(5, OP_SEND_ONLY, 24'h000205, 500, 8));
      send(5, roce(5, OP_SEND_ONLY, 24'h000105, 11, 8));
      send(5, roce(5, OP_SEND_ONLY, 24'h000205, 501, 8));
      send(5, roce(5, OP_READ_RSP_ONLY, 24'h000205, 900, 8));
      send(5, roce(5, OP_READ_RSP_ONLY, 24'h000105, 901, 8));
      send(5, roce(5, OP_CNP, 24'h000205, 77, 0));
      send(5, roce(5, OP_SEND_ONLY, 24'h000105, 12, 8));
      send(5, roce(5, OP_SEND_ONLY, qp_of(5, 8'h06), 50, 8));
      send(5, roce(5, OP_ACK, qp_of(5, 8'h06), 51, 0));

      // Lane 6 frames: step ceil(length / path MTU), at least 1
      q = qp_of(6, 8'h61);
      begin
        int lengths [3] = '{4096, 4097, 0};
        int psn = 0;
        foreach (lengths[i]) begin
          o = roce_opts(6, OP_READ_REQUEST, q, psn, 0);
          o.dma_length = lengths[i];
          send(6, roce_with(o, "read"));
          psn += (lengths[i] == 0) ? 1 : (lengths[i] + 1023) / 1024;
        end
        send(6, roce(6, OP_SEND_ONLY, q, psn, 8));
      end
      o = roce_opts(6, OP_READ_REQUEST, qp_of(6, 8'h62), 100, 0);
      o.dma_length = 32'd300;
      send(6, roce_with(o, "read"));
      send(6, roce(6, OP_SEND_ONLY, qp_of(6, 8'h62), 102, 8));
      o = roce_opts(6, OP_READ_REQUEST, qp_of(6, 8'h63), 0, 0);
      o.dma_length = 32'd4096;
      send(6, roce_with(o, "read"));
      send(6, roce(6, OP_SEND_ONLY, qp_of(6, 8'h63), 1, 8));
      o = roce_opts(6, OP_READ_REQUEST, qp_of(6, 8'h64), 0, 0);
      o.dma_length = 32'd1000;
      send(6, roce_with(o, "read"));
      send(6, roce(6, OP_SEND_ONLY, qp_of(6, 8'h64), 4, 8));
      o = roce_opts(6, OP_READ_REQUEST, qp_of(6, 8'h65), 0, 0);
      o.dma_length = 32'd257;
      send(6, roce_with(o, "read"));
      o = roce_opts(6, OP_READ_REQUEST, qp_of(6, 8'h65), 7, 0);
      o.dma_length = 32'd10;
      send(6, roce_with(o, "read ahead"));
      send(6, roce(6, OP_SEND_ONLY, qp_of(6, 8'h65), 8, 8));
      // DMA length at other beat offsets
      st_write(6, 8'h67, make_entry(qp_of(6, 8'h67), 0, 24'h1000, 24'h0, ACT_NONE, 0, 0, 4, 0, 0));
      o = roce_opts(6, OP_READ_REQUEST, qp_of(6, 8'h67), 0, 0);
      o.dma_length = 32'd5000;
      o.vlans = 1;
      send(6, roce_with(o, "read, one tag"));
      o = roce_opts(6, OP_READ_REQUEST, qp_of(6, 8'h67), 3, 0);
      o.dma_length = 32'd20000;
      o.ipv6 = 1'b1;
      o.vlans = 2;
      send(6, roce_with(o, "read, IPv6, two tags"));
      send(6, roce(6, OP_SEND_ONLY, qp_of(6, 8'h67), 13, 8));
      // 2**24 packets: the step is 0 modulo 2**24, so the expected PSN stays
      o = roce_opts(6, OP_READ_REQUEST, qp_of(6, 8'h66), 5, 0);
      o.dma_length = 32'hFFFFFF01;
      send(6, roce_with(o, "read 2**24 packets"));
      send(6, roce(6, OP_SEND_ONLY, qp_of(6, 8'h66), 5, 8));

      // Lane 7 frames
      q = qp_of(7, 8'h71);
      begin
        int psns [12] = '{100, 101, 101, 99, 105, 106, 107 + 24'h800000, 107 + 24'h7FFFFF,
                          (108 + 24'h7FFFFF) & 24'hFFFFFF, 0, 1, 2};
        foreach (psns[i]) send(7, roce(7, OP_SEND_ONLY, q, psns[i] & 24'hFFFFFF, 8));
        send(7, roce(7, OP_ACK, q, 5, 0));
        send(7, roce(7, OP_READ_RSP_ONLY, q, 24'hFFFFFF, 8));
      end

      drain("rules, first pass");
      check_all_counters("rules, first pass");
      foreach (model.lane[n]) begin
        for (int index = 0; index < 256; index++) begin
          if (model.lane[n].bank[index].enable || model.lane[n].bank[index].qp_tag != 0) st_expect(n, index, "rules");
        end
      end

      // Tag now owned by the other queue pair
      st_write(5, 8'h05, make_entry(24'h000205, 502, 24'h11, 24'h12, ACT_NONE, 0, 0, 1, 0, 0));
      send(5, roce(5, OP_SEND_ONLY, 24'h000205, 502, 8));
      send(5, roce(5, OP_SEND_ONLY, 24'h000105, 13, 8));

      // RULES cleared: offsets still apply, counts stay
      st_write(0, 8'h18, make_entry(qp_of(0, 8'h18), 0, 24'h8, 24'h0, ACT_CORRUPT, 1, 0, 1, 5, 16'h0101));
      st_write(1, 8'h24, make_entry(qp_of(1, 8'h24), 0, 24'h8, 24'h0, ACT_DROP, 1, 0, 1, 5, 0));
      st_write(2, 8'h33, make_entry(qp_of(2, 8'h33), 0, 24'h8, 24'h0, ACT_DELAY, 1, 0, 1, 5, 30));
      set_rules(1'b0);
      for (int i = 0; i < 3; i++) begin
        send(0, roce(0, OP_SEND_ONLY, qp_of(0, 8'h18), i, 8));
        send(1, roce(1, OP_SEND_ONLY, qp_of(1, 8'h24), i, 8));
        send(2, roce(2, OP_SEND_ONLY, qp_of(2, 8'h33), i, 8));
      end
      drain("rules cleared");
      set_rules(1'b1);
      send(0, roce(0, OP_SEND_ONLY, qp_of(0, 8'h18), 3, 8));
      send(1, roce(1, OP_SEND_ONLY, qp_of(1, 8'h24), 3, 8));
      send(2, roce(2, OP_SEND_ONLY, qp_of(2, 8'h33), 3, 8));
      drain("rules set again");
      st_expect(0, 8'h18, "rules set again");
      st_expect(1, 8'h24, "rules set again");
      st_expect(2, 8'h33, "rules set again");
      st_expect(5, 8'h05, "tag changed");

      // UDP_PORT changed
      axi_write(A_UDP_PORT, 32'h0000_1234);
      model.udp_port = 16'h1234;
      send(3, roce(3, OP_SEND_ONLY, qp_of(3, 8'h43), 24'h22, 4));
      o = roce_opts(3, OP_SEND_ONLY, qp_of(3, 8'h43), 24'h22, 4);
      o.udp_port = 16'h1234;
      send(3, roce_with(o, "other udp port"));
      drain("udp port");
      st_expect(3, 8'h43, "udp port");
      axi_write(A_UDP_PORT, 32'd4791);
      model.udp_port = 16'd4791;

      // Headers of every shape
      st_write(4, 8'h52, make_entry(qp_of(4, 8'h52), 0, 24'h0ABCDE, 24'h0, ACT_NONE, 0, 0, 1, 0, 0));
      q = qp_of(4, 8'h52);
      begin
        int psn = 0;
        for (int shape = 0; shape < 20; shape++) begin
          o = roce_opts(4, OP_SEND_ONLY, q, psn, 20);
          case (shape)
            0: o.vlans = 1;
            1: o.vlans = 2;
            2: o.vlans = 3;
            3: o.ipv6 = 1'b1;
            4: begin o.ipv6 = 1'b1; o.vlans = 2; end
            5: o.ihl = 6;
            6: o.protocol = 6;
            7: o.udp_port = 4792;
            8: o.ip_length_delta = 100;
            9: o.ip_length_delta = -21;
            10: o.ip_length_delta = -20;
            11: o.pad = 9;
            12: begin o.payload = 4224 - 62; end
            13: begin o.ipv6 = 1'b1; o.payload = 4224 - 82; o.pad = 0; end
            14: o.ip_length_delta = 1;
            // Past 112 bytes the datagram may run beyond the frame, which then has no ICRC
            15: begin o.payload = 200; o.ip_length_delta = 64; end
            16: begin o.ipv6 = 1'b1; o.vlans = 1; o.payload = 300; o.ip_length_delta = 1000; end
            17: begin o.payload = 150; o.ip_length_delta = 5; o.bad_fcs = 1'b1; end
            18: begin o.vlans = 2; o.payload = 129; o.ip_length_delta = 30; o.tuser = 1'b1; end
            19: begin o.payload = 90; o.ip_length_delta = 7; o.bad_icrc = 1'b1; end
          endcase
          send(4, roce_with(o, $sformatf("shape %0d", shape)));
          if (model_roce(o)) psn++;
        end
      end
      send(4, plain(4, 64, 16'h0806, "arp"));
      send(4, plain(4, 60, 16'h0800, "short 60"));
      send(4, plain(4, 33, 16'h88B5, "short 33"));
      send(4, plain(4, 4224, 16'h88B5, "long plain"));
      send(4, roce(4, OP_SEND_ONLY, q, 24'h7FFF00, 8));
      drain("header shapes");
      check_all_counters("rules, end");
      st_expect(4, 8'h52, "header shapes");
    endtask

    // The case above counts PSNs only for frames that are RoCE of a class
    function bit model_roce(frame_opts_t o);
      jam_frame f = build_roce(o);
      header_t h = parse(f, model.udp_port);
      return h.roce && h.cls == CLASS_REQUEST;
    endfunction

    // Received CRCs on rewritten, corrupted and unchanged frames
    task test_crc();
      frame_opts_t o;
      entry_t off;
      int psn [8];
      bring_up();
      st_write(0, 8'h11, plain_entry(qp_of(0, 8'h11), 0, 24'h1000, 24'h2000));
      off = plain_entry(qp_of(1, 8'h21), 0, 24'h1000, 24'h2000);
      off.enable = 1'b0;
      st_write(1, 8'h21, off);
      st_write(2, 8'h31, make_entry(qp_of(2, 8'h31), 0, 24'h0, 24'h0, ACT_CORRUPT, 1, 0, 1, 255, 16'h0240));
      st_write(3, 8'h41, make_entry(qp_of(3, 8'h41), 0, 24'h10, 24'h10, ACT_DROP, 1, 0, 1, 255, 0));
      st_write(3, 8'h42, make_entry(qp_of(3, 8'h42), 0, 24'h10, 24'h10, ACT_DELAY, 1, 1, 1, 255, 20));
      set_enable(8'h0F);

      for (int n = 0; n < 3; n++) begin
        int q = qp_of(n, 8'h11 + 16 * n);
        psn[n] = 0;
        for (int variant = 0; variant < 14; variant++) begin
          bit response = (variant == 10 || variant == 11);
          o = roce_opts(n, response ? OP_READ_RSP_ONLY : OP_SEND_ONLY, q, response ? 24'h5000 + variant : psn[n], 20);
          case (variant)
            1: o.bad_fcs = 1'b1;
            2: o.bad_icrc = 1'b1;
            3: begin o.bad_fcs = 1'b1; o.bad_icrc = 1'b1; end
            4: o.tuser = 1'b1;
            5: begin o.tuser = 1'b1; o.bad_icrc = 1'b1; end
            6: begin o.vlans = 1; o.bad_fcs = 1'b1; end
            7: begin o.ipv6 = 1'b1; o.bad_icrc = 1'b1; end
            8: begin o.tos = 8'hB9; o.ttl = 8'h03; o.bth_byte4 = 8'hC0; o.udp_checksum = 16'hBEEF; end
            9: begin o.ipv6 = 1'b1; o.tos = 8'hB9; o.ttl = 8'h03; o.bth_byte4 = 8'h40; end
            10: o.bad_fcs = 1'b1;
            11: begin o.tuser = 1'b1; o.bad_icrc = 1'b1; end
            12: begin o.opcode = OP_SEND_ONLY_IMM; o.bad_fcs = 1'b1; end
            13: begin o.payload = 1500; o.bad_icrc = 1'b1; end
            default: ;
          endcase
          send(n, roce_with(o, $sformatf("crc variant %0d", variant)));
          if (!response) psn[n]++;
        end
      end

      o = roce_opts(3, OP_SEND_ONLY, qp_of(3, 8'h41), 0, 20);
      o.bad_fcs = 1'b1;
      send(3, roce_with(o, "drop, bad fcs"));
      o = roce_opts(3, OP_SEND_ONLY, qp_of(3, 8'h42), 0, 20);
      o.bad_icrc = 1'b1;
      send(3, roce_with(o, "delay, bad icrc"));
      o = roce_opts(3, OP_READ_RSP_ONLY, qp_of(3, 8'h42), 7, 20);
      o.tuser = 1'b1;
      send(3, roce_with(o, "delay, tuser"));
      o = roce_opts(3, OP_SEND_ONLY, qp_of(3, 8'h42, 9), 0, 20);
      o.bad_fcs = 1'b1;
      send(3, roce_with(o, "tag mismatch, bad fcs"));
      send(3, plain(3, 100, 16'h88B5, "plain, bad fcs", 1'b1));
      send(3, plain(3, 40, 16'h88B5, "short, bad fcs", 1'b1));
      begin
        jam_frame f = plain(3, 200, 16'h88B5, "plain, tuser");
        f.tuser = 1'b1;
        send(3, f);
      end

      // Every last-beat size and ICRC position, on rewritten and corrupted frames
      st_write(4, 8'h51, plain_entry(qp_of(4, 8'h51), 0, 24'h4321, 24'h0));
      st_write(5, 8'h61, plain_entry(qp_of(5, 8'h61), 0, 24'h10, 24'h20));
      st_write(6, 8'h71, plain_entry(qp_of(6, 8'h71), 0, 24'h777, 24'h0));
      st_write(7, 8'h81, make_entry(qp_of(7, 8'h81), 0, 24'h0, 24'h0, ACT_CORRUPT, 1, 0, 1, 255, 16'h035A));
      set_enable(8'hFF);
      for (int size = 0; size < 32; size++) begin
        o = roce_opts(4, OP_SEND_ONLY, qp_of(4, 8'h51), size, size);
        o.bad_icrc = (size % 5 == 1);
        o.bad_fcs = (size % 7 == 3);
        send(4, roce_with(o, "size sweep"));
        o = roce_opts(5, (size % 3 == 0) ? OP_SEND_ONLY : (size % 3 == 1) ? OP_SEND_ONLY_IMM : OP_READ_RSP_ONLY,
                      qp_of(5, 8'h61), (size % 3 == 2) ? 24'h9000 + size : size - size / 3, size);
        o.ipv6 = 1'b1;
        o.vlans = 2;
        o.bad_icrc = (size % 4 == 2);
        send(5, roce_with(o, "size sweep, IPv6, two tags"));
        if (size < 24) begin
          o = roce_opts(6, OP_SEND_ONLY, qp_of(6, 8'h71), size, 6);
          o.vlans = 1;
          o.pad = size + 1;
          o.bad_fcs = (size % 6 == 5);
          send(6, roce_with(o, "padding sweep"));
        end
        o = roce_opts(7, (size % 2 == 0) ? OP_SEND_ONLY : OP_SEND_ONLY_INV, qp_of(7, 8'h81), size, size + 4);
        o.ipv6 = 1'b1;
        o.vlans = 1;
        send(7, roce_with(o, "corrupt sweep"));
      end

      drain("crc");
      check_all_counters("crc");
      st_expect(4, 8'h51, "crc");
      st_expect(5, 8'h61, "crc");
      st_expect(6, 8'h71, "crc");
      st_expect(7, 8'h81, "crc");
      st_expect(0, 8'h11, "crc");
      st_expect(1, 8'h21, "crc");
      st_expect(2, 8'h31, "crc");
      st_expect(3, 8'h41, "crc");
      st_expect(3, 8'h42, "crc");

      // Every lane: corrupt offsets that set each bit of the position, every
      // last-beat size under each error mark, and datagrams that run past the frame
      begin
        byte unsigned offsets [10] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255};
        byte unsigned opcodes [4] = '{OP_SEND_ONLY, OP_SEND_ONLY_IMM, OP_SEND_ONLY_INV, OP_SEND_FIRST};
        int sweep_psn [8][2];
        for (int n = 0; n < 8; n++) begin
          for (int k = 0; k < 2; k++) begin
            st_write(n, 8'hC0 + k, make_entry(qp_of(n, 8'hC0 + k), 0, 24'h000020 * (n + 1) + k, 24'h0, ACT_CORRUPT,
                                              1, 0, 1, 255, {offsets[(k == 0) ? n : 8 + n % 2], 8'h5A ^ 8'(n)}));
            sweep_psn[n][k] = 0;
          end
        end
        for (int j = 0; j < 32; j++) begin
          for (int n = 0; n < 8; n++) begin
            int k = j % 2;
            int error = (j < 16) ? j % 4 : (j + 1) % 4;
            int size;
            o = roce_opts(n, opcodes[(j / 2 + n) % 4], qp_of(n, 8'hC0 + k), sweep_psn[n][k],
                          int'(offsets[(k == 0) ? n : 8 + n % 2]) + 1 + (7 * j) % 40);
            o.vlans = (j / 4 + n) % 3;
            o.ipv6 = ((j / 3 + n) % 2) == 1;
            if (j % 8 == 7) begin
              o.payload += 80;
              o.ip_length_delta = 8 + j;
            end
            o.bad_fcs = (error == 1);
            o.bad_icrc = (error == 2);
            o.tuser = (error == 3);
            size = build_roce(o).size();
            o.payload += ((j + n) % 16 - size % 16 + 16) % 16;
            send(n, roce_with(o, "lane sweep"));
            sweep_psn[n][k]++;
          end
        end
        drain("crc, lane sweep");
        check_all_counters("crc, lane sweep");
        for (int n = 0; n < 8; n++) for (int k = 0; k < 2; k++) st_expect(n, 8'hC0 + k, "crc, lane sweep");
      end
    endtask

    // Register map, bring-up order, accesses under traffic and the statistics snapshot
    task test_registers();
      logic [31:0] value;
      entry_t e;
      entry_t written;
      realtime start;
      longint unsigned count;
      logic [15:0] unmapped [13] = '{16'h001C, 16'h0020, 16'h0100, 16'h0FFC, 16'h1018, 16'h101C, 16'h1040,
                                     16'h107C, 16'h1800, 16'h1F80, 16'h2000, 16'h8000, 16'hFFFC};
      bring_up();

      // Reset values
      reg_expect(A_LANE_ENABLE, 32'h0, 32'hFF, "LANE_ENABLE reset");
      reg_expect(A_RULES, 32'h1, 32'h1, "RULES reset");
      reg_expect(A_UDP_PORT, 32'd4791, 32'hFFFF, "UDP_PORT reset");
      reg_expect(A_STAT_INFO, 32'd8, 32'h1F, "STAT_INFO");
      for (int n = 0; n < 8; n++) begin
        for (int k = 0; k < 4; k++) reg_expect(a_st_data(n, k), 32'h0, 32'hFFFFFFFF, "ST_DATA reset");
        reg_expect(a_st_status(n), 32'h1, 32'h3, "ST_STATUS idle");
        for (int c = 0; c < 16; c++) begin
          if (n != 0 && n != 7 && c != 0) continue;
          reg_expect(a_stat_lo(n, c), 32'h0, 32'hFFFFFFFF, "STAT_LO reset");
          reg_expect(a_stat_lo(n, c) + 16'd4, 32'h0, 32'hFFFFFFFF, "STAT_HI reset");
        end
      end
      reg_expect(A_IDLE_STATUS, 32'hFF, 32'hFF, "IDLE_STATUS after reset");
      reg_expect(A_GATE_STATUS, 32'h0, 32'hFF, "lane gates closed while idle and disabled");

      // Read-write fields and byte strobes
      axi_write(A_ID, 32'h0);
      reg_expect(A_ID, 32'h4A414D01, 32'hFFFFFFFF, "ID is read-only");
      axi_write(A_LANE_ENABLE, 32'h5A);
      reg_expect(A_LANE_ENABLE, 32'h5A, 32'hFF, "LANE_ENABLE write");
      axi_write(A_LANE_ENABLE, 32'h0, 4'h0);
      reg_expect(A_LANE_ENABLE, 32'h5A, 32'hFF, "LANE_ENABLE with no strobe");
      axi_write(A_LANE_ENABLE, 32'hFFFF_FFA5, 4'h1);
      reg_expect(A_LANE_ENABLE, 32'hA5, 32'hFF, "LANE_ENABLE byte 0");
      axi_write(A_LANE_ENABLE, 32'h0);
      axi_write(A_RULES, 32'h0);
      reg_expect(A_RULES, 32'h0, 32'h1, "RULES cleared");
      axi_write(A_RULES, 32'hFFFF_FFFF, 4'hE);
      reg_expect(A_RULES, 32'h0, 32'h1, "RULES with byte 0 masked");
      axi_write(A_RULES, 32'h1);
      reg_expect(A_RULES, 32'h1, 32'h1, "RULES set");
      axi_write(A_UDP_PORT, 32'h0000_ABCD, 4'h1);
      reg_expect(A_UDP_PORT, 32'h12CD, 32'hFFFF, "UDP_PORT byte 0");
      axi_write(A_UDP_PORT, 32'h0000_AB00, 4'h2);
      reg_expect(A_UDP_PORT, 32'hABCD, 32'hFFFF, "UDP_PORT byte 1");
      axi_write(A_UDP_PORT, 32'd4791);
      reg_expect(A_UDP_PORT, 32'd4791, 32'hFFFF, "UDP_PORT restored");
      axi_write(A_IDLE_STATUS, 32'h0);
      axi_write(A_GATE_STATUS, 32'hFFFF_FFFF);
      axi_write(A_STAT_INFO, 32'h0);
      reg_expect(A_STAT_INFO, 32'd8, 32'h1F, "STAT_INFO is read-only");
      reg_expect(A_IDLE_STATUS, 32'hFF, 32'hFF, "IDLE_STATUS is read-only");
      for (int n = 0; n < 8; n++) begin
        for (int k = 0; k < 4; k++) axi_write(a_st_data(n, k), {8'(n), 8'(k), 16'hC3A5 ^ 16'(n * 4 + k)});
      end
      axi_write(a_st_data(3, 2), 32'h0, 4'h5);
      for (int n = 0; n < 8; n++) begin
        for (int k = 0; k < 4; k++) begin
          logic [31:0] pattern = {8'(n), 8'(k), 16'hC3A5 ^ 16'(n * 4 + k)};
          if (n == 3 && k == 2) pattern = pattern & 32'hFF00FF00;
          reg_expect(a_st_data(n, k), pattern, 32'hFFFFFFFF, "ST_DATA write");
        end
      end

      // The fabric holds off the responses; the slave must keep them
      response_wait = 3;
      axi_write(A_UDP_PORT, 32'h0000_3456);
      reg_expect(A_UDP_PORT, 32'h3456, 32'hFFFF, "UDP_PORT with responses held off");
      reg_expect(A_ID, 32'h4A414D01, 32'hFFFFFFFF, "ID with responses held off");
      axi_write(A_UDP_PORT, 32'd4791);
      response_wait = 0;

      // Unmapped addresses
      foreach (unmapped[i]) axi_write(unmapped[i], 32'hFFFF_FFFF);
      foreach (unmapped[i]) reg_expect(unmapped[i], 32'h0, 32'hFFFFFFFF, "unmapped address");
      reg_expect(A_LANE_ENABLE, 32'h0, 32'hFF, "LANE_ENABLE after unmapped writes");
      reg_expect(A_RULES, 32'h1, 32'h1, "RULES after unmapped writes");
      reg_expect(A_UDP_PORT, 32'd4791, 32'hFFFF, "UDP_PORT after unmapped writes");
      reg_expect(a_st_data(0, 0), {8'h0, 8'h0, 16'hC3A5}, 32'hFFFFFFFF, "ST_DATA after unmapped writes");

      // A read accepted with a write returns the value before it; the read is moved
      // against the write by whole cycles until the slave takes both in one cycle
      begin
        int together = 0;
        for (int shift = -2; shift <= 2; shift++) begin
          logic [15:0] addr = (shift % 2 == 0) ? A_UDP_PORT : a_st_data(2, 1);
          logic [31:0] old_value = 32'h1100 + shift + 2;
          logic [31:0] new_value = 32'h2200 + shift + 2;
          axi_write(addr, old_value);
          fork
            begin
              repeat ((shift < 0) ? -shift : 0) @(negedge vif.ctl_clk);
              axi_write(addr, new_value);
            end
            begin
              repeat ((shift > 0) ? shift : 0) @(negedge vif.ctl_clk);
              axi_read(addr, value);
            end
          join
          if (last_ar_accept == last_aw_accept) together++;
          if (last_ar_accept <= last_aw_accept && value !== old_value) begin
            fail($sformatf("read of %04h taken %0.1f ns before or with a write returned %08h, not %08h",
                           addr, last_aw_accept - last_ar_accept, value, old_value));
          end
          if (last_ar_accept > last_aw_accept && value !== new_value) begin
            fail($sformatf("read of %04h taken after a write returned %08h, not %08h", addr, value, new_value));
          end
        end
        if (together == 0) note("no read was taken in the same cycle as a write");
        else note($sformatf("%0d reads were taken in the same cycle as a write", together));
      end
      axi_write(A_UDP_PORT, 32'd4791);

      // Bring-up order: entries go in while every lane is disabled and gated
      for (int n = 0; n < 8; n++) begin
        int indexes [2] = '{8'h00, 8'hFF};
        foreach (indexes[i]) begin
          logic [127:0] bits = {random32(), random32(), random32(), random32()};
          start = $realtime;
          st_write(n, indexes[i], entry_t'(bits));
          if (last_b_time - start > 300.0) fail($sformatf("lane %0d: state write to a disabled lane took %0.1f ns", n, last_b_time - start));
        end
      end
      for (int n = 0; n < 8; n++) begin
        st_expect(n, 8'h00, "entry written before enable");
        st_expect(n, 8'hFF, "entry written before enable");
      end

      // ST_CMD acts on a write whatever its strobes
      begin
        entry_t strobeless = make_entry(qp_of(3, 8'h40), 40, 4, 4, ACT_NONE, 0, 0, 1, 0, 0);
        logic [127:0] bits = strobeless;
        for (int k = 0; k < 4; k++) axi_write(a_st_data(3, k), bits[32*k +: 32]);
        axi_write(a_st_cmd(3), 32'h140, 4'h0);
        model.lane[3].bank[8'h40] = strobeless;
        st_expect(3, 8'h40, "ST_CMD with no strobe");
      end

      // Register accesses under back-to-back frames of one queue pair
      st_write(0, 8'h10, plain_entry(qp_of(0, 8'h10), 0, 24'h123, 24'h456));
      st_write(1, 8'h10, plain_entry(qp_of(1, 8'h10), 0, 24'h321, 24'h654));
      set_enable(8'h03);
      track_lane = 0;
      track_index = 8'h10;
      track_history.delete();
      track_history.push_back(model.lane[0].bank[8'h10]);
      for (int i = 0; i < 450; i++) send(0, roce(0, OP_SEND_ONLY, qp_of(0, 8'h10), i, 2));
      for (int i = 0; i < 300; i++) send(1, roce(1, OP_SEND_ONLY, qp_of(1, 8'h10), i, 2 + 16 * (i % 4)));
      wait_lane_beats(0, 60);
      for (int i = 0; i < 10; i++) begin
        bit found = 1'b0;
        st_write(0, 8'h20 + i, make_entry(qp_of(0, 8'h20 + i), i, i, i, i % 4, 1, 1, i % 8, i, 16'h0101 * i));
        st_read(0, 8'h10, e);
        foreach (track_history[j]) if (track_history[j] === e) found = 1'b1;
        if (!found) fail($sformatf("entry read under traffic is no state the frames left: %s", entry_text(e)));
      end

      // Snapshot: the count lies between what had surely happened and what may have
      for (int i = 0; i < 4; i++) begin
        longint unsigned rx_before = model.lane[1].count[C_RX_FRAMES];
        longint unsigned tx_before = model.lane[1].count[C_TX_FRAMES];
        longint unsigned rx_count;
        longint unsigned tx_count;
        stat_read(1, C_RX_FRAMES, rx_count);
        if (rx_count + 12 < rx_before || rx_count > model.lane[1].count[C_RX_FRAMES]) begin
          fail($sformatf("rx_frames snapshot %0d outside %0d to %0d", rx_count, rx_before - 12, model.lane[1].count[C_RX_FRAMES]));
        end
        stat_read(1, C_TX_FRAMES, tx_count);
        if (tx_count < tx_before || tx_count > model.lane[1].count[C_TX_FRAMES] + 16) begin
          fail($sformatf("tx_frames snapshot %0d outside %0d to %0d", tx_count, tx_before, model.lane[1].count[C_TX_FRAMES] + 16));
        end
      end

      // A write that disables the entry lands between two frames of the stream
      written = plain_entry(qp_of(0, 8'h10), 0, 24'h123, 24'h456);
      written.enable = 1'b0;
      split_begin(0, 8'h10, 7, $realtime - ADMIT_BOUND);
      st_write_raw(0, 8'h10, written);
      #(2.0 * ADMIT_BOUND);
      split_end(written);
      if (!rx_busy[0]) fail("the stream ended before the disabling write; the case proves nothing");
      drain("registers under traffic");
      if (!board[0].split_seen.exists(7)) fail("no frame left unchanged after the entry was disabled");
      track_lane = -1;
      check_counters(0, "registers under traffic");
      check_counters(1, "registers under traffic");
      st_expect(0, 8'h10, "disabled under traffic");
      for (int i = 0; i < 10; i++) st_expect(0, 8'h20 + i, "written under traffic");

      // Gate and idle status follow the traffic
      st_write(2, 8'h10, plain_entry(qp_of(2, 8'h10), 0, 24'h1, 24'h1));
      set_enable(8'h07);
      for (int i = 0; i < 100; i++) send(2, roce(2, OP_SEND_ONLY, qp_of(2, 8'h10), i, 40));
      wait_lane_beats(2, 100);
      reg_expect(A_IDLE_STATUS, 32'h0, 32'h4, "lane 2 busy");
      reg_expect(A_GATE_STATUS, 32'h4, 32'h4, "lane 2 gate open while busy");
      drain("gate status");
      #(300.0);
      reg_expect(A_IDLE_STATUS, 32'hFF, 32'hFF, "every lane idle");
      reg_expect(A_GATE_STATUS, 32'h0, 32'hFF, "every lane gate closed when idle");
      check_counters(2, "gate status");

      // A change of the lane-enable bits runs the gated clocks briefly; empty lanes stay idle
      for (int i = 0; i < 12; i++) begin
        set_enable((i % 2 == 0) ? 8'hFF : 8'h07);
        reg_expect(A_IDLE_STATUS, 32'hFF, 32'hFF, "empty lanes idle after a lane-enable change");
        reg_expect(A_IDLE_STATUS, 32'hFF, 32'hFF, "empty lanes idle after a lane-enable change");
      end

      // Idle follows 16 empty cycles after a lone frame, and not before
      set_enable(8'hFF);
      for (int n = 0; n < 8; n++) st_write(n, 8'hD0, plain_entry(qp_of(n, 8'hD0), 0, 24'h1, 24'h1));
      for (int round = 0; round < 3; round++) begin
        for (int n = 0; n < 8; n++) send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'hD0), round, 8 + 40 * round + 5 * n));
        idle_timing(round);
      end
      idle_held_beat();
      check_all_counters("idle timing");
      for (int n = 0; n < 8; n++) st_expect(n, 8'hD0, "idle timing");
      ctl_order_case();
    endtask

    // Polls IDLE_STATUS while lone frames leave. A lane may read idle only in a
    // read accepted IDLE_EARLY_NS or more after its last tx beat, and must read
    // idle from IDLE_LATE_NS on; both bounds carry the read's own latency and the
    // crossings around the 16 cycles.
    task idle_timing(int round);
      logic [31:0] value;
      bit seen [8];
      realtime started = $realtime;
      for (int n = 0; n < 8; n++) seen[n] = 1'b0;
      while ($realtime - started < 2000.0) begin
        bit all_seen = 1'b1;
        axi_read(A_IDLE_STATUS, value);
        for (int n = 0; n < 8; n++) begin
          bit sent = !rx_busy[n] && !tx_busy[n] && board[n].pending_required() == 0;
          realtime after = last_ar_accept - board[n].last_tx;
          if (!sent) begin
            all_seen = 1'b0;
            if (value[n] === 1'b1 && board[n].last_rx > started && last_ar_accept > board[n].last_rx + 10.0) fail($sformatf("round %0d: lane %0d read idle with a frame inside", round, n));
            continue;
          end
          if (value[n] === 1'b1 && after < IDLE_EARLY_NS) begin
            fail($sformatf("round %0d: lane %0d read idle %0.1f ns after its last tx beat", round, n, after));
          end
          if (value[n] !== 1'b1 && after >= IDLE_LATE_NS) begin
            fail($sformatf("round %0d: lane %0d not idle %0.1f ns after its last tx beat", round, n, after));
          end
          if (value[n] === 1'b1) seen[n] = 1'b1;
          if (!seen[n]) all_seen = 1'b0;
        end
        if (all_seen) break;
      end
      for (int n = 0; n < 8; n++) if (!seen[n]) fail($sformatf("round %0d: lane %0d never read idle", round, n));
      for (int n = 0; n < 8; n++) settle(n);
    endtask

    function bit holds_pending();
      for (int n = 0; n < 8; n++) if (!tx_hold[n]) return 1'b1;
      return 1'b0;
    endfunction

    // Every lane takes a lone frame, and tx_tready is held low for HOLD_NS once the
    // MAC has taken all but the last beat (even lanes) or the last two (odd lanes).
    // The lane must read not idle throughout, although nothing but those beats is
    // left inside it.
    task idle_held_beat();
      logic [31:0] value;
      longint held_beats [8];
      longint offers [8];
      realtime held;
      realtime after;
      int reads = 0;
      bit late;

      for (int n = 0; n < 8; n++) begin
        jam_frame f = roce(n, OP_SEND_ONLY, qp_of(n, 8'hD0), 3, 16 * 6 - 62);
        held_beats[n] = tx_beats[n] + f.beats() - 1 - n % 2;
        tx_hold_from[n] = held_beats[n];
        send(n, f);
      end
      held = $realtime + 1000.0;
      while (holds_pending() && $realtime < held) #(5.0);
      for (int n = 0; n < 8; n++) begin
        if (!tx_hold[n]) fail($sformatf("lane %0d: the lone frame never reached its last %s on tx", n, (n % 2 == 1) ? string'("two beats") : string'("beat")));
        offers[n] = tx_offers[n];
      end

      // Not idle while a beat waits at tx
      held = $realtime;
      repeat (4) begin
        #(HOLD_NS / 4.0 - 10.0);
        axi_read(A_IDLE_STATUS, value);
        reads++;
        for (int n = 0; n < 8; n++) begin
          if (value[n] !== 1'b0) fail($sformatf("lane %0d read idle %0.1f ns into a hold of tx_tready, with the last %s of its frame unsent",
                                                n, last_ar_accept - held, (n % 2 == 1) ? string'("two beats") : string'("beat")));
        end
      end
      if ($realtime < held + HOLD_NS) #(held + HOLD_NS - $realtime);
      for (int n = 0; n < 8; n++) begin
        if (tx_beats[n] != held_beats[n] || tx_offers[n] == offers[n] || rx_busy[n]) begin
          fail($sformatf("lane %0d: no beat waited at tx through the hold; the case proves nothing", n));
        end
        tx_hold[n] = 1'b0;
      end
      note($sformatf("IDLE_STATUS read %0d times in a %0.0f ns hold of tx_tready", reads, $realtime - held));

      // Idle once the frames have left. The rest of the lane has long been empty,
      // so the lane may read idle as soon as the egress register is.
      for (int n = 0; n < 8; n++) wait_quiet(n, 500.0);
      do begin
        axi_read(A_IDLE_STATUS, value);
        late = 1'b1;
        for (int n = 0; n < 8; n++) begin
          after = last_ar_accept - board[n].last_tx;
          if (value[n] !== 1'b1 && after >= IDLE_LATE_NS) fail($sformatf("lane %0d not idle %0.1f ns after the held frame left", n, after));
          if (after < IDLE_LATE_NS) late = 1'b0;
        end
      end while (value[7:0] !== 8'hFF && !late);
      for (int n = 0; n < 8; n++) settle(n);
    endtask

    // Lane enable cleared mid-frame, and wake from idle at full rate
    task test_enable();
      longint beats;
      longint stalls;
      realtime start;
      int psn [8];
      frame_opts_t o;
      bring_up();
      for (int n = 0; n < 4; n++) begin
        st_write(n, 8'h10, plain_entry(qp_of(n, 8'h10), 0, 24'h100 + n, 24'h200));
        psn[n] = 0;
      end

      // A disabled lane takes no first beat
      for (int i = 0; i < 3; i++) send(2, roce(2, OP_SEND_ONLY, qp_of(2, 8'h10), psn[2]++, 8));
      #(400.0);
      if (rx_beats[2] != 0) fail($sformatf("lane 2 took %0d beats while disabled since reset", rx_beats[2]));
      set_enable(8'h07);

      // Clearing the bit mid-frame lets that frame finish and holds the next
      send(0, roce(0, OP_SEND_ONLY, qp_of(0, 8'h10), psn[0]++, 1500 - 62));
      for (int i = 0; i < 3; i++) send(0, roce(0, OP_SEND_ONLY, qp_of(0, 8'h10), psn[0]++, 2));
      wait_lane_beats(0, 12);
      set_enable(8'h06);
      start = $realtime;
      while (rx_beats[0] < 94 && $realtime - start < 1000.0) port_negedge(0);
      if (rx_beats[0] != 94) fail($sformatf("lane 0 stopped at beat %0d of the frame in progress when disabled", rx_beats[0]));
      beats = rx_beats[0];
      #(600.0);
      if (rx_beats[0] != beats) fail($sformatf("lane 0 took %0d beats of a new frame with its enable clear", rx_beats[0] - beats));
      if (board[0].pending_required() != 0) fail("lane 0 did not finish the frame inside after its enable cleared");
      reg_expect(A_IDLE_STATUS, 32'h1, 32'h1, "lane 0 idle after disable");
      reg_expect(A_GATE_STATUS, 32'h0, 32'h1, "lane 0 gate closed after disable");
      set_enable(8'h07);
      drain("enable cleared mid-frame");

      // Wake from idle: the first beats wait in the ingress FIFO, none is refused
      for (int round = 0; round < 3; round++) begin
        #(300.0 + 97.0 * round);
        reg_expect(A_IDLE_STATUS, 32'h2, 32'h2, "lane 1 idle before the burst");
        reg_expect(A_GATE_STATUS, 32'h0, 32'h2, "lane 1 gate closed before the burst");
        stalls = rx_stalls[1];
        beats = rx_beats[1];
        for (int i = 0; i < 100; i++) send(1, roce(1, OP_SEND_ONLY, qp_of(1, 8'h10), psn[1]++, 2));
        wait_lane_beats(1, beats + 400);
        stalls = rx_stalls[1] - stalls;
        $display("FIGURE wake_line_rate_pct %0.3f", 100.0 * 400 / (400 + stalls));
        if (stalls != 0) fail($sformatf("lane 1 refused %0d beats while waking from idle", stalls));
        drain("wake from idle");
      end

      // First beats swept across the moment the lane reports idle; none may be refused
      stalls = rx_stalls[1];
      for (int i = 0; i < 20; i++) send(1, roce(1, OP_SEND_ONLY, qp_of(1, 8'h10), psn[1]++, 2), 10 + 4 * i);
      drain("first beats around idle");
      if (rx_stalls[1] != stalls) fail($sformatf("lane 1 refused %0d beats arriving around its idle report", rx_stalls[1] - stalls));

      // The MAC pauses between beats of a frame
      set_enable(8'h0F);
      for (int i = 0; i < 40; i++) begin
        o = roce_opts(3, OP_SEND_ONLY, qp_of(3, 8'h10), psn[3]++, random_below(300));
        send(3, roce_with(o, "paused"), random_below(3), 30, 1'b1);
      end
      drain("paused beats");
      for (int n = 0; n < 4; n++) begin
        check_counters(n, "enable");
        st_expect(n, 8'h10, "enable");
      end
      enable_cleared_at_wake(psn);
      enable_cleared_in_pause();
      idle_gap_case();
    endtask

    // Every lane idle with its gate closed takes the first beat of a 64-beat frame
    // around the acceptance of a write that clears all lane-enable bits. The write is
    // accepted about WAKE_OFFSETS[i] after one lane's first beat and lands a ctl_clk
    // cycle later, so the clear reaches the lanes while their wakes are still in the
    // synchronizer.
    task enable_cleared_at_wake(int psn [8]);
      realtime call;
      realtime accept_delay;
      realtime accept;
      longint start [8];
      longint refused [8];
      jam_item first [8];
      realtime edge_seen [8];
      realtime first_edge [8];
      bit taken [8];
      bit held [8];
      int planned = 0;

      for (int n = 4; n < 8; n++) begin
        st_write(n, 8'h10, plain_entry(qp_of(n, 8'h10), 0, 24'h100 + n, 24'h200));
        psn[n] = 0;
      end
      set_enable(8'hFF);
      #(150.0);
      reg_expect(A_IDLE_STATUS, 32'hFF, 32'hFF, "lanes idle before the enable is cleared at wake");
      reg_expect(A_GATE_STATUS, 32'h00, 32'hFF, "gates closed before the enable is cleared at wake");

      // A write that changes nothing gives the acceptance edge relative to the call
      @(negedge vif.ctl_clk);
      #(0.1);
      call = $realtime;
      axi_write(A_LANE_ENABLE, 32'hFF);
      accept_delay = last_aw_accept - call;

      @(negedge vif.ctl_clk);
      #(0.1);
      call = $realtime + 40.0 * 2.0 * period_ns;
      accept = call + accept_delay;

      // Each offset goes to the lane whose port clock edge comes nearest to it
      for (int n = 0; n < 8; n++) begin
        port_posedge(n);
        edge_seen[n] = $realtime;
        taken[n] = 1'b0;
      end
      foreach (WAKE_OFFSETS[i]) begin
        int best = -1;
        realtime best_edge = 0.0;
        for (int n = 0; n < 8; n++) begin
          realtime target = accept - WAKE_OFFSETS[i];
          realtime edge_near = edge_seen[n] + PORT_PERIOD * $floor((target - edge_seen[n]) / PORT_PERIOD + 0.5);
          realtime miss = (edge_near > target) ? edge_near - target : target - edge_near;
          realtime best_miss = (best_edge > target) ? best_edge - target : target - best_edge;
          if (!taken[n] && (best < 0 || miss < best_miss)) begin
            best = n;
            best_edge = edge_near;
          end
        end
        taken[best] = 1'b1;
        first_edge[best] = best_edge;
      end

      for (int n = 0; n < 8; n++) begin
        start[n] = rx_beats[n];
        stall_run_max[n] = 0;
        fork
          automatic int lane = n;
          begin
            // Queued at the edge before, the beat is driven at the falling edge and taken at first_edge
            #(first_edge[lane] - 1.5 * PORT_PERIOD - $realtime);
            port_posedge(lane);
            first[lane] = send_item(lane, roce(lane, OP_SEND_ONLY, qp_of(lane, 8'h10), psn[lane]++, 1024 - 62));
            send(lane, roce(lane, OP_SEND_ONLY, qp_of(lane, 8'h10), psn[lane]++, 2));
            planned++;
          end
        join_none
      end
      #(call - $realtime);
      axi_write(A_LANE_ENABLE, 32'h00);
      if (last_aw_accept > accept + 0.01 || last_aw_accept < accept - 0.01) fail($sformatf("clearing write accepted at %0.3f ns, planned for %0.3f ns", last_aw_accept, accept));
      while (planned < 8) #(1.0);

      #(10.0);

      // The frame in progress is taken whole, at half rate at worst, and leaves. A lane
      // whose port side saw the clear before the first beat holds the whole frame instead.
      for (int n = 0; n < 8; n++) begin
        held[n] = (first[n].t_first < 0.0);
        if (held[n]) begin
          note($sformatf("lane %0d: first beat refused, write accepted %0.3f ns after its edge", n, accept - first_edge[n]));
          continue;
        end
        note($sformatf("lane %0d: write accepted %0.3f ns after the first beat", n, accept - (first[n].t_first - PORT_PERIOD / 2.0)));
        wait_lane_beats(n, start[n] + 64, 1000.0);
        refused[n] = rx_stalls[n];
        if (stall_run_max[n] > 1) fail($sformatf("lane %0d: rx_tready low for %0d port cycles in a row inside the frame", n, stall_run_max[n]));
      end
      #(200.0);
      for (int n = 0; n < 8; n++) begin
        if (held[n]) begin
          if (rx_beats[n] != start[n]) fail($sformatf("lane %0d took %0d beats of a frame it had refused", n, rx_beats[n] - start[n]));
          continue;
        end
        if (rx_beats[n] > start[n] + 64) fail($sformatf("lane %0d took %0d beats of the next frame with its enable clear", n, rx_beats[n] - start[n] - 64));
        else if (rx_stalls[n] == refused[n]) fail($sformatf("lane %0d: the next frame was not offered; the case proves nothing", n));
        if (board[n].pending_required() != 0) fail($sformatf("lane %0d did not forward the frame taken as its enable cleared", n));
      end
      reg_expect(A_IDLE_STATUS, 32'hFF, 32'hFF, "lanes idle with the next frames held");
      reg_expect(A_GATE_STATUS, 32'h00, 32'hFF, "gates closed with the next frames held");
      set_enable(8'hFF);
      drain("enable cleared at wake");
      for (int n = 0; n < 8; n++) check_counters(n, "enable cleared at wake");
    endtask

    // Every lane takes the first PAUSE_BEAT beats of a 12-beat frame and then sees
    // tvalid low for PAUSE_CYCLES port cycles, in which all lane-enable bits are
    // cleared. The clear has crossed to the port side long before the pause ends,
    // so a slice that lost track of the open frame in the idle cycles refuses its
    // remaining beats.
    task enable_cleared_in_pause();
      longint start [8];
      longint refused [8];
      jam_item paused [8];
      int psn;

      for (int n = 0; n < 8; n++) begin
        psn = int'(model.lane[n].bank[8'h10].req_epsn);
        start[n] = rx_beats[n];
        stall_run_max[n] = 0;
        paused[n] = send_item(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h10), psn, 16 * PAUSE_FRAME_BEATS - 62), 0, 30, 1'b1);
        paused[n].pause_beat = PAUSE_BEAT;
        paused[n].pause_cycles = PAUSE_CYCLES;
        send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h10), psn + 1, 2));
      end
      for (int n = 0; n < 8; n++) wait_lane_beats(n, start[n] + PAUSE_BEAT, 200.0);

      // Clear inside the pause
      set_enable(8'h00);
      #(20.0);
      for (int n = 0; n < 8; n++) begin
        if (rx_beats[n] != start[n] + PAUSE_BEAT) fail($sformatf("lane %0d left its pause before the clear had crossed; the case proves nothing", n));
      end

      // The paused frame is taken whole at full rate and leaves, the next one is refused
      for (int n = 0; n < 8; n++) begin
        wait_lane_beats(n, start[n] + PAUSE_FRAME_BEATS, 300.0);
        refused[n] = rx_stalls[n];
        if (stall_run_max[n] > 0) fail($sformatf("lane %0d: rx_tready low for %0d port cycles in a row inside the paused frame", n, stall_run_max[n]));
      end
      #(100.0);
      for (int n = 0; n < 8; n++) begin
        if (rx_beats[n] > start[n] + PAUSE_FRAME_BEATS) fail($sformatf("lane %0d took %0d beats of the next frame with its enable clear", n, rx_beats[n] - start[n] - PAUSE_FRAME_BEATS));
        else if (rx_stalls[n] == refused[n]) fail($sformatf("lane %0d: the next frame was not offered; the case proves nothing", n));
        if (board[n].pending_required() != 0) fail($sformatf("lane %0d did not forward the frame paused as its enable cleared", n));
      end

      set_enable(8'hFF);
      drain("enable cleared in a pause");
      check_counters(3, "enable cleared in a pause");
    endtask

    // Delay ring depth, arrival-order release, overflow, and direct traffic around releases
    task test_delay();
      longint stalls;
      int psn;
      frame_opts_t o;
      bring_up();
      st_write(0, 8'h10, make_entry(qp_of(0, 8'h10), 0, 24'h10, 24'h0, ACT_DELAY, 1, 0, 1, 255, 500));
      st_write(0, 8'h11, plain_entry(qp_of(0, 8'h11), 0, 24'h20, 24'h0));
      st_write(1, 8'h20, make_entry(qp_of(1, 8'h20), 0, 24'h1, 24'h0, ACT_DELAY, 1, 0, 1, 255, 400));
      st_write(1, 8'h21, make_entry(qp_of(1, 8'h21), 0, 24'h2, 24'h0, ACT_DELAY, 1, 0, 1, 255, 5));
      st_write(2, 8'h30, make_entry(qp_of(2, 8'h30), 0, 24'h30, 24'h0, ACT_DELAY, 1, 0, 1, 255, 600));
      st_write(3, 8'h40, make_entry(qp_of(3, 8'h40), 0, 24'h40, 24'h0, ACT_DELAY, 1, 0, 1, 255, 600));
      st_write(4, 8'h50, plain_entry(qp_of(4, 8'h50), 0, 24'h50, 24'h0));
      st_write(4, 8'h51, make_entry(qp_of(4, 8'h51), 0, 24'h51, 24'h0, ACT_DELAY, 1, 0, 1, 255, 50));
      st_write(5, 8'h60, make_entry(qp_of(5, 8'h60), 0, 24'h60, 24'h0, ACT_DELAY, 1, 0, 1, 255, 10));
      st_write(6, 8'h70, make_entry(qp_of(6, 8'h70), 0, 24'h70, 24'h0, ACT_DELAY, 1, 0, 1, 255, 600));
      st_write(7, 8'h80, make_entry(qp_of(7, 8'h80), 0, 24'h80, 24'h0, ACT_DELAY, 1, 0, 1, 255, 600));
      set_enable(8'hFF);

      // Lane 7: odd room left. A 63-line frame leaves 33 lines, which a 33-line frame takes whole
      send(7, roce(7, OP_SEND_ONLY, qp_of(7, 8'h80), 0, 63 * 32 - 62));
      send(7, roce(7, OP_SEND_ONLY, qp_of(7, 8'h80), 1, 33 * 32 - 62));
      send(7, roce(7, OP_SEND_ONLY, qp_of(7, 8'h80), 2, 2));

      // Lane 5: delayed frames of every beat count and last-beat size, one padded past its IP length
      for (int i = 0; i < 14; i++) send(5, roce(5, OP_SEND_ONLY, qp_of(5, 8'h60), i, 3 * i));
      o = roce_opts(5, OP_SEND_ONLY, qp_of(5, 8'h60), 14, 8);
      o.pad = 40;
      send(5, roce_with(o, "padded, room enough"));

      // Lane 6: a frame longer than its IP length meets a ring with 32 free lines
      send(6, roce(6, OP_SEND_ONLY, qp_of(6, 8'h70), 0, 1000 - 62));
      send(6, roce(6, OP_SEND_ONLY, qp_of(6, 8'h70), 1, 1000 - 62));
      o = roce_opts(6, OP_SEND_ONLY, qp_of(6, 8'h70), 2, 10);
      o.pad = 1500;
      send(6, roce_with(o, "padded past the free lines"));

      // Lane 0: thirty delayed frames in flight among direct ones
      for (int i = 0; i < 40; i++) begin
        if (i % 4 == 3) send(0, roce(0, OP_SEND_ONLY, qp_of(0, 8'h11), i / 4, 2));
        else send(0, roce(0, OP_SEND_ONLY, qp_of(0, 8'h10), i - i / 4, 2));
      end

      // Lane 1: long and short delays alternate; the short ones wait their turn
      for (int i = 0; i < 12; i++) begin
        send(1, roce(1, OP_SEND_ONLY, qp_of(1, 8'h20 + i % 2), i / 2, 8 + 24 * i));
      end

      // Lane 2: forty frames for thirty-two slots
      for (int i = 0; i < 40; i++) send(2, roce(2, OP_SEND_ONLY, qp_of(2, 8'h30), i, 2));

      // Lane 3: longer than the ring, then three frames fill its 96 lines and a fourth finds none
      send(3, roce(3, OP_SEND_ONLY, qp_of(3, 8'h40), 0, 3200 - 62));
      for (int i = 1; i <= 4; i++) send(3, roce(3, OP_SEND_ONLY, qp_of(3, 8'h40), i, 1000 - 62));

      // Lane 4: full-rate direct frames while delayed ones are released among them
      psn = 0;
      for (int i = 0; i < 400; i++) begin
        if (i % 40 == 20) send(4, roce(4, OP_SEND_ONLY, qp_of(4, 8'h51), i / 40, 2));
        else send(4, roce(4, OP_SEND_ONLY, qp_of(4, 8'h50), psn++, 2));
      end
      wait_lane_beats(4, 200);
      stalls = rx_stalls[4];
      wait_lane_beats(4, 1400);
      stalls = rx_stalls[4] - stalls;
      $display("FIGURE delay_line_rate_pct %0.3f", 100.0 * 1200 / (1200 + stalls));
      if (stalls != 0) fail($sformatf("lane 4 refused %0d beats while delayed frames were released", stalls));

      // Lanes 2 and 3 hold only delayed frames now: they are not idle and their gates stay open
      if (board[2].delayq.size() == 0 || board[3].delayq.size() == 0) fail("the delayed frames of lanes 2 and 3 left too early for the idle check");
      reg_expect(A_IDLE_STATUS, 32'h00, 32'h0C, "lanes 2 and 3 not idle with frames in their delay rings");
      reg_expect(A_GATE_STATUS, 32'h0C, 32'h0C, "lanes 2 and 3 gates open with frames in their delay rings");

      drain("delay", 40000.0);
      for (int n = 0; n < 8; n++) check_counters(n, "delay");
    endtask

    // Egress back-pressure of several shapes
    task test_backpressure();
      int pct [6] = '{50, 25, 90, 100, 70, 30};
      int counts [6] = '{80, 40, 100, 80, 70, 45};
      longint stalls;
      longint held_stalls [8];
      realtime held;
      frame_opts_t o;
      bring_up();
      for (int n = 0; n < 6; n++) begin
        st_write(n, 8'h10, plain_entry(qp_of(n, 8'h10), 24'hFFFFF0, 24'h10 * (n + 1), 24'h0));
        tx_ready_pct[n] = pct[n];
        board[n].tx_free = 1'b0;
      end
      st_write(5, 8'h11, make_entry(qp_of(5, 8'h11), 0, 24'h3, 24'h0, ACT_DELAY, 1, 0, 1, 255, 40));
      set_enable(8'h3F);
      tx_hold[2] = 1'b1;
      tx_hold[3] = 1'b1;
      for (int n = 0; n < 6; n++) begin
        for (int i = 0; i < counts[n]; i++) begin
          if (n == 5 && i % 3 == 0) o = roce_opts(n, OP_SEND_ONLY, qp_of(n, 8'h11), i / 3, random_below(200));
          else o = roce_opts(n, OP_SEND_ONLY, qp_of(n, 8'h10), (24'hFFFFF0 + i - ((n == 5) ? (i + 2) / 3 : 0)) & 24'hFFFFFF,
                             (n == 3) ? 2 : random_below(400));
          // Header shapes and error marks vary, so that stalls meet every CRC patch
          o.ipv6 = (i % 3 == 1);
          o.vlans = (i % 5 == 1 || i % 5 == 3) ? 1 + i % 2 : 0;
          o.bad_icrc = (i % 4 == 2);
          o.bad_fcs = (i % 7 == 3);
          o.tuser = (i % 9 == 4);
          send(n, roce_with(o, "back-pressure"));
        end
      end
      stalls = rx_stalls[3];
      #(1500.0);
      if (rx_stalls[3] == stalls) fail("lane 3: rx_tready never fell while tx_tready was held low");
      tx_hold[2] = 1'b0;
      tx_hold[3] = 1'b0;
      drain("back-pressure", 40000.0);
      for (int n = 0; n < 6; n++) begin
        check_counters(n, "back-pressure");
        st_expect(n, 8'h10, "back-pressure");
      end

      // IPv6 frames with one or two tags, whose BTH starts past byte 63, on every
      // lane: tx_tready is held low until the lane refuses rx beats, then toggles
      // every port cycle, so that the lane runs full at half rate and first beats
      // of these frames wait in the front's skid register again and again
      for (int n = 0; n < 8; n++) begin
        st_write(n, 8'h12, plain_entry(qp_of(n, 8'h12), 24'h000100, 24'h040000 + 24'h100 * n, 24'h0));
      end
      set_enable(8'hFF);
      for (int n = 0; n < 8; n++) begin
        tx_hold[n] = 1'b1;
        held_stalls[n] = rx_stalls[n];
        for (int i = 0; i < 60; i++) begin
          o = roce_opts(n, OP_SEND_ONLY, qp_of(n, 8'h12), 24'h000100 + i, 2 + 8 * (i % 3));
          o.ipv6 = 1'b1;
          o.vlans = 1 + i % 2;
          send(n, roce_with(o, "back-pressure, IPv6 with tags"));
        end
      end
      held = $realtime + 3000.0;
      while ($realtime < held) begin
        bit all_full = 1'b1;
        for (int n = 0; n < 8; n++) if (rx_stalls[n] == held_stalls[n]) all_full = 1'b0;
        if (all_full) break;
        #(20.0);
      end
      for (int n = 0; n < 8; n++) begin
        if (rx_stalls[n] == held_stalls[n]) fail($sformatf("lane %0d: rx_tready never fell while tx_tready was held low before the IPv6 frames; the case proves nothing", n));
        tx_toggle(n);
        tx_hold[n] = 1'b0;
      end
      drain("back-pressure, IPv6 with tags", 40000.0);
      for (int n = 0; n < 8; n++) begin
        tx_steady(n);
        check_counters(n, "back-pressure, IPv6 with tags");
        st_expect(n, 8'h12, "back-pressure, IPv6 with tags");
      end

      // Minimum frames whose ICRC ends in another lane than the frame's before,
      // on every lane, behind the same hold and then an irregular tx_tready, so
      // that the edit stage stalls with an ICRC beat in its patch stage and the
      // next frame's beat behind it
      for (int n = 0; n < 8; n++) begin
        tx_hold[n] = 1'b1;
        held_stalls[n] = rx_stalls[n];
        for (int i = 0; i < 48; i++) begin
          send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h12), 24'h00013C + i, 1 + (5 * i) % 13));
        end
      end
      held = $realtime + 3000.0;
      while ($realtime < held) begin
        bit all_full = 1'b1;
        for (int n = 0; n < 8; n++) if (rx_stalls[n] == held_stalls[n]) all_full = 1'b0;
        if (all_full) break;
        #(20.0);
      end
      for (int n = 0; n < 8; n++) begin
        if (rx_stalls[n] == held_stalls[n]) fail($sformatf("lane %0d: rx_tready never fell while tx_tready was held low before the ICRC-lane frames; the case proves nothing", n));
        tx_shape(n, "1011001000110000100000", 3 * n);
        tx_hold[n] = 1'b0;
      end
      drain("back-pressure, ICRC lanes", 40000.0);
      for (int n = 0; n < 8; n++) begin
        tx_steady(n);
        check_counters(n, "back-pressure, ICRC lanes");
        st_expect(n, 8'h12, "back-pressure, ICRC lanes");
      end
    endtask

    // Minimum frames at full rate on every lane while tx_tready follows fixed shapes,
    // each lane at its own phase, then a window of tx_tready high
    task test_throttle();
      string shapes [3] = '{"10", "110", "1011001000110000100000"};
      int    lengths [3] = '{500, 300, 440};
      int    FRAMES = 270;
      int    WINDOW = 200;
      int    req_psn [8][3];
      int    rsp_psn [8][3];
      longint sent = 0;
      longint window = 0;
      bit    watching = 1'b1;

      bring_up();
      for (int n = 0; n < 8; n++) begin
        for (int k = 0; k < 3; k++) begin
          req_psn[n][k] = (k == 1) ? (24'hFFFFF0 + n) : (500 * (k + 1) + 11 * n);
          rsp_psn[n][k] = 24'h200000 + 1024 * k + n;
          st_write(n, 8'h50 + k, plain_entry(qp_of(n, 8'h50 + k, k), req_psn[n][k],
                                             24'h020000 * (k + 1) + n, 24'h000500 + 16 * k + n));
        end
      end
      set_enable(8'hFF);

      // Runs of five frames on one queue pair among random ones
      for (int n = 0; n < 8; n++) begin
        for (int i = 0; i < FRAMES; i++) begin
          int k = (i % 12 < 5) ? 0 : random_below(3);
          if (k != 0 && random_below(4) == 0) begin
            send(n, roce(n, OP_READ_RSP_MIDDLE, qp_of(n, 8'h50 + k, k), rsp_psn[n][k], 2), 0, 0, 1'b1);
            rsp_psn[n][k] = (rsp_psn[n][k] + 1) & 24'hFFFFFF;
          end else begin
            send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h50 + k, k), req_psn[n][k], 2), 0, 0, 1'b1);
            req_psn[n][k] = (req_psn[n][k] + 1) & 24'hFFFFFF;
          end
        end
      end

      // 10, 110, then low runs of 1 to 5 cycles
      for (int n = 0; n < 8; n++) begin
        tx_shape(n, shapes[0], n, lengths[0]);
        tx_shape(n, shapes[1], n, lengths[1]);
        tx_shape(n, shapes[2], 3 * n, lengths[2]);
        tx_window_left[n] = WINDOW;
        ready_watch[n] = 1'b1;
      end
      while (watching) begin
        #(20.0);
        watching = 1'b0;
        for (int n = 0; n < 8; n++) if (tx_pattern[n].size() > 0 || tx_window_left[n] > 0) watching = 1'b1;
      end
      #(2.0 * PORT_PERIOD);

      for (int n = 0; n < 8; n++) begin
        ready_watch[n] = 1'b0;
        sent += tx_window_beats[n];
        window += tx_window_cycles[n];
        note($sformatf("lane %0d: %0d edges with tx_tready high and a backlog, at most %0d beats inside, %0d rx beats taken, %0d refused",
                       n, ready_backlog[n], backlog_max[n], rx_beats[n], rx_stalls[n]));
        if (!rx_busy[n]) fail($sformatf("lane %0d ran out of frames before the steady window ended; the case proves nothing", n));
        if (ready_backlog[n] < 600) fail($sformatf("lane %0d held a backlog at only %0d edges with tx_tready high", n, ready_backlog[n]));
        if (ready_unused[n] != 0) begin
          fail($sformatf("lane %0d: no beat at %0d of %0d edges with tx_tready high and a backlog, the first at %0.3f ns",
                         n, ready_unused[n], ready_backlog[n], ready_unused_first[n]));
        end
        if (tx_window_beats[n] != tx_window_cycles[n] || tx_window_cycles[n] != WINDOW) begin
          fail($sformatf("lane %0d sent %0d beats in %0d steady port cycles after the throttling", n,
                         tx_window_beats[n], tx_window_cycles[n]));
        end
      end
      $display("FIGURE throttle_line_rate_pct %0.3f", 100.0 * sent / window);

      // Every beat taken on rx leaves once, since every frame is forwarded at its own length
      drain("throttle");
      for (int n = 0; n < 8; n++) begin
        if (tx_beats[n] != rx_beats[n]) fail($sformatf("lane %0d: %0d beats taken on rx, %0d sent on tx", n, rx_beats[n], tx_beats[n]));
      end
      check_all_counters("throttle");
      for (int n = 0; n < 8; n++) for (int k = 0; k < 2; k++) st_expect(n, 8'h50 + k, "throttle");
    endtask

    // Traffic used by the reset cases: a queue pair with offsets and one with a delay rule
    task program_reset_traffic(int frames, int delay_every);
      for (int n = 0; n < 8; n++) begin
        st_write(n, 8'h10, plain_entry(qp_of(n, 8'h10), 0, 24'h100 + n, 24'h200));
        st_write(n, 8'h11, make_entry(qp_of(n, 8'h11), 0, 24'h300 + n, 24'h0, ACT_DELAY, 1, 0, 1, 255, 60));
      end
      set_enable(8'hFF);
      for (int n = 0; n < 8; n++) begin
        int plain_psn = 0;
        int delay_psn = 0;
        for (int i = 0; i < frames; i++) begin
          if (delay_every > 0 && i % delay_every == delay_every - 1) send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h11), delay_psn++, 2));
          else send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h10), plain_psn++, 2 + 16 * (i % 3)));
        end
      end
    endtask

    // Core reset alone in mid-traffic, then accesses in the first cycle after it
    task test_reset_core();
      logic [31:0] value;
      logic [31:0] status;
      entry_t e;
      realtime released;
      bit pending_done = 1'b0;
      bring_up();
      program_reset_traffic(250, 10);
      for (int n = 0; n < 8; n++) tx_toggle(n);
      wait_lane_beats(0, 500);

      #(0.37);
      vif.core_rst_n = 1'b0;
      core_reset_hit();
      fork
        begin
          st_read(3, 8'h10, e);
          pending_done = 1'b1;
          if (e !== '0) fail($sformatf("lane 3 entry after the bank clear is not zero: %s", entry_text(e)));
          if ($realtime - released < 256.0 * period_ns) fail("state read granted inside the bank clear");
        end
      join_none
      #(10.0);
      reg_expect(A_LANE_ENABLE, 32'hFF, 32'hFF, "registers keep running in the core reset");
      reg_expect(a_st_status(3), 32'h2, 32'h3, "ST_STATUS during the core reset: pending access, clear not done");
      #(30.0);

      fork
        axi_read(a_st_status(0), status);
        begin
          @(negedge vif.ctl_clk);
          #(0.1);
          vif.core_rst_n = 1'b1;
          released = $realtime;
          core_release = released;
        end
      join
      if (status[0] !== 1'b0) fail("ST_STATUS read in the first cycle after the core reset shows the clear done");
      wait_bank_clear(released);
      while (!pending_done) #(10.0);
      for (int n = 0; n < 8; n++) tx_steady(n);

      drain("after the core reset");
      check_all_counters("after the core reset");
      st_expect(0, 8'h10, "bank cleared");
      st_expect(5, 8'h11, "bank cleared");
      st_expect(7, 8'hFF, "bank cleared");
      #(300.0);
      reg_expect(A_IDLE_STATUS, 32'hFF, 32'hFF, "idle after the core reset");
      reg_expect(A_GATE_STATUS, 32'h0, 32'hFF, "gates closed after the core reset");

      program_reset_traffic(20, 5);
      drain("traffic after the core reset");
      check_counters(0, "traffic after the core reset");
      check_counters(7, "traffic after the core reset");
      core_reset_quiet();
    endtask

    // A core reset with every lane idle and no state access. The bank clear keeps each
    // lane busy with its gate open; lane 5 is offered a frame during the clear, and
    // lane 6 is enabled once the clear is done.
    task core_reset_quiet();
      logic [31:0] value;
      realtime released;
      realtime clear_end;
      realtime before_reset;
      realtime latency;
      longint stalls;
      int early_idle = 0;
      int early_closed = 0;
      int late_busy = 0;
      jam_item during;
      jam_item after;

      // Latency of a frame that wakes an idle lane, for comparison
      #(150.0);
      stalls = rx_stalls[6];
      after = send_item(6, roce(6, OP_SEND_ONLY, qp_of(6, 8'h10), 30, 100));
      wait_quiet(6);
      before_reset = board[6].last_tx - after.t_last;
      if (rx_stalls[6] != stalls) fail($sformatf("lane 6 refused %0d beats of a frame that woke it", rx_stalls[6] - stalls));

      set_enable(8'hBF);
      #(150.0);
      reg_expect(A_IDLE_STATUS, 32'hFF, 32'hFF, "lanes idle before the quiet core reset");
      reg_expect(A_GATE_STATUS, 32'h00, 32'hFF, "gates closed before the quiet core reset");

      // Asserted in lane 0's low phase with its rx_tready high and no frame open
      port_negedge(0);
      #(LOW_PHASE_NS);
      if (vif.rx_tready[0] !== 1'b1 || rx_busy[0]) fail("lane 0: rx_tready low or a frame open as the quiet core reset is asserted; the case proves nothing");
      vif.core_rst_n = 1'b0;
      core_reset_hit();
      #(20.0);
      @(negedge vif.ctl_clk);
      #(0.1);
      vif.core_rst_n = 1'b1;
      released = $realtime;
      core_release = released;
      clear_end = released + 256.0 * period_ns;

      stall_run_max[5] = 0;
      stall_run_max[6] = 0;
      fork
        begin
          #(100.0);
          stalls = rx_stalls[5];
          during = send_item(5, roce(5, OP_SEND_ONLY, qp_of(5, 8'h10), 0, 100));
        end
      join_none

      // Status reads only: they open no lane gate
      while (last_ar_accept < clear_end + IDLE_LATE_NS + 16.0) begin
        axi_read(A_IDLE_STATUS, value);
        if (last_ar_accept <= clear_end && value[7:0] !== 8'h00) begin
          if (early_idle++ == 0) fail($sformatf("IDLE_STATUS read %02h %0.1f ns after the core reset, inside the bank clear",
                                                value[7:0], last_ar_accept - released));
        end
        if (last_ar_accept >= clear_end + IDLE_LATE_NS && (value[7:0] | 8'h20) !== 8'hFF) begin
          if (late_busy++ == 0) fail($sformatf("IDLE_STATUS read %02h %0.1f ns after the core reset, past the bank clear",
                                               value[7:0], last_ar_accept - released));
        end
        axi_read(A_GATE_STATUS, value);
        if (last_ar_accept <= clear_end && value[7:0] !== 8'hFF) begin
          if (early_closed++ == 0) fail($sformatf("GATE_STATUS read %02h %0.1f ns after the core reset, inside the bank clear",
                                                  value[7:0], last_ar_accept - released));
        end
      end
      reg_expect(A_GATE_STATUS, 32'h00, 32'hDF, "gates closed after the quiet bank clear");

      // The frame offered during the clear waited for it, and not much longer
      wait_quiet(5);
      if (rx_stalls[5] == stalls) fail("lane 5: a frame offered during the bank clear was not held");
      if (during.t_first - clear_end > CLEAR_EXIT_NS) begin
        fail($sformatf("lane 5: first beat taken %0.1f ns after the end of the bank clear", during.t_first - clear_end));
      end
      note($sformatf("lane 5: first beat taken %0.1f ns after the end of the bank clear", during.t_first - clear_end));

      // Enabling the lane is enough; its frame is taken at once and leaves as fast as before the reset
      set_enable(8'hFF);
      stalls = rx_stalls[6];
      after = send_item(6, roce(6, OP_SEND_ONLY, qp_of(6, 8'h10), 31, 100));
      wait_quiet(6);
      latency = board[6].last_tx - after.t_last;
      note($sformatf("lane 6: first beat %0.1f ns after the enabling write's response, frame out %0.1f ns after its last beat (%0.1f ns before the reset)",
                     after.t_first - last_b_time, latency, before_reset));
      if (after.t_first - last_b_time > ENABLE_WAIT_NS) begin
        fail($sformatf("lane 6: first beat taken %0.1f ns after the enabling write's response", after.t_first - last_b_time));
      end
      if (latency > before_reset + WAKE_SLACK_NS) fail($sformatf("lane 6: frame out %0.1f ns after its last beat, against %0.1f ns before the reset", latency, before_reset));
      for (int n = 5; n < 7; n++) begin
        if (stall_run_max[n] != 0) fail($sformatf("lane %0d: rx_tready fell inside a frame after the bank clear", n));
        check_counters(n, "quiet core reset");
      end
    endtask

    // Register-block reset alone in mid-traffic
    task test_reset_ctl();
      logic [31:0] value;
      longint beats [8];
      bring_up();
      axi_write(A_UDP_PORT, 32'd4791);
      program_reset_traffic(300, 8);
      for (int n = 0; n < 8; n++) tx_toggle(n);
      for (int n = 0; n < 8; n++) begin
        for (int k = 0; k < 4; k++) axi_write(a_st_data(n, k), 32'hA5A5_0000 + 32'(n * 4 + k));
      end
      wait_lane_beats(0, 400);

      // A state write in flight when the register block is reset lands whole or not at all
      begin
        entry_t fresh = make_entry(qp_of(2, 8'h33), 33, 3, 3, ACT_NONE, 0, 0, 1, 0, 0);
        logic [127:0] bits = fresh;
        withdrawn_old = model.lane[2].bank[8'h33];
        withdrawn_new = fresh;
        for (int k = 0; k < 4; k++) axi_write(a_st_data(2, k), bits[32*k +: 32]);
      end
      fork
        axi_write(a_st_cmd(2), 32'h133);
      join_none
      @(negedge vif.ctl_clk);

      #(0.29);
      vif.ctl_rst_n = 1'b0;
      axi_abort = 1'b1;
      repeat (2) @(negedge vif.ctl_clk);
      for (int i = 0; i < 10; i++) begin
        @(negedge vif.ctl_clk);
        if (vif.s_axil_awready !== 1'b0 || vif.s_axil_wready !== 1'b0 || vif.s_axil_arready !== 1'b0 ||
            vif.s_axil_bvalid !== 1'b0 || vif.s_axil_rvalid !== 1'b0) begin
          fail("AXI4-Lite handshake outputs not low during the register reset");
        end
      end

      while (write_busy) #(1.0);
      axi_abort = 1'b0;
      fork
        axi_read(A_ID, value);
        axi_write(A_LANE_ENABLE, 32'h0F);
        begin
          @(negedge vif.ctl_clk);
          #(0.1);
          vif.ctl_rst_n = 1'b1;
        end
      join
      if (value !== 32'h4A414D01) fail($sformatf("ID read in the first cycle after the register reset gave %08h", value));
      reg_expect(A_LANE_ENABLE, 32'h0F, 32'hFF, "LANE_ENABLE written in the first cycle after the register reset");
      reg_expect(A_RULES, 32'h1, 32'h1, "RULES after the register reset");
      reg_expect(A_UDP_PORT, 32'd4791, 32'hFFFF, "UDP_PORT after the register reset");
      reg_expect(A_STAT_INFO, 32'd8, 32'h1F, "STAT_INFO after the register reset");
      for (int n = 0; n < 8; n++) begin
        for (int k = 0; k < 4; k++) reg_expect(a_st_data(n, k), 32'h0, 32'hFFFFFFFF, "ST_DATA after the register reset");
      end

      // Lanes 4 to 7 finish what is inside and take nothing new
      #(200.0);
      for (int n = 4; n < 8; n++) beats[n] = rx_beats[n];
      #(500.0);
      for (int n = 4; n < 8; n++) begin
        if (rx_beats[n] != beats[n]) fail($sformatf("lane %0d took beats with its enable reset", n));
        if (!rx_busy[n]) fail($sformatf("lane %0d ran out of frames before the check; the case proves nothing", n));
      end
      reg_expect(A_IDLE_STATUS, 32'hF0, 32'hF0, "lanes 4 to 7 idle after the register reset");
      for (int n = 0; n < 8; n++) tx_steady(n);
      set_enable(8'hFF);
      drain("after the register reset");
      check_all_counters("after the register reset");
      for (int n = 0; n < 8; n++) begin
        st_expect(n, 8'h10, "after the register reset");
        st_expect(n, 8'h11, "after the register reset");
      end
      begin
        entry_t e;
        st_read(2, 8'h33, e);
        if (e === withdrawn_new) note("the state write in flight at the register reset landed");
        else if (e === withdrawn_old) note("the state write in flight at the register reset was withdrawn");
        else fail($sformatf("state write in flight at the register reset left %s", entry_text(e)));
      end
    endtask

    entry_t withdrawn_old;
    entry_t withdrawn_new;

    // Each port reset alone, cutting a frame in mid-flight while the other lanes run
    task test_reset_port();
      int finished = 0;
      bring_up();
      for (int n = 0; n < 8; n++) begin
        st_write(n, 8'h10, plain_entry(qp_of(n, 8'h10), 0, 24'h100 + n, 24'h200));
        st_write(n, 8'h12, plain_entry(qp_of(n, 8'h12), 0, 24'h0, 24'h0));
        st_write(n, 8'h13, make_entry(qp_of(n, 8'h13), 0, 24'h13, 24'h0, ACT_DELAY, 1, 0, 1, 255, 150));
      end
      set_enable(8'hFF);
      for (int n = 0; n < 8; n++) begin
        fork
          automatic int lane = n;
          begin
            #(180.0 * lane);
            reset_one_port(lane);
            finished++;
          end
        join_none
      end
      while (finished < 8) #(20.0);
      drain("port resets");
      for (int n = 0; n < 8; n++) tx_steady(n);
      for (int n = 0; n < 8; n++) begin
        if (cut_required[n] && cut_seen[n] == 0) fail($sformatf("lane %0d: the cut frame never left", n));
        st_expect(n, 8'h12, "update of the cut frame stands");
        st_expect(n, 8'h13, "port resets");
        st_expect(n, 8'h10, "port resets");
      end
      check_all_counters("port resets");
      reset_port_closed_gate();
    endtask

    // Port resets on lanes that carried frames and went idle with their gates closed.
    // Lanes 0 to 3 get a pulse of 3 to 4 port cycles and lanes 4 to 7 one of 40. Odd lanes
    // offer a frame in the first cycle after the release; even lanes stay quiet, so
    // that only the reset opens their gates.
    task reset_port_closed_gate();
      longint offers [8];
      longint beats [8];
      int finished = 0;
      realtime quiet_end;

      for (int n = 0; n < 8; n++) begin
        beats[n] = 0;
        for (int i = 0; i < 3; i++) send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h10), psn_next(n), 10 + 30 * i));
      end
      drain("frames before the port resets at closed gates");
      #(100.0);
      reg_expect(A_IDLE_STATUS, 32'hFF, 32'hFF, "lanes idle before the port resets at closed gates");
      reg_expect(A_GATE_STATUS, 32'h00, 32'hFF, "gates closed before the port resets");
      for (int n = 0; n < 8; n++) begin
        mark_counters(n);
        offers[n] = tx_offers[n];
      end

      for (int n = 0; n < 8; n++) begin
        fork
          automatic int lane = n;
          begin
            logic [31:0] value;
            realtime held_until;
            #(60.0 * lane);
            port_negedge(lane);
            #(LOW_PHASE_NS);
            if (vif.rx_tready[lane] !== 1'b1) fail($sformatf("lane %0d: rx_tready low as its port reset is asserted; the case proves nothing", lane));
            vif.port_rst_n = vif.port_rst_n & ~(8'h1 << lane);
            held_until = $realtime + ((lane < 4) ? 3.0 : 40.0) * PORT_PERIOD;
            if (lane >= 4) begin
              #(10.0);
              axi_read(A_GATE_STATUS, value);
              if (value[lane] !== 1'b1) fail($sformatf("lane %0d: gate closed in its port reset", lane));
            end
            #(held_until - $realtime);
            port_negedge(lane);
            #(0.05);
            vif.port_rst_n = vif.port_rst_n | (8'h1 << lane);
            if (lane % 2 == 1) begin
              jam_frame f = roce(lane, OP_SEND_ONLY, qp_of(lane, 8'h10), psn_next(lane), 40);
              send(lane, f);
              beats[lane] += f.beats();
            end
            finished++;
          end
        join_none
      end
      while (finished < 8) #(10.0);
      quiet_end = $realtime + 200.0;
      while ($realtime < quiet_end) #(10.0);

      // Nothing left on tx but the new frames
      for (int n = 1; n < 8; n += 2) wait_quiet(n);
      for (int n = 0; n < 8; n++) begin
        if (tx_offers[n] - offers[n] != beats[n]) begin
          fail($sformatf("lane %0d: tx_tvalid high in %0d port cycles after a port reset at a closed gate, for %0d beats sent",
                         n, tx_offers[n] - offers[n], beats[n]));
        end
      end
      #(100.0);
      reg_expect(A_IDLE_STATUS, 32'hFF, 32'hFF, "lanes idle after the port resets at closed gates");
      reg_expect(A_GATE_STATUS, 32'h00, 32'hFF, "gates closed again after the port resets");

      // Later frames pass exactly as the model gives them
      for (int n = 0; n < 8; n++) begin
        for (int i = 0; i < 3; i++) begin
          jam_frame f = roce(n, OP_SEND_ONLY, qp_of(n, 8'h10), psn_next(n), 10 + 30 * i);
          send(n, f);
          beats[n] += f.beats();
        end
      end
      drain("frames after the port resets at closed gates");
      for (int n = 0; n < 8; n++) begin
        if (tx_offers[n] - offers[n] != beats[n]) begin
          fail($sformatf("lane %0d: tx_tvalid high in %0d port cycles after the port reset, for %0d beats sent",
                         n, tx_offers[n] - offers[n], beats[n]));
        end
        check_counters_since(n, "port resets at closed gates");
      end
    endtask

    // Every lane toggles tx_tready through its reset. Even lanes hold egress until
    // 12 port cycles before it, so that the cut frame waits whole in the bypass ring
    // behind the frames that egress is sending.
    task reset_one_port(int n);
      logic [31:0] value;
      longint start;
      tx_hold[n] = (n % 2 == 0);
      cut_required[n] = (n % 2 == 0);
      board[n].tx_free = 1'b0;
      if (n % 2 == 1) tx_toggle(n);
      start = rx_beats[n];
      // Two delayed frames sit in the ring through the reset
      send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h13), 0, 2));
      send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h13), 1, 2));
      start += 8;
      for (int i = 0; i < 6; i++) send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h10), psn_next(n), 2 + 16 * (i % 2)));
      send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h12), 0, 1024));
      for (int i = 0; i < 5; i++) send(n, roce(n, OP_SEND_ONLY, qp_of(n, 8'h10), psn_next(n), 2));
      wait_lane_beats(n, start + 27 + 28);
      tx_toggle(n);
      tx_hold[n] = 1'b0;
      wait_lane_beats(n, start + 27 + 40);

      #(0.41);
      vif.port_rst_n = vif.port_rst_n & ~(8'h1 << n);
      port_reset_hit(n, $realtime + 200.0);
      #(15.0);
      fork
        axi_read(A_LANE_ENABLE, value);
        begin
          port_negedge(n);
          #(0.05);
          vif.port_rst_n = vif.port_rst_n | (8'h1 << n);
        end
      join
      if (value !== 32'hFF) fail($sformatf("LANE_ENABLE read after port reset %0d gave %08h", n, value));
      #(60.0);
    endtask

    int plain_psn_of [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

    function int psn_next(int n);
      return plain_psn_of[n]++;
    endfunction


    // PROTOCOL-MODEL CASES
    // Each case of the message and pipeline models, on lane 0 and entry 0x05 as written

    function entry_t entry5(int epsn, int req_offset, int rsp_offset, int action, bit on_req, bit on_rsp,
                            int pmtu, int count, int param);
      return make_entry(24'h000105, epsn, req_offset, rsp_offset, action, on_req, on_rsp, pmtu, count, param);
    endfunction

    function jam_frame read_request(int qp, int psn, int length);
      frame_opts_t o = roce_opts(0, OP_READ_REQUEST, qp, psn, 0);
      o.dma_length = length;
      return roce_with(o, "read");
    endfunction

    task model_case_end(string name);
      drain(name);
      check_counters(0, name);
      st_expect(0, 8'h05, name);
    endtask

    task test_model();
      jam_frame f;
      entry_t e;
      logic [31:0] value;
      bring_up();
      set_enable(8'h01);

      // Two live queue pairs on one index
      st_write(0, 8'h05, make_entry(24'h000105, 300, 5, 9, ACT_DROP, 1, 1, 1, 1, 0));
      send(0, roce(0, OP_SEND_ONLY, 24'h000205, 77, 2));
      send(0, roce(0, OP_ACK, 24'h000205, 900, 0));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 300, 2));
      send(0, roce(0, OP_SEND_ONLY, 24'h000205, 78, 2));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 301, 2));
      model_case_end("model_psn_alias_tag");

      // A request lost before the lane
      st_write(0, 8'h05, entry5(10, 3, 0, ACT_NONE, 0, 0, 1, 0, 0));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 11, 2));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 10, 2));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 11, 2));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 12, 2));
      model_case_end("model_psn_upstream_loss");

      // A dropped request still advances the expected PSN
      st_write(0, 8'h05, entry5(1000, 16, 0, ACT_DROP, 1, 0, 1, 2, 0));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 1000, 2));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 1001, 2));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 1000, 2), 100);
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 1001, 2));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 1000, 2));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 1001, 2));
      model_case_end("model_psn_drop_retransmit");

      // Responses in their own PSN space share the rule's count
      st_write(0, 8'h05, entry5(1000, 0, 24'hFFFFFD, ACT_DROP, 1, 1, 1, 2, 0));
      send(0, roce(0, OP_READ_RSP_ONLY, 24'h000105, 50003, 2));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 1000, 2));
      send(0, roce(0, OP_ACK, 24'h000105, 50004, 0));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 1001, 2));
      model_case_end("model_psn_response_space");

      // READ REQUEST step across the wrap
      st_write(0, 8'h05, entry5(24'hFFFFFF, 2, 0, ACT_NONE, 0, 0, 2, 0, 0));
      send(0, read_request(24'h000105, 24'hFFFFFF, 768));
      send(0, read_request(24'h000105, 1, 0));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 2, 2));
      model_case_end("model_psn_wrap_read");

      // A delayed request passed by a later direct one
      st_write(0, 8'h05, entry5(50, 24'h100, 0, ACT_DELAY, 1, 0, 1, 1, 64));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 50, 2));
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 51, 2));
      drain("model_psn_delay_passed, first two");
      send(0, roce(0, OP_SEND_ONLY, 24'h000105, 50, 2));
      model_case_end("model_psn_delay_passed");

      model_header_hold();
      model_access_wait();
      model_grant_order();
      model_clear_first();
    endtask

    // A read of the entry swept across the header of a frame on another index
    task model_header_hold();
      int p = 100;
      int q = 200;
      st_write(0, 8'h05, entry5(p, 0, 0, ACT_NONE, 0, 0, 1, 0, 0));
      st_write(0, 8'h06, make_entry(24'h000106, q, 0, 0, ACT_NONE, 0, 0, 1, 0, 0));
      track_lane = 0;
      track_index = 8'h05;
      for (int sweep = 0; sweep < 12; sweep++) begin
        entry_t e;
        bit found = 1'b0;
        track_history.delete();
        track_history.push_back(model.lane[0].bank[8'h05]);
        send(0, roce(0, OP_SEND_ONLY, 24'h000106, q, 2));
        for (int i = 0; i < 3; i++) send(0, roce(0, OP_SEND_ONLY, 24'h000105, p + i, 2));
        #(1.0 * sweep);
        st_read(0, 8'h05, e);
        foreach (track_history[j]) if (track_history[j] === e) found = 1'b1;
        if (!found) fail($sformatf("model_pipeline_r8_header_hold offset %0d ns: read returned %s", sweep, entry_text(e)));
        wait_quiet(0);
        p += 3;
        q += 1;
      end
      track_lane = -1;
      drain("model_pipeline_r8_header_hold");
      check_counters(0, "model_pipeline_r8_header_hold");
      st_expect(0, 8'h05, "model_pipeline_r8_header_hold");
      st_expect(0, 8'h06, "model_pipeline_r8_header_hold");
    endtask

    // Back-to-back reads of the entry under back-to-back frames on it
    task model_access_wait();
      int first = int'(model.lane[0].bank[8'h05].req_epsn);
      int last_place = 0;
      int reads = 0;
      realtime longest = 0.0;
      track_lane = 0;
      track_index = 8'h05;
      track_history.delete();
      track_history.push_back(model.lane[0].bank[8'h05]);
      for (int i = 0; i < 300; i++) send(0, roce(0, OP_SEND_ONLY, 24'h000105, (first + i) & 24'hFFFFFF, 2));
      wait_lane_beats(0, rx_beats[0] + 40);
      while (rx_busy[0]) begin
        entry_t e;
        int place = -1;
        st_read(0, 8'h05, e);
        if (last_b_time - last_aw_accept > longest) longest = last_b_time - last_aw_accept;
        foreach (track_history[j]) if (track_history[j] === e) place = j;
        if (place < 0) fail($sformatf("model_pipeline_access_wait: read returned %s", entry_text(e)));
        else if (place < last_place) fail($sformatf("model_pipeline_access_wait: req_epsn went back to %06h", e.req_epsn));
        else last_place = place;
        reads++;
      end
      track_lane = -1;
      $display("FIGURE state_access_ns_max %0.1f", longest);
      note($sformatf("model_pipeline_access_wait: %0d reads under traffic", reads));
      if (longest > 100.0) fail($sformatf("model_pipeline_access_wait: a state access under traffic took %0.1f ns", longest));
      model_case_end("model_pipeline_access_wait");
    endtask

    // A write swept across the bank read of one frame lands wholly before or after it
    task model_grant_order();
      int earlier = 0;
      int later = 0;
      for (int sweep = 0; sweep < 16; sweep++) begin
        entry_t old_entry;
        entry_t new_entry;
        logic [127:0] bits;
        jam_model other;
        realtime offset = 2.0 * sweep - 8.0;
        old_entry = entry5(100, 0, 0, ACT_NONE, 0, 0, 1, 0, 0);
        new_entry = entry5(500, 24'h10, 0, ACT_NONE, 0, 0, 1, 0, 0);
        other = new();
        other.lane[0].bank[8'h05] = new_entry;
        st_write(0, 8'h05, old_entry);
        bits = new_entry;
        for (int k = 0; k < 4; k++) axi_write(a_st_data(0, k), bits[32*k +: 32]);
        split_model = other;
        split_begin(0, 8'h05, 100 + sweep, $realtime);
        if (offset < 0.0) begin
          fork
            axi_write(a_st_cmd(0), 32'h105);
            begin
              #(-offset);
              send(0, roce(0, OP_SEND_ONLY, 24'h000105, 100, 2));
            end
          join
        end else begin
          send(0, roce(0, OP_SEND_ONLY, 24'h000105, 100, 2));
          #(offset);
          axi_write(a_st_cmd(0), 32'h105);
        end
        wait_quiet(0);
        split_end(new_entry);
        split_model = null;
        if (board[0].split_seen.exists(100 + sweep)) begin
          earlier++;
          model.count_event(0, C_PSN_ERROR);
        end else begin
          later++;
        end
      end
      note($sformatf("model_pipeline_grant_order: the write landed before the frame's update %0d times, after %0d times", earlier, later));
      if (earlier == 0 || later == 0) fail("model_pipeline_grant_order: the sweep did not reach both sides of the frame's bank read");
      model_case_end("model_pipeline_grant_order");
    endtask

    // An access pending across a core reset is granted after the bank clear
    task model_clear_first();
      for (int variant = 0; variant < 2; variant++) begin
        entry_t e;
        logic [31:0] status;
        realtime released;
        bit done;
        released = 0.0;
        done = 1'b0;
        st_write(0, 8'h05, entry5(7, 0, 0, ACT_NONE, 0, 0, 1, 0, 0));
        drain("model_pipeline_clear_first, before");
        fork
          begin
            st_read(0, 8'h05, e);
            if (e !== '0) fail($sformatf("model_pipeline_clear_first: read across the core reset gave %s", entry_text(e)));
            if ($realtime - released < 256.0 * period_ns) fail("model_pipeline_clear_first: access granted inside the bank clear");
            done = 1'b1;
          end
        join_none
        #(variant == 0 ? 9.0 : 2.5);
        vif.core_rst_n = 1'b0;
        core_reset_hit();
        send(0, roce(0, OP_SEND_ONLY, 24'h000105, 7, 2));
        #(12.0);
        reg_expect(a_st_status(0), 32'h2, 32'h3, "model_pipeline_clear_first: ST_STATUS in the core reset");
        #(20.0);
        fork
          axi_read(a_st_status(0), status);
          begin
            @(negedge vif.ctl_clk);
            #(0.1);
            vif.core_rst_n = 1'b1;
            released = $realtime;
            core_release = released;
          end
        join
        if (status[0] !== 1'b0) fail("model_pipeline_clear_first: ST_STATUS read after the release shows the clear done");
        while (!done) #(10.0);
        model_case_end("model_pipeline_clear_first");
      end
    endtask

    // IDLE_STATUS AGAINST A WAKING LANE
    // Lane 3 is idle with its gate closed when a lone minimum frame arrives on rx3
    // while IDLE_STATUS is read back to back. Each phase puts the first beat at
    // another offset against the reads, so that together the phases place a read
    // at every point of the wake.
    jam_item gap_item;

    task idle_gap_case();
      int          lane = 3;
      int          qp = 24'h33CC03;
      realtime     port_period = PORT_PERIOD * (1.0 + 11.0e-6 * 3);
      realtime     ctl_period = 2.0 * period_ns;
      logic [31:0] value;
      realtime     call;
      realtime     accept_delay;
      realtime     spacing;
      realtime     first_reads [$];
      realtime     widest;
      int          idle_phases = 0;
      st_write(lane, 8'h03, plain_entry(qp, 24'h000100, 24'h000040, 24'h000000));
      set_enable(8'h08);
      #(200.0 * period_ns);
      reg_expect(A_IDLE_STATUS, 32'h08, 32'h08, "lane 3 idle after 200 quiet cycles");
      reg_expect(A_GATE_STATUS, 32'h00, 32'h08, "lane 3 gate closed after 200 quiet cycles");

      // Acceptance of a read against its call, and the spacing of back-to-back reads
      @(negedge vif.ctl_clk);
      #(0.1);
      call = $realtime;
      axi_read(A_IDLE_STATUS, value);
      accept_delay = last_ar_accept - call;
      spacing = last_ar_accept;
      axi_read(A_IDLE_STATUS, value);
      spacing = last_ar_accept - spacing;
      note($sformatf("back-to-back IDLE_STATUS reads are accepted every %0.3f ns", spacing));

      for (int phase = 0; phase < GAP_PHASES; phase++) begin
        realtime target = (phase + 0.5) * spacing / GAP_PHASES;
        realtime edge_ref;
        realtime base;
        realtime start = 0.0;
        realtime first_edge = 0.0;
        realtime best_miss = 1.0e9;
        realtime beat_edge;
        realtime first_read = -1.0;
        realtime accepts [$];
        logic    idle_bits [$];
        int      idle_reads = 0;
        int      polls = 0;

        // The port clock edge and read start that put the first read after the beat nearest the target
        port_posedge(lane);
        edge_ref = $realtime;
        @(negedge vif.ctl_clk);
        #(0.1);
        base = $realtime + 2.0 * ctl_period;
        for (int shift = 0; shift * ctl_period < spacing - 0.001; shift++) begin
          realtime accept = base + shift * ctl_period + accept_delay;
          int      m = int'($ceil((accept + GAP_LEAD_NS - edge_ref) / port_period));
          while (edge_ref + m * port_period < accept + GAP_LEAD_NS + GAP_SPAN_NS) begin
            realtime candidate = edge_ref + m * port_period;
            realtime offset = accept - candidate;
            realtime miss;
            offset -= spacing * $floor(offset / spacing);
            miss = (offset > target) ? offset - target : target - offset;
            if (miss < best_miss) begin
              best_miss = miss;
              start = base + shift * ctl_period;
              first_edge = candidate;
            end
            m++;
          end
        end

        // Queued a port cycle ahead, the first beat is driven at the falling edge and taken at first_edge
        gap_item = null;
        fork
          begin
            #(first_edge - 1.5 * port_period - $realtime);
            port_posedge(lane);
            gap_item = send_item(lane, roce(lane, OP_SEND_ONLY, qp, 24'h000100 + phase, 2));
          end
        join_none

        // Reads until the frame has left and the lane has been quiet past IDLE_LATE_NS
        #(start - $realtime);
        forever begin
          bit gone;
          axi_read(A_IDLE_STATUS, value);
          accepts.push_back(last_ar_accept);
          idle_bits.push_back(value[lane]);
          gone = (gap_item != null) && (gap_item.t_last >= 0.0) && !rx_busy[lane] && !tx_busy[lane]
                 && (board[lane].pending_required() == 0) && (board[lane].last_tx > gap_item.t_last);
          if (gone && accepts[$] - board[lane].last_tx >= IDLE_LATE_NS) break;
          if ($realtime - start > 2000.0) begin
            fail($sformatf("phase %0d: the frame on rx3 had not left tx3 %0.1f ns after the reads started", phase, $realtime - start));
            break;
          end
        end
        if (gap_item == null || gap_item.t_first < 0.0) begin
          fail($sformatf("phase %0d: the frame was never taken on rx3", phase));
          continue;
        end

        // Idle must read 0 from the first beat's edge until IDLE_EARLY_NS after the last tx
        // beat, and 1 before the frame and from IDLE_LATE_NS after it
        beat_edge = gap_item.t_first - port_period / 2.0;
        foreach (accepts[i]) begin
          realtime after_first = accepts[i] - beat_edge;
          realtime after_last = accepts[i] - board[lane].last_tx;
          if (after_first >= 0.0 && first_read < 0.0) first_read = after_first;
          if (after_first >= 0.0 && after_last < IDLE_EARLY_NS) begin
            if (idle_bits[i] !== 1'b0) begin
              idle_reads++;
              fail($sformatf("phase %0d: IDLE_STATUS read accepted at %0.3f ns, %0.3f ns after the first beat on rx3 (taken at %0.3f ns) and %s, reads lane 3 idle",
                             phase, accepts[i], after_first, beat_edge,
                             (after_last < 0.0) ? "before the frame had left tx3" : $sformatf("%0.3f ns after its last tx beat", after_last)));
            end
          end else if (after_first < -GAP_SAMPLE_NS || after_last >= IDLE_LATE_NS) begin
            if (idle_bits[i] !== 1'b1) begin
              fail($sformatf("phase %0d: IDLE_STATUS read accepted at %0.3f ns, %0.3f ns %s, reads lane 3 not idle",
                             phase, accepts[i], (after_first < 0.0) ? -after_first : after_last,
                             (after_first < 0.0) ? "before the first beat on rx3" : "after the last tx beat"));
            end
          end
        end
        if (idle_reads > 0) idle_phases++;
        first_reads.push_back(first_read);

        // The next phase starts at a closed gate
        do begin
          axi_read(A_GATE_STATUS, value);
          polls++;
        end while (value[lane] !== 1'b0 && polls < 8);
        if (value[lane] !== 1'b0) begin
          fail($sformatf("phase %0d: lane 3 gate still open %0.1f ns after its last tx beat", phase, last_ar_accept - board[lane].last_tx));
        end
      end

      // The phases must cover the interval between two reads
      first_reads.sort();
      widest = (first_reads.size() > 0) ? first_reads[0] + spacing - first_reads[$] : spacing;
      for (int i = 1; i < first_reads.size(); i++) begin
        if (first_reads[i] - first_reads[i - 1] > widest) widest = first_reads[i] - first_reads[i - 1];
      end
      note($sformatf("first reads %0.3f to %0.3f ns after the first beat, widest gap %0.3f ns; lane 3 read idle with the frame inside in %0d of %0d phases",
                     first_reads[0], first_reads[$], widest, idle_phases, GAP_PHASES));
      if (widest > 3.0 * spacing / GAP_PHASES) fail($sformatf("the phases leave %0.3f ns of the read interval unvisited; the case proves nothing", widest));

      drain("idle_gap");
      check_counters(lane, "idle_gap");
      st_expect(lane, 8'h03, "idle_gap");
    endtask

    // ST_CMD RESPONSE TIME
    // A state write to an idle lane with its gate closed, timed from the rising
    // edge of ctl_clk that took it to the rise of bvalid. Its request and
    // acknowledge cross from ctl_clk to the core domain and back.
    task ctl_order_case();
      realtime rise = -1.0;
      realtime accepted;
      realtime latency;
      entry_t e = plain_entry(24'h00C0D5, 24'h000100, 24'h000040, 24'h000000);
      logic [127:0] bits = e;
      for (int k = 0; k < 4; k++) axi_write(a_st_data(0, k), bits[32*k +: 32]);
      #(200.0 * period_ns);
      reg_expect(A_IDLE_STATUS, 32'h01, 32'h01, "lane 0 idle before the timed state write");
      reg_expect(A_GATE_STATUS, 32'h00, 32'h01, "lane 0 gate closed before the timed state write");
      fork
        begin
          @(posedge vif.s_axil_bvalid);
          rise = $realtime;
        end
      join_none
      axi_write(a_st_cmd(0), 32'h1D5);
      model.lane[0].bank[8'hD5] = e;
      accepted = last_aw_accept;
      latency = rise - accepted;
      $display("FIGURE st_cmd_response_ns %0.3f", latency);
      note($sformatf("ST_CMD write accepted at %0.3f ns, bvalid rose at %0.3f ns, %0.3f ns (%0.1f ctl_clk cycles) later",
                     accepted, rise, latency, latency / (2.0 * period_ns)));
      if (latency < ST_CMD_RESPONSE_NS - 0.01 || latency > ST_CMD_RESPONSE_NS + 0.01) begin
        fail($sformatf("ST_CMD write accepted at %0.3f ns answered at %0.3f ns, %0.3f ns (%0.1f ctl_clk cycles) after acceptance; the synthesized netlist answers after %0.3f ns (%0.1f cycles)",
                       accepted, rise, latency, latency / (2.0 * period_ns), ST_CMD_RESPONSE_NS, ST_CMD_RESPONSE_NS / (2.0 * period_ns)));
      end
      st_expect(0, 8'hD5, "entry after the timed state write");
    endtask

    task run(string test);
      case (test)
        "workload":     test_workload();
        "rules":        test_rules();
        "crc":          test_crc();
        "regs":         test_registers();
        "enable":       test_enable();
        "delay":        test_delay();
        "backpressure": test_backpressure();
        "throttle":     test_throttle();
        "core_reset":   test_reset_core();
        "ctl_reset":    test_reset_ctl();
        "port_reset":   test_reset_port();
        "model":        test_model();
        default:        fail($sformatf("unknown test %s", test));
      endcase
      finish_run();
    endtask
  endclass

endpackage

// TOP
module jam_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import jam_frame_pkg::*;
  import jam_model_pkg::*;
  import jam_check_pkg::*;
  import jam_bench_pkg::*;

  localparam real     SCAN_PERIOD = 10.0;
  localparam realtime WATCHDOG    = 120000.0;

  jam_tb_if bus ();

  // CLOCKS
  real  period_ns = 1.0;
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic port_clk [8];
  wire  ctl_clk_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Port clocks sit a few ppm apart inside the +100 ppm corner, with their own phases
  for (genvar n = 0; n < 8; n++) begin : g_port_clock
    real     half;
    realtime next;

    initial begin
      half = PORT_PERIOD * (1.0 + 11.0e-6 * n) / 2.0;
      next = 0.071 + 0.137 * n;
      port_clk[n] = 1'b0;
      forever begin
        #(next - $realtime);
        port_clk[n] = ~port_clk[n];
        next += half;
      end
    end
    assign bus.port_clk[n] = port_clk[n];
    assign bus.rx_tready[n] = rx_tready[n];
  end

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  assign bus.core_clk = core_clk;
  assign bus.ctl_clk = ctl_clk_out;

  // RESETS AND SCAN
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire  [39:0] scan_out;

  initial begin
    bus.core_rst_n = 1'b0;
    bus.ctl_rst_n = 1'b0;
    bus.port_rst_n = 8'h00;
    bus.s_axil_awaddr = '0;
    bus.s_axil_awvalid = 1'b0;
    bus.s_axil_wdata = '0;
    bus.s_axil_wstrb = '0;
    bus.s_axil_wvalid = 1'b0;
    bus.s_axil_bready = 1'b0;
    bus.s_axil_araddr = '0;
    bus.s_axil_arvalid = 1'b0;
    bus.s_axil_rready = 1'b0;
  end

  // DESIGN INPUTS
  // The bench class drives resets and the AXI4-Lite master through a virtual
  // interface. Verilator can settle logic that reads only such signals once at
  // time zero and never again: in gate simulation of one netlist the write
  // channel's awvalid AND wvalid stayed 0 in the register block, so no write
  // was accepted. The design and the port drivers therefore take these
  // inputs from copies that an ordinary process refreshes on every change of
  // the bus, in the same time step.
  logic        pin_core_rst_n;
  logic        pin_ctl_rst_n;
  logic [7:0]  pin_port_rst_n;
  logic [15:0] pin_awaddr;
  logic        pin_awvalid;
  logic [31:0] pin_wdata;
  logic [3:0]  pin_wstrb;
  logic        pin_wvalid;
  logic        pin_bready;
  logic [15:0] pin_araddr;
  logic        pin_arvalid;
  logic        pin_rready;

  initial forever begin
    pin_core_rst_n = bus.core_rst_n;
    pin_ctl_rst_n  = bus.ctl_rst_n;
    pin_port_rst_n = bus.port_rst_n;
    pin_awaddr     = bus.s_axil_awaddr;
    pin_awvalid    = bus.s_axil_awvalid;
    pin_wdata      = bus.s_axil_wdata;
    pin_wstrb      = bus.s_axil_wstrb;
    pin_wvalid     = bus.s_axil_wvalid;
    pin_bready     = bus.s_axil_bready;
    pin_araddr     = bus.s_axil_araddr;
    pin_arvalid    = bus.s_axil_arvalid;
    pin_rready     = bus.s_axil_rready;
    @(bus.core_rst_n or bus.ctl_rst_n or bus.port_rst_n or bus.s_axil_awaddr
      or bus.s_axil_awvalid or bus.s_axil_wdata or bus.s_axil_wstrb or bus.s_axil_wvalid
      or bus.s_axil_bready or bus.s_axil_araddr or bus.s_axil_arvalid or bus.s_axil_rready);
  end

  // STREAMS
  logic [127:0] rx_tdata [8];
  logic [15:0]  rx_tkeep [8];
  logic         rx_tlast [8];
  logic         rx_tuser [8];
  logic         rx_tvalid [8];
  logic         rx_tready [8];
  logic [127:0] tx_tdata [8];
  logic [15:0]  tx_tkeep [8];
  logic         tx_tlast [8];
  logic         tx_tuser [8];
  logic         tx_tvalid [8];
  logic         tx_tready [8];

  for (genvar n = 0; n < 8; n++) begin : g_port
    jam_tb_port #(.LANE(n)) u_port (
      .port_clk   (port_clk[n]),
      .core_rst_n (pin_core_rst_n),
      .port_rst_n (pin_port_rst_n[n]),
      .rx_tdata   (rx_tdata[n]),
      .rx_tkeep   (rx_tkeep[n]),
      .rx_tlast   (rx_tlast[n]),
      .rx_tuser   (rx_tuser[n]),
      .rx_tvalid  (rx_tvalid[n]),
      .rx_tready  (rx_tready[n]),
      .tx_tdata   (tx_tdata[n]),
      .tx_tkeep   (tx_tkeep[n]),
      .tx_tlast   (tx_tlast[n]),
      .tx_tuser   (tx_tuser[n]),
      .tx_tvalid  (tx_tvalid[n]),
      .tx_tready  (tx_tready[n])
    );
  end

  // DESIGN
  `define JAM_TB_LANE(n) \
    .port_clk_``n    (port_clk[n]), \
    .port_rst_n_``n  (pin_port_rst_n[n]), \
    .rx``n``_tdata   (rx_tdata[n]), \
    .rx``n``_tkeep   (rx_tkeep[n]), \
    .rx``n``_tlast   (rx_tlast[n]), \
    .rx``n``_tuser   (rx_tuser[n]), \
    .rx``n``_tvalid  (rx_tvalid[n]), \
    .rx``n``_tready  (rx_tready[n]), \
    .tx``n``_tdata   (tx_tdata[n]), \
    .tx``n``_tkeep   (tx_tkeep[n]), \
    .tx``n``_tlast   (tx_tlast[n]), \
    .tx``n``_tuser   (tx_tuser[n]), \
    .tx``n``_tvalid  (tx_tvalid[n]), \
    .tx``n``_tready  (tx_tready[n]),

  jam_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (pin_core_rst_n),
    .ctl_rst_n       (pin_ctl_rst_n),
    .ctl_clk_out     (ctl_clk_out),
    `JAM_TB_LANE(0)
    `JAM_TB_LANE(1)
    `JAM_TB_LANE(2)
    `JAM_TB_LANE(3)
    `JAM_TB_LANE(4)
    `JAM_TB_LANE(5)
    `JAM_TB_LANE(6)
    `JAM_TB_LANE(7)
    .s_axil_awaddr   (pin_awaddr),
    .s_axil_awvalid  (pin_awvalid),
    .s_axil_awready  (bus.s_axil_awready),
    .s_axil_wdata    (pin_wdata),
    .s_axil_wstrb    (pin_wstrb),
    .s_axil_wvalid   (pin_wvalid),
    .s_axil_wready   (bus.s_axil_wready),
    .s_axil_bresp    (bus.s_axil_bresp),
    .s_axil_bvalid   (bus.s_axil_bvalid),
    .s_axil_bready   (pin_bready),
    .s_axil_araddr   (pin_araddr),
    .s_axil_arvalid  (pin_arvalid),
    .s_axil_arready  (bus.s_axil_arready),
    .s_axil_rdata    (bus.s_axil_rdata),
    .s_axil_rresp    (bus.s_axil_rresp),
    .s_axil_rvalid   (bus.s_axil_rvalid),
    .s_axil_rready   (pin_rready),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  `undef JAM_TB_LANE

  // RUN
  jam_bench bench;
  string    test = "workload";

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    init(period_ns);
    test_name = test;
    $display("NOTE  test %s, core period %0.4f ns, port period %0.5f ns", test, period_ns, PORT_PERIOD);
    bench = new(bus, period_ns);
    bench.run(test);
  end

  initial begin
    #(WATCHDOG);
    fail("watchdog expired");
    finish_run();
  end

endmodule
