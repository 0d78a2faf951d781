// Helmsley-JAM top level with its eight lanes.
module jam_top #(
  parameter int STAT_COUNTERS = 8               // counters per lane, 4 to 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  output logic         ctl_clk_out,

  // LANE 0
  input  logic         port_clk_0,
  input  logic         port_rst_n_0,
  input  logic [127:0] rx0_tdata,
  input  logic [15:0]  rx0_tkeep,
  input  logic         rx0_tlast,
  input  logic         rx0_tuser,
  input  logic         rx0_tvalid,
  output logic         rx0_tready,
  output logic [127:0] tx0_tdata,
  output logic [15:0]  tx0_tkeep,
  output logic         tx0_tlast,
  output logic         tx0_tuser,
  output logic         tx0_tvalid,
  input  logic         tx0_tready,

  // LANE 1
  input  logic         port_clk_1,
  input  logic         port_rst_n_1,
  input  logic [127:0] rx1_tdata,
  input  logic [15:0]  rx1_tkeep,
  input  logic         rx1_tlast,
  input  logic         rx1_tuser,
  input  logic         rx1_tvalid,
  output logic         rx1_tready,
  output logic [127:0] tx1_tdata,
  output logic [15:0]  tx1_tkeep,
  output logic         tx1_tlast,
  output logic         tx1_tuser,
  output logic         tx1_tvalid,
  input  logic         tx1_tready,

  // LANE 2
  input  logic         port_clk_2,
  input  logic         port_rst_n_2,
  input  logic [127:0] rx2_tdata,
  input  logic [15:0]  rx2_tkeep,
  input  logic         rx2_tlast,
  input  logic         rx2_tuser,
  input  logic         rx2_tvalid,
  output logic         rx2_tready,
  output logic [127:0] tx2_tdata,
  output logic [15:0]  tx2_tkeep,
  output logic         tx2_tlast,
  output logic         tx2_tuser,
  output logic         tx2_tvalid,
  input  logic         tx2_tready,

  // LANE 3
  input  logic         port_clk_3,
  input  logic         port_rst_n_3,
  input  logic [127:0] rx3_tdata,
  input  logic [15:0]  rx3_tkeep,
  input  logic         rx3_tlast,
  input  logic         rx3_tuser,
  input  logic         rx3_tvalid,
  output logic         rx3_tready,
  output logic [127:0] tx3_tdata,
  output logic [15:0]  tx3_tkeep,
  output logic         tx3_tlast,
  output logic         tx3_tuser,
  output logic         tx3_tvalid,
  input  logic         tx3_tready,

  // LANE 4
  input  logic         port_clk_4,
  input  logic         port_rst_n_4,
  input  logic [127:0] rx4_tdata,
  input  logic [15:0]  rx4_tkeep,
  input  logic         rx4_tlast,
  input  logic         rx4_tuser,
  input  logic         rx4_tvalid,
  output logic         rx4_tready,
  output logic [127:0] tx4_tdata,
  output logic [15:0]  tx4_tkeep,
  output logic         tx4_tlast,
  output logic         tx4_tuser,
  output logic         tx4_tvalid,
  input  logic         tx4_tready,

  // LANE 5
  input  logic         port_clk_5,
  input  logic         port_rst_n_5,
  input  logic [127:0] rx5_tdata,
  input  logic [15:0]  rx5_tkeep,
  input  logic         rx5_tlast,
  input  logic         rx5_tuser,
  input  logic         rx5_tvalid,
  output logic         rx5_tready,
  output logic [127:0] tx5_tdata,
  output logic [15:0]  tx5_tkeep,
  output logic         tx5_tlast,
  output logic         tx5_tuser,
  output logic         tx5_tvalid,
  input  logic         tx5_tready,

  // LANE 6
  input  logic         port_clk_6,
  input  logic         port_rst_n_6,
  input  logic [127:0] rx6_tdata,
  input  logic [15:0]  rx6_tkeep,
  input  logic         rx6_tlast,
  input  logic         rx6_tuser,
  input  logic         rx6_tvalid,
  output logic         rx6_tready,
  output logic [127:0] tx6_tdata,
  output logic [15:0]  tx6_tkeep,
  output logic         tx6_tlast,
  output logic         tx6_tuser,
  output logic         tx6_tvalid,
  input  logic         tx6_tready,

  // LANE 7
  input  logic         port_clk_7,
  input  logic         port_rst_n_7,
  input  logic [127:0] rx7_tdata,
  input  logic [15:0]  rx7_tkeep,
  input  logic         rx7_tlast,
  input  logic         rx7_tuser,
  input  logic         rx7_tvalid,
  output logic         rx7_tready,
  output logic [127:0] tx7_tdata,
  output logic [15:0]  tx7_tkeep,
  output logic         tx7_tlast,
  output logic         tx7_tuser,
  output logic         tx7_tvalid,
  input  logic         tx7_tready,

  // AXI4-LITE
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // SCAN
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,          // bits 7:0 reach the top's chains after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  initial assert (STAT_COUNTERS >= 4 && STAT_COUNTERS <= 16);

  // LANE-SIDE NETS
  logic [7:0]            lane_clk;
  logic [7:0][7:0]       st_addr;
  logic [7:0]            st_ce;
  logic [7:0]            st_we;
  logic [7:0][127:0]     st_wdata;
  logic [7:0][127:0]     st_rdata;
  logic [7:0]            dly_wr_valid;
  logic [7:0]            dly_wr_ring;
  logic [7:0]            dly_wr_last;
  logic [7:0][255:0]     dly_wr_data;
  logic [7:0][23:0]      dly_wr_desc;
  logic [7:0]            dly_rd_ready;
  logic [7:0]            dly_phase;
  logic [7:0][255:0]     dly_rd_data;
  logic [7:0]            dly_rd_valid;
  logic [7:0]            dly_rd_last;
  logic [7:0][23:0]      dly_rd_desc;
  logic [7:0]            dly_rd_ring;
  logic [7:0][7:0]       dly_room_delay;
  logic [7:0][7:0]       dly_room_bypass;
  logic [7:0][7:0]       dly_used_delay;
  logic [7:0]            dly_empty;
  logic [7:0]            mgmt_req;
  logic                  mgmt_we;
  logic [7:0]            mgmt_index;
  logic [127:0]          mgmt_wdata;
  logic [7:0]            mgmt_ack;
  logic [7:0][127:0]     mgmt_rdata;
  logic [7:0]            mgmt_ready;
  logic [7:0]            cfg_enable;
  logic                  cfg_rules;
  logic [15:0]           cfg_udp_port;
  logic [7:0][15:0]      stat_event;
  logic [7:0][4:0]       stat_rx_bytes;
  logic [7:0][4:0]       stat_tx_bytes;
  logic [7:0]            stat_idle;
  logic [7:0]            rx_waiting;
  logic [7:0]            slice_busy;
  logic [7:0]            lane_idle;

  // CLOCKS AND RESETS
  logic       ctl_clk;
  logic       top_clk;
  logic [7:0] lane_rst_n;
  logic       centre_rst_n;
  logic       ctl_rst_sync_n;
  logic [8:0] gate_status;
  logic       regs_busy;

  jam_clkctl u_clkctl (
    .core_clk        (core_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .mgmt_req        (mgmt_req),
    .mgmt_ack        (mgmt_ack),
    .stat_idle       (stat_idle),
    .cfg_enable      (cfg_enable),
    .rx_waiting      (rx_waiting),
    .slice_busy      (slice_busy),
    .port_rst_n      ({port_rst_n_7, port_rst_n_6, port_rst_n_5, port_rst_n_4,
                       port_rst_n_3, port_rst_n_2, port_rst_n_1, port_rst_n_0}),
    .regs_busy       (regs_busy),
    .ctl_clk         (ctl_clk),
    .lane_rst_n      (lane_rst_n),
    .centre_rst_n    (centre_rst_n),
    .ctl_rst_sync_n  (ctl_rst_sync_n),
    .lane_idle       (lane_idle),
    .lane_clk        (lane_clk),
    .top_clk         (top_clk),
    .gate_status     (gate_status)
  );

  assign ctl_clk_out = ctl_clk;

  // REGISTERS
  logic [2:0]  stat_lane;
  logic [3:0]  stat_index;
  logic [47:0] stat_value;

  jam_regs #(.STAT_COUNTERS(STAT_COUNTERS)) u_regs (
    .clk            (ctl_clk),
    .rst_n          (ctl_rst_sync_n),
    .scan_mode      (scan_mode),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cfg_enable     (cfg_enable),
    .cfg_rules      (cfg_rules),
    .cfg_udp_port   (cfg_udp_port),
    .mgmt_req       (mgmt_req),
    .mgmt_we        (mgmt_we),
    .mgmt_index     (mgmt_index),
    .mgmt_wdata     (mgmt_wdata),
    .mgmt_ack       (mgmt_ack),
    .mgmt_rdata     (mgmt_rdata),
    .mgmt_ready     (mgmt_ready),
    .idle           (lane_idle),
    .gate_status    (gate_status),
    .stat_lane      (stat_lane),
    .stat_index     (stat_index),
    .stat_value     (stat_value),
    .busy           (regs_busy)
  );

  // STATISTICS
  jam_stats #(.STAT_COUNTERS(STAT_COUNTERS)) u_stats (
    .clk           (top_clk),
    .rst_n         (centre_rst_n),
    .scan_mode     (scan_mode),
    .stat_event    (stat_event),
    .stat_rx_bytes (stat_rx_bytes),
    .stat_tx_bytes (stat_tx_bytes),
    .read_lane     (stat_lane),
    .read_index    (stat_index),
    .read_value    (stat_value)
  );

  // BANKS AND DELAY CONTROLLERS
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic       dly_ce;
    logic       dly_we;
    logic [7:0] dly_addr;

    jam_sram u_state_bank (
      .clk   (lane_clk[lane]),
      .ce    (st_ce[lane]),
      .we    (st_we[lane]),
      .addr  (st_addr[lane]),
      .wdata (st_wdata[lane]),
      .rdata (st_rdata[lane])
    );

    jam_dlyctl u_dlyctl (
      .clk             (lane_clk[lane]),
      .rst_n           (lane_rst_n[lane]),
      .scan_mode       (scan_mode),
      .dly_phase       (dly_phase[lane]),
      .dly_wr_valid    (dly_wr_valid[lane]),
      .dly_wr_ring     (dly_wr_ring[lane]),
      .dly_wr_last     (dly_wr_last[lane]),
      .dly_wr_desc     (dly_wr_desc[lane]),
      .dly_rd_ready    (dly_rd_ready[lane]),
      .dly_rd_valid    (dly_rd_valid[lane]),
      .dly_rd_last     (dly_rd_last[lane]),
      .dly_rd_desc     (dly_rd_desc[lane]),
      .dly_rd_ring     (dly_rd_ring[lane]),
      .dly_room_delay  (dly_room_delay[lane]),
      .dly_room_bypass (dly_room_bypass[lane]),
      .dly_used_delay  (dly_used_delay[lane]),
      .dly_empty       (dly_empty[lane]),
      .bank_ce         (dly_ce),
      .bank_we         (dly_we),
      .bank_addr       (dly_addr)
    );

    // Bank A holds the first beat of each line, bank B the second.
    jam_sram u_delay_bank_a (
      .clk   (lane_clk[lane]),
      .ce    (dly_ce),
      .we    (dly_we),
      .addr  (dly_addr),
      .wdata (dly_wr_data[lane][127:0]),
      .rdata (dly_rd_data[lane][127:0])
    );

    jam_sram u_delay_bank_b (
      .clk   (lane_clk[lane]),
      .ce    (dly_ce),
      .we    (dly_we),
      .addr  (dly_addr),
      .wdata (dly_wr_data[lane][255:128]),
      .rdata (dly_rd_data[lane][255:128])
    );
  end

  // PORT CLOCK SELECTS
  // Each port clock meets scan_clk at one select, which drives the lane's
  // port tree and the MAC slices alike, so shift and functional skew match.
  logic [7:0] port_clk_in;
  logic [7:0] lane_port_clk;

  assign port_clk_in = {port_clk_7, port_clk_6, port_clk_5, port_clk_4,
                        port_clk_3, port_clk_2, port_clk_1, port_clk_0};

  for (genvar lane = 0; lane < 8; lane++) begin : g_port_clk
    jam_clkmux u_port_clk_mux (
      .clk_func  (port_clk_in[lane]),
      .clk_scan  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (lane_port_clk[lane])
    );
  end

  // MAC SLICES
  // Each MAC stream passes a register slice on its lane's port clock, in the
  // port strip beside the lane, so the MAC ports face the top's registers and
  // every lane pin on the port side faces a register.
  logic [7:0][127:0] mac_rx_tdata;
  logic [7:0][15:0]  mac_rx_tkeep;
  logic [7:0]        mac_rx_tlast;
  logic [7:0]        mac_rx_tuser;
  logic [7:0]        mac_rx_tvalid;
  logic [7:0]        mac_rx_tready;
  logic [7:0][127:0] mac_tx_tdata;
  logic [7:0][15:0]  mac_tx_tkeep;
  logic [7:0]        mac_tx_tlast;
  logic [7:0]        mac_tx_tuser;
  logic [7:0]        mac_tx_tvalid;
  logic [7:0]        mac_tx_tready;
  logic [7:0]        port_rst_in_n;

  logic [7:0][127:0] lane_rx_tdata;
  logic [7:0][15:0]  lane_rx_tkeep;
  logic [7:0]        lane_rx_tlast;
  logic [7:0]        lane_rx_tuser;
  logic [7:0]        lane_rx_tvalid;
  logic [7:0]        lane_rx_tready;
  logic [7:0]        lane_rx_admit;
  logic [7:0][127:0] lane_tx_tdata;
  logic [7:0][15:0]  lane_tx_tkeep;
  logic [7:0]        lane_tx_tlast;
  logic [7:0]        lane_tx_tuser;
  logic [7:0]        lane_tx_tvalid;
  logic [7:0]        lane_tx_tready;

  assign mac_rx_tdata = {rx7_tdata, rx6_tdata, rx5_tdata, rx4_tdata,
                         rx3_tdata, rx2_tdata, rx1_tdata, rx0_tdata};
  assign mac_rx_tkeep = {rx7_tkeep, rx6_tkeep, rx5_tkeep, rx4_tkeep,
                         rx3_tkeep, rx2_tkeep, rx1_tkeep, rx0_tkeep};
  assign mac_rx_tlast = {rx7_tlast, rx6_tlast, rx5_tlast, rx4_tlast,
                         rx3_tlast, rx2_tlast, rx1_tlast, rx0_tlast};
  assign mac_rx_tuser = {rx7_tuser, rx6_tuser, rx5_tuser, rx4_tuser,
                         rx3_tuser, rx2_tuser, rx1_tuser, rx0_tuser};
  assign mac_rx_tvalid = {rx7_tvalid, rx6_tvalid, rx5_tvalid, rx4_tvalid,
                          rx3_tvalid, rx2_tvalid, rx1_tvalid, rx0_tvalid};
  assign mac_tx_tready = {tx7_tready, tx6_tready, tx5_tready, tx4_tready,
                          tx3_tready, tx2_tready, tx1_tready, tx0_tready};
  assign port_rst_in_n = {port_rst_n_7, port_rst_n_6, port_rst_n_5, port_rst_n_4,
                          port_rst_n_3, port_rst_n_2, port_rst_n_1, port_rst_n_0};

  assign {rx7_tready, rx6_tready, rx5_tready, rx4_tready,
          rx3_tready, rx2_tready, rx1_tready, rx0_tready} = mac_rx_tready;
  assign {tx7_tdata, tx6_tdata, tx5_tdata, tx4_tdata,
          tx3_tdata, tx2_tdata, tx1_tdata, tx0_tdata} = mac_tx_tdata;
  assign {tx7_tkeep, tx6_tkeep, tx5_tkeep, tx4_tkeep,
          tx3_tkeep, tx2_tkeep, tx1_tkeep, tx0_tkeep} = mac_tx_tkeep;
  assign {tx7_tlast, tx6_tlast, tx5_tlast, tx4_tlast,
          tx3_tlast, tx2_tlast, tx1_tlast, tx0_tlast} = mac_tx_tlast;
  assign {tx7_tuser, tx6_tuser, tx5_tuser, tx4_tuser,
          tx3_tuser, tx2_tuser, tx1_tuser, tx0_tuser} = mac_tx_tuser;
  assign {tx7_tvalid, tx6_tvalid, tx5_tvalid, tx4_tvalid,
          tx3_tvalid, tx2_tvalid, tx1_tvalid, tx0_tvalid} = mac_tx_tvalid;

  for (genvar lane = 0; lane < 8; lane++) begin : g_mac_slice
    jam_mac_slice u_mac_slice (
      .port_clk       (lane_port_clk[lane]),
      .core_rst_n     (core_rst_n),
      .port_rst_n     (port_rst_in_n[lane]),
      .scan_mode      (scan_mode),
      .rx_tdata       (mac_rx_tdata[lane]),
      .rx_tkeep       (mac_rx_tkeep[lane]),
      .rx_tlast       (mac_rx_tlast[lane]),
      .rx_tuser       (mac_rx_tuser[lane]),
      .rx_tvalid      (mac_rx_tvalid[lane]),
      .rx_tready      (mac_rx_tready[lane]),
      .tx_tdata       (mac_tx_tdata[lane]),
      .tx_tkeep       (mac_tx_tkeep[lane]),
      .tx_tlast       (mac_tx_tlast[lane]),
      .tx_tuser       (mac_tx_tuser[lane]),
      .tx_tvalid      (mac_tx_tvalid[lane]),
      .tx_tready      (mac_tx_tready[lane]),
      .lane_rx_tdata  (lane_rx_tdata[lane]),
      .lane_rx_tkeep  (lane_rx_tkeep[lane]),
      .lane_rx_tlast  (lane_rx_tlast[lane]),
      .lane_rx_tuser  (lane_rx_tuser[lane]),
      .lane_rx_tvalid (lane_rx_tvalid[lane]),
      .lane_rx_tready (lane_rx_tready[lane]),
      .lane_rx_admit  (lane_rx_admit[lane]),
      .lane_rx_waiting (rx_waiting[lane]),
      .lane_tx_tdata  (lane_tx_tdata[lane]),
      .lane_tx_tkeep  (lane_tx_tkeep[lane]),
      .lane_tx_tlast  (lane_tx_tlast[lane]),
      .lane_tx_tuser  (lane_tx_tuser[lane]),
      .lane_tx_tvalid (lane_tx_tvalid[lane]),
      .lane_tx_tready (lane_tx_tready[lane]),
      .busy           (slice_busy[lane])
    );
  end

  // LANES
  // The top's own chains in scan bits 7:0 are stitched after synthesis.
  assign scan_out[7:0] = 8'h00;

  jam_lane u_lane0 (
    .core_clk        (lane_clk[0]),
    .port_clk        (lane_port_clk[0]),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n_0),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .rx_tdata        (lane_rx_tdata[0]),
    .rx_tkeep        (lane_rx_tkeep[0]),
    .rx_tlast        (lane_rx_tlast[0]),
    .rx_tuser        (lane_rx_tuser[0]),
    .rx_tvalid       (lane_rx_tvalid[0]),
    .rx_tready       (lane_rx_tready[0]),
    .tx_tdata        (lane_tx_tdata[0]),
    .tx_tkeep        (lane_tx_tkeep[0]),
    .tx_tlast        (lane_tx_tlast[0]),
    .tx_tuser        (lane_tx_tuser[0]),
    .tx_tvalid       (lane_tx_tvalid[0]),
    .tx_tready       (lane_tx_tready[0]),
    .rx_waiting      (rx_waiting[0]),
    .rx_admit        (lane_rx_admit[0]),
    .st_addr         (st_addr[0]),
    .st_ce           (st_ce[0]),
    .st_we           (st_we[0]),
    .st_wdata        (st_wdata[0]),
    .st_rdata        (st_rdata[0]),
    .dly_wr_valid    (dly_wr_valid[0]),
    .dly_wr_ring     (dly_wr_ring[0]),
    .dly_wr_last     (dly_wr_last[0]),
    .dly_wr_data     (dly_wr_data[0]),
    .dly_wr_desc     (dly_wr_desc[0]),
    .dly_rd_ready    (dly_rd_ready[0]),
    .dly_phase       (dly_phase[0]),
    .dly_rd_data     (dly_rd_data[0]),
    .dly_rd_valid    (dly_rd_valid[0]),
    .dly_rd_last     (dly_rd_last[0]),
    .dly_rd_desc     (dly_rd_desc[0]),
    .dly_rd_ring     (dly_rd_ring[0]),
    .dly_room_delay  (dly_room_delay[0]),
    .dly_room_bypass (dly_room_bypass[0]),
    .dly_used_delay  (dly_used_delay[0]),
    .dly_empty       (dly_empty[0]),
    .mgmt_req        (mgmt_req[0]),
    .mgmt_we         (mgmt_we),
    .mgmt_index      (mgmt_index),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_ack        (mgmt_ack[0]),
    .mgmt_rdata      (mgmt_rdata[0]),
    .mgmt_ready      (mgmt_ready[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_rules       (cfg_rules),
    .cfg_udp_port    (cfg_udp_port),
    .stat_event      (stat_event[0]),
    .stat_rx_bytes   (stat_rx_bytes[0]),
    .stat_tx_bytes   (stat_tx_bytes[0]),
    .stat_idle       (stat_idle[0])
  );

  jam_lane u_lane1 (
    .core_clk        (lane_clk[1]),
    .port_clk        (lane_port_clk[1]),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n_1),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .rx_tdata        (lane_rx_tdata[1]),
    .rx_tkeep        (lane_rx_tkeep[1]),
    .rx_tlast        (lane_rx_tlast[1]),
    .rx_tuser        (lane_rx_tuser[1]),
    .rx_tvalid       (lane_rx_tvalid[1]),
    .rx_tready       (lane_rx_tready[1]),
    .tx_tdata        (lane_tx_tdata[1]),
    .tx_tkeep        (lane_tx_tkeep[1]),
    .tx_tlast        (lane_tx_tlast[1]),
    .tx_tuser        (lane_tx_tuser[1]),
    .tx_tvalid       (lane_tx_tvalid[1]),
    .tx_tready       (lane_tx_tready[1]),
    .rx_waiting      (rx_waiting[1]),
    .rx_admit        (lane_rx_admit[1]),
    .st_addr         (st_addr[1]),
    .st_ce           (st_ce[1]),
    .st_we           (st_we[1]),
    .st_wdata        (st_wdata[1]),
    .st_rdata        (st_rdata[1]),
    .dly_wr_valid    (dly_wr_valid[1]),
    .dly_wr_ring     (dly_wr_ring[1]),
    .dly_wr_last     (dly_wr_last[1]),
    .dly_wr_data     (dly_wr_data[1]),
    .dly_wr_desc     (dly_wr_desc[1]),
    .dly_rd_ready    (dly_rd_ready[1]),
    .dly_phase       (dly_phase[1]),
    .dly_rd_data     (dly_rd_data[1]),
    .dly_rd_valid    (dly_rd_valid[1]),
    .dly_rd_last     (dly_rd_last[1]),
    .dly_rd_desc     (dly_rd_desc[1]),
    .dly_rd_ring     (dly_rd_ring[1]),
    .dly_room_delay  (dly_room_delay[1]),
    .dly_room_bypass (dly_room_bypass[1]),
    .dly_used_delay  (dly_used_delay[1]),
    .dly_empty       (dly_empty[1]),
    .mgmt_req        (mgmt_req[1]),
    .mgmt_we         (mgmt_we),
    .mgmt_index      (mgmt_index),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_ack        (mgmt_ack[1]),
    .mgmt_rdata      (mgmt_rdata[1]),
    .mgmt_ready      (mgmt_ready[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_rules       (cfg_rules),
    .cfg_udp_port    (cfg_udp_port),
    .stat_event      (stat_event[1]),
    .stat_rx_bytes   (stat_rx_bytes[1]),
    .stat_tx_bytes   (stat_tx_bytes[1]),
    .stat_idle       (stat_idle[1])
  );

  jam_lane u_lane2 (
    .core_clk        (lane_clk[2]),
    .port_clk        (lane_port_clk[2]),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n_2),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .rx_tdata        (lane_rx_tdata[2]),
    .rx_tkeep        (lane_rx_tkeep[2]),
    .rx_tlast        (lane_rx_tlast[2]),
    .rx_tuser        (lane_rx_tuser[2]),
    .rx_tvalid       (lane_rx_tvalid[2]),
    .rx_tready       (lane_rx_tready[2]),
    .tx_tdata        (lane_tx_tdata[2]),
    .tx_tkeep        (lane_tx_tkeep[2]),
    .tx_tlast        (lane_tx_tlast[2]),
    .tx_tuser        (lane_tx_tuser[2]),
    .tx_tvalid       (lane_tx_tvalid[2]),
    .tx_tready       (lane_tx_tready[2]),
    .rx_waiting      (rx_waiting[2]),
    .rx_admit        (lane_rx_admit[2]),
    .st_addr         (st_addr[2]),
    .st_ce           (st_ce[2]),
    .st_we           (st_we[2]),
    .st_wdata        (st_wdata[2]),
    .st_rdata        (st_rdata[2]),
    .dly_wr_valid    (dly_wr_valid[2]),
    .dly_wr_ring     (dly_wr_ring[2]),
    .dly_wr_last     (dly_wr_last[2]),
    .dly_wr_data     (dly_wr_data[2]),
    .dly_wr_desc     (dly_wr_desc[2]),
    .dly_rd_ready    (dly_rd_ready[2]),
    .dly_phase       (dly_phase[2]),
    .dly_rd_data     (dly_rd_data[2]),
    .dly_rd_valid    (dly_rd_valid[2]),
    .dly_rd_last     (dly_rd_last[2]),
    .dly_rd_desc     (dly_rd_desc[2]),
    .dly_rd_ring     (dly_rd_ring[2]),
    .dly_room_delay  (dly_room_delay[2]),
    .dly_room_bypass (dly_room_bypass[2]),
    .dly_used_delay  (dly_used_delay[2]),
    .dly_empty       (dly_empty[2]),
    .mgmt_req        (mgmt_req[2]),
    .mgmt_we         (mgmt_we),
    .mgmt_index      (mgmt_index),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_ack        (mgmt_ack[2]),
    .mgmt_rdata      (mgmt_rdata[2]),
    .mgmt_ready      (mgmt_ready[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_rules       (cfg_rules),
    .cfg_udp_port    (cfg_udp_port),
    .stat_event      (stat_event[2]),
    .stat_rx_bytes   (stat_rx_bytes[2]),
    .stat_tx_bytes   (stat_tx_bytes[2]),
    .stat_idle       (stat_idle[2])
  );

  jam_lane u_lane3 (
    .core_clk        (lane_clk[3]),
    .port_clk        (lane_port_clk[3]),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n_3),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .rx_tdata        (lane_rx_tdata[3]),
    .rx_tkeep        (lane_rx_tkeep[3]),
    .rx_tlast        (lane_rx_tlast[3]),
    .rx_tuser        (lane_rx_tuser[3]),
    .rx_tvalid       (lane_rx_tvalid[3]),
    .rx_tready       (lane_rx_tready[3]),
    .tx_tdata        (lane_tx_tdata[3]),
    .tx_tkeep        (lane_tx_tkeep[3]),
    .tx_tlast        (lane_tx_tlast[3]),
    .tx_tuser        (lane_tx_tuser[3]),
    .tx_tvalid       (lane_tx_tvalid[3]),
    .tx_tready       (lane_tx_tready[3]),
    .rx_waiting      (rx_waiting[3]),
    .rx_admit        (lane_rx_admit[3]),
    .st_addr         (st_addr[3]),
    .st_ce           (st_ce[3]),
    .st_we           (st_we[3]),
    .st_wdata        (st_wdata[3]),
    .st_rdata        (st_rdata[3]),
    .dly_wr_valid    (dly_wr_valid[3]),
    .dly_wr_ring     (dly_wr_ring[3]),
    .dly_wr_last     (dly_wr_last[3]),
    .dly_wr_data     (dly_wr_data[3]),
    .dly_wr_desc     (dly_wr_desc[3]),
    .dly_rd_ready    (dly_rd_ready[3]),
    .dly_phase       (dly_phase[3]),
    .dly_rd_data     (dly_rd_data[3]),
    .dly_rd_valid    (dly_rd_valid[3]),
    .dly_rd_last     (dly_rd_last[3]),
    .dly_rd_desc     (dly_rd_desc[3]),
    .dly_rd_ring     (dly_rd_ring[3]),
    .dly_room_delay  (dly_room_delay[3]),
    .dly_room_bypass (dly_room_bypass[3]),
    .dly_used_delay  (dly_used_delay[3]),
    .dly_empty       (dly_empty[3]),
    .mgmt_req        (mgmt_req[3]),
    .mgmt_we         (mgmt_we),
    .mgmt_index      (mgmt_index),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_ack        (mgmt_ack[3]),
    .mgmt_rdata      (mgmt_rdata[3]),
    .mgmt_ready      (mgmt_ready[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_rules       (cfg_rules),
    .cfg_udp_port    (cfg_udp_port),
    .stat_event      (stat_event[3]),
    .stat_rx_bytes   (stat_rx_bytes[3]),
    .stat_tx_bytes   (stat_tx_bytes[3]),
    .stat_idle       (stat_idle[3])
  );

  jam_lane u_lane4 (
    .core_clk        (lane_clk[4]),
    .port_clk        (lane_port_clk[4]),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n_4),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .rx_tdata        (lane_rx_tdata[4]),
    .rx_tkeep        (lane_rx_tkeep[4]),
    .rx_tlast        (lane_rx_tlast[4]),
    .rx_tuser        (lane_rx_tuser[4]),
    .rx_tvalid       (lane_rx_tvalid[4]),
    .rx_tready       (lane_rx_tready[4]),
    .tx_tdata        (lane_tx_tdata[4]),
    .tx_tkeep        (lane_tx_tkeep[4]),
    .tx_tlast        (lane_tx_tlast[4]),
    .tx_tuser        (lane_tx_tuser[4]),
    .tx_tvalid       (lane_tx_tvalid[4]),
    .tx_tready       (lane_tx_tready[4]),
    .rx_waiting      (rx_waiting[4]),
    .rx_admit        (lane_rx_admit[4]),
    .st_addr         (st_addr[4]),
    .st_ce           (st_ce[4]),
    .st_we           (st_we[4]),
    .st_wdata        (st_wdata[4]),
    .st_rdata        (st_rdata[4]),
    .dly_wr_valid    (dly_wr_valid[4]),
    .dly_wr_ring     (dly_wr_ring[4]),
    .dly_wr_last     (dly_wr_last[4]),
    .dly_wr_data     (dly_wr_data[4]),
    .dly_wr_desc     (dly_wr_desc[4]),
    .dly_rd_ready    (dly_rd_ready[4]),
    .dly_phase       (dly_phase[4]),
    .dly_rd_data     (dly_rd_data[4]),
    .dly_rd_valid    (dly_rd_valid[4]),
    .dly_rd_last     (dly_rd_last[4]),
    .dly_rd_desc     (dly_rd_desc[4]),
    .dly_rd_ring     (dly_rd_ring[4]),
    .dly_room_delay  (dly_room_delay[4]),
    .dly_room_bypass (dly_room_bypass[4]),
    .dly_used_delay  (dly_used_delay[4]),
    .dly_empty       (dly_empty[4]),
    .mgmt_req        (mgmt_req[4]),
    .mgmt_we         (mgmt_we),
    .mgmt_index      (mgmt_index),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_ack        (mgmt_ack[4]),
    .mgmt_rdata      (mgmt_rdata[4]),
    .mgmt_ready      (mgmt_ready[4]),
    .cfg_enable      (cfg_enable[4]),
    .cfg_rules       (cfg_rules),
    .cfg_udp_port    (cfg_udp_port),
    .stat_event      (stat_event[4]),
    .stat_rx_bytes   (stat_rx_bytes[4]),
    .stat_tx_bytes   (stat_tx_bytes[4]),
    .stat_idle       (stat_idle[4])
  );

  jam_lane u_lane5 (
    .core_clk        (lane_clk[5]),
    .port_clk        (lane_port_clk[5]),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n_5),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .rx_tdata        (lane_rx_tdata[5]),
    .rx_tkeep        (lane_rx_tkeep[5]),
    .rx_tlast        (lane_rx_tlast[5]),
    .rx_tuser        (lane_rx_tuser[5]),
    .rx_tvalid       (lane_rx_tvalid[5]),
    .rx_tready       (lane_rx_tready[5]),
    .tx_tdata        (lane_tx_tdata[5]),
    .tx_tkeep        (lane_tx_tkeep[5]),
    .tx_tlast        (lane_tx_tlast[5]),
    .tx_tuser        (lane_tx_tuser[5]),
    .tx_tvalid       (lane_tx_tvalid[5]),
    .tx_tready       (lane_tx_tready[5]),
    .rx_waiting      (rx_waiting[5]),
    .rx_admit        (lane_rx_admit[5]),
    .st_addr         (st_addr[5]),
    .st_ce           (st_ce[5]),
    .st_we           (st_we[5]),
    .st_wdata        (st_wdata[5]),
    .st_rdata        (st_rdata[5]),
    .dly_wr_valid    (dly_wr_valid[5]),
    .dly_wr_ring     (dly_wr_ring[5]),
    .dly_wr_last     (dly_wr_last[5]),
    .dly_wr_data     (dly_wr_data[5]),
    .dly_wr_desc     (dly_wr_desc[5]),
    .dly_rd_ready    (dly_rd_ready[5]),
    .dly_phase       (dly_phase[5]),
    .dly_rd_data     (dly_rd_data[5]),
    .dly_rd_valid    (dly_rd_valid[5]),
    .dly_rd_last     (dly_rd_last[5]),
    .dly_rd_desc     (dly_rd_desc[5]),
    .dly_rd_ring     (dly_rd_ring[5]),
    .dly_room_delay  (dly_room_delay[5]),
    .dly_room_bypass (dly_room_bypass[5]),
    .dly_used_delay  (dly_used_delay[5]),
    .dly_empty       (dly_empty[5]),
    .mgmt_req        (mgmt_req[5]),
    .mgmt_we         (mgmt_we),
    .mgmt_index      (mgmt_index),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_ack        (mgmt_ack[5]),
    .mgmt_rdata      (mgmt_rdata[5]),
    .mgmt_ready      (mgmt_ready[5]),
    .cfg_enable      (cfg_enable[5]),
    .cfg_rules       (cfg_rules),
    .cfg_udp_port    (cfg_udp_port),
    .stat_event      (stat_event[5]),
    .stat_rx_bytes   (stat_rx_bytes[5]),
    .stat_tx_bytes   (stat_tx_bytes[5]),
    .stat_idle       (stat_idle[5])
  );

  jam_lane u_lane6 (
    .core_clk        (lane_clk[6]),
    .port_clk        (lane_port_clk[6]),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n_6),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:32]),
    .scan_out        (scan_out[35:32]),
    .rx_tdata        (lane_rx_tdata[6]),
    .rx_tkeep        (lane_rx_tkeep[6]),
    .rx_tlast        (lane_rx_tlast[6]),
    .rx_tuser        (lane_rx_tuser[6]),
    .rx_tvalid       (lane_rx_tvalid[6]),
    .rx_tready       (lane_rx_tready[6]),
    .tx_tdata        (lane_tx_tdata[6]),
    .tx_tkeep        (lane_tx_tkeep[6]),
    .tx_tlast        (lane_tx_tlast[6]),
    .tx_tuser        (lane_tx_tuser[6]),
    .tx_tvalid       (lane_tx_tvalid[6]),
    .tx_tready       (lane_tx_tready[6]),
    .rx_waiting      (rx_waiting[6]),
    .rx_admit        (lane_rx_admit[6]),
    .st_addr         (st_addr[6]),
    .st_ce           (st_ce[6]),
    .st_we           (st_we[6]),
    .st_wdata        (st_wdata[6]),
    .st_rdata        (st_rdata[6]),
    .dly_wr_valid    (dly_wr_valid[6]),
    .dly_wr_ring     (dly_wr_ring[6]),
    .dly_wr_last     (dly_wr_last[6]),
    .dly_wr_data     (dly_wr_data[6]),
    .dly_wr_desc     (dly_wr_desc[6]),
    .dly_rd_ready    (dly_rd_ready[6]),
    .dly_phase       (dly_phase[6]),
    .dly_rd_data     (dly_rd_data[6]),
    .dly_rd_valid    (dly_rd_valid[6]),
    .dly_rd_last     (dly_rd_last[6]),
    .dly_rd_desc     (dly_rd_desc[6]),
    .dly_rd_ring     (dly_rd_ring[6]),
    .dly_room_delay  (dly_room_delay[6]),
    .dly_room_bypass (dly_room_bypass[6]),
    .dly_used_delay  (dly_used_delay[6]),
    .dly_empty       (dly_empty[6]),
    .mgmt_req        (mgmt_req[6]),
    .mgmt_we         (mgmt_we),
    .mgmt_index      (mgmt_index),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_ack        (mgmt_ack[6]),
    .mgmt_rdata      (mgmt_rdata[6]),
    .mgmt_ready      (mgmt_ready[6]),
    .cfg_enable      (cfg_enable[6]),
    .cfg_rules       (cfg_rules),
    .cfg_udp_port    (cfg_udp_port),
    .stat_event      (stat_event[6]),
    .stat_rx_bytes   (stat_rx_bytes[6]),
    .stat_tx_bytes   (stat_tx_bytes[6]),
    .stat_idle       (stat_idle[6])
  );

  jam_lane u_lane7 (
    .core_clk        (lane_clk[7]),
    .port_clk        (lane_port_clk[7]),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n_7),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:36]),
    .scan_out        (scan_out[39:36]),
    .rx_tdata        (lane_rx_tdata[7]),
    .rx_tkeep        (lane_rx_tkeep[7]),
    .rx_tlast        (lane_rx_tlast[7]),
    .rx_tuser        (lane_rx_tuser[7]),
    .rx_tvalid       (lane_rx_tvalid[7]),
    .rx_tready       (lane_rx_tready[7]),
    .tx_tdata        (lane_tx_tdata[7]),
    .tx_tkeep        (lane_tx_tkeep[7]),
    .tx_tlast        (lane_tx_tlast[7]),
    .tx_tuser        (lane_tx_tuser[7]),
    .tx_tvalid       (lane_tx_tvalid[7]),
    .tx_tready       (lane_tx_tready[7]),
    .rx_waiting      (rx_waiting[7]),
    .rx_admit        (lane_rx_admit[7]),
    .st_addr         (st_addr[7]),
    .st_ce           (st_ce[7]),
    .st_we           (st_we[7]),
    .st_wdata        (st_wdata[7]),
    .st_rdata        (st_rdata[7]),
    .dly_wr_valid    (dly_wr_valid[7]),
    .dly_wr_ring     (dly_wr_ring[7]),
    .dly_wr_last     (dly_wr_last[7]),
    .dly_wr_data     (dly_wr_data[7]),
    .dly_wr_desc     (dly_wr_desc[7]),
    .dly_rd_ready    (dly_rd_ready[7]),
    .dly_phase       (dly_phase[7]),
    .dly_rd_data     (dly_rd_data[7]),
    .dly_rd_valid    (dly_rd_valid[7]),
    .dly_rd_last     (dly_rd_last[7]),
    .dly_rd_desc     (dly_rd_desc[7]),
    .dly_rd_ring     (dly_rd_ring[7]),
    .dly_room_delay  (dly_room_delay[7]),
    .dly_room_bypass (dly_room_bypass[7]),
    .dly_used_delay  (dly_used_delay[7]),
    .dly_empty       (dly_empty[7]),
    .mgmt_req        (mgmt_req[7]),
    .mgmt_we         (mgmt_we),
    .mgmt_index      (mgmt_index),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_ack        (mgmt_ack[7]),
    .mgmt_rdata      (mgmt_rdata[7]),
    .mgmt_ready      (mgmt_ready[7]),
    .cfg_enable      (cfg_enable[7]),
    .cfg_rules       (cfg_rules),
    .cfg_udp_port    (cfg_udp_port),
    .stat_event      (stat_event[7]),
    .stat_rx_bytes   (stat_rx_bytes[7]),
    .stat_tx_bytes   (stat_tx_bytes[7]),
    .stat_idle       (stat_idle[7])
  );

endmodule
