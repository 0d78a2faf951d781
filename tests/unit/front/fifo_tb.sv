// Random traffic through the dual-clock FIFO with unrelated clocks.
module fifo_tb;

  localparam int WIDTH = 16;
  localparam int DEPTH = 16;
  localparam int COUNT = 2000;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;
  logic wr_en;
  logic [WIDTH-1:0] wr_data;
  logic wr_full;
  logic [$clog2(DEPTH):0] wr_count;
  logic rd_en;
  logic [WIDTH-1:0] rd_data;
  logic rd_empty;
  logic [$clog2(DEPTH):0] rd_count;

  always #1.7 wr_clk = ~wr_clk;
  always #1.0 rd_clk = ~rd_clk;

  jam_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (.*);

  int written = 0;
  int read = 0;
  int max_count = 0;

  always @(posedge wr_clk) begin
    if (wr_rst_n && wr_en && !wr_full) begin
      written <= written + 1;
    end
    if (wr_count > DEPTH) $error("write count %0d", wr_count);
  end

  always @(negedge wr_clk) begin
    wr_en <= (written < COUNT) && ($urandom_range(0, 3) != 0);
    wr_data <= WIDTH'(written);
  end

  always @(posedge rd_clk) begin
    if (rd_count > max_count) max_count = rd_count;
    if (rd_rst_n && rd_en && !rd_empty) begin
      if (rd_data !== WIDTH'(read)) $error("read %0d got %0d", read, rd_data);
      read <= read + 1;
    end
  end

  always @(negedge rd_clk) begin
    rd_en <= ($urandom_range(0, 2) == 0);
  end

  initial begin
    wr_en = 1'b0;
    rd_en = 1'b0;
    #20;
    @(posedge wr_clk) wr_rst_n <= 1'b1;
    @(posedge rd_clk) rd_rst_n <= 1'b1;
    wait (read == COUNT);
    #50;
    if (!rd_empty) $error("not empty at end");
    $display("fifo_tb: %0d words, peak count %0d, PASS", read, max_count);
    $finish;
  end

endmodule
