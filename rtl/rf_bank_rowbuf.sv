// Row buffer: one 256-bit entry for each read context, loaded from the SRAM outputs.
module rf_bank_rowbuf #(
  parameter int ROW_ENTRIES = 4
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [ROW_ENTRIES-1:0]            land_q,
  input  logic [7:0][31:0]                  read_data,
  output logic [ROW_ENTRIES-1:0][7:0][31:0] entries
);

  for (genvar e = 0; e < ROW_ENTRIES; e++) begin : g_entry
    logic             entry_clock;
    logic [7:0][31:0] entry_q;

    rf_clock_gate u_gate (
      .clock      (clk),
      .enable     (land_q[e]),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= read_data;
    end

    assign entries[e] = entry_q;
  end

endmodule
