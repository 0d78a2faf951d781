// Register block, statistics and clock gates of the top, with stand-in lanes.
`timescale 1ns/1ps
module top_tb;

  parameter int STAT_COUNTERS = 8;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic ctl_clk;

  always #0.5 core_clk = ~core_clk;

  logic [7:0]         port_rst_n = '1;
  logic [127:0]       rx_tdata [8];
  logic [7:0]         rx_tvalid = '0;
  logic [7:0]         rx_tready;

  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [39:0] scan_in = '0;
  logic        scan_en = 1'b0;
  logic [39:0] scan_out;

  initial begin
    for (int n = 0; n < 8; n++) rx_tdata[n] = '0;
  end

  jam_top #(.STAT_COUNTERS(STAT_COUNTERS)) dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .ctl_clk_out     (ctl_clk),
    .port_clk_0      (core_clk),
    .port_rst_n_0    (port_rst_n[0]),
    .rx0_tdata       (rx_tdata[0]),
    .rx0_tkeep       (16'hFFFF),
    .rx0_tlast       (1'b0),
    .rx0_tuser       (1'b0),
    .rx0_tvalid      (rx_tvalid[0]),
    .rx0_tready      (rx_tready[0]),
    .tx0_tdata       (),
    .tx0_tkeep       (),
    .tx0_tlast       (),
    .tx0_tuser       (),
    .tx0_tvalid      (),
    .tx0_tready      (1'b1),
    .port_clk_1      (core_clk),
    .port_rst_n_1    (port_rst_n[1]),
    .rx1_tdata       (rx_tdata[1]),
    .rx1_tkeep       (16'hFFFF),
    .rx1_tlast       (1'b0),
    .rx1_tuser       (1'b0),
    .rx1_tvalid      (rx_tvalid[1]),
    .rx1_tready      (rx_tready[1]),
    .tx1_tdata       (),
    .tx1_tkeep       (),
    .tx1_tlast       (),
    .tx1_tuser       (),
    .tx1_tvalid      (),
    .tx1_tready      (1'b1),
    .port_clk_2      (core_clk),
    .port_rst_n_2    (port_rst_n[2]),
    .rx2_tdata       (rx_tdata[2]),
    .rx2_tkeep       (16'hFFFF),
    .rx2_tlast       (1'b0),
    .rx2_tuser       (1'b0),
    .rx2_tvalid      (rx_tvalid[2]),
    .rx2_tready      (rx_tready[2]),
    .tx2_tdata       (),
    .tx2_tkeep       (),
    .tx2_tlast       (),
    .tx2_tuser       (),
    .tx2_tvalid      (),
    .tx2_tready      (1'b1),
    .port_clk_3      (core_clk),
    .port_rst_n_3    (port_rst_n[3]),
    .rx3_tdata       (rx_tdata[3]),
    .rx3_tkeep       (16'hFFFF),
    .rx3_tlast       (1'b0),
    .rx3_tuser       (1'b0),
    .rx3_tvalid      (rx_tvalid[3]),
    .rx3_tready      (rx_tready[3]),
    .tx3_tdata       (),
    .tx3_tkeep       (),
    .tx3_tlast       (),
    .tx3_tuser       (),
    .tx3_tvalid      (),
    .tx3_tready      (1'b1),
    .port_clk_4      (core_clk),
    .port_rst_n_4    (port_rst_n[4]),
    .rx4_tdata       (rx_tdata[4]),
    .rx4_tkeep       (16'hFFFF),
    .rx4_tlast       (1'b0),
    .rx4_tuser       (1'b0),
    .rx4_tvalid      (rx_tvalid[4]),
    .rx4_tready      (rx_tready[4]),
    .tx4_tdata       (),
    .tx4_tkeep       (),
    .tx4_tlast       (),
    .tx4_tuser       (),
    .tx4_tvalid      (),
    .tx4_tready      (1'b1),
    .port_clk_5      (core_clk),
    .port_rst_n_5    (port_rst_n[5]),
    .rx5_tdata       (rx_tdata[5]),
    .rx5_tkeep       (16'hFFFF),
    .rx5_tlast       (1'b0),
    .rx5_tuser       (1'b0),
    .rx5_tvalid      (rx_tvalid[5]),
    .rx5_tready      (rx_tready[5]),
    .tx5_tdata       (),
    .tx5_tkeep       (),
    .tx5_tlast       (),
    .tx5_tuser       (),
    .tx5_tvalid      (),
    .tx5_tready      (1'b1),
    .port_clk_6      (core_clk),
    .port_rst_n_6    (port_rst_n[6]),
    .rx6_tdata       (rx_tdata[6]),
    .rx6_tkeep       (16'hFFFF),
    .rx6_tlast       (1'b0),
    .rx6_tuser       (1'b0),
    .rx6_tvalid      (rx_tvalid[6]),
    .rx6_tready      (rx_tready[6]),
    .tx6_tdata       (),
    .tx6_tkeep       (),
    .tx6_tlast       (),
    .tx6_tuser       (),
    .tx6_tvalid      (),
    .tx6_tready      (1'b1),
    .port_clk_7      (core_clk),
    .port_rst_n_7    (port_rst_n[7]),
    .rx7_tdata       (rx_tdata[7]),
    .rx7_tkeep       (16'hFFFF),
    .rx7_tlast       (1'b0),
    .rx7_tuser       (1'b0),
    .rx7_tvalid      (rx_tvalid[7]),
    .rx7_tready      (rx_tready[7]),
    .tx7_tdata       (),
    .tx7_tkeep       (),
    .tx7_tlast       (),
    .tx7_tuser       (),
    .tx7_tvalid      (),
    .tx7_tready      (1'b1),
    .s_axil_awaddr   (awaddr),
    .s_axil_awvalid  (awvalid),
    .s_axil_awready  (awready),
    .s_axil_wdata    (wdata),
    .s_axil_wstrb    (wstrb),
    .s_axil_wvalid   (wvalid),
    .s_axil_wready   (wready),
    .s_axil_bresp    (bresp),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (bready),
    .s_axil_araddr   (araddr),
    .s_axil_arvalid  (arvalid),
    .s_axil_arready  (arready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (rresp),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (rready),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int errors = 0;

  // AXI4-LITE MASTER
  // Inputs change just after a ctl_clk edge and handshakes are seen at the
  // next edge.
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [3:0] strobes = 4'hF, output int latency);
    int cycles;
    @(posedge ctl_clk);
    #0.1;
    awaddr = addr;
    wdata = data;
    wstrb = strobes;
    awvalid = 1'b1;
    wvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge ctl_clk);
      cycles++;
      if (awready !== wready) begin
        $error("awready and wready apart");
        errors++;
      end
    end while (!awready);
    #0.1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    do begin
      @(posedge ctl_clk);
      cycles++;
    end while (!bvalid);
    if (bresp !== 2'b00) begin
      $error("bresp %b", bresp);
      errors++;
    end
    #0.1;
    bready = 1'b0;
    latency = cycles;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    int latency;
    axi_write(addr, data, strobes, latency);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    @(posedge ctl_clk);
    #0.1;
    araddr = addr;
    arvalid = 1'b1;
    do @(posedge ctl_clk); while (!arready);
    #0.1;
    arvalid = 1'b0;
    rready = 1'b1;
    do @(posedge ctl_clk); while (!rvalid);
    data = rdata;
    if (rresp !== 2'b00) begin
      $error("rresp %b", rresp);
      errors++;
    end
    #0.1;
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(addr, data);
    if (data !== expected) begin
      $error("%s: read %h at %h, expected %h", what, data, addr, expected);
      errors++;
    end
  endtask

  function automatic logic [15:0] lane_reg(int lane, int offset);
    return 16'(32'h1000 + 32'h100 * lane + offset);
  endfunction

  // MANAGEMENT HANDSHAKE CHECKS
  for (genvar n = 0; n < 8; n++) begin : g_handshake
    a_req_rise : assert property (@(posedge core_clk) disable iff (dut.ctl_rst_sync_n !== 1'b1)
      $rose(dut.mgmt_req[n]) |-> !dut.mgmt_ack[n]);
    a_req_fall : assert property (@(posedge core_clk) disable iff (dut.ctl_rst_sync_n !== 1'b1)
      $fell(dut.mgmt_req[n]) |-> dut.mgmt_ack[n]);
  end

  // STATISTICS MODEL
  longint model_count [8][16];

  always @(posedge core_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (rx_tvalid[n] && rx_tready[n]) begin
        for (int c = 0; c < 16; c++) begin
          if (rx_tdata[n][c]) begin
            model_count[n][c] += (c == 9) ? rx_tdata[n][20:16] : (c == 10) ? rx_tdata[n][28:24] : 1;
          end
        end
      end
    end
  end

  task automatic send_beats(int lane, int beats, logic [15:0] mask = 16'hFFFF, logic [15:0] set = 16'h0000);
    int sent;
    sent = 0;
    @(negedge core_clk);
    while (sent < beats) begin
      rx_tvalid[lane] = 1'b1;
      rx_tdata[lane] = {$urandom, $urandom, $urandom, 3'b000, 5'($urandom), 3'b000, 5'($urandom), (16'($urandom) & mask) | set};
      @(posedge core_clk);
      if (rx_tready[lane]) sent++;
      @(negedge core_clk);
    end
    rx_tvalid[lane] = 1'b0;
  endtask

  task automatic read_counter(int lane, int c, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    read(lane_reg(lane, 16'h80 + 8 * c), low);
    read(lane_reg(lane, 16'h84 + 8 * c), high);
    value = {high[15:0], low};
    if (high[31:16] != 0) begin
      $error("STAT_HI upper bits %h", high);
      errors++;
    end
  endtask

  // GATE CHECKS
  int   hold_cycles;
  logic release_seen;
  int   reset_cycles = 0;

  // The enables open one cycle after the reset is asserted.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_cycles <= 0;
      release_seen <= 1'b0;
      reset_cycles <= reset_cycles + 1;
      if (dut.gate_status !== 9'h1FF && reset_cycles >= 2) begin
        $error("a gate is closed during the core reset: %b", dut.gate_status);
        errors++;
      end
    end else if (dut.gate_status == 9'h1FF && !release_seen) begin
      reset_cycles <= 0;
      hold_cycles <= hold_cycles + 1;
    end else begin
      reset_cycles <= 0;
      release_seen <= 1'b1;
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic expect_gate(int lane, logic open, string what);
    if (dut.gate_status[lane] !== open) begin
      $error("%s: lane %0d gate %b", what, lane, dut.gate_status[lane]);
      errors++;
    end
  endtask

  // The reset hold lasts 16 cycles from the synchronized release.
  int hold_length = 0;
  always @(posedge core_clk) begin
    if (!dut.core_rst_sync_n) begin
      hold_length <= 0;
    end else if (dut.u_clkctl.hold) begin
      hold_length <= hold_length + 1;
    end
  end

  int ctl_edges;
  always @(posedge ctl_clk) ctl_edges++;

  // TESTS
  initial begin
    logic [31:0] data;
    longint value;
    longint before_read;
    int latency;
    int edges;
    logic [15:0] unmapped [11] = '{16'h001C, 16'h0020, 16'h0100, 16'h0800, 16'h0FFC, 16'h1018,
                                   16'h107C, 16'h1800, 16'h2000, 16'h8000, 16'hFFFC};

    // POWER-UP
    wait_core(10);
    ctl_rst_n = 1'b1;
    wait_core(10);
    core_rst_n = 1'b1;
    wait_core(30);
    if (hold_length != 16) begin
      $error("reset hold of %0d cycles", hold_length);
      errors++;
    end
    if (hold_cycles < 16) begin
      $error("gates held open %0d cycles after the core reset", hold_cycles);
      errors++;
    end

    if ($isunknown({awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata, ctl_clk, rx_tready})) begin
      $error("a register-port output is unknown after reset");
      errors++;
    end

    // REGISTER RESET VALUES
    expect_read(16'h0000, 32'h4A41_4D01, "ID");
    expect_read(16'h0004, 32'h0, "LANE_ENABLE");
    expect_read(16'h0008, 32'h1, "RULES");
    expect_read(16'h000C, 32'd4791, "UDP_PORT");
    expect_read(16'h0018, STAT_COUNTERS, "STAT_INFO");
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 4; k++) expect_read(lane_reg(n, 4 * k), 32'h0, "ST_DATA reset");
    end
    $display("registers: reset values");

    // CLOSE ON IDLE
    // The stand-in lanes clear for 40 cycles and are idle 16 cycles later.
    wait_core(80);
    for (int n = 0; n < 8; n++) expect_gate(n, 1'b0, "idle after reset");
    if (dut.gate_status[8] !== 1'b0) begin
      $error("top gate open with every lane idle");
      errors++;
    end
    expect_read(16'h0014, 32'hFF, "IDLE_STATUS");
    expect_read(16'h0010, 32'h100, "GATE_STATUS during its own read");
    $display("gates: held %0d cycles after reset, closed on idle", hold_cycles);

    // READ-WRITE REGISTERS AND STROBES
    write(16'h0004, 32'hFFFF_FFA5, 4'b0001);
    expect_read(16'h0004, 32'hA5, "LANE_ENABLE");
    write(16'h0004, 32'h0000_005A, 4'b1110);
    expect_read(16'h0004, 32'hA5, "LANE_ENABLE under a cleared strobe");
    write(16'h0008, 32'h0, 4'b0000);
    expect_read(16'h0008, 32'h1, "RULES under no strobe");
    write(16'h0008, 32'hFFFF_FFFE, 4'b0001);
    expect_read(16'h0008, 32'h0, "RULES");
    if (dut.cfg_rules !== 1'b0) begin
      $error("cfg_rules not cleared");
      errors++;
    end
    write(16'h0008, 32'h1, 4'b0001);
    write(16'h000C, 32'h0000_ABCD, 4'b0010);
    expect_read(16'h000C, 32'h0000_ABB7, "UDP_PORT high byte");
    write(16'h000C, 32'hFFFF_ABCD, 4'b0001);
    expect_read(16'h000C, 32'h0000_ABCD, "UDP_PORT");
    if (dut.cfg_udp_port !== 16'hABCD || dut.cfg_enable !== 8'hA5) begin
      $error("configuration outputs %h %h", dut.cfg_udp_port, dut.cfg_enable);
      errors++;
    end
    write(16'h000C, 32'd4791);
    write(16'h0004, 32'h0);
    write(16'h0000, 32'h1234_5678);
    expect_read(16'h0000, 32'h4A41_4D01, "ID after a write");
    write(16'h0018, 32'h0);
    expect_read(16'h0018, STAT_COUNTERS, "STAT_INFO after a write");
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 4; k++) write(lane_reg(n, 4 * k), 32'h1111_1111 * (k + 1) + 32'h0101_0000 * n);
    end
    write(lane_reg(2, 4), 32'hFFFF_FFFF, 4'b0101);
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 4; k++) begin
        data = 32'h1111_1111 * (k + 1) + 32'h0101_0000 * n;
        if (n == 2 && k == 1) data = data | 32'h00FF_00FF;
        expect_read(lane_reg(n, 4 * k), data, "ST_DATA");
      end
    end
    $display("registers: read-write registers and strobes");

    // UNMAPPED ADDRESSES
    foreach (unmapped[i]) begin
      write(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], 32'h0, "unmapped");
    end
    expect_read(16'h0004, 32'h0, "LANE_ENABLE after unmapped writes");
    expect_read(16'h000C, 32'd4791, "UDP_PORT after unmapped writes");
    expect_read(lane_reg(0, 16'h10), 32'h0, "ST_CMD reads 0");
    $display("registers: unmapped addresses read 0 and ignore writes");

    // READ AND WRITE IN ONE CYCLE
    fork
      write(16'h0004, 32'h0000_0033, 4'b0001);
      begin
        @(posedge ctl_clk);
        #0.1;
        do begin
          @(posedge ctl_clk);
          #0.1;
        end while (!awready);
        araddr = 16'h0004;
        arvalid = 1'b1;
        @(posedge ctl_clk);
        if (!arready) begin
          $error("the read was not accepted with the write");
          errors++;
        end
        #0.1;
        arvalid = 1'b0;
        rready = 1'b1;
        do @(posedge ctl_clk); while (!rvalid);
        if (rdata !== 32'h0) begin
          $error("read in the write's cycle returned %h", rdata);
          errors++;
        end
        #0.1;
        rready = 1'b0;
      end
    join
    expect_read(16'h0004, 32'h33, "LANE_ENABLE after the same-cycle pair");
    write(16'h0004, 32'h0);
    $display("registers: a read accepted with a write returns the value before it");

    // STATE ACCESS
    // The stand-in grants index[3:0] cycles after the request.
    for (int k = 0; k < 4; k++) write(lane_reg(3, 4 * k), 32'hC0DE_0000 + k);
    fork
      axi_write(lane_reg(3, 16'h10), 32'h0000_014F, 4'b0000, latency);
      begin
        wait_core(12);
        expect_read(lane_reg(3, 16'h14), 32'h3, "ST_STATUS while pending");
        expect_read(lane_reg(4, 16'h14), 32'h1, "ST_STATUS of another lane");
      end
    join
    if (latency < 10) begin
      $error("ST_CMD write responded after %0d cycles", latency);
      errors++;
    end
    if (dut.u_lane3.bank[8'h4F] !== {32'hC0DE_0003, 32'hC0DE_0002, 32'hC0DE_0001, 32'hC0DE_0000}) begin
      $error("state write stored %h", dut.u_lane3.bank[8'h4F]);
      errors++;
    end
    expect_read(lane_reg(3, 16'h14), 32'h1, "ST_STATUS after the access");
    for (int k = 0; k < 4; k++) write(lane_reg(3, 4 * k), 32'h0);
    axi_write(lane_reg(3, 16'h10), 32'h0000_004F, 4'hF, latency);
    for (int k = 0; k < 4; k++) expect_read(lane_reg(3, 4 * k), 32'hC0DE_0000 + k, "ST_DATA after a state read");
    expect_read(lane_reg(2, 0), 32'h1313_1111, "ST_DATA of another lane after a state read");
    $display("state access: write responded after %0d ctl cycles, read result in ST_DATA", latency);

    // WAKE ON A REGISTER ACCESS
    wait_core(40);
    expect_gate(7, 1'b0, "before the access");
    axi_write(lane_reg(7, 16'h10), 32'h0000_0010, 4'hF, latency);
    wait_core(40);
    expect_gate(7, 1'b0, "after the access");
    $display("gates: a state access to a closed lane opened it and completed");

    // WAKE ON DATA WAITING
    write(16'h0004, 32'h0000_0020);
    wait_core(10);
    expect_gate(5, 1'b0, "enabled but empty");
    fork
      send_beats(5, 30, 16'h0000);
      begin
        wait_core(5);
        expect_gate(5, 1'b1, "data waiting");
      end
    join
    wait_core(12);
    expect_gate(5, 1'b1, "before idle");
    wait_core(20);
    expect_gate(5, 1'b0, "idle again");
    @(negedge core_clk);
    rx_tvalid[6] = 1'b1;
    wait_core(40);
    expect_gate(6, 1'b0, "data waiting on a disabled lane");
    @(negedge core_clk);
    rx_tvalid[6] = 1'b0;

    // Clearing the bit of a closed lane reaches the lane, which then refuses data.
    write(16'h0004, 32'h0000_0000);
    wait_core(20);
    expect_gate(5, 1'b0, "after the enable was cleared");
    @(negedge core_clk);
    rx_tvalid[5] = 1'b1;
    wait_core(40);
    expect_gate(5, 1'b0, "data offered to a cleared lane");
    if (rx_tready[5] !== 1'b0) begin
      $error("lane 5 ready after its enable was cleared");
      errors++;
    end
    @(negedge core_clk);
    rx_tvalid[5] = 1'b0;
    $display("gates: data waiting opens an enabled lane only, idle closes it");

    // STATISTICS
    write(16'h0004, 32'h0000_00FF);
    for (int n = 0; n < 8; n++) begin
      fork
        automatic int lane = n;
        send_beats(lane, 200 + 37 * lane);
      join_none
    end
    wait fork;
    wait_core(10);
    for (int n = 0; n < 8; n++) begin
      for (int c = 0; c < 16; c++) begin
        read_counter(n, c, value);
        if (value != ((c < STAT_COUNTERS) ? model_count[n][c] : 0)) begin
          $error("lane %0d counter %0d reads %0d, expected %0d", n, c, value, model_count[n][c]);
          errors++;
        end
      end
    end
    $display("statistics: %0d counters on every lane, the rest read 0", STAT_COUNTERS);

    // Counter reads during traffic see every event before the read and none
    // well after it.
    fork
      send_beats(1, 3000, 16'h0601);
      for (int r = 0; r < 40; r++) begin
        longint low_bound;
        longint high_bound;
        int c;
        c = (r % 3 == 0) ? 0 : (r % 3 == 1) ? 9 : 10;
        if (c >= STAT_COUNTERS) c = 0;
        low_bound = model_count[1][c];
        read_counter(1, c, value);
        high_bound = model_count[1][c];
        if (value < low_bound || value > high_bound) begin
          $error("counter %0d read %0d outside %0d to %0d", c, value, low_bound, high_bound);
          errors++;
        end
      end
    join

    // Snapshot: a carry into bit 32 between the two reads of a pair.
    force dut.u_stats.g_lane[2].g_counter[0].high = 43'h0000_0FFF_FFFF;
    force dut.u_stats.g_lane[2].g_counter[0].low = 5'h10;
    wait_core(2);
    release dut.u_stats.g_lane[2].g_counter[0].high;
    release dut.u_stats.g_lane[2].g_counter[0].low;
    expect_read(lane_reg(2, 16'h80), 32'hFFFF_FFF0, "STAT_LO before the carry");
    send_beats(2, 40, 16'h0000, 16'h0001);
    wait_core(10);
    expect_read(lane_reg(2, 16'h84), 32'h0000_0001, "STAT_HI from the snapshot");
    expect_read(lane_reg(2, 16'h80), 32'h0000_0018, "STAT_LO after the carry");
    expect_read(lane_reg(2, 16'h84), 32'h0000_0002, "STAT_HI after the carry");
    $display("statistics: STAT_HI returns the snapshot of the STAT_LO read");

    // A carry still waiting for the shared incrementer is counted in a read.
    // Exactly one carry of the 5-bit low part is held back.
    before_read = model_count[3][0];
    force dut.u_stats.g_lane[3].serve = '0;
    send_beats(3, 35 - int'(before_read % 32), 16'h0000, 16'h0001);
    wait_core(10);
    if (dut.u_stats.pending[3][0] !== 1'b1) begin
      $error("no carry waiting");
      errors++;
    end
    read_counter(3, 0, value);
    if (value != model_count[3][0] || value - before_read != 35 - before_read % 32) begin
      $error("counter with a waiting carry read %0d, expected %0d", value, model_count[3][0]);
      errors++;
    end
    release dut.u_stats.g_lane[3].serve;
    wait_core(4);
    read_counter(3, 0, value);
    if (value != model_count[3][0]) begin
      $error("counter after its carry read %0d, expected %0d", value, model_count[3][0]);
      errors++;
    end
    $display("statistics: a waiting carry is added to the read");

    // RESETS ALONE
    edges = ctl_edges;
    core_rst_n = 1'b0;
    wait_core(20);
    if (ctl_edges - edges < 8) begin
      $error("ctl_clk stopped in the core reset");
      errors++;
    end
    core_rst_n = 1'b1;
    fork
      axi_write(lane_reg(1, 16'h10), 32'h0000_0000, 4'hF, latency);
      begin
        repeat (6) @(posedge ctl_clk);
        expect_read(lane_reg(1, 16'h14), 32'h2, "ST_STATUS during the bank clear");
      end
    join
    if (latency < 18) begin
      $error("state access during the bank clear responded after %0d ctl cycles", latency);
      errors++;
    end
    wait_core(100);
    expect_read(16'h0004, 32'hFF, "LANE_ENABLE through a core reset");
    expect_read(lane_reg(0, 16'h80), 32'h0, "counter after a core reset");
    send_beats(0, 10, 16'h0000, 16'h0001);
    wait_core(10);
    expect_read(lane_reg(0, 16'h80), 32'd10, "counter after a core reset");
    // The register reset withdraws a pending state access.
    fork : pending_access
      axi_write(lane_reg(4, 16'h10), 32'h0000_010F, 4'hF, latency);
      begin
        wait (dut.mgmt_req[4] === 1'b1);
        wait_core(4);
      end
    join_any
    disable pending_access;
    edges = ctl_edges;
    ctl_rst_n = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    wait_core(20);
    if (dut.mgmt_req !== 8'h00) begin
      $error("mgmt_req %b in the register reset", dut.mgmt_req);
      errors++;
    end
    if (ctl_edges - edges < 8) begin
      $error("ctl_clk stopped in the register reset");
      errors++;
    end
    ctl_rst_n = 1'b1;
    wait_core(10);
    expect_read(16'h0004, 32'h0, "LANE_ENABLE after a register reset");
    expect_read(lane_reg(3, 0), 32'h0, "ST_DATA after a register reset");
    expect_read(lane_reg(0, 16'h80), 32'd10, "counter through a register reset");
    write(lane_reg(4, 0), 32'h5A5A_5A5A);
    axi_write(lane_reg(4, 16'h10), 32'h0000_0101, 4'hF, latency);
    if (dut.u_lane4.bank[1][31:0] !== 32'h5A5A_5A5A) begin
      $error("state write after the withdrawn access stored %h", dut.u_lane4.bank[1][31:0]);
      errors++;
    end
    $display("resets: each alone leaves the other domain and ctl_clk running");

    // SCAN PORTS
    // The stand-in lanes pass their chains straight through while scan_en is high.
    scan_en = 1'b1;
    scan_in = {$urandom, $urandom};
    #1;
    if (scan_out !== {scan_in[39:8], 8'h00}) begin
      $error("scan_out %h for scan_in %h", scan_out, scan_in);
      errors++;
    end
    scan_en = 1'b0;
    $display("scan: lane chains on bits 39:8, top chains low until stitched");

    if (errors == 0) begin
      $display("TOP PASS");
    end else begin
      $display("TOP FAIL: %0d errors", errors);
      $error("failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
