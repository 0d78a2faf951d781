// Stand-in for jam_lane in the top's unit tests.
module jam_lane (
  input  logic         core_clk,
  input  logic         port_clk,
  input  logic         core_rst_n,
  input  logic         port_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tuser,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic         tx_tuser,
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic         rx_waiting,
  output logic [7:0]   st_addr,
  output logic         st_ce,
  output logic         st_we,
  output logic [127:0] st_wdata,
  input  logic [127:0] st_rdata,
  output logic         dly_wr_valid,
  output logic         dly_wr_ring,
  output logic         dly_wr_last,
  output logic [255:0] dly_wr_data,
  output logic [23:0]  dly_wr_desc,
  output logic         dly_rd_ready,
  input  logic         dly_phase,
  input  logic [255:0] dly_rd_data,
  input  logic         dly_rd_valid,
  input  logic         dly_rd_last,
  input  logic [23:0]  dly_rd_desc,
  input  logic         dly_rd_ring,
  input  logic [7:0]   dly_room_delay,
  input  logic [7:0]   dly_room_bypass,
  input  logic [7:0]   dly_used_delay,
  input  logic         dly_empty,
  input  logic         mgmt_req,
  input  logic         mgmt_we,
  input  logic [7:0]   mgmt_index,
  input  logic [127:0] mgmt_wdata,
  output logic         mgmt_ack,
  output logic [127:0] mgmt_rdata,
  output logic         mgmt_ready,
  input  logic         cfg_enable,
  input  logic         cfg_rules,
  input  logic [15:0]  cfg_udp_port,
  output logic [15:0]  stat_event,
  output logic [4:0]   stat_rx_bytes,
  output logic [4:0]   stat_tx_bytes,
  output logic         stat_idle
);

  logic clk;
  logic rst_n;
  logic port_clk_sel;
  logic port_ready;
  assign clk = core_clk;
  assign port_clk_sel = port_clk;

  always_ff @(posedge clk) rst_n <= core_rst_n;
  always_ff @(posedge port_clk_sel) port_ready <= core_rst_n && port_rst_n;

  assign scan_out = scan_en ? scan_in : 4'h0;
  assign tx_tdata = '0;
  assign tx_tkeep = '0;
  assign tx_tlast = 1'b0;
  assign tx_tuser = 1'b0;
  assign tx_tvalid = 1'b0;
  assign st_addr = '0;
  assign st_ce = 1'b0;
  assign st_we = 1'b0;
  assign st_wdata = '0;
  assign dly_wr_valid = 1'b0;
  assign dly_wr_ring = 1'b0;
  assign dly_wr_last = 1'b0;
  assign dly_wr_data = '0;
  assign dly_wr_desc = '0;
  assign dly_rd_ready = 1'b0;

  // Ingress queue: beats enter on port_clk and leave one a cycle on the
  // gated core clock, as through the real lane's FIFO.
  logic [28:0] queue [16];
  int          queue_in;
  int          queue_out;

  // As in the lane, the enable bit is taken on the gated core clock before
  // the port side sees it.
  logic enable_q;
  always @(posedge clk) enable_q <= cfg_enable;

  assign rx_tready  = port_ready && enable_q && (queue_in - queue_out < 16);
  assign rx_waiting = (queue_in != queue_out);

  always @(posedge port_clk_sel) begin
    if (!port_ready) begin
      queue_in <= queue_out;
    end else if (rx_tvalid && rx_tready) begin
      queue[queue_in % 16] <= rx_tdata[28:0];
      queue_in <= queue_in + 1;
    end
  end

  // Each beat strobes the counters named by its bits 15:0; bits 20:16 and
  // 28:24 carry the byte counts.
  logic [4:0] quiet;
  always @(posedge clk) begin
    if (!rst_n) begin
      queue_out <= queue_in;
      stat_event <= '0;
      stat_rx_bytes <= '0;
      stat_tx_bytes <= '0;
      quiet <= '0;
      stat_idle <= 1'b0;
    end else begin
      stat_event <= '0;
      if (queue_in != queue_out) begin
        stat_event <= queue[queue_out % 16][15:0];
        stat_rx_bytes <= queue[queue_out % 16][20:16];
        stat_tx_bytes <= queue[queue_out % 16][28:24];
        queue_out <= queue_out + 1;
      end
      // A state access does not count against idle, as in the lane.
      if (queue_in != queue_out) begin
        quiet <= '0;
      end else if (quiet != 5'd16) begin
        quiet <= quiet + 1'b1;
      end
      stat_idle <= (quiet == 5'd16) && (queue_in == queue_out) && mgmt_ready;
    end
  end

  // Management responder with a bank clear of 40 cycles and a grant delay set
  // by the index. Its inputs are registered first, as every lane port is.
  logic [127:0] bank [256];
  logic         req_q;
  logic         we_q;
  logic [7:0]   index_q;
  logic [127:0] wdata_q;

  always @(posedge clk) begin
    req_q <= mgmt_req;
    we_q <= mgmt_we;
    index_q <= mgmt_index;
    wdata_q <= mgmt_wdata;
  end

  logic [5:0]   clear;
  logic [3:0]   wait_count;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= '0;
      mgmt_ready <= 1'b0;
      mgmt_ack <= 1'b0;
      mgmt_rdata <= '0;
      wait_count <= '0;
    end else begin
      if (!mgmt_ready) begin
        clear <= clear + 1'b1;
        mgmt_ready <= (clear == 6'd40);
      end
      if (req_q && !mgmt_ack && mgmt_ready) begin
        if (wait_count == index_q[3:0]) begin
          mgmt_ack <= 1'b1;
          wait_count <= '0;
          if (we_q) begin
            bank[index_q] <= wdata_q;
          end else begin
            mgmt_rdata <= bank[index_q];
          end
        end else begin
          wait_count <= wait_count + 1'b1;
        end
      end else if (!req_q) begin
        mgmt_ack <= 1'b0;
      end
    end
  end

endmodule
