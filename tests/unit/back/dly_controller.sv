// The top's delay controller and bank pair behind the unit testbench's controller ports, with shadow counts for its checks.
module dly_model #(
  parameter int LAG = 2                    // not used: the controller has its own
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         dly_phase,
  input  logic         dly_wr_valid,
  input  logic         dly_wr_ring,
  input  logic         dly_wr_last,
  input  logic [255:0] dly_wr_data,
  input  logic [23:0]  dly_wr_desc,
  input  logic         dly_rd_ready,
  output logic [255:0] dly_rd_data,
  output logic         dly_rd_valid,
  output logic         dly_rd_last,
  output logic [23:0]  dly_rd_desc,
  output logic         dly_rd_ring,
  output logic [7:0]   dly_room_delay,
  output logic [7:0]   dly_room_bypass,
  output logic [7:0]   dly_used_delay,
  output logic         dly_empty
);

  localparam int CAPACITY [2] = '{96, 160};

  logic [19:0] now;
  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  jam_dlyctl u_dlyctl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
    .now             (now),
    .dly_phase       (dly_phase),
    .dly_wr_valid    (dly_wr_valid),
    .dly_wr_ring     (dly_wr_ring),
    .dly_wr_last     (dly_wr_last),
    .dly_wr_desc     (dly_wr_desc),
    .dly_rd_ready    (dly_rd_ready),
    .dly_rd_valid    (dly_rd_valid),
    .dly_rd_last     (dly_rd_last),
    .dly_rd_desc     (dly_rd_desc),
    .dly_rd_ring     (dly_rd_ring),
    .dly_room_delay  (dly_room_delay),
    .dly_room_bypass (dly_room_bypass),
    .dly_used_delay  (dly_used_delay),
    .dly_empty       (dly_empty),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr)
  );

  jam_sram u_bank_lower (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (dly_wr_data[127:0]),
    .rdata (dly_rd_data[127:0])
  );

  jam_sram u_bank_upper (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (dly_wr_data[255:128]),
    .rdata (dly_rd_data[255:128])
  );

  // SHADOW COUNTS
  // Lines and frames per ring as the testbench's checks read them; a frame
  // holds a slot from its first line to the return of its last.
  int lines [2][$];
  int frames [2];
  bit writing [2];
  int max_used [2];
  int max_frames [2];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        lines[r].delete();
        frames[r] = 0;
        writing[r] = 1'b0;
        max_used[r] = 0;
        max_frames[r] = 0;
      end
    end else begin
      if (dly_wr_valid) begin
        int r;
        r = dly_wr_ring ? 1 : 0;
        if (lines[r].size() >= CAPACITY[r]) $error("ring %0d written while full", r);
        if (!writing[r]) begin
          frames[r]++;
          if (frames[r] > 32) $error("ring %0d frame started with no slot", r);
        end
        writing[r] = !dly_wr_last;
        lines[r].push_back(0);
        if (lines[r].size() > max_used[r]) max_used[r] = lines[r].size();
        if (frames[r] > max_frames[r]) max_frames[r] = frames[r];
      end
      if (dly_rd_valid) begin
        int r;
        r = dly_rd_ring ? 1 : 0;
        void'(lines[r].pop_front());
        if (dly_rd_last) frames[r]--;
      end
    end
  end

endmodule
