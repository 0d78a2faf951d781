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
  // acknowledge, which it does only on its own clock.
  assign open_next = hold || mgmt_req || mgmt_ack || !stat_idle || enable_change
                     || (change_hold != '0) || (cfg_enable && waiting);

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
