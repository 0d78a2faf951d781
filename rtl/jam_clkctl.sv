// Clock entry, ctl_clk gate, regional gates and reset synchronizers of the top.
module jam_clkctl (
  input  logic       core_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       core_rst_n,
  input  logic       ctl_rst_n,

  // GATE CAUSES
  input  logic [7:0] mgmt_req,
  input  logic [7:0] mgmt_ack,
  input  logic [7:0] stat_idle,
  input  logic [7:0] cfg_enable,
  input  logic [7:0] rx_waiting,
  input  logic [7:0] slice_busy,         // port domains, one per lane
  input  logic [7:0] port_rst_n,         // raw port resets, one per lane
  input  logic       regs_busy,

  output logic       ctl_clk,
  output logic [7:0] lane_rst_n,          // core reset of each lane's region
  output logic       centre_rst_n,        // core reset of the statistics
  output logic       ctl_rst_sync_n,
  output logic [7:0] lane_idle,          // lane and its MAC slices empty
  output logic [7:0] lane_clk,
  output logic       top_clk,
  output logic [8:0] gate_status
);

  // CLOCK ENTRY
  logic clk_root;

  jam_clkmux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_root)
  );

  // RESET SYNCHRONIZERS
  // ctl_rst_n is first synchronized into the core clock, which always runs,
  // and that copy feeds the ctl_clk synchronizer. Its first release then
  // reaches the register block over ctl_clk edges that follow a known
  // gate state.
  logic ctl_rst_root_n;
  logic core_rst_sync_n;

  jam_rst_sync u_core_rst_sync (
    .clk        (clk_root),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // REGIONAL CORE RESETS
  // One synchronized core reset spans the die and missed its cycle into the
  // far lanes' regions. Each region takes it through a synchronizer of its
  // own, placed among its loads, and leaves reset two cycles later; the
  // gates stay open for 16 cycles after the first release, which covers it.
  for (genvar lane = 0; lane < 8; lane++) begin : g_region
    jam_rst_sync u_region_rst_sync (
      .clk        (clk_root),
      .rst_n      (core_rst_sync_n),
      .scan_mode  (scan_mode),
      .rst_sync_n (lane_rst_n[lane])
    );
  end

  jam_rst_sync u_centre_rst_sync (
    .clk        (clk_root),
    .rst_n      (core_rst_sync_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (centre_rst_n)
  );

  jam_rst_sync u_ctl_rst_root_sync (
    .clk        (clk_root),
    .rst_n      (ctl_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ctl_rst_root_n)
  );

  jam_rst_sync u_ctl_rst_sync (
    .clk        (ctl_clk),
    .rst_n      (ctl_rst_root_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ctl_rst_sync_n)
  );

  // CTL_CLK
  // ctl_clk passes every other root pulse through a clock gate, so its
  // registers take their edges from the same root edge as the core's, and
  // in simulation they sample what the core registers held before it. Each
  // pulse is high for half a core cycle (25% duty). The toggle flop is
  // cleared for one cycle as the register reset is released, which at most
  // drops one pulse. A core reset never touches it, so ctl_clk runs through
  // every core reset. In the shift mode the gate passes every edge of the
  // root, which then carries scan_clk.
  logic ctl_rst_root_seen;
  logic ctl_divide;

  always_ff @(posedge clk_root) begin
    ctl_rst_root_seen <= ctl_rst_root_n;
  end

  always_ff @(posedge clk_root) begin
    if (ctl_rst_root_n && !ctl_rst_root_seen) begin
      ctl_divide <= 1'b0;
    end else begin
      ctl_divide <= !ctl_divide;
    end
  end

  jam_icg u_ctl_icg (
    .clk         (clk_root),
    .enable      (ctl_divide),
    .test_enable (scan_mode),
    .gclk        (ctl_clk)
  );

  // RESET HOLD
  // Every gate stays open while the core reset is held and 16 cycles after.
  logic [4:0] hold_count;
  logic       hold;

  always_ff @(posedge clk_root) begin
    if (!core_rst_sync_n) begin
      hold_count <= 5'd16;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign hold = (hold_count != '0);

  // LANE GATES
  logic [7:0] lane_open_next;
  logic [7:0] lane_enable;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    jam_lane_gate u_gate (
      .clk        (clk_root),
      .rst_n      (lane_rst_n[lane]),
      .scan_mode  (scan_mode),
      .hold       (hold),
      .mgmt_req   (mgmt_req[lane]),
      .mgmt_ack   (mgmt_ack[lane]),
      .stat_idle  (stat_idle[lane]),
      .cfg_enable (cfg_enable[lane]),
      .rx_waiting (rx_waiting[lane]),
      .slice_busy (slice_busy[lane]),
      .idle       (lane_idle[lane]),
      .port_rst_n (port_rst_n[lane]),
      .open_next  (lane_open_next[lane]),
      .enable     (lane_enable[lane]),
      .gclk       (lane_clk[lane])
    );
  end

  // TOP GATE
  logic top_enable;

  always_ff @(posedge clk_root) begin
    if (!centre_rst_n) begin
      top_enable <= 1'b1;
    end else begin
      top_enable <= hold || (lane_open_next != '0) || regs_busy;
    end
  end

  jam_icg u_top_icg (
    .clk         (clk_root),
    .enable      (top_enable),
    .test_enable (scan_mode),
    .gclk        (top_clk)
  );

  assign gate_status = {top_enable, lane_enable};

endmodule
