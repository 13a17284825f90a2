// One bank's contribution to the three operand buses of its row, behind the bank's receive register.
module rf_crossbar_merge (
  input  logic              clk,
  input  logic [2:0][127:0] partial_in,   // buses from the banks to the west
  input  logic [127:0]      bank_data,
  input  logic [2:0]        select,
  output logic [2:0][127:0] partial_out
);

  // The port is taken at the channel beside the bank, so that no path runs
  // from a bank's port register across the die in one cycle.
  logic [127:0] bank_q;

  always_ff @(posedge clk) begin
    bank_q <= bank_data;
  end

  always_comb begin
    for (int bus = 0; bus < 3; bus++) begin
      partial_out[bus] = partial_in[bus] | (bank_q & {128{select[bus]}});
    end
  end

endmodule
