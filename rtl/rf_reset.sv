// Reset synchronizer and the reset pipeline to the banks and the top.
module rf_reset (
  input  logic       clk,
  input  logic       rst_n,       // asynchronous
  output logic [7:0] bank_rst_n,  // stage 4, the banks register it once more
  output logic [4:0] core_rst_n   // stage 5, one copy per unit of the top
);

  logic synced_rst_n;
  logic stage3_rst_n;
  logic core_stage4_rst_n;

  rf_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_rst_n)
  );

  // PIPELINE
  // The stage 4 copies are kept apart so that each one can be placed
  // beside its bank. The top takes one more stage so that its registers
  // leave reset at the same edge as those inside the banks.
  always_ff @(posedge clk) begin
    stage3_rst_n <= synced_rst_n;
    bank_rst_n <= {8{stage3_rst_n}};
    core_stage4_rst_n <= stage3_rst_n;
    core_rst_n <= {5{core_stage4_rst_n}};
  end

endmodule
