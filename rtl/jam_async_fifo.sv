// Dual-clock FIFO with Gray-coded pointers and flop storage.
module jam_async_fifo #(
  parameter int WIDTH = 146,
  parameter int DEPTH = 16                    // power of two
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,   // synchronous to wr_clk
  input  logic                     wr_en,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_full,
  output logic [$clog2(DEPTH):0]   wr_count,   // entries in use as the write side sees them
  input  logic                     rd_clk,
  input  logic                     rd_rst_n,   // synchronous to rd_clk
  input  logic                     rd_en,
  output logic [WIDTH-1:0]         rd_data,    // entry at the read pointer
  output logic                     rd_empty,
  output logic [$clog2(DEPTH):0]   rd_count
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH  = ADDR_WIDTH + 1;

  function automatic logic [PTR_WIDTH-1:0] bin_to_gray(input logic [PTR_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] gray_to_bin(input logic [PTR_WIDTH-1:0] value);
    logic [PTR_WIDTH-1:0] result;
    result[PTR_WIDTH-1] = value[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // STORAGE AND POINTERS
  logic [WIDTH-1:0]     storage [DEPTH];
  logic [PTR_WIDTH-1:0] wr_bin;
  logic [PTR_WIDTH-1:0] wr_gray;
  logic [PTR_WIDTH-1:0] rd_bin;
  logic [PTR_WIDTH-1:0] rd_gray;

  // WRITE SIDE
  // The synchronizers clear at once while the pointers clear at the next edge,
  // so full and empty are forced during reset to keep a stale pointer from moving.
  logic [PTR_WIDTH-1:0] rd_gray_at_wr;
  logic [PTR_WIDTH-1:0] rd_bin_at_wr;
  logic                 wr_accept;

  jam_sync #(.WIDTH(PTR_WIDTH)) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign rd_bin_at_wr = gray_to_bin(rd_gray_at_wr);
  assign wr_count     = wr_bin - rd_bin_at_wr;
  assign wr_full      = !wr_rst_n || (wr_count == PTR_WIDTH'(DEPTH));
  assign wr_accept    = wr_en && !wr_full;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= bin_to_gray(wr_bin + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      storage[wr_bin[ADDR_WIDTH-1:0]] <= wr_data;
    end
  end

  // READ SIDE
  logic [PTR_WIDTH-1:0] wr_gray_at_rd;
  logic [PTR_WIDTH-1:0] wr_bin_at_rd;
  logic                 rd_accept;

  jam_sync #(.WIDTH(PTR_WIDTH)) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign wr_bin_at_rd = gray_to_bin(wr_gray_at_rd);
  assign rd_count     = wr_bin_at_rd - rd_bin;
  assign rd_empty     = !rd_rst_n || (wr_gray_at_rd == rd_gray);
  assign rd_accept    = rd_en && !rd_empty;
  assign rd_data      = storage[rd_bin[ADDR_WIDTH-1:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_accept) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= bin_to_gray(rd_bin + 1'b1);
    end
  end

endmodule
