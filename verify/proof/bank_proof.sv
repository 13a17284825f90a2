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

endmodule

// READ CONTEXTS
module reader_context_check (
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

  always_comb begin
    if (armed_q && rst_n) begin
      assert (!allocate[3] && !busy_q[3]);
      if (allocate[2]) assert (stream_position == 2'd2 && stream_count == 2'd3);
      if (gap_q == 3'd1) assert (!busy_q[2]);
    end
  end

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
`endif
`ifdef CHECK_PORT
bind rf_bank bank_port_check u_port_check (.*);
`endif

