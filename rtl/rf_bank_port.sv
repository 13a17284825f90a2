// Operand port: entry select, lane rotation and the op_data register.
module rf_bank_port #(
  parameter int ROW_ENTRIES = 4
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [ROW_ENTRIES-1:0][7:0][31:0] entries,
  input  logic                              port_load_q,
  input  logic [7:0][ROW_ENTRIES-1:0]       entry_select_q,
  input  logic [3:0][7:0]                   slot_select_q,
  output logic [127:0]                      op_data
);

  // ENTRY SELECT
  logic [7:0][31:0] row;

  always_comb begin
    row = '0;
    for (int s = 0; s < 8; s++) begin
      for (int e = 0; e < ROW_ENTRIES; e++) begin
        row[s] |= {32{entry_select_q[s][e]}} & entries[e][s];
      end
    end
  end

  // LANE ROTATION
  // A uniform stream selects slot 0 on every lane.
  logic [3:0][31:0] lanes;

  always_comb begin
    lanes = '0;
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < 8; s++) begin
        lanes[j] |= {32{slot_select_q[j][s]}} & row[s];
      end
    end
  end

  // PORT REGISTER
  logic             port_clock;
  logic [3:0][31:0] port_q;

  rf_clock_gate u_port_gate (
    .clock      (clk),
    .enable     (port_load_q),
    .test_enable(scan_en),
    .gated_clock(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_q <= lanes;
  end

  assign op_data = port_q;

endmodule
