`timescale 1ns/1ps

module reset_x_tb;

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES   = 4;
  localparam int  FIRST_CHECKED  = 5;     // first working cycle
  localparam int  LAST_CYCLE     = 320;
  localparam int  MAX_REPORTS    = 20;

  // DESIGN
  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_in = 1'b0;
  logic         scan_out;
  logic         iss_valid = 1'b0;
  logic         iss_ready;
  logic         iss_cfg = 1'b0;
  logic [3:0]   iss_warp = '0;
  logic [4:0]   iss_src_a = '0;
  logic [4:0]   iss_src_b = '0;
  logic [4:0]   iss_src_c = '0;
  logic [2:0]   iss_src_en = '0;
  logic [4:0]   iss_dst = '0;
  logic         iss_dst_en = 1'b0;
  logic [31:0]  iss_mask = '0;
  logic         wb_valid = 1'b0;
  logic [127:0] wb_data = '0;
  logic         wb_error;
  logic         op_valid;
  logic [2:0]   op_beat;
  logic [127:0] op_a_data;
  logic [127:0] op_b_data;
  logic [127:0] op_c_data;

  tarifa_rf dut (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .iss_valid  (iss_valid),
    .iss_ready  (iss_ready),
    .iss_cfg    (iss_cfg),
    .iss_warp   (iss_warp),
    .iss_src_a  (iss_src_a),
    .iss_src_b  (iss_src_b),
    .iss_src_c  (iss_src_c),
    .iss_src_en (iss_src_en),
    .iss_dst    (iss_dst),
    .iss_dst_en (iss_dst_en),
    .iss_mask   (iss_mask),
    .wb_valid   (wb_valid),
    .wb_data    (wb_data),
    .wb_error   (wb_error),
    .op_valid   (op_valid),
    .op_beat    (op_beat),
    .op_a_data  (op_a_data),
    .op_b_data  (op_b_data),
    .op_c_data  (op_c_data)
  );

  // CLOCKS
  real     period_ns = 0.943;
  realtime high_time;
  realtime low_time;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = (period_ps + 1) / 2;
    high_time = high_ps / 1000.0;
    low_time = (period_ps - high_ps) / 1000.0;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  // PROBES
  // The banks' control inputs are seen in every netlist, the registers
  // inside by name in the RTL only. A bank's scan_out is left out, because
  // once the chain is stitched it carries whatever its last flop holds.
  typedef struct packed {
    logic       rst_n;
    logic       rd_valid;
    logic       wb_valid;
  } bank_port_t;

  bank_port_t bank_ports [8];

`define BANK_PORTS(n) \
  assign bank_ports[n] = {dut.u_bank``n.rst_n, dut.u_bank``n.rd_valid, dut.u_bank``n.wb_valid};

  `BANK_PORTS(0)
  `BANK_PORTS(1)
  `BANK_PORTS(2)
  `BANK_PORTS(3)
  `BANK_PORTS(4)
  `BANK_PORTS(5)
  `BANK_PORTS(6)
  `BANK_PORTS(7)

