`timescale 1ns/1ps

module block_power_tb;

  tarifa_rf_tb bench ();

  // ACTIVITY WINDOW
  // From the rising edge of rst_n at the top's port to the end of the run.
  // The SAIF writer counts its durations from time 0, so the start is
  // printed for them to be taken back to the window.

  string   saif_file = "activity.saif";
  realtime window_start = 0.0;
  bit      recording = 1'b0;
  int      cycles = 0;

  initial begin
    void'($value$plusargs("saif=%s", saif_file));
    @(posedge bench.rst_n);
    window_start = $realtime;
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
    recording = 1'b1;
  end

  always @(posedge bench.clk)
    if (recording) cycles++;

  final
    if (recording)
      $display("WINDOW start_ps %0d cycles %0d", longint'(window_start * 1000.0), cycles);
    else
      $display("WINDOW not opened: rst_n never rose");

endmodule
