// Aligner and de-aligner

module vtb_aligner (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              store_mode,
  input  logic [31:0]                       lane_store_mode,
  input  logic                              head_valid,
  input  logic [31:0]                       lane_head_valid,
  input  logic [255:0]                      head_data,
  input  logic [31:0]                       head_mask,
  input  logic [vtb_tile_pkg::TAG_BITS-1:0] head_tag,
  output logic                              head_pop,
  input  logic                              network_valid,
  input  logic [255:0]                      network_data,
  input  logic [31:0]                       network_mask,
  input  logic [vtb_tile_pkg::TAG_BITS-1:0] network_tag,
  output logic                              network_take,
  output logic                              window_consumed,
  input  logic [1:0]                        allocate_set,
  input  logic                              set_ok_now,
  input  logic                              set_ok_later,
  output logic                              group_start,
  output logic                              window_valid,
  output logic                              window_possible,
  output logic                              window_first,
  output logic                              window_last,
  output logic [1:0]                        window_set,
  output logic [2:0]                        window_fields_m1,
  output logic [1:0]                        window_width_code,
  output vtb_tile_pkg::shape_t              window_shape,
  output logic [255:0]                      window_data,
  input  logic [255:0]                      ld_data,
  input  logic                              fast_fragment,
  input  logic [4:0]                        fast_offset,
  input  logic                              oldest_waiting,
  input  logic [255:0]                      oldest_data,
  input  logic [4:0]                        oldest_offset,
  output logic                              oldest_sent,
  output logic                              fragment_free,
  input  logic                              close_fragment,
  output logic                              load_stall,
  output logic                              fragment_taken,
  input  logic                              frag_in_valid,
  output logic                              frag_in_ready,
  input  logic [255:0]                      frag_in_data,
  input  logic [31:0]                       frag_in_mask,
  output logic                              frag_out_valid,
  input  logic                              frag_out_ready,
  output logic [255:0]                      frag_out_data,
  output logic [31:0]                       frag_out_mask,
  output logic                              st_valid,
  input  logic                              st_ready,
  output logic [255:0]                      st_data,
  output logic [31:0]                       st_mask,
  output logic [42:0]                       st_addr,
  output logic                              st_last,
  output logic                              busy
);

  import vtb_tile_pkg::*;

  localparam int LOAD_TAG_BITS = $bits(load_tag_t);
  localparam int STORE_TAG_BITS = $bits(store_tag_t);
  localparam int TAIL_ENTRIES = TAIL_DEPTH + 1;
  localparam int TAIL_POINTER_BITS = $clog2(TAIL_ENTRIES);

  function automatic logic [TAIL_POINTER_BITS-1:0] tail_step(input logic [TAIL_POINTER_BITS-1:0] entry, input int step);
    return TAIL_POINTER_BITS'((int'(entry) + step) % TAIL_ENTRIES);
  endfunction

  typedef enum logic [1:0] {
    LOAD_IDLE   = 2'd0,
    LOAD_CARRY  = 2'd1,
    LOAD_DIRECT = 2'd2
  } load_state_t;

  load_state_t load_state;
  shape_t      context_shape;
  logic [1:0]  context_set;
  logic [2:0]  window_index;
  logic [255:0] carry_data;
  logic [31:0]  carry_mask;

  load_tag_t  head_load;
  store_tag_t window_tag;
  logic [4:0] offset;

  assign head_load = load_tag_t'(head_tag[LOAD_TAG_BITS-1:0]);
  assign fragment_free = !frag_out_valid || frag_out_ready;

  // Pick the store window from the queue, or straight from the network when the queue is empty
  // Each data lane takes the choice from its own copy of the head's valid bit.
  logic         store_window_valid;
  logic [255:0] store_window_data;
  logic [31:0]  store_window_mask;

  assign store_window_valid = head_valid || network_valid;
  assign window_tag = store_tag_t'(head_valid ? head_tag[STORE_TAG_BITS-1:0] : network_tag[STORE_TAG_BITS-1:0]);

  for (genvar lane = 0; lane < 32; lane++) begin : g_store_window
    assign store_window_data[8*lane +: 8] = lane_head_valid[lane] ? head_data[8*lane +: 8] : network_data[8*lane +: 8];
    assign store_window_mask[lane] = lane_head_valid[lane] ? head_mask[lane] : network_mask[lane];
  end

  // Load sequencing
  logic        load_pop;
  logic        load_issue;
  logic        load_last;
  logic        load_start;
  logic        load_direct;
  logic        load_carry_write;
  logic        load_use_fragment;
  load_state_t load_state_next;
  logic [2:0]  window_index_next;
  logic        last_index;

  // Fragment input register
  logic         fir_valid;
  logic [31:0]  lane_fir_valid;
  logic [255:0] fir_data;
  logic [31:0]  fir_mask;
  logic [255:0] fragment_in_data;
  logic [31:0]  fragment_in_mask;

  assign last_index = window_index == context_shape.fields_m1;

  // The last window of a group takes its fragment from the input register, or straight from frag_in
  logic        fragment_wait;
  logic [31:0] lane_fragment_wait;
  logic        fragment_ready;

  assign fragment_ready = fir_valid || (frag_in_valid && frag_in_ready);

  always_comb begin
    load_pop = 1'b0;
    load_issue = 1'b0;
    load_last = 1'b0;
    load_start = 1'b0;
    load_direct = 1'b0;
    load_carry_write = 1'b0;
    load_use_fragment = 1'b0;
    load_state_next = load_state;
    window_index_next = window_index;
    case (load_state)
      LOAD_IDLE: begin
        if (head_valid && head_load.shape.offset != 5'd0) begin
          if (set_ok_later) begin
            load_start = 1'b1;
            load_pop = 1'b1;
            load_carry_write = 1'b1;
            load_state_next = LOAD_CARRY;
            window_index_next = 3'd0;
          end
        end else if (head_valid) begin
          if (set_ok_now && offset == 5'd0) begin
            load_start = 1'b1;
            load_direct = 1'b1;
            load_pop = 1'b1;
            load_issue = 1'b1;
            load_last = head_load.shape.fields_m1 == 3'd0;
            load_state_next = head_load.shape.fields_m1 == 3'd0 ? LOAD_IDLE : LOAD_DIRECT;
            window_index_next = 3'd1;
          end
        end
      end
      LOAD_DIRECT: begin
        if (head_valid) begin
          load_pop = 1'b1;
          load_issue = 1'b1;
          load_last = last_index;
          window_index_next = window_index + 3'd1;
          if (last_index)
            load_state_next = LOAD_IDLE;
        end
      end
      LOAD_CARRY: begin
        if (!last_index) begin
          if (head_valid) begin
            load_pop = 1'b1;
            load_issue = 1'b1;
            load_carry_write = 1'b1;
            window_index_next = window_index + 3'd1;
          end
        end else if (context_shape.tail == TAIL_OWN) begin
          if (head_valid) begin
            load_pop = 1'b1;
            load_issue = 1'b1;
            load_last = 1'b1;
            load_state_next = LOAD_IDLE;
          end
        end else if (fragment_ready) begin
          load_use_fragment = 1'b1;
          load_issue = 1'b1;
          load_last = 1'b1;
          load_state_next = LOAD_IDLE;

          // Start a chained operation in the same cycle
          if (head_valid && head_load.first && head_load.shape.offset != 5'd0 && set_ok_later) begin
            load_start = 1'b1;
            load_pop = 1'b1;
            load_carry_write = 1'b1;
            load_state_next = LOAD_CARRY;
            window_index_next = 3'd0;
          end
        end
      end
      default: load_state_next = LOAD_IDLE;
    endcase
  end

  // Register the wait for the fragment window from the next load state
  // The window index compare is too deep for a select of every data lane, so each
  // lane keeps a copy of its own.
  shape_t shape_next;
  logic   fragment_wait_next;

  assign shape_next = load_start ? head_load.shape : context_shape;
  assign fragment_wait_next = !store_mode && load_state_next == LOAD_CARRY && window_index_next == shape_next.fields_m1 && shape_next.tail == TAIL_FRAGMENT;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n)
      fragment_wait <= 1'b0;
    else
      fragment_wait <= fragment_wait_next;
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_fragment_wait
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n)
        lane_fragment_wait[lane] <= 1'b0;
      else
        lane_fragment_wait[lane] <= fragment_wait_next;
    end
  end

  // Stalls that the admission model did not count on
  // Keep frag_in_valid to the last gate, since the stall freezes the admission model
  logic stall_idle;
  logic stall_fragment;

  assign stall_idle = !store_mode && load_state == LOAD_IDLE && head_valid && !load_start;
  assign stall_fragment = !store_mode && fragment_wait && !fir_valid;
  assign load_stall = stall_idle || (stall_fragment && !(frag_in_valid && frag_in_ready));

  // Merge and rotate
  logic [31:0]  low_offset;
  logic [255:0] new_data;
  logic [255:0] merged_data;
  logic [255:0] rotated_data;
  logic [31:0]  rotated_mask;

  logic [4:0]       offset_next;
  logic [4:0]       amount_next;
  logic [31:0][4:0] amount;
  logic [31:0]      low_offset_next;
  logic [31:0]      carry_select;
  logic             offset_match;

  // Hold the offset and rotation in registers; a window with another offset waits one cycle for them
  always_comb begin
    offset_next = offset;
    if (store_mode && store_window_valid)
      offset_next = window_tag.offset;
    else if (!store_mode && load_start)
      offset_next = head_load.shape.offset;
    else if (!store_mode && head_valid && head_load.first && head_load.shape.offset == 5'd0 && (load_state == LOAD_IDLE || (load_issue && load_last)))
      offset_next = 5'd0;
  end

  assign offset_match = window_tag.offset == offset;

  always_ff @(posedge clk) begin
    if (!rst_n)
      offset <= '0;
    else
      offset <= offset_next;
  end

  assign low_offset = low_bytes({1'b0, offset});

  // Copy the rotation into every lane, and decode each lane's carry select ahead
  // One register would drive the 288 lanes of both rotators through a buffer tree.
  // The rotation copies are kept apart, because synthesis merges equal registers.
  assign amount_next = store_mode ? 5'd0 - offset_next : offset_next;
  assign low_offset_next = low_bytes({1'b0, offset_next});

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane_select
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n)
        amount[lane] <= '0;
      else
        amount[lane] <= amount_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        carry_select[lane] <= 1'b0;
      else
        carry_select[lane] <= offset_next != 5'd0 && !low_offset_next[lane];
    end
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_merge
    logic [7:0] load_byte;

    assign load_byte = lane_fragment_wait[lane] ? fragment_in_data[8*lane +: 8] : head_data[8*lane +: 8];
    assign new_data[8*lane +: 8] = lane_store_mode[lane] ? store_window_data[8*lane +: 8] : load_byte;
    assign merged_data[8*lane +: 8] = !lane_store_mode[lane] && carry_select[lane] ? carry_data[8*lane +: 8] : new_data[8*lane +: 8];
  end

  vtb_byte_rotator #(.LANE_BITS(8)) u_data_rotator (
    .in_lanes  (merged_data),
    .amount    (amount),
    .out_lanes (rotated_data)
  );

  vtb_byte_rotator #(.LANE_BITS(1)) u_mask_rotator (
    .in_lanes  (store_window_mask),
    .amount    (amount),
    .out_lanes (rotated_mask)
  );

  // Load window towards the network
  assign window_valid = !store_mode && load_issue;
  assign window_possible = !store_mode && (load_state != LOAD_IDLE || head_valid);
  // Number the window from the state alone, so that the fragment handshake does not reach the settings
  assign window_first = load_state == LOAD_IDLE || (load_state == LOAD_CARRY && window_index == 3'd0);
  assign window_last = load_last;
  assign window_set = load_direct ? allocate_set : context_set;
  assign window_fields_m1 = load_direct ? head_load.shape.fields_m1 : context_shape.fields_m1;
  assign window_width_code = load_direct ? head_load.shape.width_code : context_shape.width_code;
  assign window_shape = load_direct ? head_load.shape : context_shape;
  assign window_data = rotated_data;
  assign group_start = !store_mode && load_start;

  // Tail queue state
  logic [255:0] tail_data [TAIL_ENTRIES];
  logic [31:0]  tail_mask [TAIL_ENTRIES];
  logic [42:0]  tail_address [TAIL_ENTRIES];
  logic [4:0]   tail_offset [TAIL_ENTRIES];
  logic         tail_valid [TAIL_ENTRIES];
  logic         tail_needs [TAIL_ENTRIES];
  logic [TAIL_POINTER_BITS-1:0] tail_read;
  logic [TAIL_POINTER_BITS-1:0] tail_write;
  logic [TAIL_POINTER_BITS:0]   tail_count;

  // Fragment input
  logic fragment_take;

  assign fragment_take = frag_in_valid && frag_in_ready;
  assign fragment_taken = !store_mode && fragment_take;

  // Emit the oldest tail once it is complete, from the input register or straight from frag_in
  logic         st_free;
  logic         tail_head_valid;
  logic         tail_head_needs;
  logic         tail_ready;
  logic         tail_direct;
  logic         tail_emit;
  logic         tail_emit_ready;
  logic         tail_emit_direct;
  logic [31:0]  emit_low;
  logic [255:0] emit_data;
  logic [31:0]  emit_mask;

  assign st_free = !st_valid || st_ready;
  assign tail_head_valid = store_mode && tail_valid[tail_read];
  assign tail_head_needs = tail_needs[tail_read];
  assign tail_ready = tail_head_valid && (!tail_head_needs || fir_valid);
  assign tail_direct = tail_head_valid && tail_head_needs && !fir_valid;
  assign emit_low = low_bytes({1'b0, tail_offset[tail_read]});

  for (genvar lane = 0; lane < 32; lane++) begin : g_emit
    logic from_fragment;

    assign fragment_in_data[8*lane +: 8] = lane_fir_valid[lane] ? fir_data[8*lane +: 8] : frag_in_data[8*lane +: 8];
    assign fragment_in_mask[lane] = lane_fir_valid[lane] ? fir_mask[lane] : frag_in_mask[lane];

    assign from_fragment = tail_head_needs && !emit_low[lane];
    assign emit_data[8*lane +: 8] = from_fragment ? fragment_in_data[8*lane +: 8] : tail_data[tail_read][8*lane +: 8];
    assign emit_mask[lane] = from_fragment ? fragment_in_mask[lane] : tail_mask[tail_read][lane];
  end

  // Store window sequencing, decided without the port and fragment handshakes, which gate it last
  logic store_consume;
  logic store_head_fragment;
  logic store_beat;
  logic store_push;
  logic beat_ok;
  logic tail_space;
  logic misaligned;
  logic window_go;
  logic window_base;
  logic window_needs_port;
  logic window_needs_fragment;

  assign misaligned = window_tag.offset != 5'd0;

  // Beats may pass tails still waiting for fragments, but a store's last beat stays behind them
  assign beat_ok = !tail_ready && (tail_count == '0 || misaligned || !window_tag.last);
  assign tail_space = tail_count < (TAIL_POINTER_BITS+1)'(TAIL_DEPTH) || tail_emit;

  always_comb begin
    window_base = 1'b0;
    window_needs_port = 1'b0;
    window_needs_fragment = 1'b0;
    store_head_fragment = 1'b0;
    store_push = 1'b0;
    if (store_mode && store_window_valid && offset_match) begin
      if (misaligned && window_tag.first && window_tag.head_fragment) begin
        window_base = 1'b1;
        window_needs_fragment = 1'b1;
        store_head_fragment = 1'b1;
        store_push = window_tag.last;
      end else if (misaligned) begin
        window_base = beat_ok;
        window_needs_port = 1'b1;
        store_push = window_tag.last;
      end else begin
        window_base = beat_ok;
        window_needs_port = 1'b1;
        window_needs_fragment = window_tag.first && window_tag.head_fragment;
        store_head_fragment = window_needs_fragment;
      end
    end
  end

  assign window_go = window_base && (!store_push || tail_space);
  assign store_consume = window_go && (!window_needs_port || st_free) && (!window_needs_fragment || fragment_free);
  assign store_beat = store_consume && window_needs_port;

  // A tail from the input register goes before beats; one straight from frag_in only into a free slot
  assign tail_emit_ready = tail_ready && st_free;
  assign tail_emit_direct = tail_direct && fragment_take && st_free && !(window_base && window_needs_port);
  assign tail_emit = tail_emit_ready || tail_emit_direct;

  assign head_pop = store_mode ? store_consume && head_valid : load_pop;
  assign network_take = store_mode && store_consume && !head_valid;
  assign window_consumed = store_mode && store_consume;

  // Beat image of a store window
  logic [255:0] beat_data;
  logic [31:0]  beat_mask;

  for (genvar lane = 0; lane < 32; lane++) begin : g_beat
    logic from_carry;
    logic head_only;

    assign from_carry = low_offset[lane] && !window_tag.first;
    assign head_only = low_offset[lane] && window_tag.first;
    assign beat_data[8*lane +: 8] = from_carry ? carry_data[8*lane +: 8] : rotated_data[8*lane +: 8];
    assign beat_mask[lane] = from_carry ? carry_mask[lane] : rotated_mask[lane] && !head_only;
  end

  // Carry register
  logic carry_clk;
  logic carry_enable;

  assign carry_enable = store_mode ? store_consume : load_carry_write;

  vtb_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_enable),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    for (int lane = 0; lane < 32; lane++)
      carry_data[8*lane +: 8] <= lane_store_mode[lane] ? rotated_data[8*lane +: 8] : head_data[8*lane +: 8];
    carry_mask <= rotated_mask;
  end

  // Load state registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      window_index <= '0;
    end else begin
      load_state <= store_mode ? LOAD_IDLE : load_state_next;
      window_index <= window_index_next;
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      context_shape <= head_load.shape;
      context_set <= allocate_set;
    end
  end

  // Tail queue entries
  // The queue holds at most TAIL_DEPTH tails in one entry more, so the entry at the write
  // pointer is always free and may load without a push. Its gate opens from registered terms
  // whenever a misaligned store's last window is offered, because the push decision comes
  // too late for the gate's early clock.
  logic [TAIL_POINTER_BITS:0] tail_count_next;
  logic                       tail_possible;

  assign tail_possible = store_mode && store_window_valid && misaligned && window_tag.last;

  for (genvar entry = 0; entry < TAIL_ENTRIES; entry++) begin : g_tail
    logic         entry_clk;
    logic         entry_open;
    logic         entry_push;
    logic [255:0] stored_data;
    logic [31:0]  stored_mask;
    logic [42:0]  stored_address;
    logic [4:0]   stored_offset;
    logic         stored_needs;

    assign entry_open = tail_possible && tail_write == TAIL_POINTER_BITS'(entry);
    assign entry_push = store_push && store_consume && tail_write == TAIL_POINTER_BITS'(entry);

    vtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_open),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= rotated_data;
      stored_mask <= rotated_mask & low_offset;
      stored_address <= window_tag.beat_address;
      stored_offset <= offset;
      stored_needs <= window_tag.tail == TAIL_FRAGMENT;
    end

    assign tail_data[entry] = stored_data;
    assign tail_mask[entry] = stored_mask;
    assign tail_address[entry] = stored_address;
    assign tail_offset[entry] = stored_offset;
    assign tail_needs[entry] = stored_needs;

    always_ff @(posedge clk) begin
      if (!rst_n)
        tail_valid[entry] <= 1'b0;
      else if (entry_push)
        tail_valid[entry] <= 1'b1;
      else if (tail_emit && tail_read == TAIL_POINTER_BITS'(entry))
        tail_valid[entry] <= 1'b0;
    end
  end

  assign tail_count_next = tail_count + (TAIL_POINTER_BITS+1)'(store_push && store_consume) - (TAIL_POINTER_BITS+1)'(tail_emit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_read <= '0;
      tail_write <= '0;
      tail_count <= '0;
    end else begin
      if (store_push && store_consume)
        tail_write <= tail_step(tail_write, 1);
      if (tail_emit)
        tail_read <= tail_step(tail_read, 1);
      tail_count <= tail_count_next;
    end
  end

  // Fragment input register, loaded from frag_in unless the fragment completes a tail at once
  logic fir_load;
  logic fir_used;
  logic fir_valid_next;
  logic fir_clk;

  assign fir_load = fragment_take && (store_mode ? !tail_emit_direct : !(fragment_wait && !fir_valid));
  assign fir_used = store_mode ? tail_emit_ready && tail_head_needs : load_use_fragment && fir_valid;
  assign fir_valid_next = fir_load || (fir_valid && !fir_used);

  vtb_clock_gate u_fir_gate (
    .clk         (clk),
    .enable      (fir_load),
    .test_enable (scan_en),
    .gated_clk   (fir_clk)
  );

  always_ff @(posedge fir_clk) begin
    fir_data <= frag_in_data;
    fir_mask <= frag_in_mask;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n)
      fir_valid <= 1'b0;
    else
      fir_valid <= fir_valid_next;
  end

  // Copy the valid bit into every lane of the fragment select
  // The copies and the control flop are kept apart, because synthesis merges equal registers.
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane_fir_valid
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n)
        lane_fir_valid[lane] <= 1'b0;
      else
        lane_fir_valid[lane] <= fir_valid_next;
    end
  end

  // Take a fragment next cycle only where the input register will have room for it
  logic load_wants_fragment;
  logic store_wants_fragment;

  assign load_wants_fragment = !fir_valid_next || fragment_wait_next;

  always_comb begin
    logic waiting;
    waiting = 1'b0;
    for (int entry = 0; entry < TAIL_ENTRIES; entry++)
      if (tail_valid[entry] && tail_needs[entry] && !(tail_emit && tail_read == TAIL_POINTER_BITS'(entry)))
        waiting = 1'b1;
    if (window_base && store_push && window_tag.tail == TAIL_FRAGMENT)
      waiting = 1'b1;
    store_wants_fragment = waiting && !fir_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      frag_in_ready <= 1'b0;
    else
      frag_in_ready <= store_mode ? store_wants_fragment : load_wants_fragment;
  end

  // Fragment register: a store head, a load head straight from ld_data, or the oldest waiting load head
  logic         fragment_load;
  logic [255:0] fragment_data;
  logic [31:0]  fragment_mask;
  logic         fragment_clk;

  assign oldest_sent = !store_mode && !fast_fragment && oldest_waiting && fragment_free;

  always_comb begin
    fragment_load = 1'b1;
    fragment_data = rotated_data;
    fragment_mask = rotated_mask & ~low_offset;
    if (store_mode) begin
      fragment_load = store_consume && store_head_fragment;
      if (!misaligned)
        fragment_mask = '0;
    end else if (fast_fragment) begin
      fragment_data = ld_data;
      fragment_mask = low_bytes({1'b0, fast_offset});
    end else begin
      fragment_load = oldest_sent;
      fragment_data = oldest_data;
      fragment_mask = low_bytes({1'b0, oldest_offset});
    end

    // Send a close's fragment with no bytes
    if (close_fragment) begin
      fragment_load = 1'b1;
      fragment_mask = '0;
    end
  end

  vtb_clock_gate u_fragment_gate (
    .clk         (clk),
    .enable      (fragment_load),
    .test_enable (scan_en),
    .gated_clk   (fragment_clk)
  );

  always_ff @(posedge fragment_clk) begin
    frag_out_data <= fragment_data;
    frag_out_mask <= fragment_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      frag_out_valid <= 1'b0;
    else if (fragment_load)
      frag_out_valid <= 1'b1;
    else if (frag_out_ready)
      frag_out_valid <= 1'b0;
  end

  // Store port register
  logic st_load;
  logic st_possible;
  logic st_clk;

  // Drop a beat with an empty mask unless it ends the store
  assign st_load = tail_emit || (store_beat && (beat_mask != 32'd0 || (!misaligned && window_tag.last)));

  // Open the gate from registered terms whenever a beat or tail can leave, and load on st_load
  // The store sequencing is too deep for the gate's early clock.
  assign st_possible = store_mode && (tail_valid[tail_read] || store_window_valid);

  vtb_clock_gate u_st_gate (
    .clk         (clk),
    .enable      (st_possible),
    .test_enable (scan_en),
    .gated_clk   (st_clk)
  );

  always_ff @(posedge st_clk) begin
    if (tail_emit) begin
      st_data <= emit_data;
      st_mask <= emit_mask;
      st_addr <= tail_address[tail_read] + 43'd1;
    end else if (st_load) begin
      st_data <= beat_data;
      st_mask <= beat_mask;
      st_addr <= window_tag.beat_address;
    end
  end

  // The last flag is a control output, known from rst_n on like st_valid
  always_ff @(posedge clk) begin
    if (!rst_n)
      st_last <= 1'b0;
    else if (st_load)
      st_last <= tail_emit || (!misaligned && window_tag.last);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      st_valid <= 1'b0;
    else if (st_load)
      st_valid <= 1'b1;
    else if (st_ready)
      st_valid <= 1'b0;
  end

  assign busy = load_state != LOAD_IDLE || tail_count != '0 || st_valid || frag_out_valid || (store_mode && fir_valid);

endmodule
