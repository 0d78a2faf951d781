// Regional clock gate of one lane with its enable flop and wake synchronizer.
module jam_lane_gate (
  input  logic clk,                           // ungated core clock
  input  logic rst_n,                         // core reset synchronized into clk
  input  logic scan_mode,
  input  logic hold,                          // reset and the cycles after it
  input  logic mgmt_req,
  input  logic mgmt_ack,
  input  logic stat_idle,
  input  logic cfg_enable,
  input  logic rx_waiting,                    // port_clk domain
  input  logic slice_busy,                    // port_clk domain, slices to ingress FIFO and tx
  input  logic port_rst_n,                    // the lane's port reset, raw
  output logic idle,                          // lane and its MAC slices empty
  output logic open_next,
  output logic enable,
  output logic gclk
);

  // WAKE
  logic waiting;

  jam_sync u_wake_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_waiting),
    .q     (waiting)
  );

  // PORT-SIDE BUSY
  // The port side raises one flag for a beat anywhere between the MAC and the
  // lane's core side, and for a beat on its way to the MAC, so that software
  // never takes a lane with a frame inside for idle. The lane's own idle
  // falls before that flag does, since the flag stays up until the core side
  // has read the ingress FIFO.
  logic slice_busy_core;

  jam_sync u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (slice_busy),
    .q     (slice_busy_core)
  );

  assign idle = stat_idle && !slice_busy_core;

  // PORT RESET
  // A port reset resets both sides of the lane's FIFOs, and the core side
  // resets only on its own gated clock. The gate therefore opens while the
  // port reset is held and for 4 cycles after its release reaches this
  // clock, through this ungated synchronizer. The lane holds its port side
  // in reset until its core side has been clocked out of reset.
  logic       port_rst_gate_n;
  logic [2:0] port_hold;

  jam_rst_sync u_port_rst_sync (
    .clk        (clk),
    .rst_n      (port_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (port_rst_gate_n)
  );

  always_ff @(posedge clk) begin
    if (!port_rst_gate_n) begin
      port_hold <= 3'd4;
    end else if (port_hold != '0) begin
      port_hold <= port_hold - 1'b1;
    end
  end

  // LANE-ENABLE CHANGE
  // The lane takes its enable bit on the gated clock and passes it to its
  // port side, which admits no beat until it has seen the bit set. The gate
  // therefore opens for a few cycles after every change of the bit, or a
  // closed lane would never take data to wake on.
  logic       enable_seen;
  logic [1:0] change_hold;
  logic       enable_change;

  assign enable_change = (cfg_enable != enable_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      change_hold <= '0;
    end else begin
      enable_seen <= cfg_enable;
      if (enable_change) begin
        change_hold <= 2'd3;
      end else if (change_hold != '0) begin
        change_hold <= change_hold - 1'b1;
      end
    end
  end

  // ENABLE
  // A state access holds the gate until the lane has lowered its
  // acknowledge, which it does only on its own clock. Data in the ingress
  // FIFO opens the gate whatever the enable bit, since the port side admits
  // a frame only while the bit is set and that frame must be finished.
  assign open_next = hold || mgmt_req || mgmt_ack || !idle || enable_change
                     || (change_hold != '0) || waiting
                     || !port_rst_gate_n || (port_hold != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= open_next;
    end
  end

  // GATE
  jam_icg u_icg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_mode),
    .gclk        (gclk)
  );

endmodule
