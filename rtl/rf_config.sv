// Warp rotations, the uniform detection enable and the error clear, set by configuration packets.
module rf_config (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       packet_valid,
  input  logic       packet_cfg,
  input  logic [3:0] packet_warp,
  input  logic [4:0] packet_dst,
  input  logic [2:0] packet_value,  // low bits of iss_mask
  output logic [2:0] rotation,      // of packet_warp
  output logic       detect,
  output logic       clear_error    // item 2, for the write-back unit
);

  localparam logic [4:0] ItemRotation = 5'd0;
  localparam logic [4:0] ItemDetect = 5'd1;
  localparam logic [4:0] ItemClearError = 5'd2;

  logic [15:0][2:0] warp_rotation;
  logic             write_rotation;
  logic             write_detect;

  assign write_rotation = packet_valid & packet_cfg & (packet_dst == ItemRotation);
  assign write_detect = packet_valid & packet_cfg & (packet_dst == ItemDetect);
  assign clear_error = packet_valid & packet_cfg & (packet_dst == ItemClearError);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_rotation <= '0;
      detect <= 1'b0;
    end else begin
      if (write_rotation) begin
        warp_rotation[packet_warp] <= packet_value;
      end
      if (write_detect) begin
        detect <= packet_value[0];
      end
    end
  end

  assign rotation = warp_rotation[packet_warp];

endmodule
