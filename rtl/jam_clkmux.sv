// Clock select between the functional clock and the scan clock, built from kit cells.
module jam_clkmux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,                  // static in each mode
  output logic clk_out
);

  logic scan_mode_n;

  // Named kit cells give the constraints a fixed pin for the clock they carry
  INVx2_ASAP7_75t_R u_select_n (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_func),
    .A2 (scan_mode_n),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
