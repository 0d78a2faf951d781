// Shifts a random pattern through every scan chain of the routed top and its lanes.
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int TOP_CHAINS = 8;
  localparam int LANE_CHAINS = 4;
  localparam int CHAINS = TOP_CHAINS + 8 * LANE_CHAINS;
  localparam int EXTRA = 256;                 // pattern bits checked beyond each chain

  logic scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int lengths [CHAINS];
  int longest = 0;
  int mismatches [CHAINS];
  int errors = 0;

  // MAC inputs change every cycle, so a register that took its D input
  // while shifting would break its chain.
  logic [127:0] mac_tdata = '0;
  logic [15:0]  mac_tkeep = '0;
  logic [3:0]   mac_bits = '0;

  jam_top dut (
    .core_clk        (1'b0),
    .core_rst_n      (1'b1),
    .ctl_rst_n       (1'b1),
    .ctl_clk_out     (),
    .port_clk_0      (1'b0),
    .port_rst_n_0    (1'b1),
    .rx0_tdata       (mac_tdata),
    .rx0_tkeep       (mac_tkeep),
    .rx0_tlast       (mac_bits[0]),
    .rx0_tuser       (mac_bits[1]),
    .rx0_tvalid      (mac_bits[2]),
    .rx0_tready      (),
    .tx0_tdata       (),
    .tx0_tkeep       (),
    .tx0_tlast       (),
    .tx0_tuser       (),
    .tx0_tvalid      (),
    .tx0_tready      (mac_bits[3]),
    .port_clk_1      (1'b0),
    .port_rst_n_1    (1'b1),
    .rx1_tdata       (mac_tdata),
    .rx1_tkeep       (mac_tkeep),
    .rx1_tlast       (mac_bits[0]),
    .rx1_tuser       (mac_bits[1]),
    .rx1_tvalid      (mac_bits[2]),
    .rx1_tready      (),
    .tx1_tdata       (),
    .tx1_tkeep       (),
    .tx1_tlast       (),
    .tx1_tuser       (),
    .tx1_tvalid      (),
    .tx1_tready      (mac_bits[3]),
    .port_clk_2      (1'b0),
    .port_rst_n_2    (1'b1),
    .rx2_tdata       (mac_tdata),
    .rx2_tkeep       (mac_tkeep),
    .rx2_tlast       (mac_bits[0]),
    .rx2_tuser       (mac_bits[1]),
    .rx2_tvalid      (mac_bits[2]),
    .rx2_tready      (),
    .tx2_tdata       (),
    .tx2_tkeep       (),
    .tx2_tlast       (),
    .tx2_tuser       (),
    .tx2_tvalid      (),
    .tx2_tready      (mac_bits[3]),
    .port_clk_3      (1'b0),
    .port_rst_n_3    (1'b1),
    .rx3_tdata       (mac_tdata),
    .rx3_tkeep       (mac_tkeep),
    .rx3_tlast       (mac_bits[0]),
    .rx3_tuser       (mac_bits[1]),
    .rx3_tvalid      (mac_bits[2]),
    .rx3_tready      (),
    .tx3_tdata       (),
    .tx3_tkeep       (),
    .tx3_tlast       (),
    .tx3_tuser       (),
    .tx3_tvalid      (),
    .tx3_tready      (mac_bits[3]),
    .port_clk_4      (1'b0),
    .port_rst_n_4    (1'b1),
    .rx4_tdata       (mac_tdata),
    .rx4_tkeep       (mac_tkeep),
    .rx4_tlast       (mac_bits[0]),
    .rx4_tuser       (mac_bits[1]),
    .rx4_tvalid      (mac_bits[2]),
    .rx4_tready      (),
    .tx4_tdata       (),
    .tx4_tkeep       (),
    .tx4_tlast       (),
    .tx4_tuser       (),
    .tx4_tvalid      (),
    .tx4_tready      (mac_bits[3]),
    .port_clk_5      (1'b0),
    .port_rst_n_5    (1'b1),
    .rx5_tdata       (mac_tdata),
    .rx5_tkeep       (mac_tkeep),
    .rx5_tlast       (mac_bits[0]),
    .rx5_tuser       (mac_bits[1]),
    .rx5_tvalid      (mac_bits[2]),
    .rx5_tready      (),
    .tx5_tdata       (),
    .tx5_tkeep       (),
    .tx5_tlast       (),
    .tx5_tuser       (),
    .tx5_tvalid      (),
    .tx5_tready      (mac_bits[3]),
    .port_clk_6      (1'b0),
    .port_rst_n_6    (1'b1),
    .rx6_tdata       (mac_tdata),
    .rx6_tkeep       (mac_tkeep),
    .rx6_tlast       (mac_bits[0]),
    .rx6_tuser       (mac_bits[1]),
    .rx6_tvalid      (mac_bits[2]),
    .rx6_tready      (),
    .tx6_tdata       (),
    .tx6_tkeep       (),
    .tx6_tlast       (),
    .tx6_tuser       (),
    .tx6_tvalid      (),
    .tx6_tready      (mac_bits[3]),
    .port_clk_7      (1'b0),
    .port_rst_n_7    (1'b1),
    .rx7_tdata       (mac_tdata),
    .rx7_tkeep       (mac_tkeep),
    .rx7_tlast       (mac_bits[0]),
    .rx7_tuser       (mac_bits[1]),
    .rx7_tvalid      (mac_bits[2]),
    .rx7_tready      (),
    .tx7_tdata       (),
    .tx7_tkeep       (),
    .tx7_tlast       (),
    .tx7_tuser       (),
    .tx7_tvalid      (),
    .tx7_tready      (mac_bits[3]),
    .s_axil_awaddr   ('0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (),
    .s_axil_wdata    ('0),
    .s_axil_wstrb    ('0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (),
    .s_axil_bresp    (),
    .s_axil_bvalid   (),
    .s_axil_bready   (1'b0),
    .s_axil_araddr   ('0),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (),
    .s_axil_rdata    (),
    .s_axil_rresp    (),
    .s_axil_rvalid   (),
    .s_axil_rready   (1'b0),
    .scan_clk        (scan_clk),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #5 scan_clk = ~scan_clk;

  function automatic string chain_name(int chain);
    if (chain < TOP_CHAINS) return $sformatf("top chain %0d", chain);
    return $sformatf("u_lane%0d chain %0d", (chain - TOP_CHAINS) / LANE_CHAINS, (chain - TOP_CHAINS) % LANE_CHAINS);
  endfunction

  // Every stage is a QN flop, so a chain of odd length inverts.
  initial begin
    bit pattern [CHAINS][$];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] <= 0) begin
        $fatal(1, "SCAN FAIL: no length for scan_out[%0d] (%s), +length%0d= is needed", chain, chain_name(chain), chain);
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
              $display("SCAN FAIL: scan_out[%0d] (%s) bit %0d: %b, expected %b",
                       chain, chain_name(chain), first, scan_out[chain], expected);
            end
            mismatches[chain]++;
            errors++;
          end
        end
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][cycle];
      end
      mac_tdata = {$urandom, $urandom, $urandom, $urandom};
      mac_tkeep = 16'($urandom);
      mac_bits = 4'($urandom);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d (%s): %0d flops, %0d bits shifted through, %0d mismatches",
               chain, chain_name(chain), lengths[chain], EXTRA, mismatches[chain]);
    end
    if (errors == 0) $display("SCAN PASS");
    else $fatal(1, "SCAN FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
