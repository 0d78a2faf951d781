// Register slice of one lane's ingress MAC stream, on that lane's port clock.
module jam_mac_slice (
  input  logic         port_clk,
  input  logic         core_rst_n,
  input  logic         port_rst_n,
  input  logic         scan_mode,

  // MAC SIDE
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

  // LANE SIDE
  output logic [127:0] lane_rx_tdata,
  output logic [15:0]  lane_rx_tkeep,
  output logic         lane_rx_tlast,
  output logic         lane_rx_tuser,
  output logic         lane_rx_tvalid,
  input  logic         lane_rx_tready,
  input  logic         lane_rx_admit,
  input  logic         lane_rx_waiting,    // the lane's ingress FIFO holds data
  input  logic [127:0] lane_tx_tdata,
  input  logic [15:0]  lane_tx_tkeep,
  input  logic         lane_tx_tlast,
  input  logic         lane_tx_tuser,
  input  logic         lane_tx_tvalid,
  output logic         lane_tx_tready,

  output logic         busy              // a beat held in the slice or at tx
);

  // RESET
  // The slice resets with the lane's FIFO port side, on either reset, and
  // drops the beat it holds.
  logic slice_rst_in_n;
  logic slice_rst_n;

  assign slice_rst_in_n = core_rst_n && port_rst_n;

  jam_rst_sync u_slice_rst_sync (
    .clk        (port_clk),
    .rst_n      (slice_rst_in_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (slice_rst_n)
  );

  logic rx_holding;

  // INGRESS
  // The lane's port side leaves reset after the slice, and keeps rx_tready
  // low through its bank clear, so the MAC is refused until the lane has
  // been ready once. Frames are admitted here, against the lane-enable bit
  // as the lane's port side sees it, because the slice takes beats before
  // the lane does.
  jam_stream_slice #(.WIDTH(146)) u_rx_slice (
    .clk       (port_clk),
    .rst_n     (slice_rst_n),
    .in_data   ({rx_tuser, rx_tlast, rx_tkeep, rx_tdata}),
    .in_valid  (rx_tvalid),
    .in_last   (rx_tlast),
    .in_ready  (rx_tready),
    .admit     (lane_rx_admit),
    .out_data  ({lane_rx_tuser, lane_rx_tlast, lane_rx_tkeep, lane_rx_tdata}),
    .out_valid (lane_rx_tvalid),
    .out_ready (lane_rx_tready),
    .holding   (rx_holding)
  );

  // EGRESS
  // The lane's egress output register drives the MAC, and tx_tready reaches
  // its load select through the port strip.
  assign tx_tdata = lane_tx_tdata;
  assign tx_tkeep = lane_tx_tkeep;
  assign tx_tlast = lane_tx_tlast;
  assign tx_tuser = lane_tx_tuser;
  assign tx_tvalid = lane_tx_tvalid;
  assign lane_tx_tready = tx_tready;

  // BUSY
  // A beat taken here, held here, passed to the lane's input register in the
  // cycle before, waiting in the lane's ingress FIFO or held in the lane's
  // egress output register keeps the lane from reading as idle. The lane's
  // own idle detect sees none of these until its gate has opened. Every
  // hand-over between them is made in this clock domain and leaves no cycle
  // uncovered, so one synchronizer takes the flag to the core clock.
  logic rx_passed;

  always_ff @(posedge port_clk) begin
    rx_passed <= lane_rx_tvalid && lane_rx_tready;
    busy <= (rx_tvalid && rx_tready) || rx_holding || rx_passed || lane_rx_waiting || lane_tx_tvalid;
  end

endmodule
