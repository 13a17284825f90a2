// SRAM input registers and the eight slot SRAMs of a bank.
module rf_bank_memory (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read_request,
  input  logic [7:0]       read_address,
  input  logic             write_issue,
  input  logic [7:0]       write_address,
  input  logic [7:0]       write_slots,
  input  logic             row_load,
  input  logic [7:0][31:0] row_data,
  output logic [7:0][31:0] read_data
);

  // CLOCK GATES
  logic address_clock;
  logic data_clock;
  logic [7:0] next_address;

  rf_clock_gate u_address_gate (
    .clock      (clk),
    .enable     (read_request || write_issue),
    .test_enable(scan_en),
    .gated_clock(address_clock)
  );

  rf_clock_gate u_data_gate (
    .clock      (clk),
    .enable     (row_load),
    .test_enable(scan_en),
    .gated_clock(data_clock)
  );

  assign next_address = read_request ? read_address : write_address;

  // SLOTS
  // Every SRAM has its own copy of the address register, placed at its pins.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic        chip_enable_q;
    logic        write_enable_q;
    logic [7:0]  address_q;
    logic [31:0] write_data_q;
    logic        sram_clock;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chip_enable_q  <= 1'b0;
        write_enable_q <= 1'b0;
      end else begin
        chip_enable_q  <= read_request || (write_issue && write_slots[s]);
        write_enable_q <= write_issue && write_slots[s];
      end
    end

    always_ff @(posedge address_clock) begin
      address_q <= next_address;
    end

    always_ff @(posedge data_clock) begin
      write_data_q <= row_data[s];
    end

    // The SRAM is clocked only in the cycle of its access. The chip enable
    // loads on the free clock, so that it falls after each access, and
    // scan_en holds the gate shut, so that a shift leaves the SRAM as it was.
    rf_clock_gate u_sram_gate (
      .clock      (clk),
      .enable     (chip_enable_q && !scan_en),
      .test_enable(1'b0),
      .gated_clock(sram_clock)
    );

    rf_sram u_sram (
      .clock       (sram_clock),
      .chip_enable (chip_enable_q),
      .write_enable(write_enable_q),
      .address     (address_q),
      .write_data  (write_data_q),
      .read_data   (read_data[s])
    );
  end

endmodule