`ifdef RTL_PROBES
  typedef struct packed {
    logic        rst_n_q;
    logic        cycle_odd_q;
    logic        rd_valid_q;
    logic        wb_valid_q;
    logic [3:0]  busy_q;
    logic [3:0]  sample_q;
    logic [3:0]  land_q;
    logic        port_load_q;
    logic        read_request;
    logic        pending_q;
    logic        write_issue;
    logic        row_load;
    logic        flag_write;
    logic [63:0] flags_q;
    logic [7:0]  chip_enable_q;
    logic [7:0]  write_enable_q;
    logic [7:0]  gate_enable;   // address, data, half row, port, entries 0 to 3
  } bank_state_t;

  typedef struct packed {
    logic [7:0]  bank_rst_n;
    logic [4:0]  core_rst_n;
    logic        packet_valid;
    logic        enqueue;
    logic        accept_dst;
    logic [7:0]  rd_valid;
    logic [5:0]  launch;
    logic        op_start;
    logic        cycle_odd;
    logic [4:0]  spacing;
    logic        detect;
    logic [47:0] warp_rotation;
    logic [3:0]  occupancy;
    logic [3:0]  fill;
    logic        pending;
    logic        full_next;
    logic [2:0]  beat_count;
    logic        take_q;
    logic        drop_q;
    logic        pop;
    logic [7:0]  bank_wb_valid;
    logic [2:0]  tick;
    logic [2:0]  beats_left;
    logic [1:0]  gap;
    logic [1:0]  count;
    logic [2:0]  load;
  } top_state_t;

  bank_state_t bank_state [8];
  top_state_t  top_state;

`define BANK_STATE(n) \
  assign bank_state[n] = { \
    dut.u_bank``n.rst_n_q, dut.u_bank``n.cycle_odd_q, \
    dut.u_bank``n.rd_valid_q, dut.u_bank``n.wb_valid_q, \
    dut.u_bank``n.u_reader.busy_q, \
    dut.u_bank``n.u_reader.sample_q, dut.u_bank``n.u_reader.land_q, \
    dut.u_bank``n.u_reader.port_load_q, dut.u_bank``n.u_reader.read_request, \
    dut.u_bank``n.u_writer.pending_q, dut.u_bank``n.u_writer.write_issue, \
    dut.u_bank``n.u_writer.row_load, dut.u_bank``n.u_writer.flag_write, \
    dut.u_bank``n.u_flags.flags_q, \
    dut.u_bank``n.u_memory.g_slot[7].chip_enable_q, dut.u_bank``n.u_memory.g_slot[6].chip_enable_q, \
    dut.u_bank``n.u_memory.g_slot[5].chip_enable_q, dut.u_bank``n.u_memory.g_slot[4].chip_enable_q, \
    dut.u_bank``n.u_memory.g_slot[3].chip_enable_q, dut.u_bank``n.u_memory.g_slot[2].chip_enable_q, \
    dut.u_bank``n.u_memory.g_slot[1].chip_enable_q, dut.u_bank``n.u_memory.g_slot[0].chip_enable_q, \
    dut.u_bank``n.u_memory.g_slot[7].write_enable_q, dut.u_bank``n.u_memory.g_slot[6].write_enable_q, \
    dut.u_bank``n.u_memory.g_slot[5].write_enable_q, dut.u_bank``n.u_memory.g_slot[4].write_enable_q, \
    dut.u_bank``n.u_memory.g_slot[3].write_enable_q, dut.u_bank``n.u_memory.g_slot[2].write_enable_q, \
    dut.u_bank``n.u_memory.g_slot[1].write_enable_q, dut.u_bank``n.u_memory.g_slot[0].write_enable_q, \
    dut.u_bank``n.u_memory.u_address_gate.enable, dut.u_bank``n.u_memory.u_data_gate.enable, \
    dut.u_bank``n.u_writer.u_half_gate.enable, dut.u_bank``n.u_port.u_port_gate.enable, \
    dut.u_bank``n.u_rowbuf.g_entry[0].u_gate.enable, dut.u_bank``n.u_rowbuf.g_entry[1].u_gate.enable, \
    dut.u_bank``n.u_rowbuf.g_entry[2].u_gate.enable, dut.u_bank``n.u_rowbuf.g_entry[3].u_gate.enable};

  `BANK_STATE(0)
  `BANK_STATE(1)
  `BANK_STATE(2)
  `BANK_STATE(3)
  `BANK_STATE(4)
  `BANK_STATE(5)
  `BANK_STATE(6)
  `BANK_STATE(7)

  assign top_state = {
    dut.u_reset.bank_rst_n, dut.u_reset.core_rst_n,
    dut.u_issue.packet_valid, dut.u_issue.enqueue, dut.u_issue.accept_dst,
    dut.u_issue.rd_valid, dut.u_issue.launch, dut.u_issue.op_start,
    dut.u_issue.cycle_odd, dut.u_issue.spacing,
    dut.u_config.detect, dut.u_config.warp_rotation,
    dut.u_dest_queue.occupancy, dut.u_dest_queue.fill,
    dut.u_dest_queue.pending, dut.u_dest_queue.full_next,
    dut.u_writeback.beat_count, dut.u_writeback.take_q, dut.u_writeback.drop_q,
    dut.u_writeback.pop, dut.u_writeback.bank_wb_valid,
    dut.u_crossbar.tick, dut.u_crossbar.beats_left, dut.u_crossbar.gap,
    dut.u_crossbar.count, dut.u_crossbar.load};
`endif

  // CHECKS
  // In each cycle from the first working one the control outputs, the
  // banks' control inputs and, in the RTL, the control registers must be 0
  // or 1. op_*_data is data and is left out.
  int cycle = -RESET_CYCLES;
  int unknown_cycles = 0;
  int accepted = 0;
  int beats_out = 0;
  int beats_in = 0;

  task automatic report(string what);
    unknown_cycles++;
    if (unknown_cycles <= MAX_REPORTS)
      $display("X in cycle %0d:%s", cycle, what);
  endtask

  task automatic check_cycle();
    string what;
    what = "";
    if ($isunknown(iss_ready))
      what = {what, $sformatf(" iss_ready=%b", iss_ready)};
    if ($isunknown(op_valid))
      what = {what, $sformatf(" op_valid=%b", op_valid)};
    if ($isunknown(op_beat))
      what = {what, $sformatf(" op_beat=%b", op_beat)};
    if ($isunknown(wb_error))
      what = {what, $sformatf(" wb_error=%b", wb_error)};
    if ($isunknown(scan_out))
      what = {what, $sformatf(" scan_out=%b", scan_out)};
    for (int bank = 0; bank < 8; bank++) begin
      if ($isunknown(bank_ports[bank]))
        what = {what, $sformatf(" u_bank%0d ports %p", bank, bank_ports[bank])};
    end
`ifdef RTL_PROBES
    for (int bank = 0; bank < 8; bank++) begin
      if ($isunknown(bank_state[bank]))
        what = {what, $sformatf(" u_bank%0d state %p", bank, bank_state[bank])};
    end
    if ($isunknown(top_state))
      what = {what, $sformatf(" top state %p", top_state)};
