// Bank partition of the operand register file: eight SRAM slots with their read and write-back pipelines.
module rf_bank #(
  parameter int ROW_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,
  input  logic         rd_valid,
  input  logic [5:0]   rd_addr,
  input  logic [2:0]   rd_rot,
  input  logic [1:0]   rd_pos,
  input  logic [1:0]   rd_count,
  input  logic         wb_valid,
  input  logic [5:0]   wb_addr,
  input  logic [2:0]   wb_beat,
  input  logic [2:0]   wb_rot,
  input  logic [3:0]   wb_mask,
  input  logic         wb_full,
  input  logic         wb_detect,
  input  logic [127:0] wb_data,
  output logic [127:0] op_data
);

  // SCAN
  // The chains are stitched in the layout.
  logic unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 1'b0;

  // RESET AND CYCLE PARITY
  logic rst_n_q;
  logic cycle_odd_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // The parity leaves reset set because the first working cycle is odd.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cycle_odd_q <= 1'b1;
    end else begin
      cycle_odd_q <= !cycle_odd_q;
    end
  end

  // EDGE REGISTERS
  logic             rd_valid_q;
  logic [5:0]       rd_addr_q;
  logic [2:0]       rd_rot_q;
  logic [1:0]       rd_pos_q;
  logic [1:0]       rd_count_q;
  logic             wb_valid_q;
  logic [5:0]       wb_addr_q;
  logic [2:0]       wb_beat_q;
  logic [2:0]       wb_rot_q;
  logic [3:0]       wb_mask_q;
  logic             wb_full_q;
  logic             wb_detect_q;
  logic [3:0][31:0] wb_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rd_valid_q <= 1'b0;
      wb_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
      wb_valid_q <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q   <= rd_addr;
    rd_rot_q    <= rd_rot;
    rd_pos_q    <= rd_pos;
    rd_count_q  <= rd_count;
  end

  // The write-back registers load only with a beat, because every use of
  // them is qualified by wb_valid_q.
  logic wb_clock;

  rf_clock_gate u_wb_gate (
    .clock      (clk),
    .enable     (wb_valid),
    .test_enable(scan_en),
    .gated_clock(wb_clock)
  );

  always_ff @(posedge wb_clock) begin
    wb_addr_q   <= wb_addr;
    wb_beat_q   <= wb_beat;
    wb_rot_q    <= wb_rot;
    wb_mask_q   <= wb_mask;
    wb_full_q   <= wb_full;
    wb_detect_q <= wb_detect;
    wb_data_q   <= wb_data;
  end

  // UNIFORM FLAGS
  logic       stream_uniform;
  logic       flag_write;
  logic [5:0] flag_address;
  logic       flag_value;

  rf_bank_flags u_flags (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .lookup_address(rd_addr_q),
    .lookup_value  (stream_uniform),
    .flag_write    (flag_write),
    .flag_address  (flag_address),
    .flag_value    (flag_value)
  );

  // READ SCHEDULER
  logic                        read_request;
  logic [7:0]                  read_address;
  logic [ROW_ENTRIES-1:0]      land_q;
  logic                        port_load_q;
  logic [7:0][ROW_ENTRIES-1:0] entry_select_q;
  logic [3:0][7:0]             slot_select_q;

  rf_bank_reader #(
    .ROW_ENTRIES(ROW_ENTRIES)
  ) u_reader (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .stream_valid   (rd_valid_q),
    .stream_address (rd_addr_q),
    .stream_rotation(rd_rot_q),
    .stream_position(rd_pos_q),
    .stream_count   (rd_count_q),
    .stream_uniform (stream_uniform),
    .read_request   (read_request),
    .read_address   (read_address),
    .land_q         (land_q),
    .port_load_q    (port_load_q),
    .entry_select_q (entry_select_q),
    .slot_select_q  (slot_select_q)
  );

  // WRITE-BACK
  logic             row_load;
  logic [7:0][31:0] row_data;
  logic             write_issue;
  logic [7:0]       write_address;
  logic [7:0]       write_slots;

  rf_bank_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .cycle_odd_q  (cycle_odd_q),
    .wb_valid_q   (wb_valid_q),
    .wb_addr_q    (wb_addr_q),
    .wb_beat_q    (wb_beat_q),
    .wb_rot_q     (wb_rot_q),
    .wb_mask_q    (wb_mask_q),
    .wb_full_q    (wb_full_q),
    .wb_detect_q  (wb_detect_q),
    .wb_data_q    (wb_data_q),
    .flag_write   (flag_write),
    .flag_address (flag_address),
    .flag_value   (flag_value),
    .row_load     (row_load),
    .row_data     (row_data),
    .write_issue  (write_issue),
    .write_address(write_address),
    .write_slots  (write_slots)
  );

  // SRAMS
  logic [7:0][31:0] read_data;

  rf_bank_memory u_memory (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_address (read_address),
    .write_issue  (write_issue),
    .write_address(write_address),
    .write_slots  (write_slots),
    .row_load     (row_load),
    .row_data     (row_data),
    .read_data    (read_data)
  );

  // ROW BUFFER
  logic [ROW_ENTRIES-1:0][7:0][31:0] entries;

  rf_bank_rowbuf #(
    .ROW_ENTRIES(ROW_ENTRIES)
  ) u_rowbuf (
    .clk      (clk),
    .scan_en  (scan_en),
    .land_q   (land_q),
    .read_data(read_data),
    .entries  (entries)
  );

  // OPERAND PORT
  rf_bank_port #(
    .ROW_ENTRIES(ROW_ENTRIES)
  ) u_port (
    .clk           (clk),
    .scan_en       (scan_en),
    .entries       (entries),
    .port_load_q   (port_load_q),
    .entry_select_q(entry_select_q),
    .slot_select_q (slot_select_q),
    .op_data       (op_data)
  );

endmodule
