// Uniform flags of a bank, one for each warp and register group.
module rf_bank_flags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [5:0] lookup_address,
  output logic       lookup_value,
  input  logic       flag_write,
  input  logic [5:0] flag_address,
  input  logic       flag_value
);

  logic [63:0] flags_q;
  logic        flags_clock;

  // The flags are clocked only for a write or a reset.
  rf_clock_gate u_gate (
    .clock      (clk),
    .enable     (flag_write || !rst_n),
    .test_enable(scan_en),
    .gated_clock(flags_clock)
  );

  always_ff @(posedge flags_clock) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else if (flag_write) begin
      flags_q[flag_address] <= flag_value;
    end
  end

  assign lookup_value = flags_q[lookup_address];

endmodule
