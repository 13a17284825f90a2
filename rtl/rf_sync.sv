// Two-flop synchronizer for an asynchronous level.
module rf_sync (
  input  logic clk,
  input  logic d,  // asynchronous level
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
