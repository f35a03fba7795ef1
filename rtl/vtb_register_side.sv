// Register side

module vtb_register_side (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 transfer,
  input  logic [1:0]           transfer_set,
  input  vtb_tile_pkg::shape_t transfer_shape,
  input  logic                 transfer_last,
  input  logic [2:0]           vrf_rd_field,
  input  logic [31:0]          vrf_rd_mask,
  input  logic [255:0]         vrf_rd_data,
  output logic                 fill_written,
  output logic [1:0]           fill_written_set,
  output logic                 fill_written_last,
  output logic [255:0]         fill_data,
  output logic [31:0]          fill_mask,
  input  logic                 drain_valid,
  input  logic [2:0]           drain_row,
  input  vtb_tile_pkg::shape_t drain_shape,
  input  logic [4:0]           drain_rotation,
  input  logic [255:0]         row_data,
  output logic                 vrf_wr_valid,
  output logic [2:0]           vrf_wr_field,
  output logic [31:0]          vrf_wr_mask,
  output logic [255:0]         vrf_wr_data,
  output logic                 busy
);

  import vtb_tile_pkg::*;

  // Register read input register
  logic         input_clk;
  logic [255:0] input_data;
  logic [31:0]  input_mask;
  shape_t       input_shape;

  vtb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= vrf_rd_data;
    input_mask <= vrf_rd_mask;
    fill_written_set <= transfer_set;
    fill_written_last <= transfer_last;
    input_shape <= transfer_shape;
  end

  // Copy the fill rotation into every column
  // One register would drive the 288 lanes of both fill rotators through a buffer
  // tree. Synthesis merges equal registers, so each copy is kept, and the copies are
  // packed so that each keeps one flat name.
  logic [4:0]       next_fill_amount;
  logic [31:0][4:0] fill_amount;

  assign next_fill_amount = 5'd0 - vtb_layout_pkg::row_rotation(transfer_shape.fields_m1, transfer_shape.width_code, vrf_rd_field);

  for (genvar column = 0; column < 32; column++) begin : g_fill_amount
    (* keep *) always_ff @(posedge input_clk)
      fill_amount[column] <= next_fill_amount;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_written <= 1'b0;
    else
      fill_written <= transfer;
  end

  // Rotate a field row into buffer columns
  // Fill and drain have rotators of their own, so that no path runs from the
  // buffer's read port through a shared rotator back into the buffer.
  logic [31:0] element_mask;

  assign element_mask = input_mask & low_bytes(input_shape.active_bytes);

  vtb_byte_rotator #(.LANE_BITS(8)) u_fill_rotator (
    .in_lanes  (input_data),
    .amount    (fill_amount),
    .out_lanes (fill_data)
  );

  vtb_byte_rotator #(.LANE_BITS(1)) u_mask_rotator (
    .in_lanes  (element_mask),
    .amount    (fill_amount),
    .out_lanes (fill_mask)
  );

  // Rotate a drained row back into register order
  logic [255:0] drain_data;

  vtb_byte_rotator #(.LANE_BITS(8)) u_drain_rotator (
    .in_lanes  (row_data),
    .amount    ({32{drain_rotation}}),
    .out_lanes (drain_data)
  );

  // Register write port
  logic output_clk;

  vtb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (drain_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    vrf_wr_field <= drain_row;
    vrf_wr_mask <= low_bytes(drain_shape.active_bytes);
    vrf_wr_data <= drain_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      vrf_wr_valid <= 1'b0;
    else
      vrf_wr_valid <= drain_valid;
  end

  assign busy = fill_written;

endmodule
