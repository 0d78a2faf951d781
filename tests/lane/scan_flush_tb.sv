// Shifts a random pattern through every scan chain of the lane's netlist.
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 4;
  localparam int EXTRA = 256;                 // pattern bits checked beyond each chain

  logic scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int lengths [CHAINS];
  int longest = 0;
  int errors = 0;

  jam_lane dut (
    .core_clk        (scan_clk),
    .port_clk        (scan_clk),
    .core_rst_n      (1'b1),
    .port_rst_n      (1'b1),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx_tdata        ('0),
    .rx_tkeep        ('0),
    .rx_tlast        (1'b0),
    .rx_tuser        (1'b0),
    .rx_tvalid       (1'b0),
    .rx_tready       (),
    .tx_tdata        (),
    .tx_tkeep        (),
    .tx_tlast        (),
    .tx_tuser        (),
    .tx_tvalid       (),
    .tx_tready       (1'b0),
    .rx_waiting      (),
    .st_addr         (),
    .st_ce           (),
    .st_we           (),
    .st_wdata        (),
    .st_rdata        ('0),
    .dly_wr_valid    (),
    .dly_wr_ring     (),
    .dly_wr_last     (),
    .dly_wr_data     (),
    .dly_wr_desc     (),
    .dly_rd_ready    (),
    .dly_phase       (1'b0),
    .dly_rd_data     ('0),
    .dly_rd_valid    (1'b0),
    .dly_rd_last     (1'b0),
    .dly_rd_desc     ('0),
    .dly_rd_ring     (1'b0),
    .dly_room_delay  ('0),
    .dly_room_bypass ('0),
    .dly_used_delay  ('0),
    .dly_empty       (1'b0),
    .mgmt_req        (1'b0),
    .mgmt_we         (1'b0),
    .mgmt_index      ('0),
    .mgmt_wdata      ('0),
    .mgmt_ack        (),
    .mgmt_rdata      (),
    .mgmt_ready      (),
    .cfg_enable      (1'b0),
    .cfg_rules       (1'b0),
    .cfg_udp_port    ('0),
    .stat_event      (),
    .stat_rx_bytes   (),
    .stat_tx_bytes   (),
    .stat_idle       ()
  );

  always #5 scan_clk = ~scan_clk;

  // Every stage is a QN flop, so a chain of odd length inverts.
  initial begin
    bit pattern [CHAINS][$];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "SCAN FAIL: +length%0d= is needed", chain);
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - lengths[chain];
        if (first >= 0 && first < EXTRA) begin
          logic expected;
          expected = pattern[chain][first] ^ lengths[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors < 10) begin
              $display("SCAN FAIL: chain %0d bit %0d: scan_out %b, expected %b", chain, first, scan_out[chain], expected);
            end
            errors++;
          end
        end
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits shifted through", chain, lengths[chain], EXTRA);
    end
    if (errors == 0) $display("SCAN PASS");
    else $fatal(1, "SCAN FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
