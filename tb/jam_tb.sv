// Self-checking top-level testbench of jam_top against the reference model.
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
      .core_rst_n (bus.core_rst_n),
      .port_rst_n (bus.port_rst_n[n]),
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
    .port_rst_n_``n  (bus.port_rst_n[n]), \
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
    .core_rst_n      (bus.core_rst_n),
    .ctl_rst_n       (bus.ctl_rst_n),
    .ctl_clk_out     (ctl_clk_out),
    `JAM_TB_LANE(0)
    `JAM_TB_LANE(1)
    `JAM_TB_LANE(2)
    `JAM_TB_LANE(3)
    `JAM_TB_LANE(4)
    `JAM_TB_LANE(5)
    `JAM_TB_LANE(6)
    `JAM_TB_LANE(7)
    .s_axil_awaddr   (bus.s_axil_awaddr),
    .s_axil_awvalid  (bus.s_axil_awvalid),
    .s_axil_awready  (bus.s_axil_awready),
    .s_axil_wdata    (bus.s_axil_wdata),
    .s_axil_wstrb    (bus.s_axil_wstrb),
    .s_axil_wvalid   (bus.s_axil_wvalid),
    .s_axil_wready   (bus.s_axil_wready),
    .s_axil_bresp    (bus.s_axil_bresp),
    .s_axil_bvalid   (bus.s_axil_bvalid),
    .s_axil_bready   (bus.s_axil_bready),
    .s_axil_araddr   (bus.s_axil_araddr),
    .s_axil_arvalid  (bus.s_axil_arvalid),
    .s_axil_arready  (bus.s_axil_arready),
    .s_axil_rdata    (bus.s_axil_rdata),
    .s_axil_rresp    (bus.s_axil_rresp),
    .s_axil_rvalid   (bus.s_axil_rvalid),
    .s_axil_rready   (bus.s_axil_rready),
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
