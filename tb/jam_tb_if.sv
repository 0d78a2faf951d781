// Clocks, resets and the AXI4-Lite port, shared by the bench's module and its classes.
interface jam_tb_if;

  timeunit 1ns;
  timeprecision 1ps;

  logic        core_clk;
  logic        ctl_clk;
  logic [7:0]  port_clk;
  logic        core_rst_n;
  logic        ctl_rst_n;
  logic [7:0]  port_rst_n;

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
