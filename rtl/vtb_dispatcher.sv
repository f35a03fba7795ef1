// Operation dispatcher

module vtb_dispatcher
  import vtb_pkg::*;
#(
  parameter int STORE_SLOTS = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Operation pins
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [63:0] op_desc,

  // Broadcast to the tiles
  output logic        tile_op_valid,
  output logic [63:0] tile_op_desc,
  output logic        tile_op_joined,
  input  logic [7:0]  tile_op_credit,
  output logic        ld_start,

  // Store completion from the north ports
  input  logic [7:0]  store_done,

  // Memory test
  input  logic        hold,
  output logic        stopped,

  // Status
  output logic        chain_error,
  output logic        empty
);

  localparam int SLOT_BITS = $clog2(STORE_SLOTS);
  localparam int COUNT_BITS = $clog2(STORE_SLOTS + 1);

  // A slot holds one store and the joined stores that continue it, at most 15 (30 KiB)
  localparam logic [3:0] MERGE_LIMIT = 4'd15;
  localparam int DONE_BITS = $clog2(STORE_SLOTS * 15 + 1);

  // Overlap is compared modulo 64 KiB. A slot and a candidate together span less than
  // 64 KiB, so a slot never aliases its own chain, and any other alias only costs a wait.
  function automatic logic overlaps(
    input logic [15:0] start,
    input logic [11:0] length,
    input logic [15:0] slot_start,
    input logic [15:0] slot_limit
  );
    logic [15:0] distance;
    distance = slot_start - start;
    overlaps = (distance < 16'(length)) || (distance > slot_limit);
  endfunction

  // Bytes covered by an operation, N * F * W
  function automatic logic [11:0] byte_length(
    input logic [7:0] count_m1,
    input logic [1:0] width_code,
    input logic [2:0] fields_m1
  );
    logic [10:0] last_byte;
    logic [8:0]  element_bytes;
    last_byte = (11'(count_m1) << width_code) | ((11'd1 << width_code) - 11'd1);
    if (last_byte > 11'd255)
      last_byte = 11'd255;
    element_bytes = 9'(last_byte) + 9'd1;
    byte_length = 12'(element_bytes) * (12'(fields_m1) + 12'd1);
  endfunction

  // Pin register
  logic  incoming_valid;
  desc_t incoming_desc;

  // Decode register
  logic        decode_valid;
  desc_t       decode_desc;
  logic [11:0] decode_length;
  logic        decode_break;

  // Issue queue, entry 0 is the head
  logic [1:0]                  queue_valid;
  logic [1:0][STORE_SLOTS-1:0] queue_blocked;
  desc_t                       head_desc;
  logic                        head_break;
  logic [10:0]                 head_limit_low;
  logic [15:0]                 head_limit;
  desc_t                       second_desc;
  logic                        second_break;
  logic [11:0]                 second_length;

  // Stores in flight, oldest at the read pointer
  logic [STORE_SLOTS-1:0]       slot_valid;
  logic [STORE_SLOTS-1:0][15:0] slot_start;
  logic [STORE_SLOTS-1:0][15:0] slot_limit;
  logic [STORE_SLOTS-1:0][3:0]  slot_stores;
  logic [SLOT_BITS-1:0]         slot_write;
  logic [SLOT_BITS-1:0]         slot_read;
  logic [COUNT_BITS-1:0]        slot_count;
  logic [SLOT_BITS-1:0]         last_slot;
  logic [15:0]                  last_start;

  // Completed stores of each port and credits of each tile queue
  // Both are packed, because synthesis regrouped the bits of the unpacked arrays
  // into words of its own, and their names then matched nothing in the RTL.
  logic [7:0][DONE_BITS-1:0] done_count;
  logic [7:0][2:0]           credit;

  logic credits_ok;
  logic credits_full;
  logic last_store;
  logic turn_hold;

  // Chain state
  logic        owed;
  logic        last_chain;
  logic [47:8] promised_base;
  logic [9:0]  test_wait;
  logic        test_close;

  // Handshakes and moves
  logic accept;
  logic issue;
  logic close;
  logic decode_move;
  logic incoming_move;
  logic head_store;
  logic head_closes;
  logic retire;

  // Close a broken promise ahead of the overlap hold and the store table, which could
  // otherwise hold the follower behind a chained store that waits for its fragment
  assign accept = op_valid & op_ready;
  assign head_store = head_desc.store;
  assign head_closes = queue_valid[0] & head_break & last_chain;
  assign close = (head_closes | test_close) & credits_ok;
  assign issue = queue_valid[0] & !head_closes & !test_close & (queue_blocked[0] == '0) & credits_ok & !turn_hold
               & (!head_store | (slot_count != COUNT_BITS'(STORE_SLOTS)));
  assign decode_move = decode_valid & (!queue_valid[1] | issue);
  assign incoming_move = incoming_valid & (!decode_valid | decode_move);

  // Retire the oldest slot once every port has completed all of its stores
  logic [3:0] oldest_stores;
  logic       all_ports_done;

  assign oldest_stores = slot_stores[slot_read];

  always_comb begin
    all_ports_done = 1'b1;
    for (int port = 0; port < 8; port++)
      if (done_count[port] < DONE_BITS'(oldest_stores))
        all_ports_done = 1'b0;
  end

  assign retire = slot_valid[slot_read] & all_ports_done;

  // A joined store extends the slot of the store before it. A head issued behind a
  // chained operation has kept the promise, since a broken one is closed first.
  // The slot is not extended while it retires, which is the one term that needs the
  // done counts. The slot registers and store counts are written without that term:
  // a slot that retires in the same cycle is free, and the slot at the write pointer is
  // free whenever a store issues, so writing either changes no slot in use.
  logic merge_open;
  logic store_issue;
  logic merge;
  logic allocate;

  assign merge_open = last_chain & slot_valid[last_slot] & (slot_stores[last_slot] != MERGE_LIMIT);
  assign store_issue = issue & head_store;
  assign merge = store_issue & merge_open & !(retire & (slot_read == last_slot));
  assign allocate = store_issue & !merge;

  // Slots the decoded operation must wait for
  logic [STORE_SLOTS-1:0] decode_hits;
  logic                   decode_hits_head;
  logic                   second_hits_head;
  logic [STORE_SLOTS-1:0] retire_mask;
  logic [STORE_SLOTS-1:0] issue_bit;

  assign decode_hits_head = overlaps(decode_desc.base[15:0], decode_length,
                                     head_desc.base[15:0], head_limit);
  assign second_hits_head = overlaps(second_desc.base[15:0], second_length,
                                     head_desc.base[15:0], head_limit);

  always_comb begin
    retire_mask = '1;
    if (retire)
      retire_mask[slot_read] = 1'b0;
    issue_bit = '0;
    if (merge)
      issue_bit[last_slot] = 1'b1;
    if (allocate)
      issue_bit[slot_write] = 1'b1;
    for (int slot = 0; slot < STORE_SLOTS; slot++)
      decode_hits[slot] = slot_valid[slot] & overlaps(decode_desc.base[15:0], decode_length,
                                                      slot_start[slot], slot_limit[slot]);
  end

  // Occupancy of the pin register, decode register and queue
  logic [2:0] occupancy;
  logic [2:0] occupancy_next;

  assign occupancy = 3'(incoming_valid) + 3'(decode_valid) + 3'(queue_valid[0]) + 3'(queue_valid[1]);
  assign occupancy_next = occupancy + 3'(accept) - 3'(issue);

  // Count the wait of a memory test behind an open chain
  logic test_waiting;
  logic test_wait_end;

  assign test_waiting = hold & last_chain & (occupancy == 3'd0) & !test_close & !accept;
  assign test_wait_end = test_waiting & (test_wait == 10'd1023);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_wait <= '0;
      test_close <= 1'b0;
    end else begin
      if (test_waiting)
        test_wait <= test_wait + 10'd1;
      else
        test_wait <= '0;
      if (test_wait_end)
        test_close <= 1'b1;
      else if (close)
        test_close <= 1'b0;
    end
  end

  // Pin and decode registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      incoming_valid <= 1'b0;
      decode_valid <= 1'b0;
      op_ready <= 1'b0;
      owed <= 1'b0;
    end else begin
      if (accept)
        incoming_valid <= 1'b1;
      else if (incoming_move)
        incoming_valid <= 1'b0;
      if (incoming_move)
        decode_valid <= 1'b1;
      else if (decode_move)
        decode_valid <= 1'b0;
      if (accept)
        owed <= op_desc[DESC_CHAIN];
      else if (test_wait_end)
        owed <= 1'b0;

      // During a memory test hold, still take the successor promised by a chained operation,
      // until the wait for it ends
      op_ready <= (occupancy_next != 3'd4) & (!hold | (accept ? op_desc[DESC_CHAIN] : owed & !test_wait_end));
    end
  end

  logic incoming_clock;
  logic decode_clock;

  vtb_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (incoming_clock)
  );

  vtb_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (incoming_move),
    .test_enable (scan_en),
    .gated_clk   (decode_clock)
  );

  always_ff @(posedge incoming_clock) begin
    incoming_desc <= op_desc;
  end

  // Check the promise of the operation accepted before, which the decode register still holds
  logic promise_broken;

  assign promise_broken = decode_desc.chain
                        & ((incoming_desc.base[47:8] != promised_base) | (incoming_desc.base[7:0] != decode_desc.base[7:0])
                           | (incoming_desc.store != decode_desc.store));

  always_ff @(posedge decode_clock) begin
    decode_desc <= incoming_desc;
    decode_length <= byte_length(incoming_desc.count_m1, incoming_desc.width_code, incoming_desc.fields_m1);
    decode_break <= promise_broken;
    promised_base <= incoming_desc.base[47:8] + 40'(4'(incoming_desc.fields_m1) + 4'd1);
  end

  // Issue queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
      queue_blocked[0] <= '0;
      queue_blocked[1] <= '0;
    end else begin
      if (issue) begin
        queue_valid[0] <= queue_valid[1] | (decode_move & !queue_valid[1]);
        queue_valid[1] <= decode_move & queue_valid[1];
      end else begin
        queue_valid[0] <= queue_valid[0] | decode_move;
        queue_valid[1] <= queue_valid[1] | (decode_move & queue_valid[0]);
      end

      // Entry 0
      if (issue && queue_valid[1])
        queue_blocked[0] <= (queue_blocked[1] | (second_hits_head ? issue_bit : '0)) & retire_mask;
      else if (decode_move && (issue || !queue_valid[0]))
        queue_blocked[0] <= (decode_hits | (decode_hits_head ? issue_bit : '0)) & retire_mask;
      else
        queue_blocked[0] <= queue_blocked[0] & retire_mask;

      // Entry 1
      if (decode_move && (issue ? queue_valid[1] : queue_valid[0]))
        queue_blocked[1] <= (decode_hits | (decode_hits_head ? issue_bit : '0)) & retire_mask;
      else
        queue_blocked[1] <= (queue_blocked[1] | (second_hits_head ? issue_bit : '0)) & retire_mask;
    end
  end

  logic head_from_second;
  logic head_from_decode;
  logic second_from_decode;
  logic head_clock;
  logic second_clock;

  assign head_from_second = issue & queue_valid[1];
  assign head_from_decode = decode_move & (issue | !queue_valid[0]) & !head_from_second;
  assign second_from_decode = decode_move & (issue ? queue_valid[1] : queue_valid[0]);

  vtb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_second | head_from_decode),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  vtb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_from_decode),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  // Keep only the low 11 bits of the head's limit. A length of 1 to 2,048 bytes gives a limit
  // of 0xF800 to 0xFFFF, and stored top bits would be equal registers that synthesis merges.
  always_ff @(posedge head_clock) begin
    if (head_from_second) begin
      head_desc <= second_desc;
      head_break <= second_break;
      head_limit_low <= 11'd0 - second_length[10:0];
    end else begin
      head_desc <= decode_desc;
      head_break <= decode_break;
      head_limit_low <= 11'd0 - decode_length[10:0];
    end
  end

  assign head_limit = {5'b11111, head_limit_low};

  always_ff @(posedge second_clock) begin
    second_desc <= decode_desc;
    second_break <= decode_break;
    second_length <= decode_length;
  end

  // Store table
  logic [15:0] merged_limit;
  logic        issue_clock;

  vtb_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  assign merged_limit = last_start - head_desc.base[15:0] + head_limit;

  // Count the stores of each slot, read only while the slot is valid
  always_ff @(posedge clk) begin
    if (store_issue)
      slot_stores[slot_write] <= 4'd1;
    if (allocate)
      last_slot <= slot_write;
    if (store_issue & merge_open)
      slot_stores[last_slot] <= slot_stores[last_slot] + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      slot_write <= '0;
      slot_read <= '0;
      slot_count <= '0;
      for (int port = 0; port < 8; port++)
        done_count[port] <= '0;
    end else begin
      slot_valid <= (slot_valid | issue_bit) & retire_mask;
      if (allocate)
        slot_write <= slot_write + 1'b1;
      if (retire)
        slot_read <= slot_read + 1'b1;
      slot_count <= slot_count + COUNT_BITS'(allocate) - COUNT_BITS'(retire);
      for (int port = 0; port < 8; port++)
        done_count[port] <= retire ? done_count[port] + DONE_BITS'(store_done[port]) - DONE_BITS'(oldest_stores)
                                   : done_count[port] + DONE_BITS'(store_done[port]);
    end
  end

  for (genvar slot = 0; slot < STORE_SLOTS; slot++) begin : g_slot
    logic slot_clock;

    logic slot_enable;

    assign slot_enable = store_issue & ((slot_write == SLOT_BITS'(slot))
                                        | (merge_open & (last_slot == SLOT_BITS'(slot))));

    vtb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    logic [15:0] start;
    logic [15:0] limit;

    // The slot at the write pointer starts a new range, and the last slot extends its own
    always_ff @(posedge slot_clock) begin
      if (slot_write == SLOT_BITS'(slot)) begin
        start <= head_desc.base[15:0];
        limit <= head_limit;
      end else begin
        limit <= merged_limit;
      end
    end

    assign slot_start[slot] = start;
    assign slot_limit[slot] = limit;
  end

  always_ff @(posedge issue_clock) begin
    if (allocate)
      last_start <= head_desc.base[15:0];
  end

  // Credits, four a tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int tile = 0; tile < 8; tile++)
        credit[tile] <= 3'd4;
      credits_ok <= 1'b0;
      credits_full <= 1'b0;
    end else begin
      credits_ok <= 1'b1;
      credits_full <= 1'b1;
      for (int tile = 0; tile < 8; tile++) begin
        logic [2:0] next_credit;
        next_credit = credit[tile] - 3'(issue | close) + 3'(tile_op_credit[tile]);
        credit[tile] <= next_credit;
        if (next_credit == 3'd0)
          credits_ok <= 1'b0;
        if (next_credit != 3'd4)
          credits_full <= 1'b0;
      end
    end
  end

  // Hold issue after a direction change until every queue is empty. Tile 7 turns several cycles
  // after the others, and without the hold the credit loop pays for that lag inside the new stream.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_store <= 1'b0;
      turn_hold <= 1'b0;
    end else if (issue) begin
      last_store <= head_store;
      turn_hold <= head_store != last_store;
    end else if (credits_full) begin
      turn_hold <= 1'b0;
    end
  end

  // Pulse ld_start in the cycle of the issue decision, a cycle ahead of the broadcast. A one-field
  // load keeps one of a tile's six places until its beat arrives, and the early pulse lets six
  // places cover a cache that answers 3 cycles after it. The decision reads registers alone.
  assign ld_start = issue & !head_store;

  // Broadcast and chain closes
  logic broadcast_close;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_op_valid <= 1'b0;
      tile_op_joined <= 1'b0;
      last_chain <= 1'b0;
      chain_error <= 1'b0;
      broadcast_close <= 1'b0;
    end else begin
      tile_op_valid <= issue | close;
      chain_error <= close;
      if (issue | close) begin
        tile_op_joined <= last_chain;
        broadcast_close <= close;
      end
      if (issue)
        last_chain <= head_desc.chain;
      else if (close)
        last_chain <= 1'b0;
    end
  end

  // A close repeats the chained operation's descriptor with the promised base, whose low byte
  // is the chained operation's own
  logic [47:8] broadcast_upper;
  logic [7:0]  broadcast_lower;
  logic [7:0]  broadcast_count_m1;
  logic [6:0]  broadcast_shape;
  logic        broadcast_clock;

  vtb_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (issue | close),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clock)
  );

  always_ff @(posedge broadcast_clock) begin
    if (close)
      broadcast_upper <= broadcast_upper + 40'(4'(broadcast_shape[3:1]) + 4'd1);
    else
      broadcast_upper <= head_desc.base[47:8];
  end

  always_ff @(posedge issue_clock) begin
    broadcast_lower <= head_desc.base[7:0];
    broadcast_count_m1 <= head_desc.count_m1;
    broadcast_shape <= {head_desc.chain, head_desc.width_code, head_desc.fields_m1, head_desc.store};
  end

  // Bit 7 is the close flag, whatever the requester set
  assign tile_op_desc = {broadcast_upper, broadcast_lower, broadcast_count_m1, broadcast_close, broadcast_shape};

  // Quiet for the memory test, idle for status
  assign stopped = hold & !owed & !op_ready & !test_close & (occupancy == 3'd0) & (slot_count == '0);
  assign empty = (occupancy == 3'd0) & !test_close & (slot_count == '0) & credits_full;

endmodule
