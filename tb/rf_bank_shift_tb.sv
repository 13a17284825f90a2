`timescale 1ns/1ps

module rf_bank_shift_tb;

  localparam int CHAIN_BOUND   = 2100;                // bank chain of 2,066 flops, rounded up
  localparam int RANDOM_SHIFT  = 2 * CHAIN_BOUND + 200;
  localparam int PATTERN_SHIFT = CHAIN_BOUND + 100;
  localparam int QUIET_CYCLES  = 64;                  // functional inputs idle at the end of the shift
  localparam int REGISTERS     = 64;                  // {warp, register bits 4:3} of one bank
  localparam int MAX_CYCLES    = 20000;
  localparam int MAX_REPORTS   = 8;

  // DESIGN

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_in = 1'b0;
  logic         scan_out;
  logic         rd_valid = 1'b0;
  logic [5:0]   rd_addr = '0;
  logic [2:0]   rd_rot = '0;
  logic [1:0]   rd_pos = '0;
  logic [1:0]   rd_count = 2'd1;
  logic         wb_valid = 1'b0;
  logic [5:0]   wb_addr = '0;
  logic [2:0]   wb_beat = '0;
  logic [2:0]   wb_rot = '0;
  logic [3:0]   wb_mask = '0;
  logic         wb_full = 1'b0;
  logic         wb_detect = 1'b0;
  logic [127:0] wb_data = '0;
  logic [127:0] op_data;

  rf_bank dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rd_valid  (rd_valid),
    .rd_addr   (rd_addr),
    .rd_rot    (rd_rot),
    .rd_pos    (rd_pos),
    .rd_count  (rd_count),
    .wb_valid  (wb_valid),
    .wb_addr   (wb_addr),
    .wb_beat   (wb_beat),
    .wb_rot    (wb_rot),
    .wb_mask   (wb_mask),
    .wb_full   (wb_full),
    .wb_detect (wb_detect),
    .wb_data   (wb_data),
    .op_data   (op_data)
  );

  // REPORTING

  string phase = "power-up";
  int    now = 0;              // cycles since the start of the run
  int    released_at = -1;     // cycle 0 of the last reset, in the same count
  int    mismatches = 0;
  int    lanes_checked = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s", phase, reason);
    $error("%s", reason);
    $finish;
  endtask

  // RANDOM NUMBERS
  // splitmix64, so that a run depends on +seed alone
  logic [63:0] random_state = 64'd0;

  function automatic logic [31:0] random32();
    logic [63:0] z;
    random_state += 64'h9E3779B97F4A7C15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // REGISTER CONTENTS

  logic [31:0] stored [REGISTERS][32];   // by register and thread

  function automatic int lane_thread(input int beat, input int lane, input int rotation);
    return 8 * (beat / 2) + (4 * (beat % 2) + lane + rotation) % 8;
  endfunction

  function automatic int bank_cycle();
    return released_at < 0 ? -1 : now - released_at;
  endfunction

  // EXPECTED BEATS
  // op_data of a cycle is compared at the falling edge in its middle.

  logic [127:0] expected_beat [int];
  int           expected_register [int];
  int           expected_beat_number [int];
  int           expected_rotation [int];
  int           words_changed [REGISTERS][32];

  task automatic check_port();
    int register;
    int thread;
    logic [31:0] seen;
    logic [31:0] wanted;
    if (!expected_beat.exists(now)) return;
    register = expected_register[now];
    for (int j = 0; j < 4; j++) begin
      thread = lane_thread(expected_beat_number[now], j, expected_rotation[now]);
      wanted = expected_beat[now][32*j +: 32];
      seen = op_data[32*j +: 32];
      lanes_checked++;
      if (seen !== wanted) begin
        mismatches++;
        words_changed[register][thread]++;
        if (mismatches <= MAX_REPORTS)
          $display("MISMATCH %s cycle %0d register %0d thread %0d (row %0h slot %0d) expected %08h seen %08h",
                   phase, bank_cycle(), register, thread, 4 * register + thread / 8, thread % 8,
                   wanted, seen);
      end
    end
    expected_beat.delete(now);
    expected_register.delete(now);
    expected_beat_number.delete(now);
    expected_rotation.delete(now);
  endtask

  // CYCLES
  // Inputs change at the falling edge, after the cycle's op_data is checked.

  task automatic next_cycle();
    @(negedge clk);
    now++;
    if (now > MAX_CYCLES)
      fail($sformatf("watchdog: %0d cycles", now));
    check_port();
    rd_valid = 1'b0;
    wb_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  // The bank's minimum reset, one low cycle of rst_n with scan_en low in it
  // and in the next.
  task automatic minimum_reset();
    next_cycle();
    scan_en = 1'b0;
    rst_n = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    released_at = now;
  endtask

  task automatic to_even_cycle();
    if (bank_cycle() % 2 != 0) next_cycle();
  endtask

  // WRITE-BACK
  // Full masks. Every thread's word carries its thread number in its low
  // bits, so no write-back can set the uniform flag and every read fetches
  // all four rows.

  task automatic write_register(input int register);
    int rotation;
    int thread;
    bit detect;
    logic [31:0] value;
    rotation = below(8);
    detect = below(2) == 1;
    for (int t = 0; t < 32; t++) begin
      value = random32();
      stored[register][t] = {value[31:5], 5'(t)};
    end
    if (bank_cycle() < 0) fail("stimulus: a write-back before cycle 1");
    for (int b = 0; b < 8; b++) begin
      if (below(8) == 0) idle(1 + below(3));
      next_cycle();
      wb_valid = 1'b1;
      wb_addr = 6'(register);
      wb_beat = 3'(b);
      wb_rot = 3'(rotation);
      wb_mask = 4'hF;
      wb_full = 1'b1;
      wb_detect = detect;
      for (int j = 0; j < 4; j++) begin
        thread = lane_thread(b, j, rotation);
        wb_data[32*j +: 32] = stored[register][thread];
      end
    end
  endtask

  // READ STREAMS
  // One stream of k = 1 at position 0, eight cycles apart. Beat b of a
  // stream started in cycle c is on op_data in cycle c + 5 + b.

  task automatic read_register(input int register);
    int rotation;
    int start;
    logic [127:0] beat;
    rotation = below(8);
    next_cycle();
    to_even_cycle();
    if (bank_cycle() < 2) fail("stimulus: a stream before cycle 2");
    rd_valid = 1'b1;
    rd_addr = 6'(register);
    rd_rot = 3'(rotation);
    rd_pos = 2'd0;
    rd_count = 2'd1;
    start = now;
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 4; j++)
        beat[32*j +: 32] = stored[register][lane_thread(b, j, rotation)];
      expected_beat[start + 5 + b] = beat;
      expected_register[start + 5 + b] = register;
      expected_beat_number[start + 5 + b] = b;
      expected_rotation[start + 5 + b] = rotation;
    end
    idle(7);
  endtask

  task automatic read_all();
    int order [REGISTERS];
    int pick;
    int swap;
    foreach (order[i]) order[i] = i;
    for (int i = REGISTERS - 1; i > 0; i--) begin
      pick = below(i + 1);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    foreach (order[i]) read_register(order[i]);
    idle(16);
    if (expected_beat.size() != 0) fail("beats still expected after the reads");
  endtask

  // SCAN SHIFT
  // Random scan_in with random traffic for twice the chain, then an
  // alternating stream of more than the chain's length, whose last bit is
  // +last_scan_in. Every flop of the netlist's chain then holds that bit.

  int shift_reads = 0;
  int shift_rows = 0;

  task automatic random_traffic();
    rd_valid = below(3) == 0;
    rd_addr = 6'(random32());
    rd_rot = 3'(random32());
    rd_pos = 2'(random32());
    rd_count = 2'(1 + below(3));
    wb_valid = below(3) != 0;
    wb_addr = 6'(random32());
    wb_beat = 3'(random32());
    wb_rot = 3'(random32());
    wb_mask = 4'(random32());
    wb_full = below(2) == 1;
    wb_detect = below(2) == 1;
    wb_data = {random32(), random32(), random32(), random32()};
    if (rd_valid) shift_reads++;
    if (wb_valid && wb_beat[0] && wb_mask != 4'h0) shift_rows++;
  endtask

  task automatic idle_inputs();
    rd_addr = '0;
    rd_rot = '0;
    rd_pos = '0;
    rd_count = 2'd1;
    wb_addr = '0;
    wb_beat = '0;
    wb_rot = '0;
    wb_mask = '0;
    wb_full = 1'b0;
    wb_detect = 1'b0;
    wb_data = '0;
  endtask

  task automatic shift(input bit last_bit);
    int total;
    total = RANDOM_SHIFT + PATTERN_SHIFT;
    for (int i = 0; i < total; i++) begin
      next_cycle();
      scan_en = 1'b1;
      if (i < RANDOM_SHIFT)
        scan_in = random32() % 2 == 1;
      else
        scan_in = last_bit ^ ((total - 1 - i) % 2 == 1);
      if (i < total - QUIET_CYCLES)
        random_traffic();
      else
        idle_inputs();
    end
    released_at = -1;
  endtask

  // The rows that a shift changed, with the slots changed in each.
  task automatic report_changed_rows();
    logic [7:0] slots;
    int         rows;
    rows = 0;
    for (int r = 0; r < REGISTERS; r++)
      for (int row = 0; row < 4; row++) begin
        slots = '0;
        for (int slot = 0; slot < 8; slot++)
          slots[slot] = words_changed[r][8 * row + slot] > 0;
        if (slots != 0) begin
          rows++;
          if (rows <= 2 * MAX_REPORTS)
            $display("CHANGED row %02h (register %0d row %0d) slots %08b", 4 * r + row, r, row, slots);
        end
      end
    if (rows > 2 * MAX_REPORTS) $display("CHANGED %0d rows in all", rows);
  endtask

  // RUN

  initial begin
    real     period_ns;
    int      period_ps;
    int      high_ps;
    realtime high_time;
    realtime low_time;
    int      seed;
    int      gap;
    int      last_scan_in;
    int      changed;

    period_ns = 0.943;
    seed = 1;
    gap = 0;
    last_scan_in = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("last_scan_in=%d", last_scan_in));
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      fail($sformatf("bad +period_ns=%f", period_ns));
    if (gap < 0 || gap > 100 || last_scan_in < 0 || last_scan_in > 1)
      fail($sformatf("bad +gap=%0d or +last_scan_in=%0d", gap, last_scan_in));
    random_state = 64'(seed) * 64'hD1B54A32D192ED03;

    // Whole picoseconds, so that the two halves add up to the period.
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = (period_ps + 1) / 2;
    high_time = high_ps / 1000.0;
    low_time = (period_ps - high_ps) / 1000.0;
    fork
      forever begin
        #(low_time) clk = 1'b1;
        #(high_time) clk = 1'b0;
      end
      begin
        #((MAX_CYCLES + 100) * period_ns);
        fail("watchdog: the run did not end");
      end
    join_none
    $display("run seed %0d, gap %0d, last scan_in %0d, clock %0d ps", seed, gap, last_scan_in, period_ps);

    // power-up
    idle(3);
    minimum_reset();

    phase = "write";
    for (int r = 0; r < REGISTERS; r++) write_register(r);
    idle(4);
    phase = "read before the shift";
    read_all();
    if (mismatches > 0) fail($sformatf("%0d lanes wrong before the shift", mismatches));
    $display("%0d registers written and read, %0d lanes checked, cycle %0d", REGISTERS, lanes_checked, now);

    phase = "shift";
    shift(last_scan_in[0]);
    $display("shift of %0d cycles, %0d streams and %0d odd beats with a mask sent in it, the last %0d cycles idle",
             RANDOM_SHIFT + PATTERN_SHIFT, shift_reads, shift_rows, QUIET_CYCLES);

    phase = "capture";
    if (gap > 0) begin
      next_cycle();
      scan_en = 1'b0;
      scan_in = 1'b0;
      idle(gap - 1);
    end
    minimum_reset();

    phase = "read after the shift";
    lanes_checked = 0;
    read_all();
    changed = 0;
    foreach (words_changed[r, t]) if (words_changed[r][t] > 0) changed++;
    $display("%0d lanes checked after the shift, %0d mismatches, %0d words changed, cycle %0d",
             lanes_checked, mismatches, changed, now);
    report_changed_rows();
    if (mismatches > 0)
      fail($sformatf("%0d SRAM words changed across the shift", changed));
    if (lanes_checked != REGISTERS * 32)
      fail($sformatf("%0d lanes checked where %0d were due", lanes_checked, REGISTERS * 32));
    $display("BENCH PASS");
    $finish;
  end

endmodule
