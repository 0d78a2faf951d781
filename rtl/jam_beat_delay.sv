// Beat delay line that holds frames while their header record is decided.
module jam_beat_delay #(
  parameter int DEPTH      = 14,
  parameter int MARK_STAGE = 9           // first stage that carries the record mark
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    advance,

  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic                    in_err,
  input  logic                    in_cut,
  input  logic [15:0]             in_keep,
  input  logic [127:0]            in_data,
  input  logic                    mark_in,   // enters MARK_STAGE with the beat from the stage before

  output logic [DEPTH-1:0]        valid,
  output logic [DEPTH-1:0]        first,
  output logic [DEPTH-1:0]        last,
  output logic [DEPTH-1:0]        err,
  output logic [DEPTH-1:0]        cut,
  output logic [DEPTH-1:0]        mark,
  output logic [DEPTH-1:0][15:0]  keep,
  output logic [DEPTH-1:0][127:0] data
);

  // FLAGS
  // Flags are kept qualified by valid so that a bubble never carries one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last  <= '0;
      err   <= '0;
      cut   <= '0;
    end else if (advance) begin
      valid <= {valid[DEPTH-2:0], in_valid};
      first <= {first[DEPTH-2:0], in_valid & in_first};
      last  <= {last[DEPTH-2:0],  in_valid & in_last};
      err   <= {err[DEPTH-2:0],   in_valid & in_err};
      cut   <= {cut[DEPTH-2:0],   in_valid & in_cut};
    end
  end

  // RECORD MARK
  assign mark[MARK_STAGE-1:0] = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark[DEPTH-1:MARK_STAGE] <= '0;
    end else if (advance) begin
      mark[DEPTH-1:MARK_STAGE] <= {mark[DEPTH-2:MARK_STAGE], mark_in};
    end
  end

  // BEATS
  // A stage loads only behind a valid beat, which saves power on bubbles.
  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      keep[0] <= in_keep;
      data[0] <= in_data;
    end
  end

  for (genvar stage = 1; stage < DEPTH; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (advance && valid[stage-1]) begin
        keep[stage] <= keep[stage-1];
        data[stage] <= data[stage-1];
      end
    end
  end

endmodule
