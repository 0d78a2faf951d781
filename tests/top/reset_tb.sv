// Resets the routed top from an unknown start and checks that its control outputs are known.
`timescale 1ns/1ps
module reset_tb;

  localparam int RESET_CYCLES = 32;
  localparam int MAC_CHECK_FROM = 8;          // core cycles into reset
  localparam int REGS_CHECK_FROM = 8;         // core cycles after release
  localparam int CHECK_AFTER_RELEASE = 400;   // past the 256-cycle bank clear

  logic       core_clk = 0;
  logic [7:0] port_clk = '0;
  logic       core_rst_n = 0;
  logic       ctl_rst_n = 0;
  logic [7:0] port_rst_n = '0;

  logic       ctl_clk_out;
  logic [7:0] rx_tready;
  logic [7:0] tx_tvalid;
  logic [7:0] tx_tlast;
  logic       s_axil_awready;
  logic       s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic       s_axil_bvalid;
  logic       s_axil_arready;
  logic [1:0] s_axil_rresp;
  logic       s_axil_rvalid;

  jam_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .ctl_clk_out     (ctl_clk_out),
    .port_clk_0      (port_clk[0]),
    .port_rst_n_0    (port_rst_n[0]),
    .rx0_tdata       ('0),
    .rx0_tkeep       ('0),
    .rx0_tlast       (1'b0),
    .rx0_tuser       (1'b0),
    .rx0_tvalid      (1'b0),
    .rx0_tready      (rx_tready[0]),
    .tx0_tdata       (),
    .tx0_tkeep       (),
    .tx0_tlast       (tx_tlast[0]),
    .tx0_tuser       (),
    .tx0_tvalid      (tx_tvalid[0]),
    .tx0_tready      (1'b1),
    .port_clk_1      (port_clk[1]),
    .port_rst_n_1    (port_rst_n[1]),
    .rx1_tdata       ('0),
    .rx1_tkeep       ('0),
    .rx1_tlast       (1'b0),
    .rx1_tuser       (1'b0),
    .rx1_tvalid      (1'b0),
    .rx1_tready      (rx_tready[1]),
    .tx1_tdata       (),
    .tx1_tkeep       (),
    .tx1_tlast       (tx_tlast[1]),
    .tx1_tuser       (),
    .tx1_tvalid      (tx_tvalid[1]),
    .tx1_tready      (1'b1),
    .port_clk_2      (port_clk[2]),
    .port_rst_n_2    (port_rst_n[2]),
    .rx2_tdata       ('0),
    .rx2_tkeep       ('0),
    .rx2_tlast       (1'b0),
    .rx2_tuser       (1'b0),
    .rx2_tvalid      (1'b0),
    .rx2_tready      (rx_tready[2]),
    .tx2_tdata       (),
    .tx2_tkeep       (),
    .tx2_tlast       (tx_tlast[2]),
    .tx2_tuser       (),
    .tx2_tvalid      (tx_tvalid[2]),
    .tx2_tready      (1'b1),
    .port_clk_3      (port_clk[3]),
    .port_rst_n_3    (port_rst_n[3]),
    .rx3_tdata       ('0),
    .rx3_tkeep       ('0),
    .rx3_tlast       (1'b0),
    .rx3_tuser       (1'b0),
    .rx3_tvalid      (1'b0),
    .rx3_tready      (rx_tready[3]),
    .tx3_tdata       (),
    .tx3_tkeep       (),
    .tx3_tlast       (tx_tlast[3]),
    .tx3_tuser       (),
    .tx3_tvalid      (tx_tvalid[3]),
    .tx3_tready      (1'b1),
    .port_clk_4      (port_clk[4]),
    .port_rst_n_4    (port_rst_n[4]),
    .rx4_tdata       ('0),
    .rx4_tkeep       ('0),
    .rx4_tlast       (1'b0),
    .rx4_tuser       (1'b0),
    .rx4_tvalid      (1'b0),
    .rx4_tready      (rx_tready[4]),
    .tx4_tdata       (),
    .tx4_tkeep       (),
    .tx4_tlast       (tx_tlast[4]),
    .tx4_tuser       (),
    .tx4_tvalid      (tx_tvalid[4]),
    .tx4_tready      (1'b1),
    .port_clk_5      (port_clk[5]),
    .port_rst_n_5    (port_rst_n[5]),
    .rx5_tdata       ('0),
    .rx5_tkeep       ('0),
    .rx5_tlast       (1'b0),
    .rx5_tuser       (1'b0),
    .rx5_tvalid      (1'b0),
    .rx5_tready      (rx_tready[5]),
    .tx5_tdata       (),
    .tx5_tkeep       (),
    .tx5_tlast       (tx_tlast[5]),
    .tx5_tuser       (),
    .tx5_tvalid      (tx_tvalid[5]),
    .tx5_tready      (1'b1),
    .port_clk_6      (port_clk[6]),
    .port_rst_n_6    (port_rst_n[6]),
    .rx6_tdata       ('0),
    .rx6_tkeep       ('0),
    .rx6_tlast       (1'b0),
    .rx6_tuser       (1'b0),
    .rx6_tvalid      (1'b0),
    .rx6_tready      (rx_tready[6]),
    .tx6_tdata       (),
    .tx6_tkeep       (),
    .tx6_tlast       (tx_tlast[6]),
    .tx6_tuser       (),
    .tx6_tvalid      (tx_tvalid[6]),
    .tx6_tready      (1'b1),
    .port_clk_7      (port_clk[7]),
    .port_rst_n_7    (port_rst_n[7]),
    .rx7_tdata       ('0),
    .rx7_tkeep       ('0),
    .rx7_tlast       (1'b0),
    .rx7_tuser       (1'b0),
    .rx7_tvalid      (1'b0),
    .rx7_tready      (rx_tready[7]),
    .tx7_tdata       (),
    .tx7_tkeep       (),
    .tx7_tlast       (tx_tlast[7]),
    .tx7_tuser       (),
    .tx7_tvalid      (tx_tvalid[7]),
    .tx7_tready      (1'b1),
    .s_axil_awaddr   ('0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    ('0),
    .s_axil_wstrb    ('0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b0),
    .s_axil_araddr   ('0),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b0),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  always #0.5 core_clk = ~core_clk;
  always #0.62054 port_clk = ~port_clk;

  // CHECKED OUTPUTS
  // The ctl_clk divider is cleared only as the register reset is released, so
  // in four states ctl_clk_out and every register output stay unknown while
  // ctl_rst_n is held. They are checked from shortly after the release; the
  // MAC side is checked from early in the reset.
  logic [23:0] mac_side;
  logic [8:0]  regs_side;

  assign mac_side = {rx_tready, tx_tvalid, tx_tlast};
  assign regs_side = {ctl_clk_out, s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                      s_axil_arready, s_axil_rresp, s_axil_rvalid};

  // The port outputs are sampled on the core clock. A port cycle is longer
  // than a core cycle, so every value they take is seen at least once.
  int unknown = 0;
  int mac_known_from = 0;
  int regs_known_from = 0;

  task automatic sample(input int cycle, input bit check_mac, input bit check_regs);
    if ($isunknown(mac_side)) mac_known_from = cycle + 1;
    if ($isunknown(regs_side)) regs_known_from = cycle + 1;
    if ((check_mac && $isunknown(mac_side)) || (check_regs && $isunknown(regs_side))) begin
      if (unknown < 10) begin
        $display("RESET FAIL: cycle %0d: rx_tready %b tx_tvalid %b tx_tlast %b", cycle, rx_tready, tx_tvalid, tx_tlast);
        $display("  ctl_clk_out %b awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b",
                 ctl_clk_out, s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                 s_axil_arready, s_axil_rresp, s_axil_rvalid);
      end
      unknown++;
    end
  endtask

  // RESET AND RELEASE
  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge core_clk);
      sample(cycle, cycle >= MAC_CHECK_FROM, 1'b0);
    end
    core_rst_n = 1;
    ctl_rst_n = 1;
    port_rst_n = '1;
    for (int cycle = 0; cycle < CHECK_AFTER_RELEASE; cycle++) begin
      @(negedge core_clk);
      sample(RESET_CYCLES + cycle, 1'b1, cycle >= REGS_CHECK_FROM);
    end

    if (mac_known_from < RESET_CYCLES + CHECK_AFTER_RELEASE && regs_known_from < RESET_CYCLES + CHECK_AFTER_RELEASE) begin
      $display("known: MAC side from core cycle %0d, register side from core cycle %0d, release at cycle %0d",
               mac_known_from, regs_known_from, RESET_CYCLES);
    end else begin
      $display("known: an output is still unknown at the end");
    end
    if (unknown == 0) begin
      $display("RESET PASS: MAC side checked from cycle %0d of %0d in reset, register side from cycle %0d after release, to cycle %0d after release",
               MAC_CHECK_FROM, RESET_CYCLES, REGS_CHECK_FROM, CHECK_AFTER_RELEASE);
    end else begin
      $fatal(1, "RESET FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
