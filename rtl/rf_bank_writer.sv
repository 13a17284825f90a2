// Write-back path: uniform detection, row assembly and the write slot.
module rf_bank_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cycle_odd_q,
  input  logic             wb_valid_q,
  input  logic [5:0]       wb_addr_q,
  input  logic [2:0]       wb_beat_q,
  input  logic [2:0]       wb_rot_q,
  input  logic [3:0]       wb_mask_q,
  input  logic             wb_full_q,
  input  logic             wb_detect_q,
  input  logic [3:0][31:0] wb_data_q,
  output logic             flag_write,
  output logic [5:0]       flag_address,
  output logic             flag_value,
  output logic             row_load,
  output logic [7:0][31:0] row_data,
  output logic             write_issue,
  output logic [7:0]       write_address,
  output logic [7:0]       write_slots
);

  // UNIFORM DETECTION
  // Lanes are compared before rotation, because equality does not depend
  // on the slot that a lane lands in. Beat 0 is compared with its own lane 0
  // on a separate comparator, which keeps the first-value select off the
  // flag path of beat 7.
  logic        first_beat;
  logic        last_beat;
  logic        beat_equal;    // every lane equals the first value
  logic        first_equal;   // lanes 1 to 3 equal lane 0
  logic [31:0] first_value_q;
  logic        all_equal_q;

  assign first_beat = wb_beat_q == 3'd0;
  assign last_beat = wb_beat_q == 3'd7;

  always_comb begin
    beat_equal = 1'b1;
    first_equal = 1'b1;
    for (int j = 0; j < 4; j++) begin
      beat_equal &= wb_data_q[j] == first_value_q;
      first_equal &= wb_data_q[j] == wb_data_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid_q && first_beat) begin
      first_value_q <= wb_data_q[0];
      all_equal_q   <= first_equal;
    end else if (wb_valid_q) begin
      all_equal_q   <= all_equal_q && beat_equal;
    end
  end

  assign flag_write = wb_valid_q && (first_beat || last_beat);
  assign flag_address = wb_addr_q;
  assign flag_value = last_beat && wb_full_q && wb_detect_q && all_equal_q && beat_equal;

  // ROW ASSEMBLY
  // The first beat of a row is held unrotated. With the second beat the
  // eight lanes are in rotated slot order, and slot s takes lane s - q.
  logic             half_clock;
  logic [3:0][31:0] half_data_q;
  logic [3:0]       half_mask_q;
  logic [7:0][31:0] lane_data;
  logic [7:0]       lane_mask;
  logic [7:0][31:0] data_by_1;
  logic [7:0]       mask_by_1;
  logic [7:0][31:0] data_by_2;
  logic [7:0]       mask_by_2;
  logic [7:0]       row_slots;

  rf_clock_gate u_half_gate (
    .clock      (clk),
    .enable     (wb_valid_q && !wb_beat_q[0]),
    .test_enable(scan_en),
    .gated_clock(half_clock)
  );

  always_ff @(posedge half_clock) begin
    half_data_q <= wb_data_q;
    half_mask_q <= wb_mask_q;
  end

  assign lane_data = {wb_data_q, half_data_q};
  assign lane_mask = {wb_mask_q, half_mask_q};

  // rotation by q
  assign data_by_1 = wb_rot_q[0] ? {lane_data[6:0], lane_data[7]} : lane_data;
  assign mask_by_1 = wb_rot_q[0] ? {lane_mask[6:0], lane_mask[7]} : lane_mask;
  assign data_by_2 = wb_rot_q[1] ? {data_by_1[5:0], data_by_1[7:6]} : data_by_1;
  assign mask_by_2 = wb_rot_q[1] ? {mask_by_1[5:0], mask_by_1[7:6]} : mask_by_1;
  assign row_data = wb_rot_q[2] ? {data_by_2[3:0], data_by_2[7:4]} : data_by_2;
  assign row_slots = wb_rot_q[2] ? {mask_by_2[3:0], mask_by_2[7:4]} : mask_by_2;

  // WRITE SLOT
  // The SRAMs take writes at the end of odd cycles, so a row completed in
  // an odd cycle is held one cycle before its address is registered. Its
  // data goes to the SRAM input registers at once, where it stays until
  // the next row completes.
  logic       row_complete;
  logic [7:0] row_address;
  logic       pending_q;
  logic [7:0] pending_address_q;
  logic [7:0] pending_slots_q;

  assign row_complete = wb_valid_q && wb_beat_q[0];
  assign row_address = {wb_addr_q, wb_beat_q[2:1]};
  assign row_load = row_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= row_complete && cycle_odd_q;
    end
  end

  always_ff @(posedge clk) begin
    if (row_complete) begin
      pending_address_q <= row_address;
      pending_slots_q   <= row_slots;
    end
  end

  assign write_issue = pending_q || (row_complete && !cycle_odd_q);
  assign write_address = pending_q ? pending_address_q : row_address;
  assign write_slots = pending_q ? pending_slots_q : row_slots;

endmodule
