// Port lists of the kit's clock-gating cell and SRAM macro, as black boxes
// for the schedule proofs. Every proof checks that none of them is left in
// the logic that its properties depend on.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

(* blackbox *)
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
endmodule
