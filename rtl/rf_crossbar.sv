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

  // RECEIVE STAGE
  // Each bank's port is registered at the top in the merge beside the bank,
  // so the schedule that selects and loads the buses follows one cycle later.
  logic            start_q;
  logic [1:0]      count_q;
  logic [2:0]      bus_on_q;
  logic [2:0][2:0] bus_bank_q;
  logic            bus_b_position_q;
  logic [1:0]      bus_c_position_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= op_start;
    end
  end

  always_ff @(posedge clk) begin
    count_q <= op_count;
    bus_on_q <= bus_on;
    bus_bank_q <= bus_bank;
    bus_b_position_q <= bus_b_position;
    bus_c_position_q <= bus_c_position;
  end

  // BEAT TICKS
  // tick[0] is high in the cycles a+7+k+k*b in which the position 0 stream
  // of the instruction is in its bank's receive register, tick[1] and
  // tick[2] follow one and two cycles later.
  logic [2:0] tick;
  logic       tick_next;
  logic [2:0] beats_left;
  logic [1:0] gap;
  logic [1:0] count;

  assign tick_next = start_q | ((beats_left != '0) & (gap == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= '0;
      beats_left <= '0;
      gap <= '0;
      count <= 2'd1;
    end else begin
      tick <= {tick[1:0], tick_next};
      if (start_q) begin
        beats_left <= 3'd7;
        gap <= count_q - 2'd1;
        count <= count_q;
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
    if (start_q) begin
      load_next[0] = 1'b1;
      load_next[1] = ~bus_b_position_q;
      load_next[2] = bus_c_position_q == 2'd0;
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
      if (start_q) begin
        for (int bus = 0; bus < 3; bus++) begin
          select[bus] <= bus_on_q[bus] ? 8'd1 << bus_bank_q[bus] : 8'd0;
        end
        position_b <= bus_b_position_q;
        position_c <= bus_c_position_q;
      end
    end
  end

  // ROW MERGES
  // Each row's buses are merged bank by bank from west to east, so that a
  // strip carries three partial buses and not every bank's port. The north
  // row holds banks 7 to 4 and the south row banks 0 to 3, west to east.
  logic [2:0][127:0] north_partial [5];
  logic [2:0][127:0] south_partial [5];
  logic [7:0][2:0]   bank_select;
  logic [2:0][127:0] picked;

  assign north_partial[0] = '0;
  assign south_partial[0] = '0;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int bus = 0; bus < 3; bus++) begin
        bank_select[bank][bus] = select[bus][bank];
      end
    end
  end

  rf_crossbar_merge u_merge7 (
    .clk        (clk),
    .partial_in (north_partial[0]),
    .bank_data  (bank_data[7]),
    .select     (bank_select[7]),
    .partial_out(north_partial[1])
  );

  rf_crossbar_merge u_merge6 (
    .clk        (clk),
    .partial_in (north_partial[1]),
    .bank_data  (bank_data[6]),
    .select     (bank_select[6]),
    .partial_out(north_partial[2])
  );

  rf_crossbar_merge u_merge5 (
    .clk        (clk),
    .partial_in (north_partial[2]),
    .bank_data  (bank_data[5]),
    .select     (bank_select[5]),
    .partial_out(north_partial[3])
  );

  rf_crossbar_merge u_merge4 (
    .clk        (clk),
    .partial_in (north_partial[3]),
    .bank_data  (bank_data[4]),
    .select     (bank_select[4]),
    .partial_out(north_partial[4])
  );

  rf_crossbar_merge u_merge0 (
    .clk        (clk),
    .partial_in (south_partial[0]),
    .bank_data  (bank_data[0]),
    .select     (bank_select[0]),
    .partial_out(south_partial[1])
  );

  rf_crossbar_merge u_merge1 (
    .clk        (clk),
    .partial_in (south_partial[1]),
    .bank_data  (bank_data[1]),
    .select     (bank_select[1]),
    .partial_out(south_partial[2])
  );

  rf_crossbar_merge u_merge2 (
    .clk        (clk),
    .partial_in (south_partial[2]),
    .bank_data  (bank_data[2]),
    .select     (bank_select[2]),
    .partial_out(south_partial[3])
  );

  rf_crossbar_merge u_merge3 (
    .clk        (clk),
    .partial_in (south_partial[3]),
    .bank_data  (bank_data[3]),
    .select     (bank_select[3]),
    .partial_out(south_partial[4])
  );

  // EAST REGISTERS
  assign picked = north_partial[4] | south_partial[4];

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

endmodule
