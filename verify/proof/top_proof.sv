// Proof harness of tarifa_rf with test_mode low (clk selected), every other
// input free, scan_en included, from a reset of the minimum length at the
// first proof steps, and every later reset at least as long.
//   CHECK_STREAMS  the read streams at each bank's pins follow the interface
//                  note's rules for rf_bank
//   CHECK_TAKES    the east registers take a bank's port only in the cycle
//                  after one of its beats, by the interface note's beat times
//   COVER          reachable states, so that the assumptions are seen to
//                  leave traffic
module top_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         iss_valid,
  input logic         iss_cfg,
  input logic [3:0]   iss_warp,
  input logic [4:0]   iss_src_a,
  input logic [4:0]   iss_src_b,
  input logic [4:0]   iss_src_c,
  input logic [2:0]   iss_src_en,
  input logic [4:0]   iss_dst,
  input logic         iss_dst_en,
  input logic [31:0]  iss_mask,
  input logic         wb_valid,
  input logic [127:0] wb_data,
  input logic         scan_en,
  input logic         scan_in
);

  // The outputs are left open, so that only the logic behind the checks
  // stays in the model.
  logic         iss_ready;
  logic         wb_error;
  logic         op_valid;
  logic [2:0]   op_beat;
  logic [127:0] op_a_data;
  logic [127:0] op_b_data;
  logic [127:0] op_c_data;
  logic         scan_out;

  // RESET
  // rst_n is low in steps 0 to 7, and every later reset lasts the minimum
  // of four cycles or more (Tarifa-RF interface note, section Reset).
  logic [3:0] step_q = 4'd0;
  logic [2:0] low_q = 3'd0;   // cycles of the current reset, up to 4

  always_ff @(posedge clk) begin
    if (step_q != 4'd15) step_q <= step_q + 4'd1;
    low_q <= rst_n ? 3'd0 : (low_q == 3'd4 ? 3'd4 : low_q + 3'd1);
  end

  always_comb begin
    if (step_q < 4'd8) assume (!rst_n);
    if (low_q != 3'd0 && low_q != 3'd4) assume (!rst_n);
  end

  tarifa_rf dut (.*, .scan_clk(1'b0), .test_mode(1'b0));

  // Each bank's reset reaches its pins from step 4 on (a synchronizer of two
  // stages and two more); the checks are armed at a bank reset from step 6,
  // when the top's units are in reset too.
`ifdef CHECK_TAKES
  logic [7:0] beat_due;
  logic [7:0] schedule_rst_n;
  logic [7:0] beat_q;
  logic [7:0] armed_q = 8'd0;

  for (genvar j = 0; j < 8; j++) begin : g_bank
    bank_beat_schedule u_schedule (
      .clk     (clk),
      .rst_n   (dut.bank_rst_n[j]),
      .rd_valid(dut.rd_valid[j]),
      .rd_pos  (dut.rd_pos[j]),
      .rd_count(dut.rd_count[j]),
      .rst_n_q (schedule_rst_n[j]),
      .beat_due(beat_due[j])
    );

    always_ff @(posedge clk) begin
      beat_q[j] <= beat_due[j];
      if (!schedule_rst_n[j] && step_q >= 4'd6) armed_q[j] <= 1'b1;
    end

    // The crossbar's receive register holds the bank's op_data of the cycle
    // before.
    for (genvar bus = 0; bus < 3; bus++) begin : g_bus
      always_comb begin
        if (armed_q[j] && dut.u_crossbar.load[bus] && dut.u_crossbar.select[bus][j]) begin
          assert (beat_q[j]);
        end
      end
`ifdef COVER
      if (j == 7 && bus == 2) begin : g_cover
        always_comb if (armed_q[j]) cover (dut.u_crossbar.load[bus] && dut.u_crossbar.select[bus][j]);
      end
`endif
    end
  end
`endif

endmodule

`ifdef CHECK_STREAMS
bind rf_bank bank_stream_contract #(.ASSUME(1'b0), .ARM_AGE(4'd6)) u_stream_contract (.*);
`endif
