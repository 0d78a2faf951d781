// Register slice with a skid register for one AXI4-Stream direction.
module jam_stream_slice #(
  parameter int WIDTH = 146,
  parameter bit WAIT_FOR_READY = 1'b0,       // hold in_ready low until out_ready has been seen
  parameter bit ADMIT_FRAMES = 1'b0          // take a first beat only while admit is high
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
  input  logic             out_ready,
  output logic             holding          // a beat in either register after this edge
);

  // STATE
  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;

  logic take_in;
  logic main_free;

  assign take_in = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;

  // VALID AND READY
  // in_ready is high only while the skid register is empty, so a beat taken
  // while the main register cannot move always finds room.
  logic skid_valid_next;
  logic ready_seen_next;
  logic admit_next;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_valid && main_free) begin
      skid_valid_next = 1'b0;
    end else if (take_in && !main_free) begin
      skid_valid_next = 1'b1;
    end
  end

  if (WAIT_FOR_READY) begin : g_wait
    logic ready_seen;

    assign ready_seen_next = ready_seen || out_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_seen <= 1'b0;
      end else begin
        ready_seen <= ready_seen_next;
      end
    end
  end else begin : g_no_wait
    assign ready_seen_next = 1'b1;
  end

  // FRAME ADMISSION
  // in_ready for a first beat is decided at the edge that takes the previous
  // frame's last beat, so a frame is refused whole or taken whole.
  if (ADMIT_FRAMES) begin : g_admit
    logic frame_open;
    logic frame_open_next;

    assign frame_open_next = take_in ? !in_last : frame_open;
    assign admit_next = frame_open_next || admit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_open <= 1'b0;
      end else begin
        frame_open <= frame_open_next;
      end
    end
  end else begin : g_no_admit
    assign admit_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      holding <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || take_in;
      end
      skid_valid <= skid_valid_next;
      holding <= skid_valid_next || (main_free ? (skid_valid || take_in) : out_valid);
      in_ready <= !skid_valid_next && ready_seen_next && admit_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (take_in && !main_free) begin
      skid_data <= in_data;
    end
  end

`ifndef SYNTHESIS
  logic checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  a_skid_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    skid_valid |-> !in_ready);
  a_held_beat : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (out_valid && !out_ready) |=> (out_valid && $stable(out_data)));
`endif

endmodule
