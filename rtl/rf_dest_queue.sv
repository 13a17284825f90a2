// Destination queue of the instructions that await their write-back.
module rf_dest_queue (
  input  logic        clk,
  input  logic        rst_n,

  // PIN TIMING
  input  logic        accept_dst,     // handshake with a destination at the pins
  input  logic        release_beat,   // beat 7 at the pins
  input  logic        beat_seven,     // a beat at the pins would be a beat 7
  output logic        pending,        // a beat at the pins now has an owner
  output logic        full_next,      // 8 entries in the next cycle, without a handshake now

  // PUSH, CYCLE a+1
  input  logic        push,
  input  logic [3:0]  push_warp,
  input  logic [4:0]  push_dst,
  input  logic [31:0] push_mask,
  input  logic [2:0]  push_rotation,
  input  logic        push_detect,

  // HEAD, CYCLE w+1
  input  logic        pop,
  output logic [3:0]  head_warp,
  output logic [4:0]  head_dst,
  output logic [31:0] head_mask,
  output logic [2:0]  head_rotation,
  output logic        head_full,
  output logic        head_detect
);

  // OCCUPANCY AT THE PINS
  // This count follows the interface timing exactly: an entry counts from
  // the cycle after its handshake and is free in the cycle after its beat 7.
  logic [3:0] occupancy;
  logic [3:0] occupancy_next;

  assign pending = (occupancy != '0) | accept_dst;
  assign occupancy_next = occupancy + {3'd0, accept_dst} - {3'd0, release_beat};

  // The handshake is left out of full_next to keep iss_valid off the path
  // to iss_ready. It is only used in odd cycles, in which no packet is
  // accepted, and a full queue always has an owner for the beat.
  assign full_next = occupancy[3] & ~beat_seven;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

  // STORAGE
  // Entries are pushed and popped one cycle after the pins, so entry 0 is
  // the owner of the beat held in the write-back pin register. When the
  // storage is empty that owner is the instruction being pushed.
  logic [7:0][3:0]  entry_warp;
  logic [7:0][4:0]  entry_dst;
  logic [7:0][31:0] entry_mask;
  logic [7:0][2:0]  entry_rotation;
  logic [7:0]       entry_full;
  logic [7:0]       entry_detect;
  logic [3:0]       fill;
  logic [3:0]       write_index;
  logic             push_full;

  assign push_full = &push_mask;
  assign write_index = fill - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (push && write_index == index[3:0]) begin
        entry_warp[index] <= push_warp;
        entry_dst[index] <= push_dst;
        entry_mask[index] <= push_mask;
        entry_rotation[index] <= push_rotation;
        entry_full[index] <= push_full;
        entry_detect[index] <= push_detect;
      end else if (pop && index < 7) begin
        entry_warp[index] <= entry_warp[index + 1];
        entry_dst[index] <= entry_dst[index + 1];
        entry_mask[index] <= entry_mask[index + 1];
        entry_rotation[index] <= entry_rotation[index + 1];
        entry_full[index] <= entry_full[index + 1];
        entry_detect[index] <= entry_detect[index + 1];
      end
    end
  end

  // HEAD
  logic stored;

  assign stored = fill != '0;
  assign head_warp = stored ? entry_warp[0] : push_warp;
  assign head_dst = stored ? entry_dst[0] : push_dst;
  assign head_mask = stored ? entry_mask[0] : push_mask;
  assign head_rotation = stored ? entry_rotation[0] : push_rotation;
  assign head_full = stored ? entry_full[0] : push_full;
  assign head_detect = stored ? entry_detect[0] : push_detect;

endmodule
