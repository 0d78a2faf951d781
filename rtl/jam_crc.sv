// CRC-32 of a frame's beats, one beat per cycle.
module jam_crc #(
  parameter int REWIND = 0                 // state kept taken back over this many zero bytes
) (
  input  logic         clk,
  input  logic         load,          // a beat enters the state register
  input  logic         first,         // ... and starts its frame
  input  logic [127:0] data,
  output logic [31:0]  state          // after the last beat loaded
);

  // The state path and the beat's own sum run side by side and meet in one
  // XOR, so the stage is as deep as the beat's tree. Frames start from zero,
  // because the initial value is folded into the stream as leading bytes.
  // Taking the state back commutes with the step, so only the beat's tree
  // carries REWIND, at no cost in depth.
  logic [31:0] carried;
  logic [31:0] beat_sum;

  jam_crc32_step u_carry (
    .state (state),
    .data  (128'd0),
    .next  (carried)
  );

  jam_crc32_step #(.REWIND(REWIND)) u_beat (
    .state (32'd0),
    .data  (data),
    .next  (beat_sum)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      state <= (first ? 32'd0 : carried) ^ beat_sum;
    end
  end

endmodule
