// Ethernet CRC-32 (reflected) over one 16-byte beat, byte 0 first.
module jam_crc32_step #(
  parameter int REWIND = 0                 // result taken back over this many zero bytes
) (
  input  logic [31:0]  state,
  input  logic [127:0] data,
  output logic [31:0]  next
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // TAP TABLES
  // The serial update is run once per input bit at elaboration, so that each
  // output is a plain balanced XOR over its taps.
  function automatic logic [31:0] serial(logic [31:0] crc, logic [127:0] bits);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 128; i++) begin
      value = {1'b0, value[31:1]} ^ ((value[0] ^ bits[i]) ? POLY : 32'd0);
    end
    for (int n = 0; n < 8 * REWIND; n++) begin
      value = {value[30:0] ^ (value[31] ? POLY[30:0] : 31'd0), value[31]};
    end
    return value;
  endfunction

  function automatic logic [31:0][127:0] data_taps();
    logic [31:0][127:0] taps;
    logic [31:0]        column;
    taps = '0;
    for (int i = 0; i < 128; i++) begin
      column = serial(32'd0, 128'd1 << i);
      for (int o = 0; o < 32; o++) begin
        taps[o][i] = column[o];
      end
    end
    return taps;
  endfunction

  function automatic logic [31:0][31:0] state_taps();
    logic [31:0][31:0] taps;
    logic [31:0]       column;
    taps = '0;
    for (int i = 0; i < 32; i++) begin
      column = serial(32'd1 << i, 128'd0);
      for (int o = 0; o < 32; o++) begin
        taps[o][i] = column[o];
      end
    end
    return taps;
  endfunction

  localparam logic [31:0][127:0] DATA_TAPS  = data_taps();
  localparam logic [31:0][31:0]  STATE_TAPS = state_taps();

  // UPDATE
  for (genvar o = 0; o < 32; o++) begin : g_bit
    assign next[o] = ^(data & DATA_TAPS[o]) ^ ^(state & STATE_TAPS[o]);
  end

endmodule
