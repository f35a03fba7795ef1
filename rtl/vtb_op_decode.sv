// Operation decode

module vtb_op_decode (
  input  logic                  [2:0]  tile_index,
  input  vtb_pkg::desc_t               desc,
  input  logic                         joined,
  input  logic                         follows_misaligned,
  output vtb_tile_pkg::shape_t         shape,
  output logic                  [42:0] beat_base,
  output logic                         close
);

  import vtb_tile_pkg::*;

  logic [7:0] count_limit;
  logic [7:0] count_m1;
  logic [8:0] group_bytes;
  logic [8:0] tile_start;
  logic [8:0] bytes_above;
  logic       misaligned;
  logic [3:0] fields;

  // Clamp the element count to one register
  assign count_limit = 8'(9'd256 >> desc.width_code) - 8'd1;
  assign count_m1 = desc.count_m1 > count_limit ? count_limit : desc.count_m1;
  assign group_bytes = (9'(count_m1) + 9'd1) << desc.width_code;

  // Count the active bytes of this tile's slice
  assign tile_start = {1'b0, tile_index, 5'd0};
  assign bytes_above = group_bytes - tile_start;
  assign shape.active_bytes = group_bytes <= tile_start ? 6'd0 : bytes_above >= 9'd32 ? 6'd32 : 6'(bytes_above);

  assign misaligned = desc.base[4:0] != 5'd0;
  assign shape.fields_m1 = desc.fields_m1;
  assign shape.width_code = desc.width_code;
  assign shape.offset = desc.base[4:0];

  // Tile 0 passes its head only to a joined operation; tile 7 completes an unjoined one itself
  // A close is joined and ends the chain, so only tile 0 sends a fragment for it.
  assign close = desc.reserved;
  assign shape.head_fragment = tile_index == 3'd0 ? joined && follows_misaligned : misaligned && !close;
  assign shape.tail = !misaligned ? TAIL_NONE : tile_index == 3'd7 && !desc.chain ? TAIL_OWN : TAIL_FRAGMENT;

  // Address of the region's first beat in 32-byte units
  assign fields = 4'(desc.fields_m1) + 4'd1;
  assign beat_base = desc.base[47:5] + 43'(6'(fields) * 6'(tile_index));

endmodule
