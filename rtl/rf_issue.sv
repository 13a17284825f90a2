// Issue register, handshake pacing and read-stream commands to the banks.
module rf_issue (
  input  logic            clk,
  input  logic            rst_n,

  // WEST EDGE
  input  logic            iss_valid,
  output logic            iss_ready,
  input  logic            iss_cfg,
  input  logic [3:0]      iss_warp,
  input  logic [4:0]      iss_src_a,
  input  logic [4:0]      iss_src_b,
  input  logic [4:0]      iss_src_c,
  input  logic [2:0]      iss_src_en,
  input  logic [4:0]      iss_dst,
  input  logic            iss_dst_en,
  input  logic [31:0]     iss_mask,

  // REGISTERED PACKET
  output logic            packet_valid,
  output logic            packet_cfg,
  output logic [3:0]      packet_warp,
  output logic [4:0]      packet_dst,
  output logic [31:0]     packet_mask,
  input  logic [2:0]      packet_rotation,  // from the configuration
  output logic            enqueue,          // instruction with a destination, cycle a+1

  // DESTINATION QUEUE
  output logic            accept_dst,       // handshake with a destination, cycle a
  input  logic            queue_full_next,

  // BANK COMMANDS
  output logic [7:0]      rd_valid,
  output logic [7:0][5:0] rd_addr,
  output logic [7:0][2:0] rd_rot,
  output logic [7:0][1:0] rd_pos,
  output logic [7:0][1:0] rd_count,

  // OPERAND SCHEDULE
  output logic            op_start,         // cycle a+5+k
  output logic [2:0]      bus_on,
  output logic [2:0][2:0] bus_bank,
  output logic            bus_b_position,   // bus A always reads position 0
  output logic [1:0]      bus_c_position,
  output logic [1:0]      op_count
);

  logic       accept;
  logic       same_ab;
  logic       same_ac;
  logic       same_bc;
  logic       bank_ab;
  logic       bank_ac;
  logic       bank_bc;
  logic [4:0] source_a;
  logic [4:0] source_b;
  logic [4:0] source_c;
  logic [2:0] source_en;
  logic       packet_dst_en;

  // ISSUE REGISTER
  // Fields are loaded in every cycle and used only in the cycle after a
  // handshake, which keeps the enable off the input pins.
  assign accept = iss_valid & iss_ready;
  assign accept_dst = accept & ~iss_cfg & iss_dst_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    packet_cfg <= iss_cfg;
    packet_warp <= iss_warp;
    source_a <= iss_src_a;
    source_b <= iss_src_b;
    source_c <= iss_src_c;
    source_en <= iss_src_en;
    packet_dst <= iss_dst;
    packet_dst_en <= iss_dst_en;
    packet_mask <= iss_mask;
  end

  // The register and bank comparisons are made at the pins, which leaves
  // the decode in cycle a+1 short enough for the position 0 commands.
  always_ff @(posedge clk) begin
    same_ab <= iss_src_a == iss_src_b;
    same_ac <= iss_src_a == iss_src_c;
    same_bc <= iss_src_b == iss_src_c;
    bank_ab <= iss_src_a[2:0] == iss_src_b[2:0];
    bank_ac <= iss_src_a[2:0] == iss_src_c[2:0];
    bank_bc <= iss_src_b[2:0] == iss_src_c[2:0];
  end

  // STREAM DECODE
  logic       instruction;
  logic       read_a;
  logic       read_b;
  logic       read_c;
  logic       stream_b;
  logic       stream_c;
  logic [1:0] position_b;
  logic [1:0] position_c;
  logic [1:0] depth_b;
  logic [1:0] depth_c;
  logic [1:0] count;

  assign instruction = packet_valid & ~packet_cfg;
  assign enqueue = instruction & packet_dst_en;

  assign read_a = source_en[0];
  assign read_b = source_en[1];
  assign read_c = source_en[2];

  // A source that names the register of an earlier enabled source opens
  // no stream of its own.
  assign stream_b = read_b & ~(read_a & same_ab);
  assign stream_c = read_c & ~(read_a & same_ac) & ~(read_b & same_bc);

  assign position_b = {1'b0, read_a & bank_ab};
  assign position_c = {1'b0, read_a & bank_ac} + {1'b0, stream_b & bank_bc};

  assign depth_b = stream_b ? position_b : 2'd0;
  assign depth_c = stream_c ? position_c : 2'd0;
  assign count = (depth_b > depth_c ? depth_b : depth_c) + 2'd1;

  // Bus B and bus C take the position of the stream that serves their
  // register. The table reuses these values for streams B and C, which are
  // only read when the stream exists.
  logic [1:0] position_bus_c;

  assign position_bus_c = stream_c ? position_c : ((read_a & same_ac) ? 2'd0 : depth_b);

  logic [2:0]      decode_on;
  logic [2:0][2:0] decode_bank;
  logic [2:0][1:0] decode_position;
  logic [2:0][1:0] decode_high;

  assign decode_on = {stream_c, stream_b, read_a};
  assign decode_bank[0] = source_a[2:0];
  assign decode_bank[1] = source_b[2:0];
  assign decode_bank[2] = source_c[2:0];
  assign decode_position[0] = 2'd0;
  assign decode_position[1] = depth_b;
  assign decode_position[2] = position_bus_c;
  assign decode_high[0] = source_a[4:3];
  assign decode_high[1] = source_b[4:3];
  assign decode_high[2] = source_c[4:3];

  // STREAM TABLE
  logic [2:1]      table_stream;
  logic [3:0]      table_warp;
  logic [2:0][1:0] table_high;
  logic [2:0]      table_rotation;
  logic [2:0]      table_on;
  logic [2:0][1:0] table_position;

  always_ff @(posedge clk) begin
    if (instruction) begin
      table_stream <= decode_on[2:1];
      table_warp <= packet_warp;
      table_high <= decode_high;
      table_rotation <= packet_rotation;
      op_count <= count;
      bus_on <= source_en;
      bus_bank <= decode_bank;
      bus_b_position <= depth_b[0];
      bus_c_position <= position_bus_c;
    end
  end

  assign table_on = {table_stream, bus_on[0]};
  assign table_position = {bus_c_position, {1'b0, bus_b_position}, 2'd0};

  // STREAM LAUNCH
  // launch[i] is high in cycle a+2+i.
  logic [5:0] launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= '0;
    end else begin
      launch <= {launch[4:0], instruction};
    end
  end

  // Position 0 streams start from the decode itself, positions 1 and 2
  // from the table two and four cycles later.
  logic            slot_fire;
  logic [1:0]      slot;
  logic [2:0]      pick_on;
  logic [2:0][2:0] pick_bank;
  logic [2:0][1:0] pick_position;
  logic [3:0]      pick_warp;
  logic [2:0][1:0] pick_high;
  logic [2:0]      pick_rotation;
  logic [1:0]      pick_count;

  assign slot_fire = instruction | launch[1] | launch[3];
  assign slot = instruction ? 2'd0 : (launch[1] ? 2'd1 : 2'd2);

  assign pick_on = instruction ? decode_on : table_on;
  assign pick_bank = instruction ? decode_bank : bus_bank;
  assign pick_position = instruction ? decode_position : table_position;
  assign pick_warp = instruction ? packet_warp : table_warp;
  assign pick_high = instruction ? decode_high : table_high;
  assign pick_rotation = instruction ? packet_rotation : table_rotation;
  assign pick_count = instruction ? count : op_count;

  // BANK COMMANDS
  logic [7:0]      command_valid;
  logic [7:0][5:0] command_addr;

  always_comb begin
    command_valid = '0;
    command_addr = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int stream = 0; stream < 3; stream++) begin
        if (slot_fire && pick_on[stream] && pick_bank[stream] == bank[2:0] && pick_position[stream] == slot) begin
          command_valid[bank] = 1'b1;
          command_addr[bank] = command_addr[bank] | {pick_warp, pick_high[stream]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (command_valid[bank]) begin
        rd_addr[bank] <= command_addr[bank];
        rd_rot[bank] <= pick_rotation;
        rd_pos[bank] <= slot;
        rd_count[bank] <= pick_count;
      end
    end
  end

  // OPERAND START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_start <= 1'b0;
    end else begin
      op_start <= (op_count == 2'd1 & launch[3]) | (op_count == 2'd2 & launch[4]) | (op_count == 2'd3 & launch[5]);
    end
  end

  // PACING
  // The spacing counter is loaded in cycle a+1 with B-3 and reaches zero in
  // cycle a+B-1, where iss_ready for cycle a+B is computed. A configuration
  // packet leaves it at zero, which gives B = 2.
  logic       cycle_odd;
  logic [4:0] spacing;
  logic [4:0] spacing_load;
  logic       ready_next;

  always_comb begin
    case (count)
      2'd1: spacing_load = 5'd5;
      2'd2: spacing_load = 5'd15;
      default: spacing_load = 5'd23;
    endcase
  end

  // Cycle 5 is the first working cycle and is odd.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_odd <= 1'b1;
    end else begin
      cycle_odd <= ~cycle_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (instruction) begin
      spacing <= spacing_load;
    end else if (spacing != '0) begin
      spacing <= spacing - 5'd1;
    end
  end

  assign ready_next = cycle_odd & (spacing == '0) & ~instruction & ~queue_full_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_ready <= 1'b0;
    end else begin
      iss_ready <= ready_next;
    end
  end

endmodule
