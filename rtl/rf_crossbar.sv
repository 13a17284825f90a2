// Operand crossbar from the bank outputs to the east-edge registers.
module rf_crossbar (
  input  logic              clk,
  input  logic              rst_n,

  // SCHEDULE, VALID IN THE CYCLE OF op_start
  input  logic              op_start,
  input  logic [1:0]        op_count,
  input  logic [2:0]        bus_on,
  input  logic [2:0][2:0]   bus_bank,
  input  logic              bus_b_position,  // bus A always reads position 0
  input  logic [1:0]        bus_c_position,

  // BANKS
  input  logic [7:0][127:0] bank_data,

  // EAST EDGE
  output logic              op_valid,
  output logic [2:0]        op_beat,
  output logic [127:0]      op_a_data,
  output logic [127:0]      op_b_data,
  output logic [127:0]      op_c_data
);

  // BEAT TICKS
  // tick[0] is high in the cycles a+6+k+k*b in which the position 0 stream
  // of the instruction is on its bank's op_data, tick[1] and tick[2] follow
  // one and two cycles later.
  logic [2:0] tick;
  logic       tick_next;
  logic [2:0] beats_left;
  logic [1:0] gap;
  logic [1:0] count;

  assign tick_next = op_start | ((beats_left != '0) & (gap == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= '0;
      beats_left <= '0;
      gap <= '0;
      count <= 2'd1;
    end else begin
      tick <= {tick[1:0], tick_next};
      if (op_start) begin
        beats_left <= 3'd7;
        gap <= op_count - 2'd1;
        count <= op_count;
      end else if (tick_next) begin
        beats_left <= beats_left - 3'd1;
        gap <= count - 2'd1;
      end else if (gap != '0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  // BUS SELECTS AND LOADS
  // A disabled bus keeps an all-zero select and so loads zero.
  logic [2:0][7:0] select;
  logic            position_b;
  logic [1:0]      position_c;
  logic [2:0]      load;
  logic [2:0]      load_next;

  always_comb begin
    if (op_start) begin
      load_next[0] = 1'b1;
      load_next[1] = ~bus_b_position;
      load_next[2] = bus_c_position == 2'd0;
    end else begin
      load_next[0] = tick_next;
      load_next[1] = position_b ? tick[0] : tick_next;
      case (position_c)
        2'd0: load_next[2] = tick_next;
        2'd1: load_next[2] = tick[0];
        default: load_next[2] = tick[1];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= '0;
      select <= '0;
      position_b <= 1'b0;
      position_c <= '0;
    end else begin
      load <= load_next;
      if (op_start) begin
        for (int bus = 0; bus < 3; bus++) begin
          select[bus] <= bus_on[bus] ? 8'd1 << bus_bank[bus] : 8'd0;
        end
        position_b <= bus_b_position;
        position_c <= bus_c_position;
      end
    end
  end

  // EAST REGISTERS
  logic [2:0][127:0] picked;

  always_comb begin
    picked = '0;
    for (int bus = 0; bus < 3; bus++) begin
      for (int bank = 0; bank < 8; bank++) begin
        picked[bus] = picked[bus] | (bank_data[bank] & {128{select[bus][bank]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load[0]) begin
      op_a_data <= picked[0];
    end
    if (load[1]) begin
      op_b_data <= picked[1];
    end
    if (load[2]) begin
      op_c_data <= picked[2];
    end
  end

  // Beat b of an instruction is on the buses once its last stream, at
  // position k-1, has been loaded. Every instruction delivers exactly eight
  // beats, so op_beat simply counts them.
  logic valid_next;

  always_comb begin
    case (count)
      2'd1: valid_next = tick[0];
      2'd2: valid_next = tick[1];
      default: valid_next = tick[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_beat <= '0;
    end else begin
      op_valid <= valid_next;
      if (op_valid) begin
        op_beat <= op_beat + 3'd1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      start_after_last_tick: assert (!op_start || beats_left == '0);
    end
  end

endmodule
