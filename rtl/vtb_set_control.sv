// Buffer set control

module vtb_set_control #(
  parameter int BUFFER_SETS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       store_mode,
  input  logic                       group_start,
  input  logic                       window_issued,
  input  logic [1:0]                 window_issued_set,
  input  logic [2:0]                 window_issued_fields_m1,
  input  logic                       window_written,
  input  logic [1:0]                 window_written_set,
  input  logic                       window_written_last,
  input  vtb_tile_pkg::shape_t       window_written_shape,
  output logic [1:0]                 allocate_set,
  output logic                       set_ok_now,
  output logic                       set_ok_later,
  output logic                       drain_valid,
  output logic [1:0]                 drain_set,
  output logic [2:0]                 drain_row,
  output vtb_tile_pkg::shape_t       drain_shape,
  output logic [4:0]                 drain_rotation,
  input  logic                       head_valid,
  input  logic                       head_store,
  input  vtb_tile_pkg::shape_t       head_shape,
  input  logic [42:0]                head_beat_base,
  output logic                       head_pop,
  input  logic                       vrf_rd_valid,
  output logic                       vrf_rd_ready,
  output logic [1:0]                 transfer_set,
  output vtb_tile_pkg::shape_t       transfer_shape,
  output logic                       transfer_last,
  input  logic                       fill_written,
  input  logic [1:0]                 fill_written_set,
  input  logic                       fill_written_last,
  input  logic                       window_consumed,
  output logic                       read_issue,
  output logic [1:0]                 read_set,
  output vtb_tile_pkg::store_tag_t   read_tag,
  output logic [2:0]                 read_fields_m1,
  output logic [1:0]                 read_width_code,
  output logic                       busy
);

  import vtb_tile_pkg::*;

  localparam logic [1:0] LAST_SET = 2'(BUFFER_SETS - 1);
  localparam int INDEX_BITS = BUFFER_SETS > 2 ? 2 : 1;
  localparam logic [2:0] SET_COUNT = 3'(BUFFER_SETS);

  function automatic logic [1:0] following(input logic [1:0] set);
    return set == LAST_SET ? 2'd0 : set + 2'd1;
  endfunction

  shape_t      set_shape [BUFFER_SETS];
  shape_t      written_shape [BUFFER_SETS];
  logic [42:0] set_beat_base [BUFFER_SETS];
  logic [BUFFER_SETS-1:0] full;
  logic [1:0]  allocate_pointer;
  logic [1:0]  release_pointer;
  logic [2:0]  count;

  // Drain one row a cycle, oldest full set first, starting in the cycle after its last write
  logic       drain_finishing;
  logic [1:0] drain_candidate;
  logic       candidate_full;
  logic       drain_start;

  assign drain_finishing = drain_valid && drain_row == drain_shape.fields_m1;
  assign drain_candidate = drain_finishing ? following(release_pointer) : release_pointer;
  assign candidate_full = full[INDEX_BITS'(drain_candidate)] || (window_written && window_written_last && window_written_set == drain_candidate);
  assign drain_start = !store_mode && (!drain_valid || drain_finishing) && candidate_full;

  // Schedule of the last row read of each set, from the cycle its last window is issued
  logic [5:0] last_read [BUFFER_SETS];
  logic [5:0] schedule_end;
  logic [5:0] closing_read;
  logic [BUFFER_SETS-1:0] open;

  assign closing_read = (schedule_end >= 6'd4 ? schedule_end + 6'd1 : 6'd4) + 6'(window_issued_fields_m1);

  // Let a new load group into a set once the set's last reader is ahead of the group's first write
  assign set_ok_now = !open[INDEX_BITS'(allocate_pointer)] && last_read[INDEX_BITS'(allocate_pointer)] <= 6'd3;
  assign set_ok_later = !open[INDEX_BITS'(allocate_pointer)] && last_read[INDEX_BITS'(allocate_pointer)] <= 6'd4;
  assign allocate_set = allocate_pointer;

  // Fill sets from register reads
  logic       fill_active;
  logic [3:0] fill_remaining;
  logic       transfer;
  logic       fill_done;
  logic       reader_release;
  logic       fill_start;

  logic       fill_wanted;
  logic       start_after_transfer;
  logic       start_without_transfer;

  // Decide both outcomes of a register read first, so that vrf_rd_valid only selects between them
  assign transfer = vrf_rd_valid && vrf_rd_ready;
  assign fill_wanted = store_mode && head_valid && head_store && (count < SET_COUNT || (count == SET_COUNT && reader_release));
  assign start_after_transfer = fill_wanted && (!fill_active || fill_remaining == 4'd1);
  assign start_without_transfer = fill_wanted && !fill_active;
  assign fill_done = transfer && fill_active && fill_remaining == 4'd1;
  assign fill_start = transfer ? start_after_transfer : start_without_transfer;
  assign head_pop = fill_start;
  assign transfer_last = fill_remaining == 4'd1;

  // Read windows of the oldest full set while the beat queue has room for them
  logic [2:0] window_index;
  logic [2:0] in_flight;
  logic       readable;
  logic       credit;
  shape_t     read_shape;

  assign read_set = release_pointer;
  assign read_shape = set_shape[INDEX_BITS'(release_pointer)];
  assign readable = full[INDEX_BITS'(release_pointer)] || (fill_written && fill_written_last && fill_written_set == release_pointer);
  assign credit = in_flight < 3'(QUEUE_DEPTH) || window_consumed;
  assign read_issue = store_mode && count != 3'd0 && readable && credit;
  assign reader_release = read_issue && window_index == read_shape.fields_m1;
  assign read_fields_m1 = read_shape.fields_m1;
  assign read_width_code = read_shape.width_code;
  assign read_tag.first = window_index == 3'd0;
  assign read_tag.last = window_index == read_shape.fields_m1;
  assign read_tag.beat_address = set_beat_base[INDEX_BITS'(release_pointer)] + 43'(window_index);
  assign read_tag.offset = read_shape.offset;
  assign read_tag.head_fragment = read_shape.head_fragment;
  assign read_tag.tail = read_shape.tail;

  // Track allocation and release
  logic allocate;
  logic load_busy;
  logic release_set;

  assign allocate = group_start || fill_start;
  assign load_busy = |open || |full || schedule_end != 6'd0 || drain_valid;
  assign release_set = drain_finishing || reader_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      release_pointer <= '0;
      count <= '0;
      full <= '0;
      open <= '0;
      schedule_end <= '0;
      for (int set = 0; set < BUFFER_SETS; set++)
        last_read[set] <= '0;
      drain_valid <= 1'b0;
      drain_row <= '0;
      fill_active <= 1'b0;
      fill_remaining <= '0;
      vrf_rd_ready <= 1'b0;
      window_index <= '0;
      in_flight <= '0;
    end else begin
      if (allocate)
        allocate_pointer <= following(allocate_pointer);
      if (release_set)
        release_pointer <= following(release_pointer);
      count <= count + 3'(fill_start) - 3'(reader_release);

      // Full flags
      for (int set = 0; set < BUFFER_SETS; set++) begin
        if (window_written && window_written_last && window_written_set == 2'(set))
          full[set] <= 1'b1;
        if (fill_written && fill_written_last && fill_written_set == 2'(set))
          full[set] <= 1'b1;
        if (drain_start && drain_candidate == 2'(set))
          full[set] <= 1'b0;
        if (reader_release && release_pointer == 2'(set))
          full[set] <= 1'b0;
      end

      // Load schedule
      for (int set = 0; set < BUFFER_SETS; set++) begin
        if (group_start && allocate_pointer == 2'(set))
          open[set] <= 1'b1;
        if (window_issued && window_issued_set == 2'(set)) begin
          open[set] <= 1'b0;
          last_read[set] <= closing_read - 6'd1;
        end else if (last_read[set] != 6'd0) begin
          last_read[set] <= last_read[set] - 6'd1;
        end
      end
      if (window_issued)
        schedule_end <= closing_read - 6'd1;
      else if (schedule_end != 6'd0)
        schedule_end <= schedule_end - 6'd1;

      // Drain sequencing
      if (drain_start) begin
        drain_valid <= 1'b1;
        drain_row <= '0;
      end else if (drain_finishing) begin
        drain_valid <= 1'b0;
      end else if (drain_valid) begin
        drain_row <= drain_row + 3'd1;
      end

      // Fill sequencing
      if (fill_start) begin
        fill_active <= 1'b1;
        fill_remaining <= 4'(head_shape.fields_m1) + 4'd1;
      end else begin
        if (fill_done)
          fill_active <= 1'b0;
        fill_remaining <= fill_remaining - 4'(transfer);
      end
      vrf_rd_ready <= fill_start || (fill_active && !fill_done);

      // Window reading
      if (read_issue)
        window_index <= reader_release ? 3'd0 : window_index + 3'd1;
      in_flight <= in_flight + 3'(read_issue) - 3'(window_consumed);
    end
  end

  // Look up the rotation of the next drain row a cycle ahead; row 0 is never rotated
  always_ff @(posedge clk) begin
    if (drain_start)
      drain_rotation <= 5'd0;
    else if (drain_valid)
      drain_rotation <= vtb_layout_pkg::row_rotation(drain_shape.fields_m1, drain_shape.width_code, drain_row + 3'd1);
  end

  // Write a store set's context one cycle after its fill starts, from a copy of the queue head.
  // The register-read handshake then reaches only this one-bit request, and the window reader
  // needs the context no earlier than two cycles after the fill starts.
  logic        context_write;
  logic [1:0]  context_set;
  shape_t      context_shape;
  logic [42:0] context_beat_base;

  always_ff @(posedge clk) begin
    if (!rst_n)
      context_write <= 1'b0;
    else
      context_write <= fill_start;
  end

  always_ff @(posedge clk) begin
    context_set <= allocate_pointer;
    context_shape <= head_shape;
    context_beat_base <= head_beat_base;
  end

  // Set contexts
  always_ff @(posedge clk) begin
    for (int set = 0; set < BUFFER_SETS; set++) begin
      if (context_write && context_set == 2'(set)) begin
        set_shape[set] <= context_shape;
        set_beat_base[set] <= context_beat_base;
      end
    end
    for (int set = 0; set < BUFFER_SETS; set++)
      if (window_written && window_written_last && window_written_set == 2'(set))
        written_shape[set] <= window_written_shape;
    if (drain_start) begin
      drain_set <= drain_candidate;
      drain_shape <= full[INDEX_BITS'(drain_candidate)] ? written_shape[INDEX_BITS'(drain_candidate)] : window_written_shape;
    end
    if (fill_start) begin
      transfer_set <= allocate_pointer;
      transfer_shape <= head_shape;
    end
  end

  assign busy = load_busy || count != 3'd0 || fill_active || in_flight != 3'd0;

endmodule
