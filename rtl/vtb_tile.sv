// Transpose buffer tile

module vtb_tile #(
  parameter int BUFFER_SETS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   tile_index,
  input  logic         op_valid,
  input  logic [63:0]  op_desc,
  input  logic         op_joined,
  output logic         op_credit,
  input  logic         ld_valid,
  input  logic [255:0] ld_data,
  output logic         ld_ready,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [255:0] st_data,
  output logic [31:0]  st_mask,
  output logic [42:0]  st_addr,
  output logic         st_last,
  output logic         vrf_wr_valid,
  output logic [2:0]   vrf_wr_field,
  output logic [31:0]  vrf_wr_mask,
  output logic [255:0] vrf_wr_data,
  input  logic         vrf_rd_valid,
  output logic         vrf_rd_ready,
  input  logic [2:0]   vrf_rd_field,
  input  logic [31:0]  vrf_rd_mask,
  input  logic [255:0] vrf_rd_data,
  output logic         frag_out_valid,
  input  logic         frag_out_ready,
  output logic [255:0] frag_out_data,
  output logic [31:0]  frag_out_mask,
  input  logic         frag_in_valid,
  output logic         frag_in_ready,
  input  logic [255:0] frag_in_data,
  input  logic [31:0]  frag_in_mask,
  input  logic         frag_in_direct,
  output logic         idle,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import vtb_tile_pkg::*;

  localparam int CONTROL_BITS = vtb_layout_pkg::CONTROL_BITS;
  localparam int SHAPE_BITS = $bits(shape_t);
  localparam int SIDE_BITS = 96 + SHAPE_BITS + 3;

  // Scan chains are inserted by the flow
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // Operation queue
  logic           head_valid;
  vtb_pkg::desc_t head_desc;
  logic           head_joined;
  logic           head_follows_misaligned;
  logic           head_pop;
  logic           load_pop;
  logic           store_pop;
  logic           close_pop;
  shape_t         head_shape;
  logic [42:0]    head_beat_base;
  logic           close_entry;
  logic           head_close;
  logic           operation_valid;

  assign head_pop = load_pop || store_pop || close_pop;
  assign head_close = head_valid && close_entry;
  assign operation_valid = head_valid && !close_entry;

  vtb_op_queue u_op_queue (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .op_valid                (op_valid),
    .op_desc                 (op_desc),
    .op_joined               (op_joined),
    .pop                     (head_pop),
    .head_valid              (head_valid),
    .head_desc               (head_desc),
    .head_joined             (head_joined),
    .head_follows_misaligned (head_follows_misaligned),
    .op_credit               (op_credit)
  );

  // Register the tile number, a constant, so that it starts no path
  logic [2:0] tile_number;

  always_ff @(posedge clk)
    tile_number <= tile_index;

  vtb_op_decode u_op_decode (
    .tile_index         (tile_number),
    .desc               (head_desc),
    .joined             (head_joined),
    .follows_misaligned (head_follows_misaligned),
    .shape              (head_shape),
    .beat_base          (head_beat_base),
    .close              (close_entry)
  );

  // Direction changes only while the tile is empty
  logic store_mode;
  logic ingress_busy;
  logic aligner_busy;
  logic sets_busy;
  logic register_busy;
  logic [2:0] queue_count;
  logic empty;

  assign empty = !ingress_busy && !aligner_busy && !sets_busy && !register_busy && queue_count == 3'd0 && !ld_valid;

  logic mode_load;

  assign mode_load = empty && operation_valid;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n)
      store_mode <= 1'b0;
    else if (mode_load)
      store_mode <= head_desc.store;
  end

  // Copy the mode into every byte lane of the memory side and the buffer ports
  // The one mode flop would otherwise drive thousands of datapath loads at the head of the
  // write path. Synthesis merges equal registers, so each copy is kept.
  logic [31:0] memory_lane_mode;
  logic [31:0] buffer_lane_mode;
  logic        aligner_mode;
  logic        network_mode;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane_mode
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n)
        memory_lane_mode[lane] <= 1'b0;
      else if (mode_load)
        memory_lane_mode[lane] <= head_desc.store;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n)
        buffer_lane_mode[lane] <= 1'b0;
      else if (mode_load)
        buffer_lane_mode[lane] <= head_desc.store;
    end
  end

  // Copy the mode for the aligner's control and the network input
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n)
      aligner_mode <= 1'b0;
    else if (mode_load)
      aligner_mode <= head_desc.store;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n)
      network_mode <= 1'b0;
    else if (mode_load)
      network_mode <= head_desc.store;
  end

  // Load ingress
  logic      queue_write_load;
  load_tag_t load_tag;
  logic      queue_pop;
  logic      queue_release;
  logic      queue_waiting;
  logic      any_waiting;
  logic      fragment_free;
  logic      fast_fragment;
  logic [4:0] fast_offset;
  logic      load_stall;
  logic      fragment_taken;

  vtb_load_ingress #(.BUFFER_SETS(BUFFER_SETS)) u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_mode     (!store_mode),
    .head_valid    (operation_valid),
    .head_store    (head_desc.store),
    .head_shape    (head_shape),
    .head_chain    (head_desc.chain),
    .head_pop      (load_pop),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .queue_count    (queue_count),
    .queue_release  (queue_release),
    .queue_write    (queue_write_load),
    .queue_tag      (load_tag),
    .queue_waiting  (queue_waiting),
    .any_waiting    (any_waiting),
    .fragment_free  (fragment_free),
    .fast_fragment  (fast_fragment),
    .fast_offset    (fast_offset),
    .load_stall     (load_stall),
    .fragment_taken (fragment_taken),
    .fragment_direct (frag_in_direct),
    .tile_index     (tile_number),
    .busy           (ingress_busy)
  );

  // Beat queue, shared by load beats and store windows
  logic                network_valid;
  logic [255:0]        network_data;
  logic [31:0]         network_mask;
  logic [SIDE_BITS-1:0] network_side;
  logic                network_take;
  logic                queue_write;
  logic [255:0]        queue_write_data;
  logic [31:0]         queue_write_mask;
  logic [TAG_BITS-1:0] queue_write_tag;
  logic                queue_head_valid;
  logic [31:0]         queue_lane_head_valid;
  logic [255:0]        queue_head_data;
  logic [31:0]         queue_head_mask;
  logic [TAG_BITS-1:0] queue_head_tag;
  logic                oldest_waiting;
  logic [255:0]        oldest_data;
  logic [4:0]          oldest_offset;
  logic                oldest_sent;

  assign queue_write = store_mode ? network_valid && !network_take : queue_write_load;

  for (genvar lane = 0; lane < 32; lane++) begin : g_queue_lane
    assign queue_write_data[8*lane +: 8] = memory_lane_mode[lane] ? network_data[8*lane +: 8] : ld_data[8*lane +: 8];
  end

  assign queue_write_mask = network_mask;
  assign queue_write_tag = store_mode ? network_side[TAG_BITS-1:0] : TAG_BITS'(load_tag);

  vtb_beat_queue u_beat_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (queue_write),
    .write_enable (store_mode ? network_valid : queue_write_load),
    .write_data (queue_write_data),
    .write_mask (queue_write_mask),
    .write_tag      (queue_write_tag),
    .write_waiting  (!store_mode && queue_waiting),
    .pop            (queue_pop),
    .head_valid     (queue_head_valid),
    .lane_head_valid (queue_lane_head_valid),
    .head_data      (queue_head_data),
    .head_mask      (queue_head_mask),
    .head_tag       (queue_head_tag),
    .oldest_waiting (oldest_waiting),
    .oldest_data    (oldest_data),
    .oldest_offset  (oldest_offset),
    .any_waiting    (any_waiting),
    .oldest_sent    (oldest_sent),
    .freed          (queue_release),
    .count          (queue_count)
  );

  // Send the empty fragment of a close after the fragments of every earlier operation
  logic close_fragment;
  logic fragments_sent;

  assign fragments_sent = store_mode ? !sets_busy : !ingress_busy && !any_waiting;
  assign close_fragment = head_close && head_shape.head_fragment && fragments_sent && fragment_free;
  assign close_pop = head_close && (!head_shape.head_fragment || close_fragment);

  // Aligner and de-aligner
  logic         window_consumed;
  logic [1:0]   allocate_set;
  logic         set_ok_now;
  logic         set_ok_later;
  logic         group_start;
  logic         window_valid;
  logic         window_possible;
  logic         window_first;
  logic         window_last;
  logic [1:0]   window_set;
  logic [2:0]   window_fields_m1;
  logic [1:0]   window_width_code;
  shape_t       window_shape;
  logic [255:0] window_data;

  vtb_aligner u_aligner (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .store_mode        (aligner_mode),
    .lane_store_mode   (memory_lane_mode),
    .head_valid        (queue_head_valid),
    .lane_head_valid   (queue_lane_head_valid),
    .head_data         (queue_head_data),
    .head_mask         (queue_head_mask),
    .head_tag          (queue_head_tag),
    .head_pop          (queue_pop),
    .network_valid     (aligner_mode && network_valid),
    .network_data      (network_data),
    .network_mask      (network_mask),
    .network_tag       (network_side[TAG_BITS-1:0]),
    .network_take      (network_take),
    .window_consumed   (window_consumed),
    .allocate_set      (allocate_set),
    .set_ok_now        (set_ok_now),
    .set_ok_later      (set_ok_later),
    .group_start       (group_start),
    .window_valid      (window_valid),
    .window_possible   (window_possible),
    .window_first      (window_first),
    .window_last       (window_last),
    .window_set        (window_set),
    .window_fields_m1  (window_fields_m1),
    .window_width_code (window_width_code),
    .window_shape      (window_shape),
    .window_data       (window_data),
    .ld_data           (ld_data),
    .fast_fragment     (fast_fragment),
    .fast_offset       (fast_offset),
    .oldest_waiting    (oldest_waiting),
    .oldest_data       (oldest_data),
    .oldest_offset     (oldest_offset),
    .oldest_sent       (oldest_sent),
    .fragment_free     (fragment_free),
    .close_fragment    (close_fragment),
    .load_stall        (load_stall),
    .fragment_taken    (fragment_taken),
    .frag_in_valid     (frag_in_valid),
    .frag_in_ready     (frag_in_ready),
    .frag_in_data      (frag_in_data),
    .frag_in_mask      (frag_in_mask),
    .frag_out_valid    (frag_out_valid),
    .frag_out_ready    (frag_out_ready),
    .frag_out_data     (frag_out_data),
    .frag_out_mask     (frag_out_mask),
    .st_valid          (st_valid),
    .st_ready          (st_ready),
    .st_data           (st_data),
    .st_mask           (st_mask),
    .st_addr           (st_addr),
    .st_last           (st_last),
    .busy              (aligner_busy)
  );

  // Buffer sets
  logic         drain_valid;
  logic [1:0]   drain_set;
  logic [2:0]   drain_row;
  shape_t       drain_shape;
  logic [4:0]   drain_rotation;
  logic [1:0]   transfer_set;
  shape_t       transfer_shape;
  logic         transfer_last;
  logic         fill_written;
  logic [1:0]   fill_written_set;
  logic         fill_written_last;
  logic [255:0] fill_data;
  logic [31:0]  fill_mask;
  logic         read_issue;
  logic [1:0]   read_set;
  store_tag_t   read_tag;
  logic [2:0]   read_fields_m1;
  logic [1:0]   read_width_code;
  logic         window_written;

  assign window_written = !store_mode && network_valid;

  vtb_set_control #(.BUFFER_SETS(BUFFER_SETS)) u_set_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .store_mode          (store_mode),
    .group_start         (group_start),
    .window_issued       (window_valid && window_last),
    .window_issued_set   (window_set),
    .window_issued_fields_m1 (window_fields_m1),
    .window_written      (window_written),
    .window_written_set  (network_side[2:1]),
    .window_written_last (network_side[0]),
    .window_written_shape (shape_t'(network_side[SHAPE_BITS+2:3])),
    .allocate_set        (allocate_set),
    .set_ok_now          (set_ok_now),
    .set_ok_later        (set_ok_later),
    .drain_valid         (drain_valid),
    .drain_set           (drain_set),
    .drain_row           (drain_row),
    .drain_shape         (drain_shape),
    .drain_rotation      (drain_rotation),
    .head_valid          (operation_valid),
    .head_store          (head_desc.store),
    .head_shape          (head_shape),
    .head_beat_base      (head_beat_base),
    .head_pop            (store_pop),
    .vrf_rd_valid        (vrf_rd_valid),
    .vrf_rd_ready        (vrf_rd_ready),
    .transfer_set        (transfer_set),
    .transfer_shape      (transfer_shape),
    .transfer_last       (transfer_last),
    .fill_written        (fill_written),
    .fill_written_set    (fill_written_set),
    .fill_written_last   (fill_written_last),
    .window_consumed     (window_consumed),
    .read_issue          (read_issue),
    .read_set            (read_set),
    .read_tag            (read_tag),
    .read_fields_m1      (read_fields_m1),
    .read_width_code     (read_width_code),
    .busy                (sets_busy)
  );

  // Settings for the window presented this cycle
  logic [95:0]             column_row;
  logic [CONTROL_BITS-1:0] network_control;

  vtb_settings u_settings (
    .clk             (clk),
    .rst_n           (rst_n),
    .window_valid    (window_valid || read_issue),
    .window_first    (store_mode ? read_tag.first : window_first),
    .store           (store_mode),
    .fields_m1       (store_mode ? read_fields_m1 : window_fields_m1),
    .width_code      (store_mode ? read_width_code : window_width_code),
    .column_row      (column_row),
    .network_control (network_control)
  );

  // Buffer write and read ports
  // The write address is taken a cycle ahead, from the register read handshake of a store
  // or from the network's middle register of a load.
  logic                 network_next_valid;
  logic [SIDE_BITS-1:0] network_next_side;
  logic                 next_write_valid;
  logic                 next_write_enable;
  logic [1:0]           next_write_set;
  logic [95:0]          next_column_row;
  logic [255:0]         write_data;
  logic [95:0]          read_column_row;
  logic [255:0]         row_data;
  logic [31:0]          row_mask;
  logic                 read_stage_valid;
  logic [1:0]           read_stage_set;
  store_tag_t           read_stage_tag;

  assign next_write_valid = store_mode ? vrf_rd_valid && vrf_rd_ready : network_next_valid;
  assign next_write_enable = store_mode ? vrf_rd_ready : network_next_valid;
  assign next_write_set = store_mode ? transfer_set : network_next_side[2:1];

  for (genvar lane = 0; lane < 32; lane++) begin : g_buffer_lane
    assign next_column_row[3*lane +: 3] = buffer_lane_mode[lane] ? vrf_rd_field : network_next_side[SHAPE_BITS+3+3*lane +: 3];
    assign write_data[8*lane +: 8] = buffer_lane_mode[lane] ? fill_data[8*lane +: 8] : network_data[8*lane +: 8];
    assign read_column_row[3*lane +: 3] = buffer_lane_mode[lane] ? column_row[3*lane +: 3] : drain_row;
  end

  vtb_transpose_buffer #(.BUFFER_SETS(BUFFER_SETS)) u_buffer (
    .clk                   (clk),
    .scan_en               (scan_en),
    .next_write_enable     (next_write_enable),
    .next_write_valid      (next_write_valid),
    .next_write_set        (next_write_set),
    .next_write_column_row (next_column_row),
    .write_data            (write_data),
    .write_mask            (fill_mask),
    .read_set              (store_mode ? read_stage_set : drain_set),
    .read_column_row       (read_column_row),
    .read_data             (row_data),
    .read_mask             (row_mask)
  );

  // Store window read stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_stage_valid <= 1'b0;
    else
      read_stage_valid <= read_issue;
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_stage_set <= read_set;
      read_stage_tag <= read_tag;
    end
  end

  // Network input register
  logic                    network_in_valid;
  logic [255:0]            network_in_data;
  logic [31:0]             network_in_mask;
  logic [TAG_BITS-1:0]     network_in_info;
  logic [CONTROL_BITS-1:0] delayed_control;
  logic                    network_in_load;
  logic                    network_in_enable;
  logic                    network_in_clk;

  assign network_in_load = window_valid || read_stage_valid;

  // Gate the input register on registered terms alone, whenever a load window can issue
  // The exact issue decision comes too late for the gate's early clock, and the register
  // holds nothing that is read without its valid bit.
  assign network_in_enable = window_possible || read_stage_valid;

  vtb_clock_gate u_network_in_gate (
    .clk         (clk),
    .enable      (network_in_enable),
    .test_enable (scan_en),
    .gated_clk   (network_in_clk)
  );

  always_ff @(posedge network_in_clk) begin
    for (int lane = 0; lane < 32; lane++)
      network_in_data[8*lane +: 8] <= memory_lane_mode[lane] ? row_data[8*lane +: 8] : window_data[8*lane +: 8];
    if (network_mode) begin
      network_in_mask <= row_mask;
      network_in_info <= TAG_BITS'(read_stage_tag);
      delayed_control <= network_control;
    end else begin
      network_in_info <= TAG_BITS'({window_shape, window_set, window_last});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      network_in_valid <= 1'b0;
    else
      network_in_valid <= network_in_load;
  end

  // Byte network for data and a one-bit copy for store masks
  logic [SIDE_BITS-1:0] network_in_side;
  logic [255:0]         mask_lanes_in;
  logic [255:0]         mask_lanes_out;
  logic                 mask_valid;
  logic                 mask_side;
  logic                 mask_next_valid;
  logic                 mask_next_side;

  assign network_in_side = network_mode ? SIDE_BITS'(network_in_info) : {column_row, network_in_info[SHAPE_BITS+2:0]};

  for (genvar lane = 0; lane < 32; lane++) begin : g_mask_lane
    assign mask_lanes_in[8*lane +: 8] = {7'd0, network_in_mask[lane]};
    assign network_mask[lane] = mask_lanes_out[8*lane];
  end

  vtb_network #(.SIDE_BITS(SIDE_BITS)) u_network (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (network_in_valid),
    .in_data    (network_in_data),
    .in_control (network_mode ? delayed_control : network_control),
    .in_side    (network_in_side),
    .out_valid  (network_valid),
    .out_data   (network_data),
    .out_side   (network_side),
    .next_valid (network_next_valid),
    .next_side  (network_next_side)
  );

  vtb_network #(.SIDE_BITS(1)) u_mask_network (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (network_in_valid && network_mode),
    .in_data    (mask_lanes_in),
    .in_control (delayed_control),
    .in_side    (1'b0),
    .out_valid  (mask_valid),
    .out_data   (mask_lanes_out),
    .out_side   (mask_side),
    .next_valid (mask_next_valid),
    .next_side  (mask_next_side)
  );

  // Register side
  vtb_register_side u_register_side (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .transfer          (vrf_rd_valid && vrf_rd_ready),
    .transfer_set      (transfer_set),
    .transfer_shape    (transfer_shape),
    .transfer_last     (transfer_last),
    .vrf_rd_field      (vrf_rd_field),
    .vrf_rd_mask       (vrf_rd_mask),
    .vrf_rd_data       (vrf_rd_data),
    .fill_written      (fill_written),
    .fill_written_set  (fill_written_set),
    .fill_written_last (fill_written_last),
    .fill_data         (fill_data),
    .fill_mask         (fill_mask),
    .drain_valid       (drain_valid),
    .drain_row         (drain_row),
    .drain_shape       (drain_shape),
    .drain_rotation    (drain_rotation),
    .row_data          (row_data),
    .vrf_wr_valid      (vrf_wr_valid),
    .vrf_wr_field      (vrf_wr_field),
    .vrf_wr_mask       (vrf_wr_mask),
    .vrf_wr_data       (vrf_wr_data),
    .busy              (register_busy)
  );

  // Idle flag, low from the edge that queues an operation
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= empty && !head_valid && !op_valid && !vrf_wr_valid;
  end

endmodule
