// Per-lane statistics counters, 48 bits each, fed by the lanes' event strobes.
module jam_stats #(
  parameter int STAT_COUNTERS = 8
) (
  input  logic             clk,               // top gate
  input  logic             rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0][15:0] stat_event,       // bits from STAT_COUNTERS up are dropped
  input  logic [7:0][4:0]  stat_rx_bytes,
  input  logic [7:0][4:0]  stat_tx_bytes,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]       read_lane,
  input  logic [3:0]       read_index,
  output logic [47:0]      read_value
);

  localparam int RX_BYTES = 9;
  localparam int TX_BYTES = 10;

  logic [47:0] count [8][STAT_COUNTERS];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    // INPUT STAGE
    // The strobes leave the lane on another gate branch, so they are
    // registered here before any counter logic.
    logic [STAT_COUNTERS-1:0] event_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_q <= '0;
      end else begin
        event_q <= stat_event[lane][STAT_COUNTERS-1:0];
      end
    end

    // COUNTERS
    for (genvar c = 0; c < STAT_COUNTERS; c++) begin : g_counter
      logic [4:0] step;

      if (c == RX_BYTES) begin : g_rx
        logic [4:0] bytes_q;
        always_ff @(posedge clk) begin
          bytes_q <= stat_rx_bytes[lane];
        end
        assign step = bytes_q;
      end else if (c == TX_BYTES) begin : g_tx
        logic [4:0] bytes_q;
        always_ff @(posedge clk) begin
          bytes_q <= stat_tx_bytes[lane];
        end
        assign step = bytes_q;
      end else begin : g_one
        assign step = 5'd1;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[lane][c] <= '0;
        end else if (event_q[c]) begin
          count[lane][c] <= count[lane][c] + 48'(step);
        end
      end
    end
  end

  // READ
  // Sampled by the register block on ctl_clk as a timed path.
  always_comb begin
    read_value = '0;
    for (int c = 0; c < STAT_COUNTERS; c++) begin
      if (read_index == 4'(c)) begin
        read_value = count[read_lane][c];
      end
    end
  end

endmodule
