// Behavioural delay controller for the back's unit tests: two rings, frame slots, the slot phase and the egress choice.
module dly_model #(
  parameter int LAG = 2                    // cycles from a write to the room outputs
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
  localparam int SLOTS = 32;

  typedef struct {
    logic [255:0] data;
    logic         last;
    logic [23:0]  desc;
  } line_t;

  typedef struct {
    int      lines;                        // lines written
    bit      complete;
    longint  first_cycle;
    longint  release_cycle;
    logic [23:0] desc;
  } frame_t;

  line_t  lines [2][$];
  frame_t frames [2][$];
  bit     writing [2];                     // the newest frame of the ring is open

  longint cycle;
  bit     reading;                         // egress is inside a frame
  bit     read_ring;
  bit     go;
  bit     go_ring;

  int     max_used [2];
  int     max_frames [2];

  logic [7:0] room_delay_pipe [LAG];
  logic [7:0] room_bypass_pipe [LAG];
  logic [7:0] used_delay_pipe [LAG];
  logic       empty_pipe [LAG];

  function automatic logic [7:0] room_of(int ring);
    if (frames[ring].size() >= SLOTS) begin
      return 8'd0;
    end
    return 8'(CAPACITY[ring] - lines[ring].size());
  endfunction

  function automatic bit available(int ring);
    return lines[ring].size() > 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      dly_phase    <= 1'b0;
      dly_rd_valid <= 1'b0;
      dly_rd_last  <= 1'b0;
      dly_rd_ring  <= 1'b0;
      dly_rd_desc  <= '0;
      for (int r = 0; r < 2; r++) begin
        lines[r].delete();
        frames[r].delete();
        writing[r] = 1'b0;
        max_used[r] = 0;
        max_frames[r] = 0;
      end
      cycle = 0;
      reading = 1'b0;
      go = 1'b0;
      for (int i = 0; i < LAG; i++) begin
        room_delay_pipe[i]  <= 8'd96;
        room_bypass_pipe[i] <= 8'd160;
        used_delay_pipe[i]  <= 8'd0;
        empty_pipe[i]       <= 1'b1;
      end
    end else begin
      cycle++;
      dly_phase <= !dly_phase;
      dly_rd_valid <= 1'b0;

      // WRITE SLOT
      if (dly_wr_valid) begin
        int r;
        line_t entry;
        r = dly_wr_ring ? 1 : 0;
        if (dly_phase != 1'b0) $error("line written in a read slot");
        if (lines[r].size() >= CAPACITY[r]) $error("ring %0d written while full", r);
        if (!writing[r]) begin
          frame_t fresh;
          if (frames[r].size() >= SLOTS) $error("ring %0d frame started with no slot", r);
          fresh.lines = 0;
          fresh.complete = 1'b0;
          fresh.first_cycle = cycle;
          fresh.release_cycle = 0;
          fresh.desc = '0;
          frames[r].push_back(fresh);
          writing[r] = 1'b1;
        end
        entry.data = dly_wr_data;
        entry.last = dly_wr_last;
        entry.desc = dly_wr_desc;
        lines[r].push_back(entry);
        frames[r][frames[r].size()-1].lines++;
        if (dly_wr_last) begin
          int n;
          n = frames[r].size() - 1;
          frames[r][n].complete = 1'b1;
          frames[r][n].desc = dly_wr_desc;
          frames[r][n].release_cycle = frames[r][n].first_cycle + 4 * longint'(dly_wr_desc[15:0]);
          writing[r] = 1'b0;
        end
        if (lines[r].size() > max_used[r]) max_used[r] = lines[r].size();
        if (frames[r].size() > max_frames[r]) max_frames[r] = frames[r].size();
      end

      // READ SLOT
      if (dly_phase == 1'b1 && go) begin
        line_t entry;
        int r;
        r = go_ring ? 1 : 0;
        entry = lines[r].pop_front();
        dly_rd_valid <= 1'b1;
        dly_rd_data  <= entry.data;
        dly_rd_last  <= entry.last;
        dly_rd_ring  <= go_ring;
        dly_rd_desc  <= entry.last ? {2'b00, entry.desc[21:16], 16'h0000} : 24'h0;
        reading = !entry.last;
        read_ring = go_ring;
        if (entry.last) begin
          void'(frames[r].pop_front());
        end
      end

      // READ CHOICE in the cycle before the read slot
      go = 1'b0;
      if (dly_phase == 1'b0 && dly_rd_ready) begin
        if (reading) begin
          go = available(read_ring ? 1 : 0);
          go_ring = read_ring;
        end else if (frames[0].size() > 0 && frames[0][0].complete
                     && cycle >= frames[0][0].release_cycle) begin
          go = 1'b1;
          go_ring = 1'b0;
        end else if (available(1)) begin
          go = 1'b1;
          go_ring = 1'b1;
        end
      end

      // ROOM, registered LAG times
      room_delay_pipe[0]  <= room_of(0);
      room_bypass_pipe[0] <= room_of(1);
      used_delay_pipe[0]  <= 8'(lines[0].size());
      empty_pipe[0]       <= lines[0].size() == 0 && lines[1].size() == 0;
      for (int i = 1; i < LAG; i++) begin
        room_delay_pipe[i]  <= room_delay_pipe[i-1];
        room_bypass_pipe[i] <= room_bypass_pipe[i-1];
        used_delay_pipe[i]  <= used_delay_pipe[i-1];
        empty_pipe[i]       <= empty_pipe[i-1];
      end
    end
  end

  assign dly_room_delay  = room_delay_pipe[LAG-1];
  assign dly_room_bypass = room_bypass_pipe[LAG-1];
  assign dly_used_delay  = used_delay_pipe[LAG-1];
  assign dly_empty       = empty_pipe[LAG-1];

endmodule
