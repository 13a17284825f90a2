// Proof harness of tarifa_rf with every input free, test_mode and scan_en
// included, from a reset of the minimum length at the first proof steps,
// and every later reset at least as long. test_mode only selects the clock
// of every register (rf_clock_mux), and the proof has one clock: the harness
// gives the design's clk and scan_clk the same edges, so that a proof step
// stands for one edge of whichever clock test_mode selects, and the steps
// count cycles of clk with test_mode low and of scan_clk with it high.
//   CHECK_STREAMS  the read streams at each bank's pins follow the interface
//                  note's rules for rf_bank
//   CHECK_TAKES    the east registers take a bank's port only in the cycle
//                  after one of its beats, by the interface note's beat times,
//                  with the lemmas that make it provable by k-induction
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
  input logic         test_mode,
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
  // rst_n is low in steps 0 to 7, and every later reset lasts four cycles
  // or more, half the minimum reset, so that every allowed reset is covered.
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

  tarifa_rf dut (.*, .scan_clk(clk));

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

  // LEMMAS
  // Invariants that join the issue unit, the crossbar and each bank's beat
  // schedule. They are assertions like the property and are proved with it:
  // together they are inductive over four steps, so that k-induction decides
  // the property where PDR had to find these invariants itself and did not
  // within an hour. Being assertions, they remove no input sequence.
  // inst_age_q counts the cycles since the issue unit's latest instruction
  // (1 in the cycle of its first streams, saturating at 63), xb_age_q those
  // since the crossbar's latest start (1 in the cycle after start_q).
  logic       inst_seen_q;
  logic [5:0] inst_age_q;
  logic [5:0] xb_age_q;

  always_ff @(posedge clk) begin
    if (!dut.core_rst_n[0]) begin
      inst_seen_q <= 1'b0;
      inst_age_q  <= 6'd63;
    end else if (dut.u_issue.instruction) begin
      inst_seen_q <= 1'b1;
      inst_age_q  <= 6'd1;
    end else if (inst_age_q != 6'd63) begin
      inst_age_q <= inst_age_q + 6'd1;
    end
    if (!dut.core_rst_n[4]) begin
      xb_age_q <= 6'd63;
    end else if (dut.u_crossbar.start_q) begin
      xb_age_q <= 6'd1;
    end else if (xb_age_q != 6'd63) begin
      xb_age_q <= xb_age_q + 6'd1;
    end
  end

  // The lemmas hold once the first reset has reached every unit, and
  // outside the cycles in which a reset is reaching the units.
  logic lemmas_on;
  assign lemmas_on = (&armed_q) && (&dut.core_rst_n) && (&schedule_rst_n);

  // From step 5 on, every copy of the reset pipeline holds the same value,
  // and the checks are armed together, from step 7 on.
  always_comb begin
    if (step_q >= 4'd5) begin
      assert (dut.bank_rst_n == {8{dut.bank_rst_n[0]}});
      assert (dut.core_rst_n == {5{dut.core_rst_n[0]}});
      assert (schedule_rst_n == {8{dut.core_rst_n[0]}});
    end
    assert (armed_q == 8'd0 || armed_q == 8'hff);
    if (armed_q != 8'd0) assert (step_q >= 4'd7);
  end

  logic [1:0] k_issue;            // the latest instruction's stream count
  logic [5:0] spacing_b;          // its issue spacing B
  logic [5:0] spacing_left;       // the issue unit's spacing counter by then
  logic [1:0] k_xb;               // the crossbar's instruction's stream count
  logic [1:0] pos_issue [3];      // position of each bus's stream
  logic [1:0] pos_xb    [3];
  logic [5:0] window_end [3];     // the last load of each bus, in xb_age_q

  assign k_issue = dut.op_count;
  assign k_xb = dut.u_crossbar.count;
  assign pos_issue[0] = 2'd0;
  assign pos_issue[1] = {1'b0, dut.bus_b_position};
  assign pos_issue[2] = dut.bus_c_position;
  assign pos_xb[0] = 2'd0;
  assign pos_xb[1] = {1'b0, dut.u_crossbar.position_b};
  assign pos_xb[2] = dut.u_crossbar.position_c;

  always_comb begin
    case (k_issue)
      2'd1:    spacing_b = 6'd8;
      2'd2:    spacing_b = 6'd18;
      default: spacing_b = 6'd26;
    endcase
    spacing_left = (inst_age_q > spacing_b - 6'd2) ? 6'd0 : spacing_b - 6'd2 - inst_age_q;
    for (int bus = 0; bus < 3; bus++) begin
      window_end[bus] = 6'd1 + 6'(pos_xb[bus]) + 6'd7 * 6'(k_xb);
    end
  end

  // Whether age x after a start is a beat time of position p with k streams:
  // x = 1 + p + k * b for a beat b of 0 to 7.
  function automatic logic beat_time(input logic [5:0] x, input logic [1:0] p, input logic [1:0] k);
    return x >= 6'd1 + 6'(p) && x <= 6'd1 + 6'(p) + 6'd7 * 6'(k) && (x - 6'd1 - 6'(p)) % 6'(k) == 6'd0;
  endfunction

  // The issue unit's table against the decode of the fields that it holds.
  logic       t_same_ab, t_same_ac, t_same_bc;
  logic       t_stream_b, t_stream_c;
  logic [1:0] t_depth_b, t_depth_c, t_position_c, t_bus_c, t_count;

  always_comb begin
    t_same_ab = dut.bus_bank[0] == dut.bus_bank[1] && dut.u_issue.table_high[0] == dut.u_issue.table_high[1];
    t_same_ac = dut.bus_bank[0] == dut.bus_bank[2] && dut.u_issue.table_high[0] == dut.u_issue.table_high[2];
    t_same_bc = dut.bus_bank[1] == dut.bus_bank[2] && dut.u_issue.table_high[1] == dut.u_issue.table_high[2];
    t_stream_b = dut.bus_on[1] & ~(dut.bus_on[0] & t_same_ab);
    t_stream_c = dut.bus_on[2] & ~(dut.bus_on[0] & t_same_ac) & ~(dut.bus_on[1] & t_same_bc);
    t_depth_b = t_stream_b ? {1'b0, dut.bus_on[0] && dut.bus_bank[0] == dut.bus_bank[1]} : 2'd0;
    t_position_c = {1'b0, dut.bus_on[0] && dut.bus_bank[0] == dut.bus_bank[2]}
                 + {1'b0, t_stream_b && dut.bus_bank[1] == dut.bus_bank[2]};
    t_depth_c = t_stream_c ? t_position_c : 2'd0;
    t_count = (t_depth_b > t_depth_c ? t_depth_b : t_depth_c) + 2'd1;
    t_bus_c = t_stream_c ? t_position_c : ((dut.bus_on[0] && t_same_ac) ? 2'd0 : t_depth_b);
  end

  always_comb begin
    if (lemmas_on && inst_seen_q) begin
      assert (dut.u_issue.table_stream == {t_stream_c, t_stream_b});
      assert (dut.op_count == t_count);
      assert (dut.bus_b_position == t_depth_b[0]);
      assert (dut.bus_c_position == t_bus_c);
    end
  end

  // The issue unit: its table, launch and start against the latest
  // instruction's age.
  always_comb begin
    if (lemmas_on) begin
      if (inst_seen_q) begin
        assert (k_issue != 2'd0);
        assert (dut.u_issue.spacing == 5'(spacing_left));
        if (dut.u_issue.instruction) assert (inst_age_q >= spacing_b);
        if (inst_age_q >= 6'd2) begin
          assert (dut.u_crossbar.count_q == dut.op_count);
          assert (dut.u_crossbar.bus_on_q == dut.bus_on);
          assert (dut.u_crossbar.bus_bank_q == dut.bus_bank);
          assert (dut.u_crossbar.bus_b_position_q == dut.bus_b_position);
          assert (dut.u_crossbar.bus_c_position_q == dut.bus_c_position);
        end
      end
      assert (dut.u_issue.launch == ((inst_seen_q && inst_age_q <= 6'd6) ? 6'd1 << (inst_age_q - 6'd1) : 6'd0));
      assert (dut.op_start == (inst_seen_q && inst_age_q == 6'd4 + 6'(k_issue)));
      assert (dut.u_crossbar.start_q == (inst_seen_q && inst_age_q == 6'd5 + 6'(k_issue)));
      // Once started, the crossbar serves the latest instruction.
      if (inst_seen_q && inst_age_q >= 6'd6 + 6'(k_issue)) begin
        if (inst_age_q != 6'd63) assert (xb_age_q == inst_age_q - 6'd5 - 6'(k_issue));
        else assert (xb_age_q >= 6'd55);
        assert (k_xb == k_issue);
        assert (dut.u_crossbar.position_b == dut.bus_b_position);
        assert (dut.u_crossbar.position_c == dut.bus_c_position);
        for (int bus = 0; bus < 3; bus++) begin
          assert (dut.u_crossbar.select[bus] == (dut.bus_on[bus] ? 8'd1 << dut.bus_bank[bus] : 8'd0));
        end
      end
      // Before that, the previous instruction's beats end while the latest
      // is in its first seven cycles.
      if (inst_seen_q && inst_age_q < 6'd6 + 6'(k_issue) && xb_age_q <= 6'd8 * 6'(k_xb)) begin
        assert (inst_age_q <= 6'd7);
      end
      // Before that, the crossbar's age grows with the latest instruction's,
      // and its last instruction's ticks are over by the next start.
      if (inst_seen_q && inst_age_q <= 6'd5 + 6'(k_issue)) begin
        assert (xb_age_q >= inst_age_q + 6'd8 * 6'(k_xb) - 6'd6);
      end
      if (inst_seen_q) begin
        for (int bus = 0; bus < 3; bus++) assert (pos_issue[bus] < k_issue);
      end else begin
        // No instruction since reset: nothing is under way.
        assert (xb_age_q == 6'd63);
        assert (dut.u_crossbar.select == '0);
        assert (dut.u_crossbar.load == '0);
        assert (dut.u_crossbar.tick == '0);
        assert (dut.rd_valid == '0);
      end
      // The crossbar's counters and loads against its age.
      assert (k_xb != 2'd0);
      for (int bus = 0; bus < 3; bus++) begin
        assert (pos_xb[bus] < k_xb);
        assert ((dut.u_crossbar.select[bus] & (dut.u_crossbar.select[bus] - 8'd1)) == 8'd0);
      end
      assert (dut.u_crossbar.beats_left == ((xb_age_q <= 6'd7 * 6'(k_xb)) ? 3'(6'd7 - (xb_age_q - 6'd1) / 6'(k_xb)) : 3'd0));
      assert (dut.u_crossbar.gap == ((xb_age_q <= 6'd8 * 6'(k_xb)) ? 2'(6'(k_xb) - 6'd1 - (xb_age_q - 6'd1) % 6'(k_xb)) : 2'd0));
      for (int i = 0; i < 3; i++) begin
        if (xb_age_q >= 6'(i + 1)) assert (dut.u_crossbar.tick[i] == beat_time(xb_age_q - 6'(i), 2'd0, k_xb));
      end
      for (int bus = 0; bus < 3; bus++) begin
        assert (dut.u_crossbar.load[bus] == beat_time(xb_age_q, pos_xb[bus], k_xb));
      end
    end
  end

  // Each bank's schedule against the issue unit and the crossbar.
  for (genvar j = 0; j < 8; j++) begin : g_lemma_bank
    for (genvar bus = 0; bus < 3; bus++) begin : g_bus
      logic [5:0] since_issue;
      logic [5:0] since_xb;
      logic       slot_xb;

      assign since_issue = (inst_age_q > 6'd32) ? 6'd31 : inst_age_q - 6'd1;
      assign since_xb = (7'(xb_age_q) + 7'd4 + 7'(k_xb) > 7'd31) ? 6'd31 : xb_age_q + 6'd4 + 6'(k_xb);

      always_comb begin
        slot_xb = 1'b0;
        for (int i = 0; i < 2; i++) begin
          if (g_bank[j].u_schedule.on_q[i] && g_bank[j].u_schedule.k_q[i] == k_xb
              && g_bank[j].u_schedule.given_q[i] > pos_xb[bus]
              && 6'(g_bank[j].u_schedule.since_q[i]) == since_xb) begin
            slot_xb = 1'b1;
          end
        end
      end

      always_comb begin
        if (lemmas_on && inst_seen_q && inst_age_q >= 6'd2
            && dut.bus_on[bus] && dut.bus_bank[bus] == 3'(j)) begin
          assert (g_bank[j].u_schedule.on_q[0]);
          assert (g_bank[j].u_schedule.k_q[0] == k_issue);
          assert (6'(g_bank[j].u_schedule.since_q[0]) == since_issue);
          if (inst_age_q >= 6'd2 + 6'd2 * 6'(pos_issue[bus])) begin
            assert (g_bank[j].u_schedule.given_q[0] > pos_issue[bus]);
          end
        end
        if (lemmas_on && !inst_seen_q) begin
          assert (g_bank[j].u_schedule.on_q == 2'b00);
        end
        if (lemmas_on && dut.u_crossbar.select[bus][j] && xb_age_q <= window_end[bus]) begin
          assert (slot_xb);
        end
      end
    end

    logic       in_latest;    // bank j serves a bus of the latest instruction
    logic       rd_expected;
    logic [1:0] streams;      // its streams in bank j
    logic [5:0] given_expected;

    always_comb begin
      in_latest = 1'b0;
      rd_expected = 1'b0;
      streams = 2'd0;
      for (int bus = 0; bus < 3; bus++) begin
        if (dut.bus_on[bus] && dut.bus_bank[bus] == 3'(j)) begin
          in_latest = 1'b1;
          if (pos_issue[bus] + 2'd1 > streams) streams = pos_issue[bus] + 2'd1;
          if (inst_age_q == 6'd1 + 6'd2 * 6'(pos_issue[bus])) rd_expected = 1'b1;
        end
      end
      given_expected = (inst_age_q / 6'd2 < 6'(streams)) ? inst_age_q / 6'd2 : 6'(streams);
    end

    always_comb begin
      if (lemmas_on) begin
        // The streams at the bank's pins are the latest instruction's.
        assert (dut.rd_valid[j] == (inst_seen_q && rd_expected));
        if (dut.rd_valid[j]) begin
          assert (6'(dut.rd_pos[j]) == (inst_age_q - 6'd1) / 6'd2);
          assert (dut.rd_count[j] == k_issue);
        end
        for (int i = 0; i < 2; i++) begin
          if (g_bank[j].u_schedule.on_q[i]) begin
            assert (g_bank[j].u_schedule.k_q[i] != 2'd0);
            assert (g_bank[j].u_schedule.given_q[i] != 2'd0);
            assert (g_bank[j].u_schedule.given_q[i] <= g_bank[j].u_schedule.k_q[i]);
          end
        end
        if (g_bank[j].u_schedule.on_q[1]) begin
          assert (g_bank[j].u_schedule.on_q[0]);
          assert (g_bank[j].u_schedule.since_q[1] == 5'd31
                  || 7'(g_bank[j].u_schedule.since_q[1]) >= 7'(g_bank[j].u_schedule.since_q[0]) + 7'd8);
        end
        if (inst_seen_q && in_latest && inst_age_q >= 6'd2) begin
          assert (6'(g_bank[j].u_schedule.given_q[0]) == given_expected);
        end
        // A bank outside the latest instruction holds older streams only.
        if (inst_seen_q && !in_latest && g_bank[j].u_schedule.on_q[0]) begin
          assert (g_bank[j].u_schedule.since_q[0] == 5'd31
                  || 7'(g_bank[j].u_schedule.since_q[0]) >= 7'(inst_age_q) + 7'd7);
        end
      end
    end
  end
`endif

endmodule

`ifdef CHECK_STREAMS
bind rf_bank bank_stream_contract #(.ASSUME(1'b0), .ARM_AGE(4'd6)) u_stream_contract (.*);
`endif
