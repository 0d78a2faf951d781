// Resets the lane from an unknown start and checks that its control outputs are known.
`timescale 1ns/1ps
module reset_tb;

  localparam int RESET_CYCLES = 32;
  localparam int CHECK_BEFORE_RELEASE = 8;
  localparam int CHECK_AFTER_RELEASE = 400;  // past the 256-cycle bank clear

  logic core_clk = 0;
  logic port_clk = 0;
  logic core_rst_n = 0;
  logic port_rst_n = 0;

  logic         rx_tready;
  logic         tx_tvalid;
  logic         tx_tlast;
  logic         rx_waiting;
  logic         st_ce;
  logic         st_we;
  logic         dly_wr_valid;
  logic         dly_wr_last;
  logic         dly_rd_ready;
  logic         mgmt_ack;
  logic         mgmt_ready;
  logic [15:0]  stat_event;
  logic         stat_idle;

  jam_lane dut (
    .core_clk        (core_clk),
    .port_clk        (port_clk),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (),
    .rx_tdata        ('0),
    .rx_tkeep        ('0),
    .rx_tlast        (1'b0),
    .rx_tuser        (1'b0),
    .rx_tvalid       (1'b0),
    .rx_tready       (rx_tready),
    .tx_tdata        (),
    .tx_tkeep        (),
    .tx_tlast        (tx_tlast),
    .tx_tuser        (),
    .tx_tvalid       (tx_tvalid),
    .tx_tready       (1'b1),
    .rx_waiting      (rx_waiting),
    .st_addr         (),
    .st_ce           (st_ce),
    .st_we           (st_we),
    .st_wdata        (),
    .st_rdata        ('0),
    .dly_wr_valid    (dly_wr_valid),
    .dly_wr_ring     (),
    .dly_wr_last     (dly_wr_last),
    .dly_wr_data     (),
    .dly_wr_desc     (),
    .dly_rd_ready    (dly_rd_ready),
    .dly_phase       (1'b0),
    .dly_rd_data     ('0),
    .dly_rd_valid    (1'b0),
    .dly_rd_last     (1'b0),
    .dly_rd_desc     ('0),
    .dly_rd_ring     (1'b0),
    .dly_room_delay  (8'd96),
    .dly_room_bypass (8'd96),
    .dly_used_delay  ('0),
    .dly_empty       (1'b1),
    .mgmt_req        (1'b0),
    .mgmt_we         (1'b0),
    .mgmt_index      ('0),
    .mgmt_wdata      ('0),
    .mgmt_ack        (mgmt_ack),
    .mgmt_rdata      (),
    .mgmt_ready      (mgmt_ready),
    .cfg_enable      (1'b1),
    .cfg_rules       (1'b1),
    .cfg_udp_port    (16'd4791),
    .stat_event      (stat_event),
    .stat_rx_bytes   (),
    .stat_tx_bytes   (),
    .stat_idle       (stat_idle)
  );

  always #0.5 core_clk = ~core_clk;
  always #0.62054 port_clk = ~port_clk;

  int unknown = 0;

  task automatic check(input int cycle);
    logic [27:0] controls;
    controls = {rx_tready, tx_tvalid, tx_tlast, rx_waiting, st_ce, st_we, dly_wr_valid,
                dly_wr_last, dly_rd_ready, mgmt_ack, mgmt_ready, stat_event, stat_idle};
    if ($isunknown(controls)) begin
      if (unknown < 10) begin
        $display("RESET FAIL: cycle %0d: rx_tready %b tx_tvalid %b tx_tlast %b rx_waiting %b st_ce %b st_we %b",
                 cycle, rx_tready, tx_tvalid, tx_tlast, rx_waiting, st_ce, st_we);
        $display("  dly_wr_valid %b dly_wr_last %b dly_rd_ready %b mgmt_ack %b mgmt_ready %b stat_event %b stat_idle %b",
                 dly_wr_valid, dly_wr_last, dly_rd_ready, mgmt_ack, mgmt_ready, stat_event, stat_idle);
      end
      unknown++;
    end
  endtask

  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle >= RESET_CYCLES - CHECK_BEFORE_RELEASE) check(cycle);
    end
    core_rst_n = 1;
    port_rst_n = 1;
    for (int cycle = 0; cycle < CHECK_AFTER_RELEASE; cycle++) begin
      @(negedge core_clk);
      check(RESET_CYCLES + cycle);
    end
    if (unknown == 0) $display("RESET PASS: control outputs known from %0d cycles into reset on", RESET_CYCLES - CHECK_BEFORE_RELEASE);
    else $fatal(1, "RESET FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
