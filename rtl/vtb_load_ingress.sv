// Load ingress

module vtb_load_ingress #(
  parameter int BUFFER_SETS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    load_mode,
  input  logic                    head_valid,
  input  logic                    head_store,
  input  vtb_tile_pkg::shape_t    head_shape,
  input  logic                    head_chain,
  output logic                    head_pop,
  input  logic                    ld_valid,
  output logic                    ld_ready,
  input  logic [2:0]              queue_count,
  input  logic                    queue_release,
  output logic                    queue_write,
  output vtb_tile_pkg::load_tag_t queue_tag,
  output logic                    queue_waiting,
  input  logic                    any_waiting,
  input  logic                    fragment_free,
  output logic                    fast_fragment,
  output logic [4:0]              fast_offset,
  input  logic                    load_stall,
  input  logic                    fragment_taken,
  input  logic                    fragment_direct,
  input  logic [2:0]              tile_index,
  output logic                    busy
);

  import vtb_tile_pkg::*;

  // Drain start after a group's last beat is accepted, counted from the cycle the beat arrives
  localparam logic [5:0] ARRIVAL_DRAIN = 6'd6;

  // Admission times, counted from the cycle that decides ld_ready
  localparam logic [5:0] FLIGHT_DRAIN = 6'd7;
  localparam logic [5:0] OFFER_DRAIN = 6'd8;

  typedef logic [5:0] time_t;
  typedef time_t set_times_t [BUFFER_SETS];

  // Operation contexts
  logic       current_valid;
  shape_t     current_shape;
  logic [3:0] current_total;
  logic       current_chain;
  logic [3:0] current_arrived;
  logic       current_last;
  logic       next_valid;
  shape_t     next_shape;
  logic [3:0] next_total;
  logic       next_chain;

  // Offer of the current cycle
  logic       offer_last;
  logic [3:0] offer_fields;
  logic       offer_aligned;
  logic       offer_fragment;

  // Drain model: when the drain is free, when the last group starts draining and when each set is free
  time_t      drain_end;
  time_t      last_start;
  set_times_t set_end;
  logic [3:0] last_fields;
  logic       last_aligned;
  logic       last_fragment;

  // Groups closed without their fragment, less fragments taken (negative when one arrives early)
  logic signed [3:0] fragment_debt;

  function automatic logic [3:0] beat_total(input logic [2:0] fields_m1, input tail_t tail);
    return 4'(fields_m1) + 4'd1 + 4'(tail == TAIL_OWN);
  endfunction

  function automatic time_t count_down(input time_t value);
    return value != 6'd0 ? value - 6'd1 : 6'd0;
  endfunction

  // Start and set times are kept BIAS cycles late, so that one long past still counts as past
  localparam logic [5:0] BIAS = 6'd8;

  // Count the aligner's extra cycle, the carry of a misaligned group or the clear of the rotation
  // for an aligned group behind a misaligned one. Behind a fragment window a waiting group starts
  // at once and a late one is timed by its own beat. A single set stays open until the fragment
  // window, so with one set every misaligned group takes its carry.
  function automatic logic extra_start(input logic aligned, input logic previous_aligned, input logic previous_fragment);
    if (!aligned && BUFFER_SETS == 1)
      return 1'b1;
    return !previous_fragment && (!aligned || !previous_aligned);
  endfunction

  // Bounds on model registers, signed so that a bound below zero fails every comparison
  typedef logic signed [7:0] limit_t;

  localparam limit_t NO_LIMIT = 8'sd127;
  localparam limit_t LIMIT_BIAS = limit_t'(BIAS);

  function automatic limit_t later_limit(input limit_t a, input limit_t b);
    return a > b ? a : b;
  endfunction

  function automatic limit_t earlier_limit(input limit_t a, input limit_t b);
    return a < b ? a : b;
  endfunction

  // Tag the arriving beat
  logic arrival_first;
  logic arrival_last;

  assign arrival_first = current_arrived == 4'd0;
  assign arrival_last = current_last;
  assign fast_fragment = ld_valid && arrival_first && current_shape.head_fragment && !any_waiting && fragment_free;
  assign fast_offset = current_shape.offset;
  assign queue_write = ld_valid;
  assign queue_tag.first = arrival_first;
  assign queue_tag.extra = current_shape.tail == TAIL_OWN && arrival_last;
  assign queue_tag.shape = current_shape;
  assign queue_waiting = arrival_first && current_shape.head_fragment && !fast_fragment;

  // Whether a group's last beat offered next cycle is admitted, for one shape of the group
  function automatic logic drain_ok(input shape_t offer_shape, input logic current_done, input logic offer_chain,
                                    input logic following_one_field);
    logic [3:0] offer_group_fields;
    logic       offer_group_aligned;
    logic       offer_group_fragment;
    logic       closing_fragment;
    logic       closing_aligned;
    logic [3:0] closing_fields;
    logic       closing_extra;
    logic       flight;
    logic       flight_extra;
    logic       fragment_now;
    logic       aligned_now;
    logic [3:0] fields_now;
    logic       fragment_before;
    logic       aligned_before;
    logic [3:0] fields_before;
    logic       offer_extra;
    logic signed [4:0] debt_now;
    logic       closing_short;
    limit_t     closing_narrow;
    limit_t     closing_limit;
    limit_t     end_limit;
    limit_t     start_limit;
    limit_t     set_limit [BUFFER_SETS];
    logic       limit_ok;
    logic       covered;
    logic       neighbour_single;
    logic       latency_ok;

    offer_group_fields = 4'(offer_shape.fields_m1) + 4'd1;
    offer_group_aligned = offer_shape.offset == 5'd0;
    offer_group_fragment = offer_shape.tail == TAIL_FRAGMENT;

    // Fragment flags and field counts of the groups ahead of the offered one
    closing_fragment = current_shape.tail == TAIL_FRAGMENT;
    closing_aligned = current_shape.offset == 5'd0;
    closing_fields = 4'(current_shape.fields_m1) + 4'd1;
    closing_extra = extra_start(closing_aligned, last_aligned, last_fragment);
    flight = ld_ready && offer_last;
    fragment_now = current_done ? closing_fragment : last_fragment;
    aligned_now = current_done ? closing_aligned : last_aligned;
    fields_now = current_done ? closing_fields : last_fields;
    flight_extra = extra_start(offer_aligned, aligned_now, fragment_now);
    fragment_before = flight ? offer_fragment : fragment_now;
    aligned_before = flight ? offer_aligned : aligned_now;
    fields_before = flight ? offer_fields : fields_now;
    offer_extra = extra_start(offer_group_aligned, aligned_before, fragment_before);
    debt_now = 5'(fragment_debt) + 5'(current_done && closing_fragment) + 5'(flight && offer_fragment);

    // Bound each model register so that the offered group starts draining within the limit.
    // The start time of a group is the latest of a few sums, so the bound on it splits into one
    // comparison for each register, which keeps the chain from the registers to ld_ready short.
    // A group closing or in flight leaves room for the offered group only when all of them are short,
    // so the bounds below need only narrow sums once these cases are excluded.
    for (int set = 0; set < BUFFER_SETS; set++)
      set_limit[set] = NO_LIMIT;
    if (flight) begin
      limit_ok = offer_fields == 4'd1 && offer_group_fields == 4'd1 && !offer_extra;
      if (BUFFER_SETS > 1)
        set_limit[BUFFER_SETS-2] = limit_t'(OFFER_DRAIN) + LIMIT_BIAS;
      end_limit = limit_t'(FLIGHT_DRAIN);
      start_limit = limit_t'(FLIGHT_DRAIN) - 8'sd1 + LIMIT_BIAS - limit_t'(flight_extra);
      set_limit[BUFFER_SETS-1] = limit_t'(FLIGHT_DRAIN) + LIMIT_BIAS;
    end else begin
      limit_ok = 1'b1;
      end_limit = limit_t'(OFFER_DRAIN);
      start_limit = limit_t'(OFFER_DRAIN) + LIMIT_BIAS - limit_t'(offer_group_fields) - limit_t'(offer_extra);
      set_limit[BUFFER_SETS-1] = limit_t'(OFFER_DRAIN) + 8'sd1 + LIMIT_BIAS - limit_t'(offer_group_fields);
    end

    // Move the bounds back over a group that closes now
    if (current_done) begin
      closing_short = closing_fields <= 4'd2 && (flight || offer_group_fields + 4'(offer_extra) <= 4'd2);
      closing_narrow = limit_t'(closing_fields[1:0]);
      if (flight)
        closing_limit = limit_t'(FLIGHT_DRAIN) - closing_narrow;
      else
        closing_limit = limit_t'(OFFER_DRAIN) - later_limit(closing_narrow, limit_t'(offer_group_fields[1:0]) + limit_t'(offer_extra));
      closing_limit = earlier_limit(closing_limit, start_limit - LIMIT_BIAS);
      if (BUFFER_SETS == 1)
        closing_limit = earlier_limit(closing_limit, set_limit[0] - closing_narrow - LIMIT_BIAS);
      limit_ok = limit_ok && closing_short && closing_limit >= limit_t'(ARRIVAL_DRAIN);
      end_limit = closing_limit;
      start_limit = closing_limit + LIMIT_BIAS - closing_narrow - limit_t'(closing_extra);
      for (int set = 0; set < BUFFER_SETS - 1; set++)
        set_limit[set] = set_limit[set+1];
      set_limit[BUFFER_SETS-1] = closing_limit + 8'sd1 + LIMIT_BIAS - closing_narrow;
    end

    latency_ok = limit_ok && limit_t'(drain_end) <= end_limit && limit_t'(last_start) <= start_limit;
    for (int set = 0; set < BUFFER_SETS; set++)
      if (limit_t'(set_end[set]) > set_limit[set])
        latency_ok = 1'b0;

    // A group of the same shape that also waits for a fragment is timed by the neighbour's next beat, which
    // comes at least F cycles after the beat that timed the group before, so it needs no drain check.
    // Any other group waits until every earlier fragment is in, which makes the model exact again.
    covered = offer_group_fragment && offer_group_fields == fields_before && debt_now > 5'sd0;

    // With one set the group also takes its carry cycle and waits for the set, so it starts at least two
    // cycles after the group before. Offer it only for one field and after its drain check, and only when
    // the neighbour's beat for it is that neighbour's only beat of the group, which the neighbour's own
    // admission keeps two cycles behind the one before. Tile 7 adds an extra beat without chain, and
    // tile 7's neighbour for a group is tile 0 of the following operation.
    neighbour_single = tile_index < 3'd6 || tile_index == 3'd6 && offer_chain || tile_index == 3'd7 && following_one_field;
    if (BUFFER_SETS == 1)
      covered = covered && offer_group_fields == 4'd1 && neighbour_single;

    if (covered && BUFFER_SETS > 1)
      latency_ok = 1'b1;
    else if (debt_now > 5'sd0 && !covered)
      latency_ok = 1'b0;

    // Fragments that wait in the staging macro come out slowly, so hold the group until its fragment is in
    if (offer_group_fragment && !fragment_direct && debt_now >= 5'sd0)
      latency_ok = 1'b0;

    return latency_ok;
  endfunction

  // Next state for a cycle with or without an arriving beat; ld_valid picks one at the end
  typedef struct packed {
    logic       head_pop;
    logic       current_valid;
    logic       current_move;
    logic [3:0] current_arrived;
    logic       current_last;
    logic       next_valid;
    logic       ready;
    logic       offer_last;
    logic [3:0] offer_fields;
    logic       offer_aligned;
    logic       offer_fragment;
  } plan_t;

  // One-field operations behind each candidate, unknown behind the queue head
  logic next_one_field;
  logic head_one_field;

  assign next_one_field = next_valid && next_shape.fields_m1 == 3'd0;
  assign head_one_field = head_valid && !head_store && head_shape.fields_m1 == 3'd0;

  function automatic plan_t plan(input logic arrival);
    plan_t      result;
    logic       current_done;
    logic       next_free;
    logic       after_current_valid;
    shape_t     after_current_shape;
    logic [3:0] after_current_total;
    logic       after_next_valid;
    shape_t     after_next_shape;
    logic [3:0] after_next_total;
    logic [3:0] slot_position;
    logic       slot_valid;
    logic       slot_last;
    shape_t     slot_shape;
    logic [2:0] occupancy;
    logic       room;
    logic       slot_from_current;
    logic       ok_current;
    logic       ok_next;
    logic       ok_head;
    logic       latency_ok;

    // Move operations from the queue through next into current
    current_done = arrival && arrival_last;
    result.current_move = (current_done || !current_valid) && next_valid;
    next_free = !next_valid || result.current_move;
    result.head_pop = load_mode && head_valid && !head_store && next_free;
    after_current_valid = result.current_move || (current_valid && !current_done);
    after_current_shape = result.current_move ? next_shape : current_shape;
    after_current_total = result.current_move ? next_total : current_total;
    result.current_arrived = current_done || result.current_move ? 4'd0 : current_arrived + 4'(arrival);
    after_next_valid = result.head_pop || (next_valid && !result.current_move);
    after_next_shape = result.head_pop ? head_shape : next_shape;
    after_next_total = result.head_pop ? beat_total(head_shape.fields_m1, head_shape.tail) : next_total;
    result.current_valid = after_current_valid;
    result.current_last = result.current_arrived == after_current_total - 4'd1;
    result.next_valid = after_next_valid;

    // Find the beat that a slot offered next cycle would carry
    slot_position = result.current_arrived + 4'(ld_ready);
    slot_valid = 1'b0;
    slot_last = 1'b0;
    slot_shape = after_current_shape;
    slot_from_current = after_current_valid && slot_position < after_current_total;
    if (slot_from_current) begin
      slot_valid = 1'b1;
      slot_last = slot_position == after_current_total - 4'd1;
    end else if (after_next_valid && (after_current_valid || !ld_ready)) begin
      slot_valid = 1'b1;
      slot_last = after_next_total == 4'd1;
      slot_shape = after_next_shape;
    end
    result.offer_last = slot_last;
    result.offer_fields = 4'(slot_shape.fields_m1) + 4'd1;
    result.offer_aligned = slot_shape.offset == 5'd0;
    result.offer_fragment = slot_shape.tail == TAIL_FRAGMENT;

    // Keep room for the beat in flight and the one offered
    occupancy = queue_count + 3'(arrival) - 3'(queue_release);
    room = 4'(occupancy) + 4'(ld_ready) + 4'd1 <= 4'(QUEUE_DEPTH);

    // Check the three shapes that the slot can carry, then pick one
    ok_current = drain_ok(current_shape, current_done, current_chain, next_valid ? next_one_field : head_one_field);
    ok_next = drain_ok(next_shape, current_done, next_chain, head_one_field);
    ok_head = drain_ok(head_shape, current_done, head_chain, 1'b0);
    if (slot_from_current)
      latency_ok = result.current_move ? ok_next : ok_current;
    else
      latency_ok = result.head_pop ? ok_head : ok_next;

    result.ready = load_mode && slot_valid && room && (!slot_last || latency_ok);
    return result;
  endfunction

  plan_t idle_plan;
  plan_t arrival_plan;
  plan_t chosen;

  assign idle_plan = plan(1'b0);
  assign arrival_plan = plan(1'b1);
  assign chosen = ld_valid ? arrival_plan : idle_plan;
  assign head_pop = chosen.head_pop;

  // Model registers, held while the aligner stalls on a fragment or a set
  logic       arrival_closed;
  logic [3:0] arrival_fields;
  limit_t     arrival_double;
  logic       arrival_extra;
  limit_t     start_value [2];
  limit_t     set_value [2];
  time_t      end_value [2];

  assign arrival_closed = ld_valid && arrival_last;
  assign arrival_fields = 4'(current_shape.fields_m1) + 4'd1;
  assign arrival_double = limit_t'({arrival_fields, 1'b0});
  assign arrival_extra = extra_start(current_shape.offset == 5'd0, last_aligned, last_fragment);

  // Write the closing group's drain start as the latest of its sums, each already moved by its own
  // offset, so that one comparison tree follows the adders
  function automatic limit_t latest(input limit_t a, input limit_t b, input limit_t c, input limit_t d);
    limit_t first;
    limit_t second;
    first = a > b ? a : b;
    second = c > d ? c : d;
    return first > second ? first : second;
  endfunction

  // Build the counted-down values as a second tree, so that the stall only selects
  for (genvar held = 0; held < 2; held++) begin : g_closing
    limit_t step;

    assign step = held ? 8'sd0 : 8'sd1;
    assign start_value[held] = latest(limit_t'(ARRIVAL_DRAIN) + LIMIT_BIAS - step, limit_t'(drain_end) + LIMIT_BIAS - step,
                                      limit_t'(last_start) + limit_t'(arrival_fields) + limit_t'(arrival_extra) - step,
                                      limit_t'(set_end[BUFFER_SETS-1]) + limit_t'(arrival_fields) - 8'sd1 - step);
    assign set_value[held] = latest(limit_t'(ARRIVAL_DRAIN) + LIMIT_BIAS + limit_t'(arrival_fields) - step,
                                    limit_t'(drain_end) + LIMIT_BIAS + limit_t'(arrival_fields) - step,
                                    limit_t'(last_start) + arrival_double + limit_t'(arrival_extra) - step,
                                    limit_t'(set_end[BUFFER_SETS-1]) + arrival_double - 8'sd1 - step);
    assign end_value[held] = 6'(set_value[held] - LIMIT_BIAS);
  end


  // Next model state for each case, so that the stall and ld_valid only select
  time_t      end_next [2][2];
  time_t      start_next [2][2];
  set_times_t set_next [2][2];

  always_comb begin
    for (int held = 0; held < 2; held++) begin
      end_next[held][1] = end_value[held];
      start_next[held][1] = 6'(start_value[held]);
      set_next[held][1][0] = 6'(set_value[held]);
      for (int set = 1; set < BUFFER_SETS; set++)
        set_next[held][1][set] = held != 0 ? set_end[set-1] : count_down(set_end[set-1]);
      end_next[held][0] = held != 0 ? drain_end : count_down(drain_end);
      start_next[held][0] = held != 0 ? last_start : count_down(last_start);
      for (int set = 0; set < BUFFER_SETS; set++)
        set_next[held][0][set] = held != 0 ? set_end[set] : count_down(set_end[set]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !load_mode) begin
      drain_end <= '0;
      last_start <= '0;
      for (int set = 0; set < BUFFER_SETS; set++)
        set_end[set] <= '0;
      last_fields <= '0;
      last_aligned <= 1'b0;
      last_fragment <= 1'b0;
      fragment_debt <= '0;
    end else begin
      drain_end <= end_next[load_stall][arrival_closed];
      last_start <= start_next[load_stall][arrival_closed];
      set_end <= set_next[load_stall][arrival_closed];
      if (arrival_closed) begin
        last_fields <= arrival_fields;
        last_aligned <= current_shape.offset == 5'd0;
        last_fragment <= current_shape.tail == TAIL_FRAGMENT;
      end
      fragment_debt <= fragment_debt + 4'(arrival_closed && current_shape.tail == TAIL_FRAGMENT) - 4'(fragment_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_arrived <= '0;
      current_last <= 1'b0;
      next_valid <= 1'b0;
      ld_ready <= 1'b0;
      offer_last <= 1'b0;
      offer_fields <= '0;
      offer_aligned <= 1'b0;
      offer_fragment <= 1'b0;
    end else begin
      current_valid <= chosen.current_valid;
      current_arrived <= chosen.current_arrived;
      current_last <= chosen.current_last;
      next_valid <= chosen.next_valid;
      ld_ready <= chosen.ready;
      offer_last <= chosen.offer_last;
      offer_fields <= chosen.offer_fields;
      offer_aligned <= chosen.offer_aligned;
      offer_fragment <= chosen.offer_fragment;
    end
  end

  // Operation contexts
  always_ff @(posedge clk) begin
    if (chosen.current_move) begin
      current_shape <= next_shape;
      current_total <= next_total;
      current_chain <= next_chain;
    end
    if (chosen.head_pop) begin
      next_shape <= head_shape;
      next_chain <= head_chain;
      next_total <= beat_total(head_shape.fields_m1, head_shape.tail);
    end
  end

  assign busy = current_valid || next_valid || ld_ready;

endmodule
