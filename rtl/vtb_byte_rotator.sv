// Byte rotator

module vtb_byte_rotator #(
  parameter int LANE_BITS = 8
) (
  input  logic [32*LANE_BITS-1:0] in_lanes,
  input  logic [31:0][4:0]        amount,
  output logic [32*LANE_BITS-1:0] out_lanes
);

  logic [32*LANE_BITS-1:0] stage [6];

  assign stage[0] = in_lanes;

  // Rotate toward lane 0 by powers of two
  // Each lane's multiplexers take the amount from their own lane, so that a
  // copy of the amount register can sit with every lane.
  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      localparam int SOURCE = (lane + (1 << level)) % 32;
      assign stage[level+1][lane*LANE_BITS +: LANE_BITS] = amount[lane][level] ? stage[level][SOURCE*LANE_BITS +: LANE_BITS] : stage[level][lane*LANE_BITS +: LANE_BITS];
    end
  end

  assign out_lanes = stage[5];

endmodule
