// Reset synchronizer: asserts asynchronously, releases after two clock edges.
module jam_rst_sync (
  input  logic clk,
  input  logic rst_n,          // raw reset, asynchronous
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Scan shift holds the synchronized reset inactive
  assign rst_sync_n = scan_mode | reset_stage2;

endmodule
