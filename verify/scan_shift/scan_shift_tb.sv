`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real CLK_PERIOD_NS  = 0.943;
  localparam int  MAX_REPORTS    = 8;

  // DESIGN
  logic         shift_clock = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_in = 1'b0;
  logic         scan_out;

`ifdef LEVEL_TOP
  logic         clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         iss_ready;
  logic         wb_error;
  logic         op_valid;
  logic [2:0]   op_beat;
  logic [127:0] op_a_data;
  logic [127:0] op_b_data;
  logic [127:0] op_c_data;

  // The functional clock keeps running to show that the clock select
  // passes scan_clk alone in test mode.
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  tarifa_rf dut (
    .clk        (clk),
    .scan_clk   (shift_clock),
    .rst_n      (1'b1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .iss_valid  (1'b0),
    .iss_ready  (iss_ready),
    .iss_cfg    (1'b0),
    .iss_warp   (4'd0),
    .iss_src_a  (5'd0),
    .iss_src_b  (5'd0),
    .iss_src_c  (5'd0),
    .iss_src_en (3'd0),
    .iss_dst    (5'd0),
    .iss_dst_en (1'b0),
    .iss_mask   (32'd0),
    .wb_valid   (1'b0),
    .wb_data    (128'd0),
    .wb_error   (wb_error),
    .op_valid   (op_valid),
    .op_beat    (op_beat),
    .op_a_data  (op_a_data),
    .op_b_data  (op_b_data),
    .op_c_data  (op_c_data)
  );
`else
  logic [127:0] op_data;

  rf_bank dut (
    .clk       (shift_clock),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rd_valid  (1'b0),
    .rd_addr   (6'd0),
    .rd_rot    (3'd0),
    .rd_pos    (2'd0),
    .rd_count  (2'd0),
    .wb_valid  (1'b0),
    .wb_addr   (6'd0),
    .wb_beat   (3'd0),
    .wb_rot    (3'd0),
    .wb_mask   (4'd0),
    .wb_full   (1'b0),
    .wb_detect (1'b0),
    .wb_data   (128'd0),
    .op_data   (op_data)
  );
`endif

  // BANK TAPS
  // At the top each bank's scan_out is watched too, to check that the
  // chain passes u_bank0 to u_bank7 in order before the top's own flops.
  logic [7:0] bank_scan_out;
`ifdef LEVEL_TOP
  assign bank_scan_out = {dut.u_bank7.scan_out, dut.u_bank6.scan_out, dut.u_bank5.scan_out,
                          dut.u_bank4.scan_out, dut.u_bank3.scan_out, dut.u_bank2.scan_out,
                          dut.u_bank1.scan_out, dut.u_bank0.scan_out};
`else
  assign bank_scan_out = '0;
`endif

  // PATTERN
  // PRBS-31, so no stretch of the stream repeats within a chain length.
  int         chain_length;
  int         bank_length = 0;   // flops of one bank, at the top only
  int         extra_bits = 100;
  int         seed = 1;
  int         stream_bits;
  bit         pattern[];
  logic       observed[];
  logic [7:0] observed_banks[];

  // The seed is mixed with a constant, because a small seed alone starts
  // the stream with a run of 30 zeros.
  task automatic make_pattern();
    logic [30:0] state;
    state = 31'(seed) ^ 31'h2AD1_5E37;
    if (state == '0)
      state = 31'd1;
    pattern = new[stream_bits];
    foreach (pattern[i]) begin
      pattern[i] = state[30];
      state = {state[29:0], state[30] ^ state[27]};
    end
  endtask

  // SHIFT
  // scan_in changes and scan_out is sampled a quarter period before each
  // rising edge.
  task automatic shift(input bit value);
    scan_in = value;
    #(SCAN_PERIOD_NS / 4.0) shift_clock = 1'b1;
    #(SCAN_PERIOD_NS / 2.0) shift_clock = 1'b0;
    #(SCAN_PERIOD_NS / 4.0);
  endtask

  // CHECK
  // After j rising edges scan_out carries the bit shifted in at edge
  // j - N, inverted once for every flop it passed.
  function automatic bit fits(int delay, bit invert);
    for (int j = delay; j <= stream_bits; j++) begin
      if (observed[j] !== (pattern[j - delay] ^ invert))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    bit invert;
    bit fitted;
    int errors;
    int tap_errors;
    int checked;

    if (!$value$plusargs("chain_length=%d", chain_length) || chain_length <= 0)
      $fatal(1, "SCAN SHIFT FAIL: +chain_length=N is missing or not positive");
`ifdef LEVEL_TOP
    if (!$value$plusargs("bank_length=%d", bank_length) || bank_length <= 0
        || 8 * bank_length >= chain_length)
      $fatal(1, "SCAN SHIFT FAIL: +bank_length=N is missing or does not fit the chain");
`endif
    void'($value$plusargs("extra_bits=%d", extra_bits));
    void'($value$plusargs("seed=%d", seed));
    if (extra_bits < 100)
      $fatal(1, "SCAN SHIFT FAIL: +extra_bits=%0d is below 100", extra_bits);

    // Twice the chain, so every flop holds pattern bits before the
    // checked half leaves the chain.
    stream_bits = 2 * chain_length + extra_bits;
    make_pattern();
    observed = new[stream_bits + 1];
    observed_banks = new[stream_bits + 1];
    invert = chain_length % 2;

`ifdef LEVEL_TOP
    test_mode = 1'b1;
`endif
    scan_en = 1'b1;
    #(4 * SCAN_PERIOD_NS);

    for (int j = 0; j < stream_bits; j++) begin
      observed[j] = scan_out;
      observed_banks[j] = bank_scan_out;
      shift(pattern[j]);
    end
    observed[stream_bits] = scan_out;
    observed_banks[stream_bits] = bank_scan_out;

    errors = 0;
    tap_errors = 0;
    checked = stream_bits - chain_length + 1;
    for (int j = chain_length; j <= stream_bits; j++) begin
      if (observed[j] !== (pattern[j - chain_length] ^ invert)) begin
        errors++;
        if (errors <= MAX_REPORTS)
          $display("MISMATCH after %0d clocks: scan_out %b, expected %b (bit %0d of the pattern)",
                   j, observed[j], pattern[j - chain_length] ^ invert, j - chain_length);
      end
    end

    if (bank_length > 0) begin
      for (int bank = 0; bank < 8; bank++) begin
        int flops;
        int bank_errors;
        flops = (bank + 1) * bank_length;
        bank_errors = 0;
        for (int j = flops; j <= stream_bits; j++) begin
          if (observed_banks[j][bank] !== (pattern[j - flops] ^ bit'(flops % 2)))
            bank_errors++;
        end
        tap_errors += bank_errors;
        $display("u_bank%0d.scan_out after %0d flops: %0d bits checked, %0d mismatches",
                 bank, flops, stream_bits - flops + 1, bank_errors);
      end
    end

    $display("chain length %0d expected, %0d bits shifted, %0d bits checked, %0d mismatches",
             chain_length, stream_bits, checked, errors);

    if (errors == 0 && tap_errors == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else if (errors == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: the banks are not passed in order or not %0d flops each", bank_length);
    end else begin
      // DIAGNOSIS
      // Look for a length and polarity that the stream does fit.
      fitted = 1'b0;
      for (int delay = 1; delay <= stream_bits - extra_bits; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (!fitted && fits(delay, bit'(polarity))) begin
            fitted = 1'b1;
            $display("the stream fits a chain of %0d flops that %0s the bits",
                     delay, polarity ? "inverts" : "keeps");
          end
        end
      end
      if (!fitted)
        $display("the stream fits no chain of %0d flops or fewer", stream_bits - extra_bits);
      $fatal(1, "SCAN SHIFT FAIL");
    end
  end

endmodule
