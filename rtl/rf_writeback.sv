// Write-back input: tags each beat with its instruction and forwards it to the bank.
module rf_writeback (
  input  logic             clk,
  input  logic             rst_n,

  // WEST EDGE
  input  logic             wb_valid,
  input  logic [127:0]     wb_data,
  output logic             wb_error,

  // CONFIGURATION
  input  logic             clear_error,

  // DESTINATION QUEUE
  input  logic             pending,
  output logic             release_beat,
  output logic             beat_seven,
  output logic             pop,
  input  logic [3:0]       head_warp,
  input  logic [4:0]       head_dst,
  input  logic [31:0]      head_mask,
  input  logic [2:0]       head_rotation,
  input  logic             head_full,
  input  logic             head_detect,

  // BANKS
  output logic [7:0]       bank_wb_valid,
  output logic [5:0]       bank_wb_addr,
  output logic [2:0]       bank_wb_beat,
  output logic [2:0]       bank_wb_rot,
  output logic [3:0]       bank_wb_mask,
  output logic             bank_wb_full,
  output logic             bank_wb_detect,
  output logic [127:0]     bank_wb_data
);

  // PIN STAGE
  logic         take;
  logic [2:0]   beat_count;  // beats the owner has had
  logic         take_q;
  logic         drop_q;
  logic [2:0]   beat_q;
  logic [127:0] data_q;

  assign take = wb_valid & pending;
  assign beat_seven = wb_valid & (beat_count == 3'd7);
  assign release_beat = beat_seven & pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      take_q <= 1'b0;
      drop_q <= 1'b0;
      pop <= 1'b0;
    end else begin
      if (take) begin
        beat_count <= beat_count + 3'd1;
      end
      take_q <= take;
      drop_q <= wb_valid & ~pending;
      pop <= release_beat;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= beat_count;
    data_q <= wb_data;
  end

  // TAG STAGE
  logic [1:0] row;
  logic       half;
  logic [7:0] row_mask;
  logic [3:0] lane_mask;
  logic [2:0] thread;

  assign row = beat_q[2:1];
  assign half = beat_q[0];
  assign row_mask = head_mask[8 * row +: 8];

  always_comb begin
    lane_mask = '0;
    thread = '0;
    for (int lane = 0; lane < 4; lane++) begin
      thread = {half, 2'd0} + lane[2:0] + head_rotation;
      lane_mask[lane] = row_mask[thread];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wb_valid <= '0;
      wb_error <= 1'b0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_wb_valid[bank] <= take_q & (head_dst[2:0] == bank[2:0]);
      end
      // A dropped beat in the clear's cycle is kept.
      if (drop_q) begin
        wb_error <= 1'b1;
      end else if (clear_error) begin
        wb_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_q) begin
      bank_wb_addr <= {head_warp, head_dst[4:3]};
      bank_wb_beat <= beat_q;
      bank_wb_rot <= head_rotation;
      bank_wb_mask <= lane_mask;
      bank_wb_full <= head_full;
      bank_wb_detect <= head_detect;
      bank_wb_data <= data_q;
    end
  end

endmodule
