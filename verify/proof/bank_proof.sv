// Proof harness of one rf_bank: its read-stream inputs follow the interface
// note's rules (assumed), from a reset at the first proof step; the other
// inputs are free, scan_en included.
//   CHECK_CONTEXTS  the reader's contexts: context 3 is never allocated or
//                   busy, context 2 takes only position 2 of a three-way
//                   stream and is idle in the read slot after its row 3
//   CHECK_PORT      the port register is loaded in the cycle before every
//                   beat that the interface note gives
//   COVER           reachable states, so that the assumptions are seen to
//                   leave traffic
module bank_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         rd_valid,
  input logic [5:0]   rd_addr,
  input logic [2:0]   rd_rot,
  input logic [1:0]   rd_pos,
  input logic [1:0]   rd_count,
  input logic         wb_valid,
  input logic [5:0]   wb_addr,
  input logic [2:0]   wb_beat,
  input logic [2:0]   wb_rot,
  input logic [3:0]   wb_mask,
  input logic         wb_full,
  input logic         wb_detect,
  input logic [127:0] wb_data,
  input logic         scan_en,
  input logic         scan_in
);

  // The outputs are left open, so that only the logic behind the checks
  // stays in the model.
  logic [127:0] op_data;
  logic         scan_out;

  logic [1:0] step_q = 2'd0;

  always_ff @(posedge clk) begin
    if (step_q != 2'd3) step_q <= step_q + 2'd1;
  end

  // The bank's minimum reset: rst_n low in one cycle. Two are taken, so
  // that the reset register is low at the end of step 1.
  always_comb if (step_q < 2'd2) assume (!rst_n);

  bank_stream_contract #(.ASSUME(1'b1), .ARM_AGE(4'd0)) u_contract (.*);

  rf_bank dut (.*);

`ifdef CHECK_PORT
  // LEMMAS
  // Invariants that join the reader's contexts to the beat schedule of the
  // port check. They are assertions like the property and are proved with
  // it: together they are inductive over four steps, so that k-induction
  // decides the property. Each context's stream position and age since its
  // instruction's first stream are kept beside it (ctx_pos_q, ctx_since_q).
  logic [1:0] ctx_pos_q   [4];
  logic [5:0] ctx_since_q [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (dut.u_reader.allocate[i]) begin
        ctx_pos_q[i]   <= dut.u_reader.stream_position;
        ctx_since_q[i] <= {3'd0, dut.u_reader.stream_position, 1'b0} + 6'd2;
      end else if (ctx_since_q[i] != 6'd63) begin
        ctx_since_q[i] <= ctx_since_q[i] + 6'd1;
      end
    end
  end

  logic lemmas_on;
  assign lemmas_on = step_q == 2'd3 && dut.rst_n_q;

  function automatic logic [5:0] spacing_of(input logic [1:0] k);
    case (k)
      2'd1:    return 6'd8;
      2'd2:    return 6'd18;
      default: return 6'd26;
    endcase
  endfunction

  always_comb begin
    if (step_q != 2'd0) begin
      assert (dut.rst_n_q == dut.u_port_check.rst_n_q);
    end
    if (step_q == 2'd3) assert (u_contract.armed_q && dut.u_reader.u_context_check.armed_q && dut.u_port_check.armed_q);
    if (lemmas_on) begin
      // The contract's record of the latest instruction is the schedule's.
      assert (u_contract.open_q == dut.u_port_check.u_schedule.on_q[0]);
      if (u_contract.open_q) begin
        assert (u_contract.since_q == dut.u_port_check.u_schedule.since_q[0]);
        assert (u_contract.k_q == dut.u_port_check.u_schedule.k_q[0]);
        assert (u_contract.given_q == dut.u_port_check.u_schedule.given_q[0]);
      end
      // The schedule's instructions.
      for (int j = 0; j < 2; j++) begin
        if (dut.u_port_check.u_schedule.on_q[j]) begin
          assert (dut.u_port_check.u_schedule.k_q[j] != 2'd0);
          assert (dut.u_port_check.u_schedule.given_q[j] != 2'd0);
          assert (dut.u_port_check.u_schedule.given_q[j] <= dut.u_port_check.u_schedule.k_q[j]);
          assert (6'(dut.u_port_check.u_schedule.since_q[j]) >= 6'd2 * 6'(dut.u_port_check.u_schedule.given_q[j]) - 6'd1);
        end
      end
      if (dut.u_port_check.u_schedule.on_q[1]) begin
        assert (dut.u_port_check.u_schedule.on_q[0]);
        assert (dut.u_port_check.u_schedule.since_q[1] == 5'd31
                || 7'(dut.u_port_check.u_schedule.since_q[1])
                   >= 7'(dut.u_port_check.u_schedule.since_q[0]) + 7'(spacing_of(dut.u_port_check.u_schedule.k_q[1])));
      end
      // A stream at the reader is the schedule's latest.
      if (dut.rd_valid_q) begin
        assert (dut.u_port_check.u_schedule.on_q[0]);
        assert (6'(dut.u_port_check.u_schedule.since_q[0]) == 6'd2 * 6'(dut.rd_pos_q) + 6'd1);
        assert (dut.u_port_check.u_schedule.given_q[0] == dut.rd_pos_q + 2'd1);
        assert (dut.u_port_check.u_schedule.k_q[0] == dut.rd_count_q);
      end
      // Each busy context against its age, and its stream in the schedule.
      for (int i = 0; i < 4; i++) begin
        if (dut.u_reader.busy_q[i]) begin
          automatic logic in_schedule = 1'b0;
          for (int j = 0; j < 2; j++) begin
            if (dut.u_port_check.u_schedule.on_q[j]
                && dut.u_port_check.u_schedule.k_q[j] == dut.u_reader.count_q[i]
                && 6'(dut.u_port_check.u_schedule.since_q[j]) == ctx_since_q[i]
                && ctx_pos_q[i] < dut.u_port_check.u_schedule.given_q[j]) begin
              in_schedule = 1'b1;
            end
          end
          assert (in_schedule);
        end
        if (dut.u_reader.busy_q[i]) begin
          automatic logic [5:0] k = 6'(dut.u_reader.count_q[i]);
          automatic logic [5:0] p = 6'(ctx_pos_q[i]);
          automatic logic [5:0] s = ctx_since_q[i];
          assert (k != 6'd0 && p < k);
          assert (s >= 6'd2 * p + 6'd2 && s <= 6'd2 + p + 6'd8 * k);
          if (s <= 6'd2 + k + p) begin
            assert (dut.u_reader.beat_q[i] == 3'd0);
            assert (6'(dut.u_reader.emit_wait_q[i]) == 6'd2 + k + p - s);
          end else begin
            assert (6'(dut.u_reader.beat_q[i]) == (s - 6'd3 - k - p) / k + 6'd1);
            assert (6'(dut.u_reader.emit_wait_q[i]) == (k - (s - 6'd2 - k - p) % k) % k);
          end
        end
      end
    end
  end

  // Every stream given and not yet through its last beat has a context.
  for (genvar j = 0; j < 2; j++) begin : g_lemma_slot
    for (genvar p = 0; p < 3; p++) begin : g_position
      logic live;
      logic held;

      always_comb begin
        live = dut.u_port_check.u_schedule.on_q[j]
            && 2'(p) < dut.u_port_check.u_schedule.given_q[j]
            && 6'(dut.u_port_check.u_schedule.since_q[j]) >= 6'(2 * p + 2)
            && 6'(dut.u_port_check.u_schedule.since_q[j])
               <= 6'(2 + p) + 6'd8 * 6'(dut.u_port_check.u_schedule.k_q[j]);
        held = 1'b0;
        for (int i = 0; i < 4; i++) begin
          if (dut.u_reader.busy_q[i] && ctx_pos_q[i] == 2'(p)
              && ctx_since_q[i] == 6'(dut.u_port_check.u_schedule.since_q[j])
              && dut.u_reader.count_q[i] == dut.u_port_check.u_schedule.k_q[j]) begin
            held = 1'b1;
          end
        end
        if (lemmas_on && live) assert (held);
      end
    end
  end
`endif

endmodule

// READ CONTEXTS
module reader_context_check #(
  parameter bit ASSUME = 1'b0   // assumed where another task proves it
) (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] allocate,
  input logic [3:0] busy_q,
  input logic [3:0] read_due,
  input logic [1:0] stream_position,
  input logic [1:0] stream_count,
  input logic [1:0] row_q   [4],
  input logic [1:0] count_q [4]
);

  logic       armed_q = 1'b0;   // the reader's reset has been seen
  logic [2:0] gap_q;            // cycles to context 2's next read slot after its row 3

  always_ff @(posedge clk) begin
    if (!rst_n) armed_q <= 1'b1;
    if (!rst_n) begin
      gap_q <= 3'd0;
    end else if (read_due[2] && row_q[2] == 2'd3) begin
      gap_q <= {count_q[2], 1'b0};
    end else if (gap_q != 3'd0) begin
      gap_q <= gap_q - 3'd1;
    end
  end

  generate
    if (ASSUME) begin : g_assume
      always_comb begin
        if (armed_q && rst_n) begin
          assume (!allocate[3] && !busy_q[3]);
          if (allocate[2]) assume (stream_position == 2'd2 && stream_count == 2'd3);
          if (gap_q == 3'd1) assume (!busy_q[2]);
        end
      end
    end else begin : g_assert
      always_comb begin
        if (armed_q && rst_n) begin
          assert (!allocate[3] && !busy_q[3]);
          if (allocate[2]) assert (stream_position == 2'd2 && stream_count == 2'd3);
          if (gap_q == 3'd1) assert (!busy_q[2]);
        end
      end
    end
  endgenerate

`ifdef COVER
  always_comb if (armed_q && rst_n) cover (busy_q[2] && busy_q[1] && busy_q[0]);
  always_comb if (armed_q && rst_n) cover (gap_q == 3'd1);
`endif

endmodule

// OPERAND PORT
module bank_port_check (
  input logic       clk,
  input logic       rst_n,
  input logic       rd_valid,
  input logic [1:0] rd_pos,
  input logic [1:0] rd_count,
  input logic       port_load_q
);

  logic beat_due;
  logic rst_n_q;
  logic armed_q = 1'b0;   // armed at the edge that clears the schedule
  logic load_q;

  bank_beat_schedule u_schedule (.*);

  always_ff @(posedge clk) begin
    if (!rst_n_q) armed_q <= 1'b1;
    load_q <= port_load_q;
  end

  always_comb if (armed_q && beat_due) assert (load_q);

`ifdef COVER
  always_comb if (armed_q) cover (beat_due && u_schedule.k_q[0] == 2'd3 && u_schedule.given_q[0] == 2'd3);
`endif

endmodule

`ifdef CHECK_CONTEXTS
bind rf_bank_reader reader_context_check u_context_check (.*);
`elsif CHECK_PORT
// bank_contexts proves these invariants on the same harness: the port proof
// takes them as given.
bind rf_bank_reader reader_context_check #(.ASSUME(1'b1)) u_context_check (.*);
`endif
`ifdef CHECK_PORT
bind rf_bank bank_port_check u_port_check (.*);
`endif

