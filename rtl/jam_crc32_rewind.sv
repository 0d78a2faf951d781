// CRC-32 state taken back over a fixed number of zero bytes.
module jam_crc32_rewind #(
  parameter int BYTES = 4
) (
  input  logic [31:0] value,
  output logic [31:0] result
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // TAP TABLE
  // One bit back: the top bit tells whether the step folded in the polynomial.
  function automatic logic [31:0] back(logic [31:0] crc);
    return {crc[30:0] ^ (crc[31] ? POLY[30:0] : 31'd0), crc[31]};
  endfunction

  function automatic logic [31:0][31:0] taps_table();
    logic [31:0][31:0] taps;
    logic [31:0]       column;
    taps = '0;
    for (int i = 0; i < 32; i++) begin
      column = 32'd1 << i;
      for (int n = 0; n < 8 * BYTES; n++) begin
        column = back(column);
      end
      for (int o = 0; o < 32; o++) begin
        taps[o][i] = column[o];
      end
    end
    return taps;
  endfunction

  localparam logic [31:0][31:0] TAPS = taps_table();

  for (genvar o = 0; o < 32; o++) begin : g_bit
    assign result[o] = ^(value & TAPS[o]);
  end

endmodule
