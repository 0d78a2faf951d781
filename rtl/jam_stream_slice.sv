// Forward register slice for the ingress AXI4-Stream, with frame admission.
module jam_stream_slice #(
  parameter int WIDTH = 146
) (
  input  logic             clk,
  input  logic             rst_n,           // synchronized, applied at the clock edge

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  input  logic             in_last,
  output logic             in_ready,
  input  logic             admit,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready,       // a register in the lane
  output logic             holding          // a beat in the register
);

  // VALID AND READY
  // The register takes a beat whenever it is empty or its beat leaves at this
  // edge, so in_ready follows out_ready within the cycle and one beat moves
  // every cycle however tready toggles. in_ready stays low after reset until
  // out_ready has been seen, since the lane is not ready before its bank clear
  // ends.
  logic out_free;
  logic take_in;
  logic ready_seen;
  logic admit_now;

  assign out_free = !out_valid || out_ready;
  assign in_ready = ready_seen && out_free && admit_now;
  assign take_in = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= take_in;
    end
  end

  assign holding = out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready_seen || out_ready;
    end
  end

  // FRAME ADMISSION
  // admit is registered here before it meets in_ready, since the lane clears
  // it asynchronously on a reset. A first beat is taken only while that copy
  // is high, and the copy is not read inside a frame, so a frame is refused
  // whole or taken whole.
  logic frame_open;
  logic admit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (take_in) begin
      frame_open <= !in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_q <= 1'b0;
    end else begin
      admit_q <= admit;
    end
  end

  assign admit_now = frame_open || admit_q;

  // DATA
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= in_data;
    end
  end

`ifndef SYNTHESIS
  logic checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  a_held_beat : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (out_valid && !out_ready) |=> (out_valid && $stable(out_data)));
`endif

endmodule
