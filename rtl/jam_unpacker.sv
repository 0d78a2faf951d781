// Read requests to the delay controller and unpacking of returned lines into beats.
module jam_unpacker #(
  parameter int CAPACITY = 12              // beats the egress buffers hold together
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         egress_rst_n,       // core side of the egress FIFO

  input  logic         read_slot_now,      // this cycle has dly_phase 1
  input  logic         line_valid,         // controller read data, registered in the lane
  input  logic         line_last,
  input  logic         line_ring,
  input  logic [5:0]   line_desc,          // descriptor bits 21:16
  input  logic [255:0] line_data,
  input  logic [4:0]   egress_used,

  output logic         dly_rd_ready,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_bytes,         // bytes minus 1
  output logic         beat_last,
  output logic         beat_tuser,

  output logic         freed_delay,
  output logic         freed_bypass,
  output logic         ev_delay_released,
  output logic         busy
);

  localparam logic RING_DELAY = 1'b0;

  logic       two_beats;
  logic [3:0] last_bytes;
  logic       last_tuser;

  assign two_beats  = !line_last || line_desc[0];
  assign last_bytes = line_desc[4:1];
  assign last_tuser = line_desc[5];

  // READ REQUESTS
  // dly_rd_ready changes only at the edge that ends a read slot, so it holds for
  // both cycles before the next one. Every beat that can still arrive is
  // counted: the line in the input register, the line of the slot now ending
  // and the one beat held for the next cycle.
  logic [1:0] line_beats;
  logic [5:0] committed;
  logic       hold_valid;
  logic       requested;                   // internal copy of dly_rd_ready

  assign line_beats = line_valid ? (two_beats ? 2'd2 : 2'd1) : 2'd0;
  assign committed  = 6'(egress_used) + 6'(line_beats) + 6'(hold_valid)
                      + (requested ? 6'd2 : 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !egress_rst_n) begin
      dly_rd_ready <= 1'b0;
      requested    <= 1'b0;
    end else if (read_slot_now) begin
      dly_rd_ready <= (committed + 6'd2 <= 6'(CAPACITY));
      requested    <= (committed + 6'd2 <= 6'(CAPACITY));
    end
  end

  // FRAME BOUNDARIES
  // After a port reset the egress drops beats until a frame starts, so a frame
  // cut in the middle never leaves joined to the next one.
  logic first_line;
  logic dropping;
  logic pass_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_line <= 1'b1;
    end else if (line_valid) begin
      first_line <= line_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      dropping <= 1'b1;
    end else if (line_valid && first_line) begin
      dropping <= 1'b0;
    end
  end

  assign pass_line = line_valid && egress_rst_n && (first_line || !dropping);

  // BEATS
  logic [127:0] hold_data;
  logic [3:0]   hold_bytes;
  logic         hold_last;
  logic         hold_tuser;

  always_ff @(posedge clk) begin
    if (!egress_rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= pass_line && two_beats;
    end
    hold_data  <= line_data[255:128];
    hold_bytes <= line_last ? last_bytes : 4'd15;
    hold_last  <= line_last;
    hold_tuser <= line_last && last_tuser;
  end

  assign beat_valid = hold_valid || pass_line;
  assign beat_data  = hold_valid ? hold_data : line_data[127:0];
  assign beat_bytes = hold_valid ? hold_bytes : ((line_last && !two_beats) ? last_bytes : 4'd15);
  assign beat_last  = hold_valid ? hold_last : (line_last && !two_beats);
  assign beat_tuser = hold_valid ? hold_tuser : (line_last && !two_beats && last_tuser);

  // Checks start once reset has been seen at a clock edge: a simulation
  // applies an asynchronous clear only on an edge, so from a random start
  // a synchronized reset can read released for the first cycles, before
  // reset has reached this unit. Simulation only.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;
  always @(posedge clk) if (!egress_rst_n) checks_on <= 1'b1;

  // Lines come one read slot apart, so a held beat never meets a new line
  assert property (@(posedge clk) disable iff (!egress_rst_n || !checks_on) !(hold_valid && line_valid));
`endif

  // EVENTS
  assign freed_delay       = line_valid && line_last && line_ring == RING_DELAY;
  assign freed_bypass      = line_valid && line_last && line_ring != RING_DELAY;
  assign ev_delay_released = line_valid && first_line && line_ring == RING_DELAY;

  assign busy = line_valid || hold_valid;

endmodule
