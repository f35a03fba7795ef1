// Tile smoke testbench

`timescale 1ns/1ps

module vtb_tile_smoke_tb;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4444 clk = ~clk;

  // Tile ports
  logic [2:0]   tile_index = 3'd3;
  logic         op_valid = 1'b0;
  logic [63:0]  op_desc = '0;
  logic         op_joined = 1'b0;
  logic         op_credit;
  logic         idle;
  logic         ld_valid = 1'b0;
  logic [255:0] ld_data = '0;
  logic         ld_ready;
  logic         st_valid;
  logic         st_ready = 1'b1;
  logic [255:0] st_data;
  logic [31:0]  st_mask;
  logic [42:0]  st_addr;
  logic         st_last;
  logic         vrf_wr_valid;
  logic [2:0]   vrf_wr_field;
  logic [31:0]  vrf_wr_mask;
  logic [255:0] vrf_wr_data;
  logic         vrf_rd_valid = 1'b0;
  logic         vrf_rd_ready;
  logic [2:0]   vrf_rd_field = '0;
  logic [31:0]  vrf_rd_mask = '0;
  logic [255:0] vrf_rd_data = '0;
  logic         frag_out_valid;
  logic         frag_out_ready = 1'b1;
  logic [255:0] frag_out_data;
  logic [31:0]  frag_out_mask;
  logic         frag_in_valid = 1'b0;
  logic         frag_in_ready;
  logic [255:0] frag_in_data = '0;
  logic [31:0]  frag_in_mask = '0;
  logic         frag_in_direct = 1'b1;
  logic [15:0]  scan_out;

  vtb_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_index     (tile_index),
    .op_valid       (op_valid),
    .op_desc        (op_desc),
    .op_joined      (op_joined),
    .op_credit      (op_credit),
    .idle           (idle),
    .ld_valid       (ld_valid),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_data        (st_data),
    .st_mask        (st_mask),
    .st_addr        (st_addr),
    .st_last        (st_last),
    .vrf_wr_valid   (vrf_wr_valid),
    .vrf_wr_field   (vrf_wr_field),
    .vrf_wr_mask    (vrf_wr_mask),
    .vrf_wr_data    (vrf_wr_data),
    .vrf_rd_valid   (vrf_rd_valid),
    .vrf_rd_ready   (vrf_rd_ready),
    .vrf_rd_field   (vrf_rd_field),
    .vrf_rd_mask    (vrf_rd_mask),
    .vrf_rd_data    (vrf_rd_data),
    .frag_out_valid (frag_out_valid),
    .frag_out_ready (frag_out_ready),
    .frag_out_data  (frag_out_data),
    .frag_out_mask  (frag_out_mask),
    .frag_in_valid  (frag_in_valid),
    .frag_in_ready  (frag_in_ready),
    .frag_in_data   (frag_in_data),
    .frag_in_mask   (frag_in_mask),
    .frag_in_direct (frag_in_direct),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Results
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Memory and register contents
  function automatic logic [7:0] memory_byte(input logic [47:0] address);
    logic [7:0] value;
    value = address[7:0] ^ {address[10:8], address[15:11]} ^ (address[23:16] + 8'h3c);
    return value;
  endfunction

  function automatic logic [7:0] register_byte(input int field, input int position);
    return 8'((field * 37 + position * 11 + 5) & 255);
  endfunction

  // Stimulus and expectation queues
  typedef struct {
    logic [255:0] data;
    logic [31:0]  mask;
    logic [42:0]  address;
    logic         last;
    logic         marker;
    int           tag;
  } beat_t;

  beat_t load_beats [$];
  beat_t fragments_in [$];
  beat_t fragments_out [$];
  beat_t register_writes [$];
  beat_t register_reads [$];
  beat_t store_beats [$];
  int    fragment_ready_cycle [$];
  int    last_beat_tag [$];

  int  load_stall_percent = 0;
  int  store_stall_percent = 0;
  int  fragment_delay = 0;
  int  slow_bank_percent = 0;
  int  group_accept_cycle [int];
  int  group_fragment_cycle [int];
  int  worst_latency = 0;
  int  register_write_count = 0;

  // Load port: the top's port register hands the beat over one cycle after the pins
  always @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
    end else if (load_beats.size() != 0 && ld_ready && $urandom_range(99) >= load_stall_percent) begin
      ld_valid <= 1'b1;
      ld_data <= load_beats[0].data;
      if (load_beats[0].last)
        group_accept_cycle[load_beats[0].tag] = cycle;
      void'(load_beats.pop_front());
    end else begin
      ld_valid <= 1'b0;
    end
  end

  // East neighbour's fragments, held until taken
  always @(posedge clk) begin
    frag_in_direct <= $urandom_range(99) >= slow_bank_percent;
    if (frag_in_valid && frag_in_ready) begin
      void'(fragments_in.pop_front());
      void'(fragment_ready_cycle.pop_front());
    end
    if (fragments_in.size() != 0 && fragment_ready_cycle[0] <= cycle + 1) begin
      frag_in_valid <= 1'b1;
      frag_in_data <= fragments_in[0].data;
      frag_in_mask <= fragments_in[0].mask;
      if (!group_fragment_cycle.exists(fragments_in[0].tag))
        group_fragment_cycle[fragments_in[0].tag] = cycle + 1;
    end else begin
      frag_in_valid <= 1'b0;
    end
  end

  // Compare masked bytes of an observed beat
  function automatic void compare(input string what, input beat_t expected, input logic [255:0] data, input logic [31:0] mask,
                                  input logic [42:0] address, input logic last);
    logic bad;
    bad = mask !== expected.mask || address !== expected.address || last !== expected.last;
    for (int lane = 0; lane < 32; lane++)
      if (expected.mask[lane] && data[8*lane +: 8] !== expected.data[8*lane +: 8])
        bad = 1'b1;
    if (bad) begin
      errors++;
      if (errors < 12)
        $display("  mismatch %s at cycle %0d: mask %h/%h address %h/%h last %b/%b data %h expected %h", what, cycle,
                 mask, expected.mask, address, expected.address, last, expected.last, data, expected.data);
    end
  endfunction

  // West fragments leaving the tile
  always @(posedge clk) begin
    frag_out_ready <= $urandom_range(99) >= store_stall_percent;
    if (rst_n && frag_out_valid && frag_out_ready) begin
      if (fragments_out.size() == 0) begin
        errors++;
        $display("  unexpected fragment at cycle %0d", cycle);
      end else begin
        compare("fragment", fragments_out[0], frag_out_data, frag_out_mask, '0, 1'b0);
        void'(fragments_out.pop_front());
      end
    end
  end

  // Register writes
  always @(posedge clk) begin
    if (rst_n && vrf_wr_valid) begin
      if (register_writes.size() == 0) begin
        errors++;
        $display("  unexpected register write at cycle %0d", cycle);
      end else begin
        compare("register write", register_writes[0], vrf_wr_data, vrf_wr_mask, 43'(vrf_wr_field), 1'b0);
        if (register_writes[0].marker) begin
          int tag;
          int start;
          tag = register_writes[0].tag;
          start = group_accept_cycle.exists(tag) ? group_accept_cycle[tag] : cycle;
          if (group_fragment_cycle.exists(tag) && group_fragment_cycle[tag] > start)
            start = group_fragment_cycle[tag];
          if (cycle - start > worst_latency)
            worst_latency = cycle - start;
        end
        void'(register_writes.pop_front());
        register_write_count++;
      end
    end
  end

  // Register reads
  always @(posedge clk) begin
    if (!rst_n) begin
      vrf_rd_valid <= 1'b0;
    end else if (vrf_rd_valid && vrf_rd_ready) begin
      void'(register_reads.pop_front());
      vrf_rd_valid <= 1'b0;
      if (register_reads.size() != 0 && $urandom_range(99) >= load_stall_percent) begin
        vrf_rd_valid <= 1'b1;
        vrf_rd_field <= register_reads[0].address[2:0];
        vrf_rd_mask <= register_reads[0].mask;
        vrf_rd_data <= register_reads[0].data;
      end
    end else if (!vrf_rd_valid && register_reads.size() != 0 && $urandom_range(99) >= load_stall_percent) begin
      vrf_rd_valid <= 1'b1;
      vrf_rd_field <= register_reads[0].address[2:0];
      vrf_rd_mask <= register_reads[0].mask;
      vrf_rd_data <= register_reads[0].data;
    end
  end

  // Store beats
  always @(posedge clk) begin
    if (rst_n && st_valid && st_ready) begin
      // Beats of a later store may pass an earlier store's last beat
      int match;
      match = -1;
      foreach (store_beats[n])
        if (match < 0 && store_beats[n].address == st_addr)
          match = n;
      if (match < 0) begin
        errors++;
        $display("  unexpected store beat at cycle %0d, address %h", cycle, st_addr);
      end else begin
        compare("store beat", store_beats[match], st_data, st_mask, st_addr, st_last);
        store_beats.delete(match);
      end
    end
    st_ready <= $urandom_range(99) >= store_stall_percent;
  end

  // Ready and valid outputs stay low while the tile is in reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && (ld_ready || vrf_rd_ready || frag_in_ready || st_valid || frag_out_valid || vrf_wr_valid || op_credit)) begin
      errors++;
      $display("  output active during reset at cycle %0d", cycle);
    end
    reset_seen <= !rst_n;
  end

  // Operation shape functions
  int op_count = 0;

  function automatic int elements(input int width, input int count);
    int limit;
    limit = 256 / width;
    return count > limit ? limit : count;
  endfunction

  // Queue one load and everything the tile should do for it
  task automatic queue_load(input int fields, input int width, input int count, input logic [47:0] base,
                            input logic chain, input logic joined, input logic follows_misaligned);
    int t;
    int offset;
    int record;
    int beats;
    int active;
    logic [47:0] region;
    logic [47:0] first_beat;
    beat_t beat;
    t = int'(tile_index);
    offset = int'(base[4:0]);
    record = fields * width;
    region = base + 48'(32 * fields * t);
    first_beat = region - 48'(offset);
    beats = fields + ((t == 7 && offset != 0 && !chain) ? 1 : 0);
    active = elements(width, count);
    op_count++;

    // Memory beats on this tile's port
    for (int k = 0; k < beats; k++) begin
      for (int lane = 0; lane < 32; lane++)
        beat.data[8*lane +: 8] = memory_byte(first_beat + 48'(32 * k + lane));
      beat.mask = '1;
      beat.address = '0;
      beat.last = k == beats - 1;
      beat.tag = op_count;
      load_beats.push_back(beat);
    end

    // Head bytes passed west, tail bytes from the east
    if (offset != 0 && (t != 0 || (joined && follows_misaligned))) begin
      for (int lane = 0; lane < 32; lane++)
        beat.data[8*lane +: 8] = memory_byte(first_beat + 48'(lane));
      beat.mask = (32'd1 << offset) - 32'd1;
      beat.last = 1'b0;
      fragments_out.push_back(beat);
    end
    if (offset != 0 && (t != 7 || chain)) begin
      for (int lane = 0; lane < 32; lane++)
        beat.data[8*lane +: 8] = lane < offset ? memory_byte(first_beat + 48'(32 * fields + lane)) : 8'hee;
      beat.mask = (32'd1 << offset) - 32'd1;
      beat.tag = op_count;
      fragments_in.push_back(beat);
      fragment_ready_cycle.push_back(fragment_delay == 0 ? 0 : cycle + $urandom_range(fragment_delay));
    end

    // Field registers
    for (int f = 0; f < fields; f++) begin
      for (int q = 0; q < 32; q++) begin
        int element;
        element = (32 * t + q) / width;
        beat.mask[q] = element < active;
        beat.data[8*q +: 8] = memory_byte(base + 48'(element * record + f * width + q % width));
      end
      beat.address = 43'(f);
      beat.last = 1'b0;
      beat.marker = f == 0;
      beat.tag = op_count;
      register_writes.push_back(beat);
    end
  endtask

  // Queue one store and everything the tile should do for it
  task automatic queue_store(input int fields, input int width, input int count, input logic [47:0] base,
                             input logic chain, input logic joined, input logic follows_misaligned, input int mask_seed);
    int t;
    int offset;
    int record;
    int active;
    logic [47:0] region;
    logic [47:0] first_beat;
    logic [7:0] memory [int];
    logic [31:0] read_mask [8];
    beat_t beat;
    beat_t beats [10];
    logic tail_fragment;
    logic head_fragment;
    t = int'(tile_index);
    offset = int'(base[4:0]);
    record = fields * width;
    region = base + 48'(32 * fields * t);
    first_beat = region - 48'(offset);
    active = elements(width, count);
    op_count++;

    // Register reads, last field first
    for (int f = fields - 1; f >= 0; f--) begin
      for (int q = 0; q < 32; q++)
        beat.data[8*q +: 8] = register_byte(f, q);
      beat.mask = mask_seed == 0 ? 32'hffffffff : 32'((64'h9e3779b97f4a7c15 * 64'(mask_seed + f)) >> 17);
      read_mask[f] = beat.mask;
      beat.address = 43'(f);
      register_reads.push_back(beat);
    end

    // Bytes that reach memory from this tile's region
    for (int x = 0; x < 32 * fields; x++) begin
      int r;
      int f;
      int b;
      int q;
      r = x / record;
      f = (x % record) / width;
      b = x % width;
      q = r * width + b;
      if ((32 * t + q) / width < active && read_mask[f][q])
        memory[offset + x] = register_byte(f, q);
    end

    // Split into beats
    for (int k = 0; k <= fields; k++) begin
      beats[k].mask = '0;
      beats[k].data = '0;
      beats[k].address = 43'(first_beat >> 5) + 43'(k);
      beats[k].last = 1'b0;
      for (int lane = 0; lane < 32; lane++) begin
        if (memory.exists(32 * k + lane)) begin
          beats[k].mask[lane] = 1'b1;
          beats[k].data[8*lane +: 8] = memory[32 * k + lane];
        end
      end
    end

    head_fragment = t != 0 ? offset != 0 : joined && follows_misaligned;
    tail_fragment = offset != 0 && (t != 7 || chain);
    if (offset != 0) begin
      if (head_fragment) begin
        beat = beats[0];
        beat.address = '0;
        fragments_out.push_back(beat);
      end else if (beats[0].mask != 0) begin
        store_beats.push_back(beats[0]);
      end
      if (tail_fragment) begin
        beat.data = '0;
        beat.mask = '0;
        for (int lane = offset; lane < 32; lane++) begin
          beat.data[8*lane +: 8] = 8'(lane * 3 + 1);
          beat.mask[lane] = lane % 3 != 0;
        end
        beat.tag = op_count;
        fragments_in.push_back(beat);
        fragment_ready_cycle.push_back(fragment_delay == 0 ? 0 : cycle + $urandom_range(fragment_delay));
        for (int lane = offset; lane < 32; lane++) begin
          beats[fields].data[8*lane +: 8] = beat.data[8*lane +: 8];
          beats[fields].mask[lane] = beat.mask[lane];
        end
      end
      for (int k = 1; k < fields; k++)
        if (beats[k].mask != 0)
          store_beats.push_back(beats[k]);
      beats[fields].last = 1'b1;
      store_beats.push_back(beats[fields]);
    end else begin
      for (int k = 0; k < fields; k++) begin
        beats[k].last = k == fields - 1;
        if (beats[k].mask != 0 || beats[k].last)
          store_beats.push_back(beats[k]);
      end
    end
  endtask

  // Send one descriptor on the broadcast bus
  task automatic send_op(input logic store, input int fields, input int width, input int count, input logic [47:0] base,
                         input logic chain, input logic joined);
    vtb_pkg::desc_t desc;
    desc.store = store;
    desc.fields_m1 = 3'(fields - 1);
    desc.width_code = 2'($clog2(width));
    desc.chain = chain;
    desc.reserved = 1'b0;
    desc.count_m1 = 8'(count - 1);
    desc.base = base;
    @(negedge clk);
    op_valid = 1'b1;
    op_desc = desc;
    op_joined = joined;
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  // Wait until every queue is empty
  task automatic finish(input string name, input int limit);
    int start;
    start = cycle;
    while ((load_beats.size() != 0 || fragments_in.size() != 0 || fragments_out.size() != 0 || register_writes.size() != 0 ||
            register_reads.size() != 0 || store_beats.size() != 0) && cycle - start < limit)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (load_beats.size() != 0 || fragments_in.size() != 0 || fragments_out.size() != 0 || register_writes.size() != 0 ||
        register_reads.size() != 0 || store_beats.size() != 0) begin
      errors++;
      $display("  %s timed out: beats %0d, fragments in %0d out %0d, writes %0d, reads %0d, store beats %0d", name,
               load_beats.size(), fragments_in.size(), fragments_out.size(), register_writes.size(), register_reads.size(),
               store_beats.size());
    end
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  task automatic reset_tile(input int index);
    rst_n = 1'b0;
    tile_index = 3'(index);
    load_beats.delete();
    fragments_in.delete();
    fragment_ready_cycle.delete();
    fragments_out.delete();
    register_writes.delete();
    register_reads.delete();
    store_beats.delete();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // One load of one shape on one tile
  task automatic load_case(input int index, input int fields, input int width, input int count, input int offset,
                           input logic chain, input logic joined);
    string name;
    logic [47:0] base;
    name = $sformatf("load tile %0d F=%0d W=%0d N=%0d offset %0d chain %0d joined %0d", index, fields, width, count, offset, chain, joined);
    reset_tile(index);
    base = 48'h1234_5670_0000 + 48'(offset);
    queue_load(fields, width, count, base, chain, joined, 1'b0);
    send_op(1'b0, fields, width, count, base, chain, joined);
    finish(name, 200);
  endtask

  // One store of one shape on one tile
  task automatic store_case(input int index, input int fields, input int width, input int count, input int offset,
                            input logic chain, input logic joined, input int mask_seed);
    string name;
    logic [47:0] base;
    name = $sformatf("store tile %0d F=%0d W=%0d N=%0d offset %0d chain %0d joined %0d", index, fields, width, count, offset, chain, joined);
    reset_tile(index);
    base = 48'h0000_4440_0000 + 48'(offset);
    queue_store(fields, width, count, base, chain, joined, 1'b0, mask_seed);
    send_op(1'b1, fields, width, count, base, chain, joined);
    finish(name, 300);
  endtask

  // A operations_list of operations sent back to back, limited only by the tile's credits
  typedef struct {
    logic        store;
    int          fields;
    int          width;
    int          count;
    logic [47:0] base;
    logic        chain;
  } op_t;

  op_t operations_list [$];
  int  store_beat_count = 0;

  always @(posedge clk)
    if (st_valid && st_ready)
      store_beat_count <= store_beat_count + 1;

  task automatic run_operations(input string name, input int index, input int min_bytes_per_cycle);
    int first;
    int last;
    int windows;
    int transfers;
    logic joined;
    logic follows;
    reset_tile(index);
    worst_latency = 0;
    group_accept_cycle.delete();
    group_fragment_cycle.delete();
    windows = 0;
    joined = 1'b0;
    follows = 1'b0;
    foreach (operations_list[n]) begin
      if (operations_list[n].store)
        queue_store(operations_list[n].fields, operations_list[n].width, operations_list[n].count, operations_list[n].base, operations_list[n].chain, joined, follows, n);
      else
        queue_load(operations_list[n].fields, operations_list[n].width, operations_list[n].count, operations_list[n].base, operations_list[n].chain, joined, follows);
      joined = operations_list[n].chain;
      follows = operations_list[n].base[4:0] != 5'd0;
      windows += operations_list[n].fields;
    end
    first = 0;
    fork
      begin
        joined = 1'b0;
        foreach (operations_list[n]) begin
          vtb_pkg::desc_t desc;
          @(negedge clk);
          while (op_credit_count + (op_valid ? 1 : 0) >= 4) begin
            op_valid = 1'b0;
            @(negedge clk);
          end
          desc = '{base: operations_list[n].base, count_m1: 8'(operations_list[n].count - 1), reserved: 1'b0, chain: operations_list[n].chain,
                   width_code: 2'($clog2(operations_list[n].width)), fields_m1: 3'(operations_list[n].fields - 1), store: operations_list[n].store};
          op_valid = 1'b1;
          op_desc = desc;
          op_joined = joined;
          joined = operations_list[n].chain;
        end
        @(negedge clk);
        op_valid = 1'b0;
      end
      begin
        register_write_count = 0;
        store_beat_count = 0;
        while (register_write_count == 0 && store_beat_count == 0)
          @(posedge clk);
        first = cycle;
        while (register_write_count + store_beat_count < windows && cycle - first < 5000)
          @(posedge clk);
        last = cycle;
      end
    join
    transfers = last - first + 1;
    $display("  %0d windows in %0d cycles, %0d bytes per cycle, worst load latency %0d", windows, transfers, 32 * windows / transfers,
             worst_latency);
    if (32 * windows < min_bytes_per_cycle * transfers) begin
      errors++;
      $display("  below %0d bytes per cycle", min_bytes_per_cycle);
    end
    if (worst_latency > 8) begin
      errors++;
      $display("  load latency above 8 cycles");
    end
    operations_list.delete();
    finish(name, 2000);
    load_stall_percent = 0;
    store_stall_percent = 0;
    fragment_delay = 0;
    slow_bank_percent = 0;
  endtask

  // Chained operations of one shape
  task automatic stream(input logic store, input int index, input int fields, input int width, input int offset, input int operations,
                        input int min_bytes_per_cycle);
    logic [47:0] base;
    base = 48'h0000_8000_0000 + 48'(offset);
    for (int n = 0; n < operations; n++) begin
      operations_list.push_back('{store: store, fields: fields, width: width, count: 256 / width, base: base, chain: n != operations - 1});
      base = base + 48'(256 * fields);
    end
    run_operations($sformatf("%s stream tile %0d F=%0d W=%0d offset %0d", store ? "store" : "load", index, fields, width, offset), index,
                 min_bytes_per_cycle);
  endtask

  // Reset in the middle of traffic, then check that the next operations run cleanly
  task automatic interrupted(input logic store, input int index, input int delay);
    logic [47:0] base;
    reset_tile(index);
    base = 48'h0000_7000_0009;
    for (int n = 0; n < 3; n++) begin
      if (store)
        queue_store(4, 2, 128, base, 1'b1, n != 0, n != 0, 0);
      else
        queue_load(4, 2, 128, base, 1'b1, n != 0, n != 0);
      send_op(store, 4, 2, 128, base, 1'b1, n != 0);
      base = base + 48'(256 * 4);
    end
    repeat (delay) @(posedge clk);
    load_case(index, 3, 1, 256, 21, 1'b0, 1'b0);
    store_case(index, 2, 4, 64, 6, 1'b0, 1'b0, 2);
  endtask

  // Operations in the tile queue, from the credits returned
  int op_credit_count = 0;

  always @(posedge clk) begin
    if (!rst_n)
      op_credit_count <= 0;
    else
      op_credit_count <= op_credit_count + (op_valid ? 1 : 0) - (op_credit ? 1 : 0);
  end

  // Watchdog
  initial begin
    #200000;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    $display("tile smoke test");

    // Aligned and misaligned loads in a middle tile
    load_case(3, 1, 1, 256, 0, 1'b0, 1'b0);
    load_case(3, 3, 2, 128, 0, 1'b0, 1'b0);
    load_case(3, 2, 4, 64, 5, 1'b1, 1'b1);
    load_case(3, 6, 1, 200, 13, 1'b0, 1'b0);
    load_case(3, 8, 8, 30, 31, 1'b1, 1'b0);
    load_case(3, 5, 2, 50, 7, 1'b0, 1'b1);

    // Ends of the row
    load_case(7, 3, 1, 256, 9, 1'b0, 1'b0);
    load_case(7, 4, 2, 128, 20, 1'b1, 1'b0);
    load_case(0, 2, 8, 32, 12, 1'b0, 1'b0);
    load_case(0, 7, 4, 64, 3, 1'b1, 1'b1);

    // Stores
    store_case(3, 1, 4, 64, 0, 1'b0, 1'b0, 0);
    store_case(3, 3, 1, 256, 6, 1'b0, 1'b0, 0);
    store_case(3, 8, 2, 100, 17, 1'b1, 1'b1, 3);
    store_case(0, 2, 1, 256, 10, 1'b0, 1'b0, 0);
    store_case(7, 6, 4, 64, 25, 1'b0, 1'b1, 5);
    store_case(7, 5, 8, 32, 4, 1'b1, 1'b1, 0);

    // Chained streams at full rate
    stream(1'b0, 3, 8, 1, 0, 12, 31);
    stream(1'b0, 3, 8, 1, 5, 12, 31);
    stream(1'b0, 3, 1, 8, 31, 24, 31);
    stream(1'b0, 3, 3, 2, 7, 16, 31);
    stream(1'b0, 7, 2, 4, 9, 16, 31);
    stream(1'b0, 0, 5, 1, 1, 12, 31);
    stream(1'b1, 3, 8, 1, 0, 12, 31);
    stream(1'b1, 3, 8, 1, 5, 12, 31);
    stream(1'b1, 3, 1, 8, 31, 24, 31);
    stream(1'b1, 3, 3, 2, 7, 16, 31);
    stream(1'b1, 7, 2, 4, 9, 16, 31);
    stream(1'b1, 0, 5, 1, 1, 12, 31);

    // Mixed shapes in one chained load operations_list
    begin
      logic [47:0] base;
      int shapes [8][2] = '{'{8, 1}, '{1, 2}, '{3, 4}, '{1, 8}, '{8, 2}, '{2, 1}, '{1, 1}, '{6, 4}};
      base = 48'h0000_9000_0003;
      for (int n = 0; n < 16; n++) begin
        operations_list.push_back('{store: 1'b0, fields: shapes[n % 8][0], width: shapes[n % 8][1], count: 256 / shapes[n % 8][1], base: base,
                             chain: n != 15});
        base = base + 48'(256 * shapes[n % 8][0]);
      end
      run_operations("mixed load shapes tile 3 offset 3", 3, 0);
    end

    // Back-pressure and late fragments
    load_stall_percent = 30;
    fragment_delay = 40;
    stream(1'b0, 3, 4, 2, 11, 12, 0);
    store_stall_percent = 30;
    load_stall_percent = 20;
    fragment_delay = 60;
    stream(1'b1, 3, 4, 2, 11, 12, 0);
    store_stall_percent = 50;
    stream(1'b1, 0, 1, 1, 30, 16, 0);

    // East bank reporting fragments in its macro
    slow_bank_percent = 60;
    fragment_delay = 20;
    stream(1'b0, 3, 1, 8, 9, 16, 0);
    slow_bank_percent = 60;
    stream(1'b0, 6, 3, 1, 21, 12, 0);

    // Resets in mid-traffic, each followed by a load and a store
    interrupted(1'b0, 3, 9);
    interrupted(1'b1, 5, 14);
    interrupted(1'b1, 7, 25);

    // Direction changes
    operations_list.push_back('{store: 1'b0, fields: 2, width: 4, count: 64, base: 48'h0000_a000_0008, chain: 1'b0});
    operations_list.push_back('{store: 1'b1, fields: 3, width: 1, count: 256, base: 48'h0000_b000_0015, chain: 1'b0});
    operations_list.push_back('{store: 1'b1, fields: 1, width: 2, count: 100, base: 48'h0000_c000_0000, chain: 1'b0});
    operations_list.push_back('{store: 1'b0, fields: 4, width: 8, count: 32, base: 48'h0000_d000_001f, chain: 1'b0});
    run_operations("loads and stores tile 3", 3, 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
