// Statistics counters of the eight lanes.
module jam_stats #(
  parameter int STAT_COUNTERS = 8
) (
  input  logic             clk,               // top gate
  input  logic             rst_n,
  input  logic             scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0][15:0] stat_event,        // bits from STAT_COUNTERS up are dropped
  input  logic [7:0][4:0]  stat_rx_bytes,
  input  logic [7:0][4:0]  stat_tx_bytes,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]       read_lane,
  input  logic [3:0]       read_index,
  output logic [47:0]      read_value         // two clk edges after read_lane and read_index
);

  localparam int RX_BYTES    = 9;
  localparam int TX_BYTES    = 10;
  localparam int EVENT_LOW   = 5;             // wraps after 32 events, at least 32 cycles
  localparam int BYTES_LOW   = 9;             // wraps after 512 bytes, at least 32 cycles
  localparam int HIGH_WIDTH  = 48 - EVENT_LOW;

  // Each counter has a low part with its own adder and a high part that a
  // carry marks as pending. One incrementer per lane serves the pending high
  // parts, lowest counter first: it picks a counter, registers its high part,
  // and writes it back incremented, one cycle each. Every low part wraps no
  // sooner than 32 cycles and at most 16 counters share the incrementer, so
  // a carry is always served before the next.
  logic [47:0]              value [8][STAT_COUNTERS];  // high and low parts side by side
  logic [STAT_COUNTERS-1:0] pending [8];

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

    // SHARED HIGH INCREMENTER
    logic [STAT_COUNTERS-1:0] waiting;
    logic [STAT_COUNTERS-1:0] candidates;
    logic [STAT_COUNTERS-1:0] serve;           // picked, high part read this cycle
    logic [STAT_COUNTERS-1:0] update;          // high part written this cycle
    logic [HIGH_WIDTH-1:0]    high_parts [STAT_COUNTERS];
    logic [HIGH_WIDTH-1:0]    high_picked;
    logic [HIGH_WIDTH-1:0]    high_selected;
    logic [HIGH_WIDTH-1:0]    high_next;

    assign candidates = waiting & ~serve & ~update;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        serve <= '0;
        update <= '0;
      end else begin
        serve <= candidates & (~candidates + 1'b1);
        update <= serve;
      end
    end

    always_comb begin
      high_picked = '0;
      for (int c = 0; c < STAT_COUNTERS; c++) begin
        if (serve[c]) begin
          high_picked = high_parts[c];
        end
      end
    end

    always_ff @(posedge clk) begin
      high_selected <= high_picked;
    end

    // The increment looks ahead over 8-bit groups to keep the carry short.
    localparam int GROUPS = (HIGH_WIDTH + 7) / 8;

    logic [GROUPS-2:0]     group_full;
    logic [GROUPS-1:0]     group_carry;
    logic [HIGH_WIDTH-1:0] high_sum;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int FIRST = 8 * g;
      localparam int WIDTH = (g == GROUPS - 1) ? HIGH_WIDTH - FIRST : 8;

      if (g < GROUPS - 1) begin : g_full
        assign group_full[g] = &high_selected[FIRST +: WIDTH];
      end
      if (g == 0) begin : g_first
        assign group_carry[g] = 1'b1;
      end else begin : g_next
        assign group_carry[g] = &group_full[g-1:0];
      end
      assign high_sum[FIRST +: WIDTH] = high_selected[FIRST +: WIDTH] + WIDTH'(group_carry[g]);
    end

    assign high_next = rst_n ? high_sum : '0;

    // COUNTERS
    for (genvar c = 0; c < STAT_COUNTERS; c++) begin : g_counter
      localparam int LOW = (c == RX_BYTES || c == TX_BYTES) ? BYTES_LOW : EVENT_LOW;

      logic [4:0]     step;
      logic [LOW-1:0] low;
      logic [LOW:0]   low_sum;
      logic [47:LOW]  high;
      logic           high_clk;
      logic           carry_waiting;

      if (c == RX_BYTES || c == TX_BYTES) begin : g_bytes
        logic [4:0] bytes_q;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            bytes_q <= '0;
          end else begin
            bytes_q <= (c == RX_BYTES) ? stat_rx_bytes[lane] : stat_tx_bytes[lane];
          end
        end

        assign step = bytes_q;
      end else begin : g_one
        assign step = 5'd1;
      end

      assign low_sum = {1'b0, low} + (LOW+1)'(step);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          low <= '0;
          carry_waiting <= 1'b0;
        end else begin
          if (event_q[c]) begin
            low <= low_sum[LOW-1:0];
          end
          carry_waiting <= (event_q[c] && low_sum[LOW]) || (carry_waiting && !update[c]);
        end
      end

      assign waiting[c] = carry_waiting;

      // The high part loads only when served, or zero in reset.
      jam_icg u_icg (
        .clk         (clk),
        .enable      (update[c] || !rst_n),
        .test_enable (scan_mode),
        .gclk        (high_clk)
      );

      always_ff @(posedge high_clk) begin
        high <= high_next[47-LOW:0];
      end

      assign high_parts[c] = HIGH_WIDTH'(high);
      assign value[lane][c] = {high, low};

      // The check starts once reset has been seen at a clock edge: a
      // simulation applies an asynchronous clear only on an edge, so from a
      // random start a synchronized reset can read released for the first
      // cycles, before reset has reached this unit. Simulation only.
`ifndef SYNTHESIS
      logic checks_on = 1'b0;
      always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

      a_carry_served : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
        (event_q[c] && low_sum[LOW]) |-> (!carry_waiting || update[c]));
`endif
    end

    assign pending[lane] = waiting;
  end

  // READ
  // The counter number from the register block is registered first, then the
  // selected counter, whose waiting carry is added on the way back to the
  // register block on ctl_clk.
  logic [2:0]  select_lane;
  logic [3:0]  select_index;
  logic [47:0] read_raw;
  logic        read_pending;
  logic        read_bytes;

  always_ff @(posedge clk) begin
    select_lane <= read_lane;
    select_index <= read_index;
  end

  always_ff @(posedge clk) begin
    read_raw <= '0;
    read_pending <= 1'b0;
    read_bytes <= 1'b0;
    if (rst_n) begin
      for (int c = 0; c < STAT_COUNTERS; c++) begin
        if (select_index == 4'(c)) begin
          read_raw <= value[select_lane][c];
          read_pending <= pending[select_lane][c];
        end
      end
      read_bytes <= (select_index == 4'(RX_BYTES)) || (select_index == 4'(TX_BYTES));
    end
  end

  assign read_value = read_raw + (read_bytes ? 48'(read_pending) << BYTES_LOW
                                             : 48'(read_pending) << EVENT_LOW);

endmodule
