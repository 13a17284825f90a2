// SRAM CLOCK EDGES
// One line for each rising edge at the clock pin of a slot's SRAM, with the
// cycle that the edge ends. The cycle count comes from the falling edges of
// the bank clock, so that it never races the edge it numbers.
module sram_clock_monitor (
  input logic       clk,
  input logic       scan_en,
  input logic [7:0] sram_clock
);

  int cycle = -1;   // the cycle that the next rising edge of clk ends
  int edges = 0;

  always @(negedge clk) cycle++;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    always @(posedge sram_clock[s]) begin
      edges++;
      if (clk !== 1'b1)
        $display("SRAM CLOCK FAIL %m: an edge of slot %0d while clk is %b at %0t", s, clk, $time);
      $display("sram_edge %m slot %0d cycle %0d scan_en %b", s, cycle, scan_en);
    end
  end

  final $display("sram_clock_monitor %m: %0d edges in %0d cycles", edges, cycle + 1);

endmodule

bind rf_bank_memory sram_clock_monitor u_sram_clock_monitor (
  .clk       (clk),
  .scan_en   (scan_en),
  .sram_clock({g_slot[7].u_sram.clock, g_slot[6].u_sram.clock, g_slot[5].u_sram.clock, g_slot[4].u_sram.clock,
               g_slot[3].u_sram.clock, g_slot[2].u_sram.clock, g_slot[1].u_sram.clock, g_slot[0].u_sram.clock})
);
