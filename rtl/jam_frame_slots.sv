// Frame-slot queue of one delay ring, with its head entry held in a register.
module jam_frame_slots #(
  parameter int WIDTH = 14,
  parameter int SLOTS = 32                    // power of two
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic             full
);

  localparam int PTR_WIDTH = $clog2(SLOTS);

  logic [WIDTH-1:0]     store [SLOTS];
  logic [PTR_WIDTH-1:0] head_ptr;
  logic [PTR_WIDTH-1:0] tail_ptr;
  logic [PTR_WIDTH:0]   count;
  logic [PTR_WIDTH-1:0] head_ptr_plus1;
  logic                 last_one;

  assign head_ptr_plus1 = head_ptr + 1'b1;
  assign last_one = (count == (PTR_WIDTH+1)'(1));
  assign full = count[PTR_WIDTH];

  // STORE
  // Each entry has its own clock gate, so the store needs no hold mux.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;

    jam_icg u_icg (
      .clk         (clk),
      .enable      (push && tail_ptr == PTR_WIDTH'(slot)),
      .test_enable (scan_mode),
      .gclk        (slot_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge slot_clk) begin
      entry <= push_data;
    end

    assign store[slot] = entry;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail_ptr <= tail_ptr + 1'b1;
      end
      if (pop) begin
        head_ptr <= head_ptr_plus1;
      end
      count <= count + (PTR_WIDTH+1)'(push) - (PTR_WIDTH+1)'(pop);
    end
  end

  // HEAD REGISTER
  // The head is reloaded only when it moves or when a push lands in an empty
  // queue, so the read mux sees the incremented pointer from flops alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= !last_one || push;
    end else if (push) begin
      head_valid <= 1'b1;
    end
  end

  logic head_clk;

  jam_icg u_head_icg (
    .clk         (clk),
    .enable      (pop || (push && count == '0)),
    .test_enable (scan_mode),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (pop && !(last_one && push)) ? store[head_ptr_plus1] : push_data;
  end

endmodule
