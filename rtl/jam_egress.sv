// Egress buffering: core-side beat queue, the egress FIFO and the port-side output register.
module jam_egress #(
  parameter int QUEUE = 4                  // core-side beats ahead of the FIFO, a power of two
) (
  input  logic         clk_core,
  input  logic         clk_port,
  input  logic         core_rst_n,         // core side of the FIFO
  input  logic         port_rst_n,         // port side of the FIFO

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_bytes,         // bytes minus 1
  input  logic         beat_last,
  input  logic         beat_tuser,
  output logic [4:0]   used,               // beats queued or in the FIFO, as the core side sees them

  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic         tx_tuser,
  output logic         tx_tvalid,
  input  logic         tx_tready,

  output logic         ev_tx_frame,
  output logic [4:0]   ev_tx_bytes,
  output logic         busy
);

  localparam int WIDTH       = 134;        // data, bytes minus 1, last, tuser
  localparam int DEPTH       = 8;
  localparam int QUEUE_BITS  = $clog2(QUEUE);

  // CORE-SIDE QUEUE
  // A beat goes straight into the FIFO when the queue is empty and the FIFO has
  // room, so the queue adds no latency in steady flow.
  logic [WIDTH-1:0]      arriving;
  logic [WIDTH-1:0]      queue_beat [QUEUE];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_empty;
  logic                  enqueue;
  logic                  dequeue;

  logic [WIDTH-1:0]      fifo_wr_data;
  logic                  fifo_wr_en;
  logic                  fifo_full;
  logic [3:0]            fifo_count;
  logic                  written;

  assign arriving     = {beat_data, beat_bytes, beat_last, beat_tuser};
  assign queue_empty  = (queue_count == '0);
  assign fifo_wr_data = queue_empty ? arriving : queue_beat[queue_head];
  assign fifo_wr_en   = !queue_empty || beat_valid;
  assign written      = fifo_wr_en && !fifo_full;
  assign dequeue      = !queue_empty && !fifo_full;
  assign enqueue      = beat_valid && (!queue_empty || fifo_full);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (dequeue) begin
        queue_head <= queue_head + 1'b1;
      end
      if (enqueue) begin
        queue_tail <= queue_tail + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(enqueue) - (QUEUE_BITS+1)'(dequeue);
    end
  end

  always_ff @(posedge clk_core) begin
    if (enqueue) begin
      queue_beat[queue_tail] <= arriving;
    end
  end

  // Checks start once reset has been seen at a clock edge: a simulation
  // applies an asynchronous clear only on an edge, so from a random start
  // a synchronized reset can read released for the first cycles, before
  // reset has reached this unit. Simulation only.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;
  always @(posedge clk_core) if (!core_rst_n) checks_on <= 1'b1;

  // The read requests leave room for every beat, so the queue never overflows
  assert property (@(posedge clk_core) disable iff (!core_rst_n || !checks_on)
                   !(enqueue && !dequeue && queue_count == (QUEUE_BITS+1)'(QUEUE)));
`endif

  assign used = 5'(fifo_count) + 5'(queue_count);

  // STATISTICS
  // The statistics live in the core domain, so beats are counted on the core
  // side as they enter the FIFO. A beat flushed from the FIFO by a port reset is
  // counted though it is never sent.
  assign ev_tx_frame = written && fifo_wr_data[1];
  assign ev_tx_bytes = written ? 5'(fifo_wr_data[5:2]) + 5'd1 : 5'd0;

  // FIFO
  logic [WIDTH-1:0] fifo_rd_data;
  logic             fifo_rd_en;
  logic             fifo_empty;

  jam_async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_rst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_full),
    .wr_count (fifo_count),
    .rd_clk   (clk_port),
    .rd_rst_n (port_rst_n),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_empty (fifo_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_count ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // PORT SIDE
  // A spare register behind the output register takes the beat read while
  // tx_tready is low, so the FIFO read never waits for tx_tready and tx_tready
  // only selects the next value of the output register and the spare's valid.
  logic [WIDTH-1:0] spare;
  logic             spare_valid;
  logic             out_valid;             // internal copy of tx_tvalid
  logic [WIDTH-1:0] offer;
  logic             offer_valid;
  logic [15:0]      offer_keep;

  assign fifo_rd_en  = !spare_valid;
  assign offer       = spare_valid ? spare : fifo_rd_data;
  assign offer_valid = spare_valid || !fifo_empty;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      offer_keep[i] = (4'(i) <= offer[5:2]);
    end
  end

  logic [127:0] ready_data;
  logic [15:0]  ready_keep;
  logic         ready_last;
  logic         ready_user;
  logic         ready_valid;
  logic [127:0] wait_data;
  logic [15:0]  wait_keep;
  logic         wait_last;
  logic         wait_user;
  logic         wait_valid;
  logic         wait_spare_valid;

  // Keep, last and user are held at zero while no beat is offered, so that no
  // control output is unknown after reset.
  assign ready_data  = offer[133:6];
  assign ready_keep  = offer_valid ? offer_keep : 16'd0;
  assign ready_last  = offer_valid && offer[1];
  assign ready_user  = offer_valid && offer[0];
  assign ready_valid = port_rst_n && offer_valid;

  assign wait_data        = out_valid ? tx_tdata : ready_data;
  assign wait_keep        = out_valid ? tx_tkeep : ready_keep;
  assign wait_last        = out_valid ? tx_tlast : ready_last;
  assign wait_user        = out_valid ? tx_tuser : ready_user;
  assign wait_valid       = port_rst_n && (out_valid || offer_valid);
  assign wait_spare_valid = port_rst_n && out_valid && offer_valid;

  always_ff @(posedge clk_port) begin
    tx_tvalid   <= tx_tready ? ready_valid : wait_valid;
    out_valid   <= tx_tready ? ready_valid : wait_valid;
    tx_tdata    <= tx_tready ? ready_data  : wait_data;
    tx_tkeep    <= tx_tready ? ready_keep  : wait_keep;
    tx_tlast    <= tx_tready ? ready_last  : wait_last;
    tx_tuser    <= tx_tready ? ready_user  : wait_user;
    spare_valid <= tx_tready ? 1'b0        : wait_spare_valid;
  end

  always_ff @(posedge clk_port) begin
    if (!spare_valid) begin
      spare <= fifo_rd_data;
    end
  end

  assign busy = !queue_empty || (fifo_count != 4'd0);

endmodule
