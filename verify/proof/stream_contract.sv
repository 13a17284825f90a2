// The rules for the read streams at a bank's pins (Tarifa-RF interface note,
// section rf_bank, Read streams), as assumptions (ASSUME = 1) or as
// assertions (ASSUME = 0). Inputs in cycles with rst_n low are not judged:
// the bank takes no stream then.
module bank_stream_contract #(
  parameter bit       ASSUME  = 1'b1,
  parameter bit [3:0] ARM_AGE = 4'd0   // first proof step whose reset arms the rules
) (
  input logic       clk,
  input logic       rst_n,
  input logic       rd_valid,
  input logic [5:0] rd_addr,
  input logic [2:0] rd_rot,
  input logic [1:0] rd_pos,
  input logic [1:0] rd_count
);

  // The proof starts from any state: the rules hold from the first reset
  // at step ARM_AGE or later.
  logic       armed_q = 1'b0;
  logic [3:0] step_q = 4'd0;   // proof steps, up to 15

  logic [1:0] age_q;           // cycles since reset, up to 2
  logic       odd_q;
  logic       open_q;          // an instruction has started since reset
  logic [4:0] since_q;         // cycles since its first stream, up to 31
  logic [1:0] k_q;
  logic [1:0] given_q;         // its streams so far
  logic [2:0] rot_q;
  logic [5:0] addr_q [2];      // addresses of its streams 0 and 1

  // Issue spacing B of the instruction before.
  logic [4:0] spacing;

  always_comb begin
    case (k_q)
      2'd1:    spacing = 5'd8;
      2'd2:    spacing = 5'd18;
      default: spacing = 5'd26;
    endcase
  end

  logic ok;

  always_comb begin
    ok = 1'b1;
    if (rd_valid && rst_n) begin
      // even cycles only, from cycle 2 after a reset
      if (age_q != 2'd2 || odd_q) ok = 1'b0;
      if (rd_count == 2'd0 || rd_pos >= rd_count) ok = 1'b0;
      if (rd_pos == 2'd0) begin
        // the first stream of an instruction, c + B or later
        if (open_q && since_q < spacing) ok = 1'b0;
      end else begin
        // position p in cycle c + 2p, after position p - 1, with the same
        // rd_count and rd_rot and another rd_addr
        if (!open_q || rd_pos != given_q || rd_count != k_q || rd_rot != rot_q
            || since_q != {2'd0, rd_pos, 1'b0}) ok = 1'b0;
        if (rd_addr == addr_q[0] || (rd_pos == 2'd2 && rd_addr == addr_q[1])) ok = 1'b0;
      end
    end
  end

  generate
    if (ASSUME) begin : g_assume
      always_comb if (armed_q) assume (ok);
    end else begin : g_assert
      always_comb if (armed_q) assert (ok);
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (step_q != 4'd15) step_q <= step_q + 4'd1;
    if (!rst_n && step_q >= ARM_AGE) armed_q <= 1'b1;
    if (!rst_n) begin
      age_q  <= 2'd0;
      odd_q  <= 1'b0;
      open_q <= 1'b0;
    end else begin
      if (age_q != 2'd2) age_q <= age_q + 2'd1;
      odd_q <= !odd_q;
      if (since_q != 5'd31) since_q <= since_q + 5'd1;
      if (rd_valid && rd_pos == 2'd0) begin
        open_q    <= 1'b1;
        since_q   <= 5'd1;
        k_q       <= rd_count;
        given_q   <= 2'd1;
        rot_q     <= rd_rot;
        addr_q[0] <= rd_addr;
      end else if (rd_valid) begin
        given_q   <= given_q + 2'd1;
        addr_q[1] <= rd_addr;
      end
    end
  end

endmodule