`endif
    if (what != "")
      report(what);
  endtask

  // TRAFFIC
  typedef struct {
    bit          cfg;
    logic [3:0]  warp;
    logic [4:0]  src_a;
    logic [4:0]  src_b;
    logic [4:0]  src_c;
    logic [2:0]  src_en;
    logic [4:0]  dst;
    bit          dst_en;
    logic [31:0] mask;
  } packet_t;

  packet_t packets[$];

  function automatic packet_t instruction(int warp, int a, int b, int c, int src_en, int dst, bit dst_en);
    packet_t packet;
    packet = '{cfg: 1'b0, warp: 4'(warp), src_a: 5'(a), src_b: 5'(b), src_c: 5'(c),
               src_en: 3'(src_en), dst: 5'(dst), dst_en: dst_en, mask: 32'hFFFF_FFFF};
    return packet;
  endfunction

  function automatic packet_t setting(int warp, int item, int value);
    packet_t packet;
    packet = '{cfg: 1'b1, warp: 4'(warp), src_a: 5'd0, src_b: 5'd0, src_c: 5'd0,
               src_en: 3'd0, dst: 5'(item), dst_en: 1'b0, mask: 32'(value)};
    return packet;
  endfunction

  initial begin
    packet_t packet;
    bit      offering;
    int      instructions;
    int      beats_owed;
    int      stray_beat_cycle;

    packets.push_back(setting(1, 0, 3));
    packets.push_back(setting(0, 1, 1));
    packets.push_back(instruction(1, 0, 1, 2, 3'b111, 8, 1'b1));
    packets.push_back(instruction(0, 3, 11, 20, 3'b111, 9, 1'b1));
    packets.push_back(instruction(2, 4, 12, 12, 3'b011, 0, 1'b0));
    packets.push_back(instruction(1, 5, 13, 21, 3'b111, 6, 1'b1));
    packets.push_back(instruction(3, 7, 0, 0, 3'b000, 7, 1'b1));
    instructions = 0;
    foreach (packets[i])
      instructions += !packets[i].cfg;

    // RESET
    // rst_n is low for the first RESET_CYCLES rising edges of clk and rises
    // in cycle 0, whose end samples it high.
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;

    // Each pass runs at the falling edge inside the cycle, where the
    // outputs of the cycle are stable and its inputs are driven.
    offering = 1'b0;
    beats_owed = 0;
    stray_beat_cycle = -1;
    while (cycle <= LAST_CYCLE) begin
      if (cycle >= FIRST_CHECKED)
        check_cycle();
      if (op_valid === 1'b1)
        beats_out++;

      // PACKETS
      if (!offering && packets.size() > 0 && cycle >= FIRST_CHECKED) begin
        packet = packets.pop_front();
        offering = 1'b1;
      end
      iss_valid = offering;
      iss_cfg = offering ? packet.cfg : 1'b0;
      iss_warp = offering ? packet.warp : '0;
      iss_src_a = offering ? packet.src_a : '0;
      iss_src_b = offering ? packet.src_b : '0;
      iss_src_c = offering ? packet.src_c : '0;
      iss_src_en = offering ? packet.src_en : '0;
      iss_dst = offering ? packet.dst : '0;
      iss_dst_en = offering ? packet.dst_en : 1'b0;
      iss_mask = offering ? packet.mask : '0;

      // WRITE-BACK
      // Beats of accepted instructions come every other cycle. Once all are
      // back, one beat with no destination pending sets wb_error.
      wb_valid = 1'b0;
      if (beats_owed > 0 && cycle % 2 == 0) begin
        wb_valid = 1'b1;
        wb_data = {4{32'(cycle)}};
        beats_owed--;
      end else if (beats_owed == 0 && packets.size() == 0 && !offering && stray_beat_cycle < 0
                   && cycle > LAST_CYCLE - 40) begin
        wb_valid = 1'b1;
        stray_beat_cycle = cycle;
      end
      beats_in += wb_valid;

      // handshake at the end of the cycle
      if (offering && iss_ready === 1'b1) begin
        accepted++;
        beats_owed += 8 * packet.dst_en;
        offering = 1'b0;
      end

      @(posedge clk);
      cycle++;
      @(negedge clk);
    end

    $display("cycles %0d to %0d checked, %0d of %0d packets accepted, %0d operand beats, %0d write-back beats",
             FIRST_CHECKED, LAST_CYCLE, accepted, accepted + packets.size() + offering, beats_out, beats_in);
    if (packets.size() > 0 || offering || beats_out != 8 * instructions || stray_beat_cycle < 0)
      $fatal(1, "RESET X FAIL: the traffic did not complete in %0d cycles", LAST_CYCLE);
    if (unknown_cycles > 0)
      $fatal(1, "RESET X FAIL: %0d cycles with X on a control signal", unknown_cycles);
    if (wb_error !== 1'b1)
      $fatal(1, "RESET X FAIL: the beat with no destination in cycle %0d did not set wb_error", stray_beat_cycle);
    $display("RESET X PASS");
    $finish;
  end

endmodule
