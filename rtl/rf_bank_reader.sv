// Read scheduler with one stream context for each row-buffer entry.
module rf_bank_reader #(
  parameter int ROW_ENTRIES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        stream_valid,
  input  logic [5:0]                  stream_address,
  input  logic [2:0]                  stream_rotation,
  input  logic [1:0]                  stream_position,
  input  logic [1:0]                  stream_count,
  input  logic                        stream_uniform,
  output logic                        read_request,
  output logic [7:0]                  read_address,
  output logic [ROW_ENTRIES-1:0]      land_q,
  output logic                        port_load_q,
  output logic [7:0][ROW_ENTRIES-1:0] entry_select_q,
  output logic [3:0][7:0]             slot_select_q
);

  // CONTEXTS
  // A context lives from its stream's first read to the decision for its
  // last beat and keeps its own entry throughout, so rows of one stream
  // reuse that entry. At most three contexts are live at once.
  logic [ROW_ENTRIES-1:0] busy_q;
  logic [ROW_ENTRIES-1:0] reading_q;   // rows 1 to 3 still to read
  logic [ROW_ENTRIES-1:0] uniform_q;
  logic [5:0]             address_q   [ROW_ENTRIES];
  logic [2:0]             rotation_q  [ROW_ENTRIES];
  logic [1:0]             count_q     [ROW_ENTRIES];
  logic [1:0]             row_q       [ROW_ENTRIES];   // next row to read
  logic [2:0]             read_wait_q [ROW_ENTRIES];
  logic [2:0]             beat_q      [ROW_ENTRIES];   // next beat to send
  logic [1:0]             emit_wait_q [ROW_ENTRIES];

  // ALLOCATION
  logic [ROW_ENTRIES-1:0] free;
  logic [ROW_ENTRIES-1:0] allocate;

  assign free = ~busy_q;
  assign allocate = {ROW_ENTRIES{stream_valid}} & free & (~free + ROW_ENTRIES'(1));

  // ROW READS
  logic [ROW_ENTRIES-1:0] read_due;

  always_comb begin
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      read_due[i] = busy_q[i] && reading_q[i] && read_wait_q[i] == 3'd0;
    end
  end

  // Row 0 of a new stream is read in its allocation cycle.
  always_comb begin
    read_address = {8{stream_valid}} & {stream_address, 2'd0};
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      read_address |= {8{read_due[i]}} & {address_q[i], row_q[i]};
    end
  end

  assign read_request = stream_valid || (|read_due);

  // LANDING
  // The SRAMs sample the address one cycle after the request, and their
  // outputs are valid only in the cycle after that.
  logic [ROW_ENTRIES-1:0] sample_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_q <= '0;
      land_q   <= '0;
    end else begin
      sample_q <= allocate | read_due;
      land_q   <= sample_q;
    end
  end

  // OPERAND BEATS
  logic [ROW_ENTRIES-1:0] emit_due;
  logic [2:0]             emit_slot;   // slot on lane 0
  logic                   emit_uniform;

  always_comb begin
    emit_slot = 3'd0;
    emit_uniform = 1'b0;
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      emit_due[i] = busy_q[i] && emit_wait_q[i] == 2'd0;
      emit_slot |= {3{emit_due[i]}} & {rotation_q[i][2] ^ beat_q[i][0], rotation_q[i][1:0]};
      emit_uniform |= emit_due[i] && uniform_q[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_load_q <= 1'b0;
    end else begin
      port_load_q <= |emit_due;
    end
  end

  // One copy of the entry select for each slot keeps its fanout at 32.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      entry_select_q[s] <= emit_due;
    end
    for (int j = 0; j < 4; j++) begin
      slot_select_q[j] <= emit_uniform ? 8'd1 : 8'd1 << (emit_slot + 3'(j));
    end
  end

  // CONTEXT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      for (int i = 0; i < ROW_ENTRIES; i++) begin
        if (allocate[i]) begin
          busy_q[i] <= 1'b1;
        end else if (emit_due[i] && beat_q[i] == 3'd7) begin
          busy_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      if (allocate[i]) begin
        address_q[i]   <= stream_address;
        rotation_q[i]  <= stream_rotation;
        count_q[i]     <= stream_count;
        uniform_q[i]   <= stream_uniform;
        reading_q[i]   <= !stream_uniform;
        row_q[i]       <= 2'd1;
        read_wait_q[i] <= {stream_count, 1'b0} - 3'd1;
        beat_q[i]      <= 3'd0;
        emit_wait_q[i] <= stream_count - stream_position;
      end else if (busy_q[i]) begin
        if (read_due[i]) begin
          reading_q[i]   <= row_q[i] != 2'd3;
          row_q[i]       <= row_q[i] + 2'd1;
          read_wait_q[i] <= {count_q[i], 1'b0} - 3'd1;
        end else if (reading_q[i]) begin
          read_wait_q[i] <= read_wait_q[i] - 3'd1;
        end
        if (emit_due[i]) begin
          beat_q[i]      <= beat_q[i] + 3'd1;
          emit_wait_q[i] <= count_q[i] - 2'd1;
        end else begin
          emit_wait_q[i] <= emit_wait_q[i] - 2'd1;
        end
      end
    end
  end

endmodule
