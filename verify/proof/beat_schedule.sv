// The cycles in which a bank's op_data carries a beat, from the streams at
// its pins (Tarifa-RF interface note, section rf_bank, Read streams): the
// stream at position p of an instruction whose first stream came in cycle
// c carries beat b in cycle c + 4 + k + p + k * b. The schedule drops its
// streams one cycle after rst_n is low, as the bank's reset register does.
// At most two instructions have beats to come: the next one after an
// instruction starts B >= 8k cycles later.
module bank_beat_schedule (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rd_valid,
  input  logic [1:0] rd_pos,
  input  logic [1:0] rd_count,
  output logic       rst_n_q,
  output logic       beat_due
);

  logic [1:0] on_q;            // [0] the latest instruction, [1] the one before
  logic [1:0] k_q     [2];
  logic [1:0] given_q [2];     // streams given
  logic [4:0] since_q [2];     // cycles since the first stream, up to 31

  always_comb begin
    beat_due = 1'b0;
    for (int i = 0; i < 2; i++) begin
      for (int p = 0; p < 3; p++) begin
        for (int b = 0; b < 8; b++) begin
          if (on_q[i] && 2'(p) < given_q[i]
              && {1'b0, since_q[i]} == 6'(4 + p) + 6'(k_q[i]) * 6'(b + 1)) begin
            beat_due = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    if (!rst_n_q) begin
      on_q <= 2'b00;
    end else if (rst_n && rd_valid && rd_pos == 2'd0) begin
      on_q <= {on_q[0], 1'b1};
    end
    for (int i = 0; i < 2; i++) begin
      if (since_q[i] != 5'd31) since_q[i] <= since_q[i] + 5'd1;
    end
    if (rst_n && rd_valid) begin
      if (rd_pos == 2'd0) begin
        k_q[1]     <= k_q[0];
        given_q[1] <= given_q[0];
        since_q[1] <= (since_q[0] == 5'd31) ? 5'd31 : since_q[0] + 5'd1;
        k_q[0]     <= rd_count;
        given_q[0] <= 2'd1;
        since_q[0] <= 5'd1;
      end else begin
        given_q[0] <= given_q[0] + 2'd1;
      end
    end
  end

endmodule

