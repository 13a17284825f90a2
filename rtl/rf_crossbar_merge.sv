// One bank's contribution to the three operand buses of its row, behind the bank's receive register.
module rf_crossbar_merge (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [2:0][127:0] partial_in,   // buses from the banks to the west
  input  logic [127:0]      bank_data,
  input  logic              load,         // a bus selects this bank in the next cycle
  input  logic [2:0]        select,
  output logic [2:0][127:0] partial_out
);

  // The port is taken at the channel beside the bank, so that no path runs
  // from a bank's port register across the die in one cycle.
  // An unselected bank's data is masked below, so the register is clocked
  // only while a bus selects the bank.
  logic [127:0] bank_q;
  logic         bank_clock;

  rf_clock_gate u_gate (
    .clock      (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clock(bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    bank_q <= bank_data;
  end

  always_comb begin
    for (int bus = 0; bus < 3; bus++) begin
      partial_out[bus] = partial_in[bus] | (bank_q & {128{select[bus]}});
    end
  end

endmodule
