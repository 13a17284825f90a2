// Top level of the Tarifa-RF operand register file.
module tarifa_rf (
  // WEST EDGE
  input  logic         iss_valid,
  output logic         iss_ready,
  input  logic         iss_cfg,
  input  logic [3:0]   iss_warp,
  input  logic [4:0]   iss_src_a,
  input  logic [4:0]   iss_src_b,
  input  logic [4:0]   iss_src_c,
  input  logic [2:0]   iss_src_en,
  input  logic [4:0]   iss_dst,
  input  logic         iss_dst_en,
  input  logic [31:0]  iss_mask,
  input  logic         wb_valid,
  input  logic [127:0] wb_data,
  output logic         wb_error,

  // EAST EDGE
  output logic         op_valid,
  output logic [2:0]   op_beat,
  output logic [127:0] op_a_data,
  output logic [127:0] op_b_data,
  output logic [127:0] op_c_data,

  // CLOCK, RESET AND TEST
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  // CLOCK AND RESET
  logic       core_clk;
  logic [7:0] bank_rst_n;
  logic [4:0] core_rst_n;  // issue, config, queue, write-back, crossbar

  rf_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  rf_reset u_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .bank_rst_n (bank_rst_n),
    .core_rst_n (core_rst_n)
  );

  // ISSUE
  logic            packet_valid;
  logic            packet_cfg;
  logic [3:0]      packet_warp;
  logic [4:0]      packet_dst;
  logic [31:0]     packet_mask;
  logic [2:0]      packet_rotation;
  logic            packet_detect;
  logic            clear_error;
  logic            enqueue;
  logic            accept_dst;
  logic            queue_full_next;
  logic [7:0]      rd_valid;
  logic [7:0][5:0] rd_addr;
  logic [7:0][2:0] rd_rot;
  logic [7:0][1:0] rd_pos;
  logic [7:0][1:0] rd_count;
  logic            op_start;
  logic [1:0]      op_count;
  logic [2:0]      bus_on;
  logic [2:0][2:0] bus_bank;
  logic            bus_b_position;
  logic [1:0]      bus_c_position;

  rf_issue u_issue (
    .clk             (core_clk),
    .rst_n           (core_rst_n[0]),
    .iss_valid       (iss_valid),
    .iss_ready       (iss_ready),
    .iss_cfg         (iss_cfg),
    .iss_warp        (iss_warp),
    .iss_src_a       (iss_src_a),
    .iss_src_b       (iss_src_b),
    .iss_src_c       (iss_src_c),
    .iss_src_en      (iss_src_en),
    .iss_dst         (iss_dst),
    .iss_dst_en      (iss_dst_en),
    .iss_mask        (iss_mask),
    .packet_valid    (packet_valid),
    .packet_cfg      (packet_cfg),
    .packet_warp     (packet_warp),
    .packet_dst      (packet_dst),
    .packet_mask     (packet_mask),
    .packet_rotation (packet_rotation),
    .enqueue         (enqueue),
    .accept_dst      (accept_dst),
    .queue_full_next (queue_full_next),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .rd_rot          (rd_rot),
    .rd_pos          (rd_pos),
    .rd_count        (rd_count),
    .op_start        (op_start),
    .bus_on          (bus_on),
    .bus_bank        (bus_bank),
    .bus_b_position  (bus_b_position),
    .bus_c_position  (bus_c_position),
    .op_count        (op_count)
  );

  rf_config u_config (
    .clk          (core_clk),
    .rst_n        (core_rst_n[1]),
    .packet_valid (packet_valid),
    .packet_cfg   (packet_cfg),
    .packet_warp  (packet_warp),
    .packet_dst   (packet_dst),
    .packet_value (packet_mask[2:0]),
    .rotation     (packet_rotation),
    .detect       (packet_detect),
    .clear_error  (clear_error)
  );

  // WRITE-BACK
  logic         pending;
  logic         release_beat;
  logic         beat_seven;
  logic         pop;
  logic [3:0]   head_warp;
  logic [4:0]   head_dst;
  logic [31:0]  head_mask;
  logic [2:0]   head_rotation;
  logic         head_full;
  logic         head_detect;
  logic [7:0]   bank_wb_valid;
  logic [5:0]   bank_wb_addr;
  logic [2:0]   bank_wb_beat;
  logic [2:0]   bank_wb_rot;
  logic [3:0]   bank_wb_mask;
  logic         bank_wb_full;
  logic         bank_wb_detect;
  logic [127:0] bank_wb_data;

  rf_dest_queue u_dest_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_n[2]),
    .accept_dst    (accept_dst),
    .release_beat  (release_beat),
    .beat_seven    (beat_seven),
    .pending       (pending),
    .full_next     (queue_full_next),
    .push          (enqueue),
    .push_warp     (packet_warp),
    .push_dst      (packet_dst),
    .push_mask     (packet_mask),
    .push_rotation (packet_rotation),
    .push_detect   (packet_detect),
    .pop           (pop),
    .head_warp     (head_warp),
    .head_dst      (head_dst),
    .head_mask     (head_mask),
    .head_rotation (head_rotation),
    .head_full     (head_full),
    .head_detect   (head_detect)
  );

  rf_writeback u_writeback (
    .clk            (core_clk),
    .rst_n          (core_rst_n[3]),
    .wb_valid       (wb_valid),
    .wb_data        (wb_data),
    .wb_error       (wb_error),
    .clear_error    (clear_error),
    .pending        (pending),
    .release_beat   (release_beat),
    .beat_seven     (beat_seven),
    .pop            (pop),
    .head_warp      (head_warp),
    .head_dst       (head_dst),
    .head_mask      (head_mask),
    .head_rotation  (head_rotation),
    .head_full      (head_full),
    .head_detect    (head_detect),
    .bank_wb_valid  (bank_wb_valid),
    .bank_wb_addr   (bank_wb_addr),
    .bank_wb_beat   (bank_wb_beat),
    .bank_wb_rot    (bank_wb_rot),
    .bank_wb_mask   (bank_wb_mask),
    .bank_wb_full   (bank_wb_full),
    .bank_wb_detect (bank_wb_detect),
    .bank_wb_data   (bank_wb_data)
  );

  // BANKS
  // The scan chain runs through the banks in order. The top's own
  // registers are stitched behind u_bank7 in the layout.
  logic [7:0]        scan_chain;
  logic [7:0][127:0] bank_data;

  rf_bank u_bank0 (
    .clk       (core_clk),
    .rst_n     (bank_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_chain[0]),
    .rd_valid  (rd_valid[0]),
    .rd_addr   (rd_addr[0]),
    .rd_rot    (rd_rot[0]),
    .rd_pos    (rd_pos[0]),
    .rd_count  (rd_count[0]),
    .wb_valid  (bank_wb_valid[0]),
    .wb_addr   (bank_wb_addr),
    .wb_beat   (bank_wb_beat),
    .wb_rot    (bank_wb_rot),
    .wb_mask   (bank_wb_mask),
    .wb_full   (bank_wb_full),
    .wb_detect (bank_wb_detect),
    .wb_data   (bank_wb_data),
    .op_data   (bank_data[0])
  );

  rf_bank u_bank1 (
    .clk       (core_clk),
    .rst_n     (bank_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[0]),
    .scan_out  (scan_chain[1]),
    .rd_valid  (rd_valid[1]),
    .rd_addr   (rd_addr[1]),
    .rd_rot    (rd_rot[1]),
    .rd_pos    (rd_pos[1]),
    .rd_count  (rd_count[1]),
    .wb_valid  (bank_wb_valid[1]),
    .wb_addr   (bank_wb_addr),
    .wb_beat   (bank_wb_beat),
    .wb_rot    (bank_wb_rot),
    .wb_mask   (bank_wb_mask),
    .wb_full   (bank_wb_full),
    .wb_detect (bank_wb_detect),
    .wb_data   (bank_wb_data),
    .op_data   (bank_data[1])
  );

  rf_bank u_bank2 (
    .clk       (core_clk),
    .rst_n     (bank_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[1]),
    .scan_out  (scan_chain[2]),
    .rd_valid  (rd_valid[2]),
    .rd_addr   (rd_addr[2]),
    .rd_rot    (rd_rot[2]),
    .rd_pos    (rd_pos[2]),
    .rd_count  (rd_count[2]),
    .wb_valid  (bank_wb_valid[2]),
    .wb_addr   (bank_wb_addr),
    .wb_beat   (bank_wb_beat),
    .wb_rot    (bank_wb_rot),
    .wb_mask   (bank_wb_mask),
    .wb_full   (bank_wb_full),
    .wb_detect (bank_wb_detect),
    .wb_data   (bank_wb_data),
    .op_data   (bank_data[2])
  );

  rf_bank u_bank3 (
    .clk       (core_clk),
    .rst_n     (bank_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[2]),
    .scan_out  (scan_chain[3]),
    .rd_valid  (rd_valid[3]),
    .rd_addr   (rd_addr[3]),
    .rd_rot    (rd_rot[3]),
    .rd_pos    (rd_pos[3]),
    .rd_count  (rd_count[3]),
    .wb_valid  (bank_wb_valid[3]),
    .wb_addr   (bank_wb_addr),
    .wb_beat   (bank_wb_beat),
    .wb_rot    (bank_wb_rot),
    .wb_mask   (bank_wb_mask),
    .wb_full   (bank_wb_full),
    .wb_detect (bank_wb_detect),
    .wb_data   (bank_wb_data),
    .op_data   (bank_data[3])
  );

  rf_bank u_bank4 (
    .clk       (core_clk),
    .rst_n     (bank_rst_n[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[3]),
    .scan_out  (scan_chain[4]),
    .rd_valid  (rd_valid[4]),
    .rd_addr   (rd_addr[4]),
    .rd_rot    (rd_rot[4]),
    .rd_pos    (rd_pos[4]),
    .rd_count  (rd_count[4]),
    .wb_valid  (bank_wb_valid[4]),
    .wb_addr   (bank_wb_addr),
    .wb_beat   (bank_wb_beat),
    .wb_rot    (bank_wb_rot),
    .wb_mask   (bank_wb_mask),
    .wb_full   (bank_wb_full),
    .wb_detect (bank_wb_detect),
    .wb_data   (bank_wb_data),
    .op_data   (bank_data[4])
  );

  rf_bank u_bank5 (
    .clk       (core_clk),
    .rst_n     (bank_rst_n[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[4]),
    .scan_out  (scan_chain[5]),
    .rd_valid  (rd_valid[5]),
    .rd_addr   (rd_addr[5]),
    .rd_rot    (rd_rot[5]),
    .rd_pos    (rd_pos[5]),
    .rd_count  (rd_count[5]),
    .wb_valid  (bank_wb_valid[5]),
    .wb_addr   (bank_wb_addr),
    .wb_beat   (bank_wb_beat),
    .wb_rot    (bank_wb_rot),
    .wb_mask   (bank_wb_mask),
    .wb_full   (bank_wb_full),
    .wb_detect (bank_wb_detect),
    .wb_data   (bank_wb_data),
    .op_data   (bank_data[5])
  );

  rf_bank u_bank6 (
    .clk       (core_clk),
    .rst_n     (bank_rst_n[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[5]),
    .scan_out  (scan_chain[6]),
    .rd_valid  (rd_valid[6]),
    .rd_addr   (rd_addr[6]),
    .rd_rot    (rd_rot[6]),
    .rd_pos    (rd_pos[6]),
    .rd_count  (rd_count[6]),
    .wb_valid  (bank_wb_valid[6]),
    .wb_addr   (bank_wb_addr),
    .wb_beat   (bank_wb_beat),
    .wb_rot    (bank_wb_rot),
    .wb_mask   (bank_wb_mask),
    .wb_full   (bank_wb_full),
    .wb_detect (bank_wb_detect),
    .wb_data   (bank_wb_data),
    .op_data   (bank_data[6])
  );

  rf_bank u_bank7 (
    .clk       (core_clk),
    .rst_n     (bank_rst_n[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[6]),
    .scan_out  (scan_chain[7]),
    .rd_valid  (rd_valid[7]),
    .rd_addr   (rd_addr[7]),
    .rd_rot    (rd_rot[7]),
    .rd_pos    (rd_pos[7]),
    .rd_count  (rd_count[7]),
    .wb_valid  (bank_wb_valid[7]),
    .wb_addr   (bank_wb_addr),
    .wb_beat   (bank_wb_beat),
    .wb_rot    (bank_wb_rot),
    .wb_mask   (bank_wb_mask),
    .wb_full   (bank_wb_full),
    .wb_detect (bank_wb_detect),
    .wb_data   (bank_wb_data),
    .op_data   (bank_data[7])
  );
  assign scan_out = scan_chain[7];

  // OPERAND CROSSBAR
  rf_crossbar u_crossbar (
    .clk          (core_clk),
    .rst_n        (core_rst_n[4]),
    .op_start     (op_start),
    .op_count     (op_count),
    .bus_on       (bus_on),
    .bus_bank     (bus_bank),
    .bus_b_position (bus_b_position),
    .bus_c_position (bus_c_position),
    .bank_data    (bank_data),
    .op_valid     (op_valid),
    .op_beat      (op_beat),
    .op_a_data    (op_a_data),
    .op_b_data    (op_b_data),
    .op_c_data    (op_c_data)
  );

endmodule
