// AXI4-Lite register block on ctl_clk.
module jam_regs #(
  parameter int STAT_COUNTERS = 8
) (
  input  logic              clk,              // ctl_clk
  input  logic              rst_n,            // ctl_rst_n synchronized into ctl_clk
  input  logic              scan_mode,

  // AXI4-LITE
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]       s_axil_awaddr,    // bits 1:0 select bytes, which wstrb covers
  // verilator lint_on UNUSEDSIGNAL
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]       s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,

  // CONFIGURATION
  output logic [7:0]        cfg_enable,
  output logic              cfg_rules,
  output logic [15:0]       cfg_udp_port,

  // STATE BANK ACCESS
  output logic [7:0]        mgmt_req,
  output logic              mgmt_we,
  output logic [7:0]        mgmt_index,
  output logic [127:0]      mgmt_wdata,       // shared by all lanes
  input  logic [7:0]        mgmt_ack,
  input  logic [7:0][127:0] mgmt_rdata,
  input  logic [7:0]        mgmt_ready,

  // STATUS AND STATISTICS
  input  logic [7:0]        idle,
  input  logic [8:0]        gate_status,
  output logic [2:0]        stat_lane,
  output logic [3:0]        stat_index,
  input  logic [47:0]       stat_value,
  output logic              busy
);

  localparam logic [31:0] ID_VALUE = 32'h4A41_4D01;

  // WRITE CHANNEL
  // awready and wready rise together one cycle after both valids, and the
  // write lands one cycle after acceptance. A read accepted in the same
  // cycle samples the registers at that landing edge, before the write.
  logic        write_ready;
  logic        write_apply;
  logic [15:2] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_resp;
  logic        command_busy;
  logic        write_accept;

  assign write_accept = write_ready && s_axil_awvalid && s_axil_wvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_apply <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid && s_axil_wvalid && !write_ready && !write_apply
                     && !write_resp && !command_busy;
      write_apply <= write_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      write_addr <= s_axil_awaddr[15:2];
      write_data <= s_axil_wdata;
      write_strb <= s_axil_wstrb;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_bvalid  = write_resp;

  // WRITE DECODE
  logic       write_global;
  logic       write_lane;
  logic [2:0] write_lane_number;
  logic       write_st_data;
  logic       write_st_cmd;

  // Lane pages start at 0x1000, one 0x100 page per lane.
  assign write_global      = write_apply && (write_addr[15:5] == '0);
  assign write_lane        = write_apply && (write_addr[15:11] == 5'b00010);
  assign write_lane_number = write_addr[10:8];
  assign write_st_data     = write_lane && (write_addr[7:4] == 4'h0);
  assign write_st_cmd      = write_lane && (write_addr[7:2] == 6'h04);

  // CONFIGURATION REGISTERS
  logic [7:0]  lane_enable;
  logic        rules;
  logic [15:0] udp_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 8'h00;
      rules <= 1'b1;
      udp_port <= 16'd4791;
    end else if (write_global) begin
      case (write_addr[4:2])
        3'd1: begin
          if (write_strb[0]) lane_enable <= write_data[7:0];
        end
        3'd2: begin
          if (write_strb[0]) rules <= write_data[0];
        end
        3'd3: begin
          if (write_strb[0]) udp_port[7:0] <= write_data[7:0];
          if (write_strb[1]) udp_port[15:8] <= write_data[15:8];
        end
        default: ;
      endcase
    end
  end

  assign cfg_enable   = lane_enable;
  assign cfg_rules    = rules;
  assign cfg_udp_port = udp_port;

  // STATE ACCESS SEQUENCE
  // Four-phase handshake with the lane: wait for a stale acknowledge to
  // fall, raise the request, drop it on the acknowledge, and respond once
  // the acknowledge has fallen again.
  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_WAIT,
    CMD_REQUEST,
    CMD_RELEASE
  } command_state_t;

  command_state_t command_state;
  logic [2:0]     command_lane;
  logic           command_ack;
  logic [7:0][15:0][7:0] st_data;

  assign command_busy = (command_state != CMD_IDLE);

  // The acknowledge crosses from the lane's gated clock and is registered
  // once, so every user takes the same copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_ack <= 1'b0;
    end else begin
      command_ack <= mgmt_ack[command_lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= CMD_IDLE;
      command_lane <= '0;
      mgmt_req <= '0;
      mgmt_we <= 1'b0;
      mgmt_index <= '0;
    end else begin
      case (command_state)
        CMD_IDLE: begin
          if (write_st_cmd) begin
            command_state <= CMD_WAIT;
            command_lane <= write_lane_number;
            mgmt_we <= write_data[8];
            mgmt_index <= write_data[7:0];
          end
        end
        CMD_WAIT: begin
          if (!command_ack) begin
            command_state <= CMD_REQUEST;
            mgmt_req[command_lane] <= 1'b1;
          end
        end
        CMD_REQUEST: begin
          if (command_ack) begin
            command_state <= CMD_RELEASE;
            mgmt_req <= '0;
          end
        end
        CMD_RELEASE: begin
          if (!command_ack) begin
            command_state <= CMD_IDLE;
          end
        end
        default: command_state <= CMD_IDLE;
      endcase
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_resp <= 1'b0;
    end else if (write_resp && s_axil_bready) begin
      write_resp <= 1'b0;
    end else if (write_apply && !write_st_cmd) begin
      write_resp <= 1'b1;
    end else if (command_state == CMD_RELEASE && !command_ack) begin
      write_resp <= 1'b1;
    end
  end

  // ST_DATA
  // Every byte has its own clock gate. A read result loads all sixteen
  // bytes of its lane, an AXI write the bytes its strobes select, and reset
  // loads zero through the write path.
  logic [31:0] write_bytes;

  assign write_bytes = rst_n ? write_data : '0;

  for (genvar lane = 0; lane < 8; lane++) begin : g_st_data
    logic result;

    assign result = rst_n && (command_state == CMD_REQUEST) && command_ack && !mgmt_we
                    && (command_lane == 3'(lane));

    for (genvar b = 0; b < 16; b++) begin : g_byte
      logic byte_clk;
      logic load;

      assign load = result || !rst_n
                    || (write_st_data && write_lane_number == 3'(lane)
                        && write_addr[3:2] == 2'(b / 4) && write_strb[b % 4]);

      jam_icg u_icg (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_mode),
        .gclk        (byte_clk)
      );

      logic [7:0] stored;

      always_ff @(posedge byte_clk) begin
        stored <= result ? mgmt_rdata[lane][8*b +: 8] : write_bytes[8*(b % 4) +: 8];
      end

      assign st_data[lane][b] = stored;
    end
  end

  // One write bus serves every lane, since only one access is open at a time.
  always_ff @(posedge clk) begin
    if (write_st_cmd && command_state == CMD_IDLE) begin
      mgmt_wdata <= st_data[write_lane_number];
    end
  end

  // READ CHANNEL
  logic        read_ready;
  logic        read_apply;
  logic        read_second;
  logic        read_sample;
  logic [15:2] read_addr;
  logic        read_resp;
  logic [31:0] read_data;
  logic        read_accept;
  logic        read_global;
  logic        read_lane;
  logic [2:0]  read_lane_number;
  logic        read_stat;
  logic        read_stat_exists;

  assign read_accept      = s_axil_arvalid && read_ready;
  assign read_global      = (read_addr[15:5] == '0);
  assign read_lane        = (read_addr[15:11] == 5'b00010);
  assign read_lane_number = read_addr[10:8];
  assign read_stat        = read_lane && read_addr[7];
  assign read_stat_exists = read_stat && (5'(read_addr[6:3]) < 5'(STAT_COUNTERS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_apply <= 1'b0;
      read_second <= 1'b0;
      read_resp <= 1'b0;
    end else begin
      read_ready <= !read_accept && !read_apply && !read_second && !(read_resp && !s_axil_rready);
      read_apply <= read_accept;
      read_second <= read_apply && read_stat;
      if (read_sample) begin
        read_resp <= 1'b1;
      end else if (s_axil_rready) begin
        read_resp <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_addr <= s_axil_araddr[15:2];
    end
  end

  assign s_axil_arready = read_ready;
  assign s_axil_rresp   = 2'b00;
  assign s_axil_rvalid  = read_resp;
  assign s_axil_rdata   = read_data;

  // READ MUX
  logic [15:0] snapshot;
  logic [31:0] read_value;

  assign stat_lane  = read_lane_number;
  assign stat_index = read_addr[6:3];

  always_comb begin
    read_value = '0;
    if (read_global) begin
      case (read_addr[4:2])
        3'd0: read_value = ID_VALUE;
        3'd1: read_value = {24'h0, lane_enable};
        3'd2: read_value = {31'h0, rules};
        3'd3: read_value = {16'h0, udp_port};
        3'd4: read_value = {23'h0, gate_status};
        3'd5: read_value = {24'h0, idle};
        3'd6: read_value = 32'(STAT_COUNTERS);
        default: read_value = '0;
      endcase
    end else if (read_stat_exists) begin
      read_value = read_addr[2] ? {16'h0, snapshot} : stat_value[31:0];
    end else if (read_lane && read_addr[7:4] == 4'h0) begin
      read_value = st_data[read_lane_number][4*read_addr[3:2] +: 4];
    end else if (read_lane && read_addr[7:2] == 6'h05) begin
      read_value = {30'h0,
                    command_busy && command_lane == read_lane_number,
                    mgmt_ready[read_lane_number]};
    end
  end

  // Registers are sampled in the cycle after acceptance. Counters are
  // sampled one ctl_clk cycle later: the top gate may open only on the
  // access itself, and the statistics take two top-gate edges to select the
  // counter, which just fit before that sample.
  assign read_sample = (read_apply && !read_stat) || read_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
      snapshot <= '0;
    end else if (read_sample) begin
      read_data <= read_value;
      if (read_stat && !read_addr[2]) begin
        snapshot <= read_stat_exists ? stat_value[47:32] : '0;
      end
    end
  end

  // Keeps the top gate open for the statistics and lane status reads.
  assign busy = write_apply || write_resp || command_busy || read_apply || read_second || read_resp;

endmodule
