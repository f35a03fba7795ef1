// Top-level testbench

`timescale 1ns/1ps

package vtb_tb_model;

  class bench_model;

    // Values driven into the block
    bit [7:0]    ld_valid;
    bit [2047:0] ld_data;
    bit [7:0]    st_ready;
    bit [7:0]    vrf_rd_valid;
    bit [23:0]   vrf_rd_field;
    bit [255:0]  vrf_rd_mask;
    bit [2047:0] vrf_rd_data;
    bit          op_valid;
    bit [63:0]   op_desc;

    // Outputs of the block seen at the last edge
    bit [7:0] seen_ld_ready;
    bit [7:0] seen_st_valid;
    bit [7:0] seen_vrf_rd_ready;
    bit       seen_op_ready;
    int       functional_edges;

    // Run state
    longint   max_cycles;
    int       cycle;
    int       errors;
    int       progress_cycle;

    // Pseudo-random source
    bit [63:0] rng_state;

    function bit [31:0] rand32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[31:0] ^ rng_state[63:32];
    endfunction

    function int rand_below(int limit);
      if (limit <= 1)
        return 0;
      return int'(rand32() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return rand_below(100) < percent;
    endfunction

    function bit [255:0] rand256();
      bit [255:0] value;
      for (int w = 0; w < 8; w++)
        value[32*w +: 32] = rand32();
      return value;
    endfunction

    // Errors end the run after a few reports
    function void fail(string message);
      errors++;
      $display("MISMATCH cycle %0d: %s", cycle, message);
      if (errors >= 20) begin
        $display("stopping after %0d mismatches", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function bit [255:0] byte_mask_bits(bit [31:0] mask);
      bit [255:0] bits;
      for (int i = 0; i < 32; i++)
        bits[8*i +: 8] = {8{mask[i]}};
      return bits;
    endfunction

    // Memory contents before any store, a hash of the beat address
    function bit [255:0] initial_beat(bit [42:0] beat_address);
      bit [255:0] value;
      bit [63:0]  x;
      for (int w = 0; w < 4; w++) begin
        x = {21'd0, beat_address} * 64'h9E37_79B9_7F4A_7C15 + 64'(w + 1) * 64'hBF58_476D_1CE4_E5B9;
        x = x ^ (x >> 31);
        x = x * 64'h94D0_49BB_1331_11EB;
        x = x ^ (x >> 29);
        value[64*w +: 64] = x;
      end
      return value;
    endfunction

    // Cache memory, changed only by store beats
    bit [255:0] cache_mem [bit [42:0]];

    // Memory in operation order, the reference for loads and the final contents
    bit [255:0] gold_mem [bit [42:0]];

    function bit [255:0] cache_beat(bit [42:0] beat_address);
      if (cache_mem.exists(beat_address))
        return cache_mem[beat_address];
      return initial_beat(beat_address);
    endfunction

    function bit [255:0] gold_beat(bit [42:0] beat_address);
      if (gold_mem.exists(beat_address))
        return gold_mem[beat_address];
      return initial_beat(beat_address);
    endfunction

    function bit [7:0] gold_byte(bit [47:0] address);
      bit [255:0] beat;
      beat = gold_beat(address[47:5]);
      return beat[8*address[4:0] +: 8];
    endfunction

    function void gold_write(bit [47:0] address, bit [7:0] value);
      bit [255:0] beat;
      beat = gold_beat(address[47:5]);
      beat[8*address[4:0] +: 8] = value;
      gold_mem[address[47:5]] = beat;
    endfunction

    // Operations in the order they are presented
    typedef struct {
      bit        store;
      int        fields;
      int        width;
      int        count;
      bit        chain;
      bit        joined;
      bit        broken;
      bit [47:0] base;
      int        offset;
      bit [63:0] desc;
      int        loads_before;
      int        accept_cycle;
    } op_t;

    op_t ops [$];
    int  ops_committed;
    int  op_barrier;

    // Register contents of a store, or the expected writes of a load, per operation and slice
    typedef struct {
      bit [255:0] data [8];
      bit [31:0]  mask [8];
      bit [31:0]  ignore [8];
    } slice_t;

    slice_t slices [int];

    // Beats the cache serves and expects
    typedef struct {
      int        op;
      int        index;
      bit [42:0] address;
    } load_beat_t;

    typedef struct {
      int         op;
      bit [42:0]  address;
      bit [255:0] data;
      bit [31:0]  mask;
      bit         merged;
    } store_beat_t;

    typedef struct {
      int         op;
      bit [2:0]   field;
      bit [31:0]  mask;
      bit [255:0] data;
    } transfer_t;

    load_beat_t  load_queue [8][$];
    store_beat_t store_queue [8][$];
    transfer_t   read_queue [8][$];
    int          write_queue [8][$];
    store_beat_t held_writes [$];
    bit [255:0]  load_snapshot [int];
    bit          load_started [int];
    int          load_order [$];
    int          loads_started;
    int          store_remaining [int];
    int          stores_in_block [$];

    // Register write progress per slice
    bit [7:0] fields_written [8];
    int       writes_done [8];

    // Latency of record groups
    int group_need [int];
    int group_have [int];
    int group_last [int];
    int max_latency;
    int late_groups;
    int order_errors;
    int quiet_errors;
    int latency_groups;

    // Throughput bookkeeping per operation and port
    int beat_first [int];
    int beat_last [int];
    int beat_count [int];

    // Cache and register file behaviour
    int ld_gap_pct [8];
    int ld_stall_pct [8];
    int ld_stall_len [8];
    int ld_stall_left [8];
    int st_gap_pct [8];
    int st_stall_pct [8];
    int st_stall_len [8];
    int st_stall_left [8];
    int rd_gap_pct [8];
    int rd_stall_pct [8];
    int rd_stall_len [8];
    int rd_stall_left [8];
    int op_gap_pct;
    // Cycles from ld_start to a load's beats at the port (L)
    int ld_latency = 1;
    int load_start_cycle [int];
    bit [7:0] st_hold;
    bit [7:0] ld_stale;
    int       op_limit;
    int       mask_pct;
    bit       field_masks;

    // Driver state
    bit       op_showing;
    int       op_current;
    int       op_next;
    int       op_shown;
    bit [7:0] ld_showing;
    bit [7:0] rd_showing;
    bit       last_accepted_chain;

    // Store port stability
    bit [7:0]   st_waiting;
    bit [330:0] st_waiting_beat [8];

    // Reset and mode observation
    bit rst_n_previous;
    int reset_edges;
    int release_edges;
    int bist_window_start;
    int bist_accepts [$];
    int bist_ready_cycles [$];
    int bist_busy_seen;
    bit trace;
    int stale_taken;

    // Run a follower that breaks a promise as an operation that is not joined,
    // and send a chained store's boundary beat with its own bytes alone
    bit broken_unjoined;

    // Operation descriptor
    function bit [63:0] make_desc(bit store, int fields, int width, int count_code, bit chain, bit [47:0] base);
      bit [1:0] width_code;
      width_code = (width == 1) ? 2'd0 : (width == 2) ? 2'd1 : (width == 4) ? 2'd2 : 2'd3;
      return {base, 8'(count_code), 1'b0, chain, width_code, 3'(fields - 1), store};
    endfunction

    function string describe(int n);
      string text;
      text = ops[n].store ? "store" : "load";
      text = $sformatf("%s %0d (F=%0d W=%0d N=%0d base 0x%012h", text, n, ops[n].fields, ops[n].width, ops[n].count, ops[n].base);
      if (ops[n].joined)
        text = {text, " joined"};
      if (ops[n].chain)
        text = {text, " chain"};
      return {text, ")"};
    endfunction

    function bit [47:0] range_bytes(int n);
      return 48'(ops[n].count * ops[n].fields * ops[n].width);
    endfunction

    function bit ranges_overlap(int a, int b);
      bit [47:0] b_in_a;
      bit [47:0] a_in_b;
      b_in_a = ops[b].base - ops[a].base;
      a_in_b = ops[a].base - ops[b].base;
      return (b_in_a < range_bytes(a)) || (a_in_b < range_bytes(b));
    endfunction

    function bit [47:0] first_beat(int n, int tile);
      return ops[n].base + 48'(32 * ops[n].fields * tile) - 48'(ops[n].offset);
    endfunction

    function int load_beats(int n, int tile);
      if (tile == 7 && ops[n].offset != 0 && !ops[n].chain)
        return ops[n].fields + 1;
      return ops[n].fields;
    endfunction

    // Register data and element masks of a new store
    function void make_store_registers(int n);
      int        width;
      int        elements;
      bit [31:0] element_mask;
      slice_t    slice;
      width = ops[n].width;
      elements = 32 / width;
      for (int tile = 0; tile < 8; tile++) begin
        for (int f = 0; f < 8; f++) begin
          if (f == 0 || field_masks) begin
            element_mask = 0;
            for (int e = 0; e < elements; e++)
              if (chance(mask_pct))
                for (int b = 0; b < width; b++)
                  element_mask[e * width + b] = 1'b1;
          end
          slice.data[f] = (f < ops[n].fields) ? rand256() : '0;
          slice.mask[f] = (f < ops[n].fields) ? element_mask : '0;
          slice.ignore[f] = '0;
        end
        slices[n * 8 + tile] = slice;
      end
    endfunction

    // Byte at offset s of a store's full range
    function bit store_byte(int n, int s, output bit [7:0] value);
      int record_bytes;
      int record;
      int field;
      int position;
      int register_byte;
      slice_t slice;
      record_bytes = ops[n].fields * ops[n].width;
      record = s / record_bytes;
      field = (s % record_bytes) / ops[n].width;
      position = (s % record_bytes) % ops[n].width;
      register_byte = record * ops[n].width + position;
      slice = slices[n * 8 + register_byte / 32];
      value = slice.data[field][8 * (register_byte % 32) +: 8];
      return record < ops[n].count && slice.mask[field][register_byte % 32];
    endfunction

    // Expected register writes of a load, from memory in operation order
    function void commit_load(int n);
      int        fields;
      int        width;
      int        record_bytes;
      int        element;
      int        register_byte;
      bit [47:0] address;
      slice_t    slice;
      fields = ops[n].fields;
      width = ops[n].width;
      record_bytes = fields * width;
      load_order.push_back(n);
      for (int tile = 0; tile < 8; tile++) begin
        for (int f = 0; f < 8; f++) begin
          slice.data[f] = '0;
          slice.mask[f] = '0;
          slice.ignore[f] = '0;
          if (f < fields)
            for (int i = 0; i < 32; i++) begin
              register_byte = 32 * tile + i;
              element = register_byte / width;
              address = ops[n].base + 48'(element * record_bytes + f * width + register_byte % width);
              slice.data[f][8*i +: 8] = gold_byte(address);
              slice.mask[f][i] = element < ops[n].count;
            end
        end
        slices[n * 8 + tile] = slice;
      end

      // Skip tile 7's boundary bytes when the next operation breaks the promise
      if (ops[n].chain && ops[n + 1].broken && ops[n].offset != 0)
        for (int s = 256 * fields - ops[n].offset; s < 256 * fields; s++) begin
          register_byte = (s / record_bytes) * width + (s % record_bytes) % width;
          slices[n * 8 + 7].ignore[(s % record_bytes) / width][register_byte % 32] = 1'b1;
        end

      for (int tile = 0; tile < 8; tile++) begin
        write_queue[tile].push_back(n);
        group_need[n * 8 + tile] = fields + (ops[n].offset != 0 ? 1 : 0);
        group_have[n * 8 + tile] = 0;
        group_last[n * 8 + tile] = -1;
        for (int k = 0; k < load_beats(n, tile); k++) begin
          load_beat_t beat;
          bit [47:0]  beat_address;
          beat_address = first_beat(n, tile) + 48'(32 * k);
          beat.op = n;
          beat.index = k;
          beat.address = beat_address[47:5];
          load_queue[tile].push_back(beat);
        end
      end
    endfunction

    // Expected store beats, register transfers and the memory update of a store
    function void commit_store(int n);
      int          fields;
      int          width;
      int          record_bytes;
      int          beats;
      int          first_index;
      int          order [8];
      bit [7:0]    value;
      bit [47:0]   address;
      bit [47:0]   offset;
      store_beat_t beat;
      transfer_t   transfer;
      fields = ops[n].fields;
      width = ops[n].width;
      record_bytes = fields * width;
      beats = 0;

      for (int tile = 0; tile < 8; tile++) begin
        if (ops[n].offset == 0)
          first_index = 0;
        else if (tile == 0 && !ops[n].joined)
          first_index = 0;
        else
          first_index = 1;
        for (int k = first_index; k < fields + (ops[n].offset != 0 ? 1 : 0); k++) begin
          address = first_beat(n, tile) + 48'(32 * k);
          beat.op = n;
          beat.address = address[47:5];
          beat.data = '0;
          beat.mask = '0;
          beat.merged = ops[n].offset != 0 && k == fields;
          for (int j = 0; j < 32; j++) begin
            offset = address + 48'(j) - ops[n].base;
            if (offset < 48'(256 * fields)) begin
              beat.mask[j] = store_byte(n, int'(offset), value);
              beat.data[8*j +: 8] = beat.mask[j] ? value : 8'd0;
            end else if (tile == 7 && ops[n].chain && !(broken_unjoined && ops[n + 1].broken) && offset - 48'(256 * fields) < 48'(256 * ops[n + 1].fields)) begin
              beat.mask[j] = store_byte(n + 1, int'(offset - 48'(256 * fields)), value);
              beat.data[8*j +: 8] = beat.mask[j] ? value : 8'd0;
            end
          end
          if (beat.mask != 0) begin
            store_queue[tile].push_back(beat);
            beats++;
          end
        end
      end
      store_remaining[n] = beats;
      if (beats > 0)
        stores_in_block.push_back(n);

      // Memory after the store
      for (int s = 0; s < 256 * fields; s++)
        if (store_byte(n, s, value))
          gold_write(ops[n].base + 48'(s), value);

      // One transfer per field and slice, in random order
      for (int tile = 0; tile < 8; tile++) begin
        for (int f = 0; f < 8; f++)
          order[f] = f;
        for (int f = fields - 1; f > 0; f--) begin
          int other;
          int keep;
          other = rand_below(f + 1);
          keep = order[f];
          order[f] = order[other];
          order[other] = keep;
        end
        for (int f = 0; f < fields; f++) begin
          transfer.op = n;
          transfer.field = 3'(order[f]);
          transfer.mask = slices[n * 8 + tile].mask[order[f]];
          transfer.data = slices[n * 8 + tile].data[order[f]];
          read_queue[tile].push_back(transfer);
        end
      end
    endfunction

    // Commit every operation whose successor is known
    function void commit_ready();
      while (ops_committed < ops.size()) begin
        if (ops[ops_committed].chain && ops_committed + 1 >= ops.size())
          break;
        ops[ops_committed].loads_before = load_order.size();
        if (ops[ops_committed].store)
          commit_store(ops_committed);
        else
          commit_load(ops_committed);
        ops_committed++;
      end
    endfunction

    function int push_op(bit store, int fields, int width, int count_code, bit chain, bit [47:0] base);
      op_t op;
      int  n;
      int  limit;
      n = ops.size();
      limit = 256 / width;
      op.store = store;
      op.fields = fields;
      op.width = width;
      op.count = ((count_code & 255) + 1 > limit) ? limit : (count_code & 255) + 1;
      op.chain = chain;
      op.base = base;
      op.offset = int'(base[4:0]);
      op.joined = (n > op_barrier) && ops[n - 1].chain;
      op.broken = op.joined && (ops[n - 1].store != store || ops[n - 1].base + 48'(256 * ops[n - 1].fields) != base);
      if (op.broken && broken_unjoined)
        op.joined = 1'b0;
      op.desc = make_desc(store, fields, width, count_code, chain, base);
      op.loads_before = 0;
      op.accept_cycle = -1;
      ops.push_back(op);
      if (store)
        make_store_registers(n);
      commit_ready();
      return n;
    endfunction

    // Address space for new streams
    bit [47:0] next_region;

    function bit [47:0] allocate(int bytes);
      bit [47:0] start;
      start = next_region;
      next_region = next_region + 48'((bytes + 4096 + 1023) / 1024 * 1024);
      return start;
    endfunction

    function int random_width();
      return 1 << rand_below(4);
    endfunction

    // Joined stream of one shape, full element count, returning its first operation
    function int push_stream(bit store, int count, int fields, int width, int offset, bit [47:0] start);
      int        first;
      bit [47:0] base;
      first = ops.size();
      base = start + 48'(offset);
      for (int i = 0; i < count; i++) begin
        void'(push_op(store, fields, width, 255, i < count - 1, base));
        base = base + 48'(256 * fields);
      end
      return first;
    endfunction

    // Joined stream of random shapes, element counts and masks
    function void push_random_stream(bit store, int count, bit [47:0] base, bit change_shape);
      int fields;
      int width;
      int count_code;
      fields = 1 + rand_below(8);
      width = random_width();
      for (int i = 0; i < count; i++) begin
        if (change_shape && chance(50)) begin
          fields = 1 + rand_below(8);
          width = random_width();
        end
        count_code = chance(50) ? 255 : rand_below(width == 1 ? 256 : 256 / width + 2);
        void'(push_op(store, fields, width, count_code, i < count - 1, base));
        base = base + 48'(256 * fields);
      end
    endfunction

    // Traffic shape settings
    function void set_quiet_ports();
      for (int t = 0; t < 8; t++) begin
        ld_gap_pct[t] = 0;
        ld_stall_pct[t] = 0;
        ld_stall_len[t] = 1;
        st_gap_pct[t] = 0;
        st_stall_pct[t] = 0;
        st_stall_len[t] = 1;
        rd_gap_pct[t] = 0;
        rd_stall_pct[t] = 0;
        rd_stall_len[t] = 1;
      end
      op_gap_pct = 0;
      st_hold = 0;
    endfunction

    function void set_random_gaps(int gap_pct, int stall_pct, int stall_len);
      for (int t = 0; t < 8; t++) begin
        ld_gap_pct[t] = gap_pct;
        ld_stall_pct[t] = stall_pct;
        ld_stall_len[t] = stall_len;
        st_gap_pct[t] = gap_pct;
        st_stall_pct[t] = stall_pct;
        st_stall_len[t] = stall_len;
        rd_gap_pct[t] = gap_pct;
        rd_stall_pct[t] = stall_pct;
        rd_stall_len[t] = stall_len;
      end
      op_gap_pct = gap_pct;
    endfunction

    // Lost operations after a core reset
    function void drop_operations();
      for (int t = 0; t < 8; t++) begin
        load_queue[t].delete();
        store_queue[t].delete();
        read_queue[t].delete();
        write_queue[t].delete();
        fields_written[t] = 0;
        writes_done[t] = 0;
      end
      held_writes.delete();
      stores_in_block.delete();
      load_snapshot.delete();
      ops_committed = ops.size();
      op_next = ops.size();
      op_barrier = ops.size();
      op_showing = 0;
      ld_showing = 0;
      rd_showing = 0;
      st_waiting = 0;
      loads_started = load_order.size();
      last_accepted_chain = 0;
      gold_mem = cache_mem;
    endfunction

    // Store beats reach memory once every earlier load has read it
    function void apply_held_writes();
      store_beat_t write;
      bit [255:0]  bits;
      while (held_writes.size() != 0 && ops[held_writes[0].op].loads_before <= loads_started) begin
        write = held_writes.pop_front();
        bits = byte_mask_bits(write.mask);
        cache_mem[write.address] = (cache_beat(write.address) & ~bits) | (write.data & bits);
      end
    endfunction

    function bit traffic_done();
      if (op_next < ops.size() || op_showing)
        return 0;
      for (int t = 0; t < 8; t++)
        if (load_queue[t].size() != 0 || store_queue[t].size() != 0 || read_queue[t].size() != 0 || write_queue[t].size() != 0)
          return 0;
      return held_writes.size() == 0;
    endfunction

    function void report_pending();
      for (int t = 0; t < 8; t++)
        $display("  tile %0d: load beats %0d, store beats %0d, register reads %0d, loads to write %0d, ld_ready %0b st_valid %0b vrf_rd_ready %0b",
                 t, load_queue[t].size(), store_queue[t].size(), read_queue[t].size(), write_queue[t].size(),
                 seen_ld_ready[t], seen_st_valid[t], seen_vrf_rd_ready[t]);
      $display("  operations %0d presented %0d, loads started %0d of %0d, op_valid %0b op_ready %0b",
               ops.size(), op_next, loads_started, load_order.size(), op_valid, seen_op_ready);
    endfunction

    // Memory contents against the operation-order reference
    function void check_memory(string what);
      int bad;
      bad = 0;
      foreach (gold_mem[a])
        if (cache_beat(a) != gold_mem[a]) begin
          if (bad < 3)
            fail($sformatf("%s: memory beat 0x%011h is %064h, expected %064h", what, a, cache_beat(a), gold_mem[a]));
          bad++;
        end
      foreach (cache_mem[a])
        if (!gold_mem.exists(a) && cache_mem[a] != initial_beat(a)) begin
          if (bad < 3)
            fail($sformatf("%s: memory beat 0x%011h written but never stored", what, a));
          bad++;
        end
      $display("%s: memory compared, %0d beats, %0d wrong", what, gold_mem.size(), bad);
    endfunction

    // Lowest steady-state rate of a stream, the sum of each port's rate over operations first..last
    function real stream_rate(int first, int last);
      real total;
      int  start;
      int  stop;
      int  beats;
      total = 0.0;
      for (int t = 0; t < 8; t++) begin
        beats = 0;
        start = -1;
        stop = -1;
        for (int n = first; n <= last; n++)
          if (beat_count.exists(n * 8 + t)) begin
            beats += beat_count[n * 8 + t];
            if (start < 0)
              start = beat_first[n * 8 + t];
            stop = beat_last[n * 8 + t];
          end
        if (beats > 0)
          total += 32.0 * beats / (stop - start + 1);
      end
      return total;
    endfunction

    // First beat of a port that is not a merged beat, or -1
    function int first_plain_beat(int t);
      foreach (store_queue[t][i])
        if (!store_queue[t][i].merged)
          return i;
      return -1;
    endfunction

    function string describe_beat(int t, int i);
      string kind;
      kind = "beat";
      if (store_queue[t][i].merged)
        kind = "merged beat";
      return $sformatf("%s 0x%011h of %s", kind, store_queue[t][i].address, describe(store_queue[t][i].op));
    endfunction

    // Beat that may leave a port next: the oldest beat, or the oldest beat
    // that is not merged, which may pass waiting merged beats
    function int match_store_beat(int t, bit [42:0] address, bit [31:0] mask);
      int candidates [$];
      int plain;
      plain = first_plain_beat(t);
      candidates.push_back(0);
      if (plain > 0)
        candidates.push_back(plain);
      foreach (candidates[i])
        if (store_queue[t][candidates[i]].address == address && store_queue[t][candidates[i]].mask == mask)
          return candidates[i];
      foreach (candidates[i])
        if (store_queue[t][candidates[i]].address == address)
          return candidates[i];
      return -1;
    endfunction

    // Cache, register file and operation source, once for each clk edge
    function void clock_edge(bit rst_n, bit test_mode, bit [7:0] ld_ready, bit ld_start, bit [7:0] st_valid,
                             bit [2047:0] st_data, bit [255:0] st_mask, bit [343:0] st_addr,
                             bit [7:0] vrf_wr_valid, bit [23:0] vrf_wr_field, bit [255:0] vrf_wr_mask, bit [2047:0] vrf_wr_data,
                             bit [7:0] vrf_rd_ready, bit op_ready);
      bit       in_reset;
      bit       first_after_reset;
      bit [7:0] ld_taken;
      bit [7:0] rd_taken;
      cycle = cycle + 1;
      in_reset = !rst_n;
      first_after_reset = rst_n && !rst_n_previous;
      rst_n_previous = rst_n;
      reset_edges = in_reset ? reset_edges + 1 : 0;
      release_edges = in_reset ? 0 : release_edges + 1;
      functional_edges = test_mode ? 0 : functional_edges + 1;
      ld_taken = 0;
      rd_taken = 0;
      seen_ld_ready = ld_ready;
      seen_st_valid = st_valid;
      seen_vrf_rd_ready = vrf_rd_ready;
      seen_op_ready = op_ready;

      // Hold ready outputs low in reset and for three edges after it, because the
      // synchronizer output rises on the second edge and the ready registers behind
      // it leave their synchronous reset on the third. The first edge of the run is
      // skipped, because a simulator sees no falling rst_n when it starts low, so the
      // asynchronous reset acts only at that edge.
      if ((in_reset && cycle > 1) || (!in_reset && release_edges <= 3)) begin
        string when;
        when = in_reset ? "during rst_n" : $sformatf("at edge %0d after rst_n", release_edges);
        if (ld_ready != 0)
          fail($sformatf("ld_ready %02h %s", ld_ready, when));
        if (op_ready)
          fail($sformatf("op_ready high %s", when));
        if (vrf_rd_ready != 0)
          fail($sformatf("vrf_rd_ready %02h %s", vrf_rd_ready, when));
      end

      // Outputs idle once the reset has reached every tile
      if (in_reset && reset_edges > 4 && (st_valid != 0 || vrf_wr_valid != 0 || ld_start))
        fail($sformatf("st_valid %02h vrf_wr_valid %02h ld_start %0b after %0d cycles of rst_n", st_valid, vrf_wr_valid, ld_start, reset_edges));

      // Quiet outputs in test modes
      if (test_mode && (ld_ready != 0 || op_ready || vrf_rd_ready != 0 || ld_start || st_valid != 0 || vrf_wr_valid != 0)) begin
        quiet_errors++;
        if (quiet_errors <= 3)
          $display("MISMATCH cycle %0d: test mode: ld_ready %02h op_ready %0b vrf_rd_ready %02h ld_start %0b st_valid %02h vrf_wr_valid %02h",
                   cycle, ld_ready, op_ready, vrf_rd_ready, ld_start, st_valid, vrf_wr_valid);
      end

      if (!in_reset && !test_mode) begin

        // op_ready falls once BIST is requested, except for a promised operation
        if (bist_window_start > 0 && cycle >= bist_window_start && op_ready && !last_accepted_chain)
          bist_ready_cycles.push_back(cycle);

        // Operation handshake
        if (op_valid && op_ready && op_showing) begin
          op_showing = 0;
          ops[op_current].accept_cycle = cycle;
          progress_cycle = cycle;
          if (trace)
            $display("cycle %0d: accepted %s", cycle, describe(op_current));
          if (bist_window_start > 0 && cycle >= bist_window_start && !ops[op_current].joined)
            bist_accepts.push_back(cycle);
          last_accepted_chain = ops[op_current].chain;
        end

        // Load beats
        for (int t = 0; t < 8; t++)
          if (ld_valid[t] && ld_ready[t]) begin
            progress_cycle = cycle;
            if (ld_stale[t]) begin
              fail($sformatf("port %0d took a beat of an operation lost in the reset", t));
              stale_taken++;
            end else if (ld_showing[t]) begin
              load_beat_t beat;
              int         key;
              int         neighbour;
              beat = load_queue[t].pop_front();
              ld_taken[t] = 1;
              load_snapshot.delete((beat.op * 8 + t) * 16 + beat.index);
              key = beat.op * 8 + t;
              if (!beat_count.exists(key)) begin
                beat_count[key] = 0;
                beat_first[key] = cycle;
              end
              beat_count[key]++;
              beat_last[key] = cycle;

              // Record groups that this beat completes
              if (beat.index < ops[beat.op].fields) begin
                group_have[key]++;
                group_last[key] = cycle;
              end else begin
                group_have[beat.op * 8 + 7]++;
                group_last[beat.op * 8 + 7] = cycle;
              end
              if (beat.index == 0 && ops[beat.op].offset != 0) begin
                neighbour = -1;
                if (t > 0)
                  neighbour = beat.op * 8 + t - 1;
                else if (ops[beat.op].joined)
                  neighbour = (beat.op - 1) * 8 + 7;
                if (neighbour >= 0 && group_have.exists(neighbour)) begin
                  group_have[neighbour]++;
                  group_last[neighbour] = cycle;
                end
              end
            end
          end

        // Store beats
        for (int t = 0; t < 8; t++) begin
          bit [330:0] seen;
          seen = {st_addr[43*t +: 43], st_mask[32*t +: 32], st_data[256*t +: 256]};
          if (st_waiting[t] && (!st_valid[t] || seen != st_waiting_beat[t]))
            fail($sformatf("port %0d: store beat changed or withdrawn before st_ready", t));
          st_waiting[t] = st_valid[t] && !st_ready[t];
          st_waiting_beat[t] = seen;
          if (st_valid[t] && st_ready[t]) begin
            store_beat_t expected;
            bit [255:0]  bits;
            int          key;
            int          found;
            progress_cycle = cycle;
            if (st_mask[32*t +: 32] == 0)
              fail($sformatf("port %0d: store beat 0x%011h with an empty mask", t, st_addr[43*t +: 43]));
            if (store_queue[t].size() == 0)
              fail($sformatf("port %0d: unexpected store beat 0x%011h mask %08h", t, st_addr[43*t +: 43], st_mask[32*t +: 32]));
            else begin
              found = match_store_beat(t, st_addr[43*t +: 43], st_mask[32*t +: 32]);
              if (found < 0) begin
                found = 0;
                foreach (store_queue[t][i])
                  if (store_queue[t][i].address == st_addr[43*t +: 43]) begin
                    found = i;
                    break;
                  end
                if (store_queue[t][found].address != st_addr[43*t +: 43])
                  fail($sformatf("port %0d: store beat address 0x%011h, expected 0x%011h of %s", t, st_addr[43*t +: 43], store_queue[t][0].address, describe(store_queue[t][0].op)));
                else begin
                  int blocking;
                  blocking = store_queue[t][found].merged ? 0 : first_plain_beat(t);
                  order_errors++;
                  if (order_errors <= 3)
                    $display("MISMATCH cycle %0d: port %0d: %s leaves before %s", cycle, t, describe_beat(t, found), describe_beat(t, blocking));
                end
              end
            expected = store_queue[t][found];
            store_queue[t].delete(found);
            bits = byte_mask_bits(expected.mask);
            if (st_mask[32*t +: 32] != expected.mask)
              fail($sformatf("port %0d: store beat 0x%011h mask %08h, expected %08h of %s", t, expected.address, st_mask[32*t +: 32], expected.mask, describe(expected.op)));
            else if ((st_data[256*t +: 256] & bits) != (expected.data & bits))
              fail($sformatf("port %0d: store beat 0x%011h data %064h, expected %064h of %s", t, expected.address, st_data[256*t +: 256] & bits, expected.data & bits, describe(expected.op)));

            // An overlapping earlier store must have left before this one starts
              foreach (stores_in_block[i])
                if (stores_in_block[i] < expected.op && ranges_overlap(stores_in_block[i], expected.op))
                  fail($sformatf("port %0d: %s sent a beat while overlapping %s was in the block", t, describe(expected.op), describe(stores_in_block[i])));

              key = expected.op * 8 + t;
              if (!beat_count.exists(key)) begin
                beat_count[key] = 0;
                beat_first[key] = cycle;
              end
              beat_count[key]++;
              beat_last[key] = cycle;

              // Write what the block sent, after every earlier load has read memory
              expected.data = st_data[256*t +: 256];
              expected.mask = st_mask[32*t +: 32];
              held_writes.push_back(expected);
              store_remaining[expected.op]--;
              if (store_remaining[expected.op] == 0)
                foreach (stores_in_block[i])
                  if (stores_in_block[i] == expected.op) begin
                    stores_in_block.delete(i);
                    break;
                  end
            end
          end
        end
        apply_held_writes();

        // Register reads
        for (int t = 0; t < 8; t++)
          if (vrf_rd_valid[t] && vrf_rd_ready[t] && rd_showing[t]) begin
            void'(read_queue[t].pop_front());
            rd_taken[t] = 1;
            progress_cycle = cycle;
          end

        // Register writes
        for (int t = 0; t < 8; t++)
          if (vrf_wr_valid[t]) begin
            int         n;
            int         field;
            bit [31:0]  mask;
            bit [255:0] data;
            bit [255:0] compared;
            int         key;
            progress_cycle = cycle;
            field = int'(vrf_wr_field[3*t +: 3]);
            mask = vrf_wr_mask[32*t +: 32];
            data = vrf_wr_data[256*t +: 256];
            if (write_queue[t].size() == 0)
              fail($sformatf("slice %0d: register write of field %0d with no load", t, field));
            else begin
              n = write_queue[t][0];
              key = n * 8 + t;
              if (!load_started.exists(n))
                fail($sformatf("slice %0d: register write of load %0d before its ld_start", t, n));
              if (writes_done[t] == 0) begin
                if (field != 0)
                  fail($sformatf("slice %0d: load %0d writes field %0d first", t, n, field));
                if (group_have[key] >= group_need[key]) begin
                  latency_groups++;
                  if (cycle - group_last[key] > max_latency)
                    max_latency = cycle - group_last[key];
                  if (cycle - group_last[key] > 8) begin
                    late_groups++;
                    if (late_groups <= 3)
                      $display("MISMATCH cycle %0d: slice %0d: %s writes %0d cycles after its group's last beat", cycle, t, describe(n), cycle - group_last[key]);
                  end
                end
              end
              if (field >= ops[n].fields || fields_written[t][field])
                fail($sformatf("slice %0d: load %0d writes field %0d again or beyond F=%0d", t, n, field, ops[n].fields));
              else begin
                fields_written[t][field] = 1'b1;
                if (mask != slices[key].mask[field])
                  fail($sformatf("slice %0d: %s field %0d mask %08h, expected %08h", t, describe(n), field, mask, slices[key].mask[field]));
                compared = byte_mask_bits(mask & ~slices[key].ignore[field]);
                if ((data & compared) != (slices[key].data[field] & compared))
                  fail($sformatf("slice %0d: %s field %0d data %064h, expected %064h", t, describe(n), field, data & compared, slices[key].data[field] & compared));
              end
              writes_done[t]++;
              if (writes_done[t] == ops[n].fields) begin
                void'(write_queue[t].pop_front());
                writes_done[t] = 0;
                fields_written[t] = 0;
              end
            end
          end

        // Load issue: read memory for every beat of the load now
        if (ld_start) begin
          int n;
          if (loads_started >= load_order.size())
            fail("ld_start with no load in the block");
          else begin
            n = load_order[loads_started];
            if (ops[n].accept_cycle < 0 || ops[n].accept_cycle >= cycle)
              fail($sformatf("ld_start for %s before it was accepted", describe(n)));
            foreach (stores_in_block[i])
              if (stores_in_block[i] < n && ranges_overlap(stores_in_block[i], n))
                fail($sformatf("ld_start for %s while overlapping %s is in the block with %0d beats to send", describe(n), describe(stores_in_block[i]), store_remaining[stores_in_block[i]]));
            for (int t = 0; t < 8; t++)
              for (int k = 0; k < load_beats(n, t); k++) begin
                bit [47:0] address;
                address = first_beat(n, t) + 48'(32 * k);
                load_snapshot[(n * 8 + t) * 16 + k] = cache_beat(address[47:5]);
              end
            if (trace)
              $display("cycle %0d: ld_start for %s", cycle, describe(n));
            load_started[n] = 1'b1;
            load_start_cycle[n] = cycle;
            loads_started++;
            progress_cycle = cycle;
          end
        end

        // Store writes that waited for these reads
        apply_held_writes();
      end

      // Next operation
      if (!op_showing && op_next < op_limit && op_next < ops_committed && !test_mode && !chance(op_gap_pct)) begin
        op_showing = 1;
        op_current = op_next;
        op_next++;
        op_shown = op_next;
      end
      op_valid = op_showing;
      op_desc = op_showing ? ops[op_current].desc : 64'(rand32());

      // Stale load beats are dropped after the first cycle out of reset
      if (first_after_reset)
        ld_stale = 0;

      // Load beats, each held until taken
      for (int t = 0; t < 8; t++) begin
        if (ld_stall_left[t] > 0)
          ld_stall_left[t]--;
        if (ld_taken[t])
          ld_showing[t] = 0;
        if (!ld_showing[t] && !ld_stale[t] && load_queue[t].size() != 0 && load_started.exists(load_queue[t][0].op) && ld_stall_left[t] == 0 &&
            cycle >= load_start_cycle[load_queue[t][0].op] + ld_latency - 1) begin
          if (chance(ld_stall_pct[t]))
            ld_stall_left[t] = 1 + rand_below(ld_stall_len[t]);
          else if (!chance(ld_gap_pct[t]))
            ld_showing[t] = 1;
        end
        if (ld_showing[t])
          ld_data[256*t +: 256] = load_snapshot[(load_queue[t][0].op * 8 + t) * 16 + load_queue[t][0].index];
        else if (!ld_valid[t] || ld_taken[t])
          ld_data[256*t +: 256] = rand256();
        ld_valid[t] = ld_showing[t] || ld_stale[t];
      end

      // Store port readiness
      for (int t = 0; t < 8; t++) begin
        bit ready;
        if (st_stall_left[t] > 0)
          st_stall_left[t]--;
        else if (chance(st_stall_pct[t]))
          st_stall_left[t] = 1 + rand_below(st_stall_len[t]);
        ready = !st_hold[t] && st_stall_left[t] == 0 && !chance(st_gap_pct[t]) && rst_n && !test_mode;
        st_ready[t] = ready;
      end

      // Register read transfers, each held until taken
      for (int t = 0; t < 8; t++) begin
        if (rd_stall_left[t] > 0)
          rd_stall_left[t]--;
        if (rd_taken[t])
          rd_showing[t] = 0;
        if (!rd_showing[t] && read_queue[t].size() != 0 && read_queue[t][0].op < op_shown && rd_stall_left[t] == 0 && !test_mode) begin
          if (chance(rd_stall_pct[t]))
            rd_stall_left[t] = 1 + rand_below(rd_stall_len[t]);
          else if (!chance(rd_gap_pct[t]))
            rd_showing[t] = 1;
        end
        if (rd_showing[t]) begin
          vrf_rd_field[3*t +: 3] = read_queue[t][0].field;
          vrf_rd_mask[32*t +: 32] = read_queue[t][0].mask;
          vrf_rd_data[256*t +: 256] = read_queue[t][0].data;
        end else if (rd_taken[t] || !vrf_rd_valid[t]) begin
          vrf_rd_field[3*t +: 3] = 3'(rand32());
          vrf_rd_mask[32*t +: 32] = rand32();
          vrf_rd_data[256*t +: 256] = rand256();
        end
        vrf_rd_valid[t] = rd_showing[t];
      end

      if (cycle > max_cycles) begin
        $display("watchdog: %0d cycles", cycle);
        report_pending();
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

  endclass

endpackage

module vtb_tb;

  import vtb_tb_model::*;

  // Ports of the block
  logic          clk;
  logic          rst_n;
  logic          reg_clk;
  logic          reg_rst_n;
  logic [7:0]    ld_valid;
  logic [7:0]    ld_ready;
  logic [2047:0] ld_data;
  logic          ld_start;
  logic [7:0]    st_valid;
  logic [7:0]    st_ready;
  logic [2047:0] st_data;
  logic [255:0]  st_mask;
  logic [343:0]  st_addr;
  logic [7:0]    vrf_wr_valid;
  logic [23:0]   vrf_wr_field;
  logic [255:0]  vrf_wr_mask;
  logic [2047:0] vrf_wr_data;
  logic [7:0]    vrf_rd_valid;
  logic [7:0]    vrf_rd_ready;
  logic [23:0]   vrf_rd_field;
  logic [255:0]  vrf_rd_mask;
  logic [2047:0] vrf_rd_data;
  logic          op_valid;
  logic          op_ready;
  logic [63:0]   op_desc;
  logic          reg_req;
  logic          reg_ack;
  logic          reg_write;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic [31:0]   reg_rdata;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  logic          scan_clk_out;

  vtb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_data      (ld_data),
    .ld_start     (ld_start),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_data      (st_data),
    .st_mask      (st_mask),
    .st_addr      (st_addr),
    .vrf_wr_valid (vrf_wr_valid),
    .vrf_wr_field (vrf_wr_field),
    .vrf_wr_mask  (vrf_wr_mask),
    .vrf_wr_data  (vrf_wr_data),
    .vrf_rd_valid (vrf_rd_valid),
    .vrf_rd_ready (vrf_rd_ready),
    .vrf_rd_field (vrf_rd_field),
    .vrf_rd_mask  (vrf_rd_mask),
    .vrf_rd_data  (vrf_rd_data),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_desc      (op_desc),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_clk_out (scan_clk_out)
  );

  // Register map
  localparam bit [15:0] REG_ID          = 16'h0000;
  localparam bit [15:0] REG_CONTROL     = 16'h0004;
  localparam bit [15:0] REG_STATUS      = 16'h0008;
  localparam bit [15:0] REG_BIST_RESULT = 16'h000C;
  localparam bit [31:0] ID_VALUE        = 32'h5654_4201;
  localparam int STATUS_BUSY  = 0;
  localparam int STATUS_DONE  = 1;
  localparam int STATUS_FAIL  = 2;
  localparam int STATUS_CHAIN = 3;
  localparam int STATUS_IDLE  = 4;

  // Run settings
  string test_name;
  int    seed;
  real   period_ns;
  bench_model m = new;

  // Clocks
  initial begin
    real low_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(period_ns - low_ns);
      clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  // Register port ack stays low in its reset
  always @(posedge reg_clk)
    if (!reg_rst_n && reg_ack)
      m.fail("reg_ack high while reg_rst_n is asserted");

  // Scan clock low in functional use, a quarter of clk in test modes
  real scan_rise_previous;
  real scan_fall_previous;
  int  scan_rises;

  always @(posedge scan_clk_out) begin
    if (!test_mode && m.functional_edges > 8)
      m.fail("scan_clk_out toggles in functional use");
    if (test_mode && scan_rises > 1 && ($realtime - scan_rise_previous < 4.0 * period_ns - 0.01 || $realtime - scan_rise_previous > 4.0 * period_ns + 0.01))
      m.fail($sformatf("scan_clk_out period %0.4f ns, expected %0.4f ns", $realtime - scan_rise_previous, 4.0 * period_ns));
    scan_rises++;
    scan_rise_previous = $realtime;
  end

  always @(negedge scan_clk_out) begin
    if (test_mode && scan_rises > 1 && ($realtime - scan_rise_previous < 2.0 * period_ns - 0.01 || $realtime - scan_rise_previous > 2.0 * period_ns + 0.01))
      m.fail($sformatf("scan_clk_out high for %0.4f ns, expected %0.4f ns", $realtime - scan_rise_previous, 2.0 * period_ns));
    scan_fall_previous = $realtime;
  end

  // Cache, register file and operation source on clk
  always @(posedge clk) begin
    m.clock_edge(rst_n, test_mode, ld_ready, ld_start, st_valid, st_data, st_mask, st_addr,
                 vrf_wr_valid, vrf_wr_field, vrf_wr_mask, vrf_wr_data, vrf_rd_ready, op_ready);
    ld_valid <= m.ld_valid;
    ld_data <= m.ld_data;
    st_ready <= m.st_ready;
    vrf_rd_valid <= m.vrf_rd_valid;
    vrf_rd_field <= m.vrf_rd_field;
    vrf_rd_mask <= m.vrf_rd_mask;
    vrf_rd_data <= m.vrf_rd_data;
    op_valid <= m.op_valid;
    op_desc <= m.op_desc;
  end

  // Sequencing tasks
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_traffic(string what);
    int start;
    start = m.cycle;
    m.progress_cycle = m.cycle;
    while (!m.traffic_done()) begin
      @(posedge clk);
      if (m.cycle - m.progress_cycle > 4000) begin
        m.fail($sformatf("%s: no progress for 4000 cycles", what));
        m.report_pending();
        $display("BENCH FAIL");
        $finish;
      end
    end
    wait_cycles(2);
  endtask

  // Register port transfer with the four-phase handshake, false when it was cut by reg_rst_n
  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] wdata, output bit [31:0] rdata, output bit completed);
    int waited;
    completed = 0;
    rdata = 0;
    @(posedge reg_clk);
    #0.1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack && reg_rst_n && waited < 200) begin
      @(posedge reg_clk);
      #0.1;
      waited++;
    end
    if (!reg_rst_n) begin
      reg_req = 1'b0;
      return;
    end
    if (!reg_ack) begin
      m.fail($sformatf("register access to 0x%04h not acknowledged", address));
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && reg_rst_n && waited < 200) begin
      @(posedge reg_clk);
      #0.1;
      waited++;
    end
    if (reg_ack)
      m.fail($sformatf("reg_ack stays high after the access to 0x%04h", address));
    completed = 1;
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] rdata);
    bit completed;
    reg_access(1'b0, address, 32'd0, rdata, completed);
  endtask

  task automatic reg_write_word(bit [15:0] address, bit [31:0] wdata);
    bit [31:0] rdata;
    bit        completed;
    reg_access(1'b1, address, wdata, rdata, completed);
  endtask

  // Register access starting in the first reg_clk cycle after reg_rst_n is released
  task automatic read_id_at_release();
    @(posedge reg_clk);
    #0.1;
    reg_write = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    for (int i = 0; i < 200 && !reg_ack; i++) begin
      @(posedge reg_clk);
      #0.1;
    end
    if (!reg_ack)
      m.fail("no acknowledge for the access after reg_rst_n");
    else if (reg_rdata != ID_VALUE)
      m.fail($sformatf("ID reads %08h after reg_rst_n", reg_rdata));
    reg_req = 1'b0;
    for (int i = 0; i < 200 && reg_ack; i++) begin
      @(posedge reg_clk);
      #0.1;
    end
  endtask

  // Status crosses from clk in a few reg_clk cycles
  task automatic settle_status();
    repeat (8) @(posedge reg_clk);
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] rdata;
    reg_read(address, rdata);
    if ((rdata & mask) != (value & mask))
      m.fail($sformatf("%s: register 0x%04h reads %08h, expected %08h under mask %08h", what, address, rdata, value, mask));
  endtask

  // Status after traffic: idle, no chain error
  task automatic expect_idle(string what);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    repeat (20) begin
      if (status[STATUS_IDLE])
        break;
      reg_read(REG_STATUS, status);
    end
    if (!status[STATUS_IDLE] || status[STATUS_CHAIN])
      m.fail($sformatf("%s: STATUS %08h, expected IDLE and no CHAIN_ERROR", what, status));
  endtask

  // Run BIST through the register port and wait for it, false on a time-out
  task automatic wait_bist_done(string what, int limit_reads);
    bit [31:0] status;
    bit [31:0] result;
    bit        seen_done;
    seen_done = 0;
    for (int i = 0; i < limit_reads && !seen_done; i++) begin
      reg_read(REG_STATUS, status);
      seen_done = status[STATUS_DONE];
      if (status[STATUS_BUSY])
        m.bist_busy_seen = m.cycle;
    end
    if (!seen_done)
      m.fail($sformatf("%s: BIST_DONE not seen, STATUS %08h", what, status));
    else if (status[STATUS_BUSY] || status[STATUS_FAIL])
      m.fail($sformatf("%s: STATUS %08h after BIST, expected BIST_DONE alone", what, status));
    reg_read(REG_BIST_RESULT, result);
    if (result != 0)
      m.fail($sformatf("%s: BIST_RESULT %08h", what, result));
    $display("%s: BIST done at cycle %0d, STATUS %08h, BIST_RESULT %08h", what, m.cycle, status, result);
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    m.drop_operations();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  // Fresh traffic after a reset: a store first, presented together with stale load beats
  task automatic traffic_across_reset();
    bit [47:0] start;
    start = m.allocate(8 * 2048);
    m.ld_stale = 8'hFF;
    m.push_random_stream(1'b1, 2, start + 48'(m.rand_below(32)), 1'b1);
    m.push_random_stream(1'b0, 3, start + 48'(m.rand_below(64)), 1'b1);
    m.push_random_stream(1'b1, 2, start + 48'(4096 + m.rand_below(32)), 1'b1);
    m.push_random_stream(1'b0, 2, start + 48'(4096 + m.rand_below(64)), 1'b0);
  endtask

  // Mixed traffic with overlaps in a small window
  function automatic void push_mixed(int count, bit [47:0] window, int window_bytes);
    int made;
    int length;
    made = 0;
    while (made < count) begin
      length = m.chance(40) ? 1 : 1 + m.rand_below(5);
      m.mask_pct = m.chance(50) ? 100 : m.rand_below(101);
      m.field_masks = m.chance(30);
      m.push_random_stream(m.chance(50), length, window + 48'(m.rand_below(window_bytes)), m.chance(50));
      made += length;
    end
    m.mask_pct = 100;
    m.field_masks = 0;
  endfunction

  function automatic real lowest(real a, real b);
    return a < b ? a : b;
  endfunction

  // Workload: joined eight-field byte streams, then mixed load shapes
  task automatic test_workload();
    int  offsets [3] = '{0, 5, 31};
    int  latency_pairs [4][4] = '{'{8, 1, 1, 1}, '{3, 1, 1, 1}, '{8, 2, 1, 8}, '{3, 4, 1, 2}};
    int  first;
    real rate;
    real load_rate;
    real store_rate;
    int  count;
    load_rate = 1.0e9;
    store_rate = 1.0e9;
    count = 24;
    void'($value$plusargs("ops=%d", count));
    foreach (offsets[i]) begin
      first = m.push_stream(1'b0, count, 8, 1, offsets[i], m.allocate(count * 2048));
      wait_traffic("workload loads");
      rate = m.stream_rate(first + 4, first + count - 2);
      load_rate = lowest(load_rate, rate);
      $display("workload: loads F=8 W=1 offset %0d: %0.1f B/cycle", offsets[i], rate);
      first = m.push_stream(1'b1, count, 8, 1, offsets[i], m.allocate(count * 2048));
      wait_traffic("workload stores");
      rate = m.stream_rate(first + 4, first + count - 2);
      store_rate = lowest(store_rate, rate);
      $display("workload: stores F=8 W=1 offset %0d: %0.1f B/cycle", offsets[i], rate);
    end

    // Short groups right behind long ones, aligned and misaligned, alone and joined
    foreach (latency_pairs[i])
      for (int offset = 0; offset < 32; offset += 5)
        for (int joined = 0; joined < 2; joined++) begin
          bit [47:0] base;
          base = m.allocate(4096) + 48'(offset);
          void'(m.push_op(1'b0, latency_pairs[i][0], latency_pairs[i][1], 255, joined[0], base));
          if (!joined)
            base = m.allocate(4096) + 48'(offset);
          else
            base = base + 48'(256 * latency_pairs[i][0]);
          void'(m.push_op(1'b0, latency_pairs[i][2], latency_pairs[i][3], 255, 1'b0, base));
        end
    wait_traffic("workload short after long");

    // Mixed load shapes for the latency figure
    for (int i = 0; i < 16; i++) begin
      int length;
      length = 1 + m.rand_below(4);
      m.push_random_stream(1'b0, length, m.allocate(length * 2048) + 48'(m.rand_below(32)), 1'b1);
    end
    wait_traffic("workload mixed loads");
    m.check_memory("workload");
    $display("FIGURE load_bytes_per_cycle %0.1f", load_rate);
    $display("FIGURE store_bytes_per_cycle %0.1f", store_rate);
    $display("FIGURE load_latency_cycles %0d", m.max_latency);
    if (load_rate < 250.0)
      m.fail($sformatf("load throughput %0.1f B/cycle, below 250", load_rate));
    if (store_rate < 250.0)
      m.fail($sformatf("store throughput %0.1f B/cycle, below 250", store_rate));
    if (m.max_latency > 8)
      m.fail($sformatf("load latency %0d cycles, above 8", m.max_latency));
  endtask

  // Every shape, aligned and misaligned, in both directions
  typedef struct {
    int fields;
    int width;
    int offset;
    bit store;
    int first;
    int count;
    int head;
    int body;
  } shape_stream_t;

  task automatic test_shapes();
    shape_stream_t streams [$];
    shape_stream_t item;
    real rate;
    real worst;
    int  below;
    worst = 1.0e9;
    below = 0;
    for (int w = 0; w < 4; w++)
      for (int fields = 1; fields <= 8; fields++)
        for (int misaligned = 0; misaligned < 2; misaligned++)
          for (int store = 0; store < 2; store++) begin
            item.fields = fields;
            item.width = 1 << w;
            item.offset = misaligned ? 1 + (7 * fields + 5 * w + 3 * store) % 31 : 0;
            item.store = store[0];
            item.head = (8 + fields - 1) / fields + 1;
            item.body = (24 + fields - 1) / fields;
            item.count = item.head + item.body + 1;
            item.first = m.push_stream(item.store, item.count, item.fields, item.width, item.offset, m.allocate(item.count * 256 * fields));
            streams.push_back(item);
          end
    wait_traffic("shapes");
    foreach (streams[i]) begin
      item = streams[i];
      rate = m.stream_rate(item.first + item.head, item.first + item.head + item.body - 1);
      worst = lowest(worst, rate);
      $display("shapes: %s F=%0d W=%0d offset %2d: %0.1f B/cycle", item.store ? "store" : "load ", item.fields, item.width, item.offset, rate);
      if (rate < 250.0) begin
        below++;
        m.fail($sformatf("%s F=%0d W=%0d offset %0d runs at %0.1f B/cycle", item.store ? "store" : "load", item.fields, item.width, item.offset, rate));
      end
    end
    m.check_memory("shapes");
    $display("shapes: lowest %0.1f B/cycle, %0d of %0d streams below 250", worst, below, streams.size());
  endtask

  // Random shapes, offsets, counts, masks, chains and gaps
  task automatic test_random();
    int count;
    count = 100;
    void'($value$plusargs("ops=%d", count));
    m.set_random_gaps(20, 2, 30);
    push_mixed(count, m.allocate(8192), 6144);
    wait_traffic("random");

    // A joined stream across the top of the address space
    m.push_random_stream(1'b1, 3, 48'hFFFF_FFFF_FC00 + 48'(m.rand_below(32)), 1'b1);
    m.push_random_stream(1'b0, 3, 48'hFFFF_FFFF_FC00 + 48'(m.rand_below(32)), 1'b1);
    wait_traffic("random wrap");
    m.check_memory("random");
    expect_idle("random");
    $display("random: %0d operations, largest load latency %0d cycles over %0d groups", m.ops.size(), m.max_latency, m.latency_groups);
  endtask

  // Long gaps on one port at a time and on all, misaligned store streams, full staging banks
  task automatic test_backpressure();
    int  first;
    real rate;
    bit [47:0] start;

    // One port at a time
    for (int t = 0; t < 8; t++) begin
      m.set_quiet_ports();
      m.ld_stall_pct[t] = 10;
      m.ld_stall_len[t] = 40;
      m.st_stall_pct[t] = 10;
      m.st_stall_len[t] = 40;
      m.rd_stall_pct[t] = 5;
      m.rd_stall_len[t] = 20;
      start = m.allocate(16 * 2048);
      m.push_random_stream(1'b0, 4, start + 48'(1 + m.rand_below(31)), 1'b1);
      m.push_random_stream(1'b1, 4, start + 48'(8192 + 1 + m.rand_below(31)), 1'b1);
      wait_traffic("backpressure one port");
      $display("backpressure: port %0d stalled, done at cycle %0d", t, m.cycle);
    end

    // Every port together
    m.set_random_gaps(30, 5, 60);
    push_mixed(40, m.allocate(8192), 6144);
    wait_traffic("backpressure all ports");
    $display("backpressure: all ports stalled, done at cycle %0d", m.cycle);

    // A late first beat on one port holds its western neighbour's tail
    m.set_quiet_ports();
    for (int t = 0; t < 8; t++) begin
      first = m.push_stream(1'b0, 1, 1 + m.rand_below(8), m.random_width(), 1 + m.rand_below(31), m.allocate(2048));
      m.ld_stall_left[t] = 100;
      wait_traffic("late neighbour");
    end
    $display("backpressure: late first beats done, largest latency %0d cycles", m.max_latency);

    // Hold both neighbours of a port, then release the west one first. The port's
    // aligner waits for the east fragment while its own head fragments queue up
    // behind the fragment register. Each stream gives the port five beats, so the
    // four streams start its queue at each of the four entries. Port 7 also takes
    // the extra beat of the last load, so its streams are one load shorter.
    m.set_quiet_ports();
    for (int t = 0; t < 8; t++) begin
      int west;
      int east;
      int length;
      west = (t + 7) % 8;
      east = (t + 1) % 8;
      length = (t == 7) ? 4 : 5;
      for (int phase = 0; phase < 4; phase++) begin
        m.ld_stall_left[west] = 1 << 20;
        m.ld_stall_left[east] = 1 << 20;
        void'(m.push_stream(1'b0, length, 1, 1, 12, m.allocate(length * 256)));
        wait_cycles(40);
        m.ld_stall_left[west] = 0;
        wait_cycles(20);
        m.ld_stall_left[east] = 0;
        wait_traffic("late neighbours");
      end
      $display("backpressure: port %0d between late neighbours done at cycle %0d", t, m.cycle);
    end

    // Misaligned one- to four-field store streams at full rate
    m.set_quiet_ports();
    for (int fields = 1; fields <= 4; fields++) begin
      first = m.push_stream(1'b1, 48 / fields + 6, fields, 8, 4, m.allocate((48 / fields + 6) * 256 * fields));
      wait_traffic("misaligned stores");
      rate = m.stream_rate(first + 4, first + 48 / fields + 4);
      $display("backpressure: stores F=%0d W=8 offset 4: %0.1f B/cycle", fields, rate);
      if (rate < 250.0)
        m.fail($sformatf("stores F=%0d W=8 offset 4 run at %0.1f B/cycle", fields, rate));
    end

    m.check_memory("backpressure");
    expect_idle("backpressure");
  endtask

  // Hold until nothing moves at any port for 100 cycles
  task automatic wait_quiet(string what, int limit);
    m.progress_cycle = m.cycle;
    for (int i = 0; i < limit && m.cycle - m.progress_cycle < 100; i++)
      @(posedge clk);
    if (m.cycle - m.progress_cycle < 100)
      m.fail($sformatf("%s: transfers still going after %0d cycles", what, limit));
  endtask

  // Each port in turn withholds its store beats, then its load beats, so that
  // the head bytes of its east neighbour pile up in the bank between them
  task automatic test_fill();
    int        east;
    int        first;
    int        taken;
    string     state;
    bit [47:0] start;
    for (int t = 0; t < 8; t++) begin
      east = (t + 1) % 8;

      // Stores, with masked elements so that masks pass through the macro
      m.set_quiet_ports();
      m.mask_pct = 70;
      m.st_hold[t] = 1'b1;
      start = m.allocate(48 * 256);
      first = m.push_stream(1'b1, 48, 1, 8, 9, start);
      m.mask_pct = 100;
      wait_quiet($sformatf("st_ready[%0d] held", t), 2000);
      taken = m.read_queue[east].size() != 0 ? m.read_queue[east][0].op - first : 48;
      state = "held by vrf_rd_ready";
      if (!vrf_rd_valid[east])
        state = "not offered a transfer";
      $display("fill: st_ready[%0d] low, slice %0d has taken %0d of 48 stores and is %s", t, east, taken, state);
      if (m.read_queue[east].size() == 0)
        m.fail($sformatf("st_ready[%0d] held: slice %0d took every store during the hold", t, east));
      else if (vrf_rd_valid[east] && vrf_rd_ready[east])
        m.fail($sformatf("st_ready[%0d] held: vrf_rd_ready[%0d] high with a transfer offered while the block stands", t, east));
      m.st_hold[t] = 1'b0;
      wait_traffic("fill stores");

      // Loads of the same records, each port in turn silent
      m.set_quiet_ports();
      m.ld_stall_left[t] = 1 << 20;
      first = m.push_stream(1'b0, 48, 1, 8, 9, start);
      wait_quiet($sformatf("port %0d silent", t), 2000);
      taken = m.load_queue[east].size() != 0 ? m.load_queue[east][0].op - first : 48;
      state = "held by ld_ready";
      if (!ld_valid[east])
        state = "not offered a beat";
      $display("fill: port %0d silent, port %0d has taken %0d of 48 loads and is %s", t, east, taken, state);
      if (m.load_queue[east].size() == 0)
        m.fail($sformatf("port %0d silent: port %0d took every beat during the hold", t, east));
      else if (ld_valid[east] && ld_ready[east])
        m.fail($sformatf("port %0d silent: ld_ready[%0d] high with a beat offered while the block stands", t, east));
      m.ld_stall_left[t] = 0;
      wait_traffic("fill loads");
    end
    m.check_memory("fill");
    expect_idle("fill");
  endtask

  // Overlapping store pairs and store-load pairs under long store gaps
  task automatic test_order();
    bit [47:0] start;
    int        fields;
    int        width;
    int        count_code;
    bit [31:0] status;

    // The failing case of the review: stores A and B of one field of 4 bytes, 64 bytes apart
    m.set_quiet_ports();
    for (int t = 0; t < 8; t++) begin
      m.st_stall_pct[t] = 8;
      m.st_stall_len[t] = 40;
    end
    start = m.allocate(4096);
    for (int i = 0; i < 8; i++) begin
      void'(m.push_op(1'b1, 1, 4, 255, 1'b0, start));
      void'(m.push_op(1'b1, 1, 4, 255, 1'b0, start + 48'h40));
      void'(m.push_op(1'b0, 1, 4, 255, 1'b0, start + 48'h20));
    end
    wait_traffic("order review case");

    // Random overlapping pairs
    for (int i = 0; i < 30; i++) begin
      start = m.allocate(4096);
      fields = 1 + m.rand_below(8);
      width = m.random_width();
      count_code = m.rand_below(256 / width);
      m.mask_pct = m.chance(50) ? 100 : 60;
      void'(m.push_op(1'b1, fields, width, count_code, 1'b0, start + 48'(m.rand_below(64))));
      fields = 1 + m.rand_below(8);
      width = m.random_width();
      case (m.rand_below(3))
        0: void'(m.push_op(1'b1, fields, width, m.rand_below(256 / width), 1'b0, start + 48'(m.rand_below(256))));
        1: void'(m.push_op(1'b0, fields, width, m.rand_below(256 / width), 1'b0, start + 48'(m.rand_below(256))));
        default: begin
          void'(m.push_op(1'b0, fields, width, m.rand_below(256 / width), 1'b0, start + 48'(m.rand_below(256))));
          void'(m.push_op(1'b1, fields, width, m.rand_below(256 / width), 1'b0, start + 48'(m.rand_below(256))));
          void'(m.push_op(1'b0, fields, width, m.rand_below(256 / width), 1'b0, start + 48'(m.rand_below(256))));
        end
      endcase
    end
    m.mask_pct = 100;
    wait_traffic("order pairs");
    m.check_memory("order");
    expect_idle("order");

    // A broken promise sets CHAIN_ERROR, and CLEAR clears it
    m.set_quiet_ports();
    start = m.allocate(8192);
    void'(m.push_op(1'b0, 3, 2, 255, 1'b1, start + 48'd13));
    void'(m.push_op(1'b0, 3, 2, 255, 1'b0, start + 48'd13 + 48'd800));
    wait_traffic("broken promise");
    settle_status();
    reg_read(REG_STATUS, status);
    if (!status[STATUS_CHAIN])
      m.fail($sformatf("load with a broken promise: STATUS %08h, CHAIN_ERROR clear", status));
    reg_write_word(REG_CONTROL, 32'h2);
    settle_status();
    expect_register(REG_STATUS, 32'h8, 32'h0, "after CLEAR");
    void'(m.push_op(1'b1, 2, 4, 255, 1'b1, start + 48'd4096));
    void'(m.push_op(1'b1, 2, 4, 255, 1'b0, start + 48'd4096 + 48'd1024 + 48'd64));
    wait_traffic("broken store promise");
    settle_status();
    reg_read(REG_STATUS, status);
    if (!status[STATUS_CHAIN])
      m.fail($sformatf("store with a broken promise: STATUS %08h, CHAIN_ERROR clear", status));
    reg_write_word(REG_CONTROL, 32'h2);
    m.check_memory("order after broken promises");
    expect_idle("order");
    $display("order: %0d operations done", m.ops.size());
  endtask

  // Joined misaligned stores with masks, merging in every bank
  task automatic test_merge();
    bit [47:0] start;
    for (int round = 0; round < 4; round++) begin
      if (round >= 2)
        m.set_random_gaps(25, 3, 30);
      else
        m.set_quiet_ports();
      for (int i = 0; i < 6; i++) begin
        m.mask_pct = round == 0 ? 100 : 40 + m.rand_below(61);
        m.field_masks = round == 3;
        start = m.allocate(8 * 2048);
        m.push_random_stream(1'b1, 2 + m.rand_below(5), start + 48'(1 + m.rand_below(31)), m.chance(50));
      end
      wait_traffic("merge");
      $display("merge: round %0d done at cycle %0d", round, m.cycle);
    end
    m.mask_pct = 100;
    m.field_masks = 0;

    // Loads of what was merged
    m.set_random_gaps(10, 1, 20);
    for (int i = 0; i < m.ops.size(); i++)
      if (m.ops[i].store && !m.ops[i].joined) begin
        int length;
        length = 1;
        while (m.ops[i + length - 1].chain)
          length++;
        first_load: begin
          bit [47:0] base;
          base = m.ops[i].base;
          for (int j = 0; j < length; j++) begin
            void'(m.push_op(1'b0, m.ops[i + j].fields, m.ops[i + j].width, 255, j < length - 1, base));
            base = base + 48'(256 * m.ops[i + j].fields);
          end
        end
      end
    wait_traffic("merge loads");
    m.check_memory("merge");
    expect_idle("merge");
  endtask

  // rst_n alone in mid-traffic, with accesses in the first cycle after it
  task automatic test_reset_core();
    bit [47:0] start;
    bit [31:0] status;
    for (int round = 0; round < 3; round++) begin
      m.set_random_gaps(round == 0 ? 0 : 20, 2, 30);
      start = m.allocate(16384);
      push_mixed(30, start, 8192);
      if (round == 2) begin
        m.st_hold[5] = 1'b1;
        void'(m.push_op(1'b0, 2, 1, 255, 1'b1, start + 48'd9));
        void'(m.push_op(1'b0, 2, 1, 255, 1'b0, start + 48'd300));
      end
      wait_cycles(150 + m.rand_below(200));
      $display("reset_core: rst_n asserted at cycle %0d with %0d of %0d operations presented", m.cycle, m.op_next, m.ops.size());
      core_reset_assert();
      m.st_hold = 0;
      wait_cycles(3);
      reg_read(REG_STATUS, status);
      if (status[3:0] != 0)
        m.fail($sformatf("STATUS %08h during rst_n, expected reset values", status));
      traffic_across_reset();
      wait_cycles(5 + m.rand_below(10));
      fork
        core_reset_release();
        expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID right after rst_n");
      join
      wait_traffic("after rst_n");
      m.check_memory("reset_core");
      expect_idle("reset_core");
      $display("reset_core: round %0d done at cycle %0d", round, m.cycle);
    end
  endtask

  // reg_rst_n alone in mid access and mid traffic
  task automatic test_reset_reg();
    bit [31:0] rdata;
    bit        completed;
    for (int round = 0; round < 3; round++) begin
      m.set_random_gaps(15, 2, 20);
      push_mixed(25, m.allocate(16384), 8192);
      wait_cycles(100);
      fork
        reg_access(1'b0, REG_ID, 32'd0, rdata, completed);
        begin

          // Cut the access before, during or after its acknowledge
          repeat (2 * round + 2) @(posedge reg_clk);
          #3.0;
          reg_rst_n = 1'b0;
        end
      join
      if (completed && round == 0)
        $display("reset_reg: the access completed before reg_rst_n");
      reg_req = 1'b0;
      repeat (4) @(posedge reg_clk);
      if (reg_ack)
        m.fail("reg_ack high during reg_rst_n");
      #2.0;
      reg_rst_n = 1'b1;

      read_id_at_release();
      wait_traffic("reset_reg traffic");
      m.check_memory("reset_reg");
      expect_idle("reset_reg");
      $display("reset_reg: round %0d done at cycle %0d", round, m.cycle);
    end
  endtask

  // No new operation while STATUS still showed BIST_BUSY, allowing for the crossing
  task automatic check_bist_hold(string what);
    foreach (m.bist_accepts[i])
      if (m.bist_accepts[i] < m.bist_busy_seen - 100)
        m.fail($sformatf("%s: operation accepted at cycle %0d, %0d cycles after BIST was requested, while BIST_BUSY was still shown at cycle %0d",
                         what, m.bist_accepts[i], m.bist_accepts[i] - m.bist_window_start, m.bist_busy_seen));
    foreach (m.bist_ready_cycles[i])
      if (m.bist_ready_cycles[i] < m.bist_busy_seen - 100) begin
        m.fail($sformatf("%s: op_ready high at cycle %0d, %0d cycles after BIST was requested, with no promised operation",
                         what, m.bist_ready_cycles[i], m.bist_ready_cycles[i] - m.bist_window_start));
        break;
      end
    $display("%s: BIST_BUSY last seen at cycle %0d, %0d operations accepted after the request", what, m.bist_busy_seen, m.bist_accepts.size());
    m.bist_window_start = 0;
  endtask

  // BIST when idle, in mid-traffic and under each reset
  task automatic test_bist();
    int        first;
    bit [31:0] status;
    bit [31:0] rdata;
    bit        completed;

    // Idle run and register map
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h1F, 32'h10, "STATUS when idle");
    expect_register(16'h0010, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    reg_write_word(REG_ID, 32'hFFFF_FFFF);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write_word(REG_CONTROL, 32'h1);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUSY] && !status[STATUS_DONE])
      m.fail($sformatf("STATUS %08h after BIST_START", status));
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
    wait_bist_done("bist idle", 400);
    reg_write_word(REG_CONTROL, 32'h2);
    settle_status();
    expect_register(REG_STATUS, 32'h0F, 32'h0, "STATUS after CLEAR");

    // Requested in mid-traffic
    m.set_random_gaps(10, 1, 20);
    push_mixed(20, m.allocate(16384), 8192);
    m.push_random_stream(1'b1, 8, m.allocate(8 * 2048) + 48'd7, 1'b0);
    push_mixed(20, m.allocate(16384), 8192);
    wait_cycles(120);
    reg_write_word(REG_CONTROL, 32'h1);
    m.bist_window_start = m.cycle + 16;
    m.bist_accepts.delete();
    m.bist_ready_cycles.delete();
    m.bist_busy_seen = 0;
    $display("bist: requested at cycle %0d with %0d of %0d operations presented", m.cycle, m.op_next, m.ops.size());
    wait_bist_done("bist in traffic", 600);

    check_bist_hold("bist in traffic");
    wait_traffic("bist traffic");
    m.check_memory("bist traffic");
    expect_idle("bist traffic");
    reg_write_word(REG_CONTROL, 32'h2);

    // Requested while a chained store waits for its promised successor, whose
    // head bytes complete the first store's last beat on port 7
    m.set_quiet_ports();
    first = m.push_stream(1'b1, 2, 3, 2, 7, m.allocate(4 * 2048));
    void'(m.push_op(1'b1, 1, 4, 255, 1'b0, m.allocate(2048) + 48'd3));
    void'(m.push_op(1'b0, 3, 2, 255, 1'b0, m.ops[first].base));
    m.op_limit = first + 1;
    wait_cycles(60);
    reg_write_word(REG_CONTROL, 32'h1);
    m.bist_window_start = m.cycle + 16;
    m.bist_accepts.delete();
    m.bist_ready_cycles.delete();
    m.bist_busy_seen = 0;
    wait_cycles(150);
    $display("bist: requested with %s accepted and its successor held back, port 7 has %0d store beats to send",
             m.describe(first), m.store_queue[7].size());
    m.op_limit = 1 << 30;
    wait_bist_done("bist with a promised store", 600);
    check_bist_hold("bist with a promised store");
    wait_traffic("bist with a promised store");
    m.check_memory("bist with a promised store");
    expect_idle("bist with a promised store");
    reg_write_word(REG_CONTROL, 32'h2);

    // rst_n during BIST, then a BIST start written during rst_n
    m.set_quiet_ports();
    reg_write_word(REG_CONTROL, 32'h1);
    wait_cycles(300);
    expect_register(REG_STATUS, 32'h1, 32'h1, "BIST busy");
    core_reset_assert();
    wait_cycles(4);
    reg_read(REG_STATUS, status);
    if (status[3:0] != 0)
      m.fail($sformatf("STATUS %08h during rst_n in BIST, expected reset values", status));
    reg_write_word(REG_CONTROL, 32'h1);
    traffic_across_reset();
    fork
      core_reset_release();
      reg_read(REG_STATUS, status);
    join
    wait_bist_done("bist after rst_n", 600);
    wait_traffic("bist after rst_n");
    m.check_memory("bist after rst_n");
    expect_idle("bist after rst_n");
    reg_write_word(REG_CONTROL, 32'h2);

    // reg_rst_n during BIST, cutting a status read
    reg_write_word(REG_CONTROL, 32'h1);
    wait_cycles(300);
    fork
      reg_access(1'b0, REG_STATUS, 32'd0, rdata, completed);
      begin
        @(posedge reg_clk);
        #3.0;
        reg_rst_n = 1'b0;
      end
    join
    reg_req = 1'b0;
    repeat (3) @(posedge reg_clk);
    #2.0;
    reg_rst_n = 1'b1;
    read_id_at_release();
    wait_bist_done("bist after reg_rst_n", 600);
    push_mixed(12, m.allocate(16384), 8192);
    wait_traffic("bist after reg_rst_n");
    m.check_memory("bist after reg_rst_n");
    expect_idle("bist after reg_rst_n");
  endtask

  // Scan shift and capture with random fill, then functional use again
  task automatic test_shift();
    int rises_before;
    @(posedge clk);
    #0.2;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rises_before = scan_rises;
    for (int i = 0; i < 1600; i++) begin
      @(posedge clk);
      #0.2;
      scan_in = 16'(m.rand32());
      if (i == 1200)
        scan_en = 1'b0;
      if (i == 1210)
        scan_en = 1'b1;
    end
    if (scan_rises - rises_before < 395 || scan_rises - rises_before > 401)
      m.fail($sformatf("scan_clk_out rose %0d times in 1600 clk cycles, expected 400", scan_rises - rises_before));
    $display("shift: %0d scan_clk_out cycles in 1600 clk cycles", scan_rises - rises_before);

    // Back to functional use
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    m.drop_operations();
    repeat (3) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    core_reset_release();
    wait_cycles(10);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after shift");
    expect_register(REG_STATUS, 32'h1F, 32'h10, "STATUS after shift");
    m.push_random_stream(1'b0, 2, m.allocate(4096) + 48'd11, 1'b1);
    m.push_random_stream(1'b1, 2, m.allocate(4096) + 48'd3, 1'b1);
    wait_traffic("after shift");
    m.check_memory("shift");
  endtask

  // Transfers at the ports, logged by cycle while a run below measures them
  bit review_monitor;
  int review_cycle;
  int review_beats [$];
  int review_load_cycles [8][$];
  int review_read_cycles [8][$];
  bit [74:0] review_store_beats [$];

  always @(posedge clk)
    if (review_monitor) begin
      review_beats.push_back($countones(ld_valid & ld_ready));
      for (int t = 0; t < 8; t++) begin
        if (ld_valid[t] && ld_ready[t])
          review_load_cycles[t].push_back(review_cycle);
        if (vrf_rd_valid[t] && vrf_rd_ready[t])
          review_read_cycles[t].push_back(review_cycle);
        if (st_valid[t] && st_ready[t])
          review_store_beats.push_back({st_addr[43*t +: 43], st_mask[32*t +: 32]});
      end
      review_cycle++;
    end

  task automatic review_log_start();
    review_monitor = 1'b0;
    review_cycle = 0;
    review_beats.delete();
    for (int t = 0; t < 8; t++) begin
      review_load_cycles[t].delete();
      review_read_cycles[t].delete();
    end
    review_store_beats.delete();
    review_monitor = 1'b1;
  endtask

  function automatic int review_window(int first, int length);
    int sum;
    sum = 0;
    for (int c = first; c < first + length && c < review_beats.size(); c++)
      sum += review_beats[c];
    return sum;
  endfunction

  // Chained misaligned load streams at one operation a cycle. Once a stream
  // runs at full rate, one port withholds its beats for four cycles, each
  // port in turn. The stream must be back at 250 B/cycle or more over every
  // 32-cycle window from at most 64 cycles after the port resumes.
  task automatic test_sustain();
    int  field_counts [3] = '{1, 2, 4};
    int  fields;
    int  count;
    int  total;
    int  taken;
    int  stall_start;
    int  stall_end;
    int  stop;
    int  recovered;
    int  lowest;
    int  worst_recovery;
    int  misses;
    real rate_before;
    real rate_rest;
    real rate_after;
    if (!$test$plusargs("max_cycles"))
      m.max_cycles = 80000;
    m.set_quiet_ports();
    worst_recovery = 0;
    misses = 0;
    foreach (field_counts[i])
      for (int port = 0; port < 8; port++) begin
        fields = field_counts[i];
        count = 320 / fields;
        total = 8 * count * fields + 1;
        review_log_start();
        void'(m.push_stream(1'b0, count, fields, 1, 12, m.allocate(count * 256 * fields)));

        // Silence the port after 48 cycles at full rate, on a beat that it takes
        taken = 0;
        while (taken < 8 * 48 || !(ld_valid[port] && ld_ready[port])) begin
          @(negedge clk);
          taken = review_window(0, review_beats.size());
          if (m.traffic_done()) begin
            m.fail($sformatf("sustain F=%0d port %0d: the stream ended before the stall", fields, port));
            break;
          end
        end
        stall_start = review_cycle;
        m.ld_stall_left[port] = 5;
        wait_traffic("sustain");
        review_monitor = 1'b0;

        // Port resumes on its next beat
        stall_end = -1;
        foreach (review_load_cycles[port][k])
          if (review_load_cycles[port][k] > stall_start) begin
            stall_end = review_load_cycles[port][k];
            break;
          end

        // Leave out the last 32 cycles' worth of beats, where the ports finish apart
        stop = 0;
        taken = 0;
        while (stop < review_beats.size() && taken < total - 8 * 32) begin
          taken += review_beats[stop];
          stop++;
        end

        rate_before = 32.0 * review_window(stall_start - 32, 32) / 32.0;
        rate_after = 32.0 * review_window(stall_end, 64) / 64.0;
        rate_rest = 32.0 * review_window(stall_end, stop - stall_end) / (stop - stall_end);
        recovered = -1;
        lowest = 256;
        for (int c = stall_end; c + 32 <= stop; c++) begin
          if (recovered < 0 && review_window(c, 32) >= 250)
            recovered = c - stall_end;
          if (recovered >= 0 && review_window(c, 32) < lowest)
            lowest = review_window(c, 32);
        end
        if (recovered < 0)
          $display("sustain: F=%0d port %0d silent for %0d cycles: %0.1f B/cycle before, %0.1f in the 64 cycles after, never back at 250 B/cycle, %0.1f over the %0d cycles to the end of the stream",
                   fields, port, stall_end - stall_start - 1, rate_before, rate_after, rate_rest, stop - stall_end);
        else
          $display("sustain: F=%0d port %0d silent for %0d cycles: %0.1f B/cycle before, %0.1f in the 64 cycles after, back at 250 B/cycle %0d cycles after, lowest window then %0.1f",
                   fields, port, stall_end - stall_start - 1, rate_before, rate_after, recovered, 32.0 * lowest / 32.0);
        if (rate_before < 250.0)
          m.fail($sformatf("sustain F=%0d port %0d: %0.1f B/cycle before the stall", fields, port, rate_before));
        if (recovered < 0 || recovered > 64 || lowest < 250) begin
          misses++;
          m.fail($sformatf("sustain F=%0d port %0d: throughput not back at 250 B/cycle within 64 cycles of the stall", fields, port));
        end else if (recovered > worst_recovery)
          worst_recovery = recovered;
      end
    m.check_memory("sustain");
    $display("sustain: %0d of 24 streams recovered, the slowest after %0d cycles", 24 - misses, worst_recovery);
  endtask

  // Wait for the traffic, or report a stop after 2,000 cycles without a transfer
  task automatic wait_or_hang(string what, output bit done);
    m.progress_cycle = m.cycle;
    done = 1'b0;
    while (!m.traffic_done() && m.cycle - m.progress_cycle <= 2000)
      @(posedge clk);
    done = m.traffic_done();
    if (!done) begin
      m.fail($sformatf("%s: no transfer for 2000 cycles", what));
      m.report_pending();
    end
    wait_cycles(2);
  endtask

  // Store A, one field of bytes at offset 3 with chain set, whose promise
  // the next operation breaks. A's elements in its boundary beat are
  // inactive, so the Interface document defines every byte of the outcome.
  function automatic int push_promising_store(bit [47:0] base);
    int a;
    a = m.ops.size();
    void'(m.push_op(1'b1, 1, 1, 255, 1'b1, base));
    for (int b = 32 - int'(base[4:0]); b < 32; b++)
      m.slices[a * 8 + 7].mask[0][b] = 1'b0;
    return a;
  endfunction

  // Every active byte of the store beats seen at the pins lies in one of two operations
  task automatic check_store_ranges(string what, int first, int second);
    bit [47:0] beat;
    bit [47:0] address;
    foreach (review_store_beats[i]) begin
      beat = {review_store_beats[i][74:32], 5'd0};
      for (int j = 0; j < 32; j++) begin
        address = beat + 48'(j);
        if (review_store_beats[i][j] && address - m.ops[first].base >= m.range_bytes(first) && address - m.ops[second].base >= m.range_bytes(second)) begin
          m.fail($sformatf("%s: store beat 0x%011h mask %08h writes 0x%012h, outside both operations",
                           what, review_store_beats[i][74:32], review_store_beats[i][31:0], address));
          break;
        end
      end
    end
  endtask

  task automatic test_broken_chain();
    int        a;
    int        c;
    int        place;
    bit        done;
    bit        head_seen;
    string     outcome;
    bit [31:0] status;
    bit [47:0] start;
    bit [7:0]  value;
    bit [47:0] head_address;
    bench_model::store_beat_t head;
    m.set_quiet_ports();

    // (a) A load of A's own records follows, held by the overlap rule
    start = m.allocate(4096);
    review_log_start();
    a = push_promising_store(start + 48'd3);
    void'(m.push_op(1'b0, 1, 1, 255, 1'b0, start + 48'd3));
    wait_or_hang("broken chain, overlapping load", done);
    settle_status();
    reg_read(REG_STATUS, status);
    outcome = "stops";
    if (done)
      outcome = "completes";
    $display("broken_chain: store, then a load of its records, %s with STATUS %08h", outcome, status);
    if (!status[STATUS_CHAIN])
      m.fail($sformatf("broken chain, overlapping load: STATUS %08h, CHAIN_ERROR clear", status));
    check_store_ranges("broken chain, overlapping load", a, a);
    m.check_memory("broken chain, overlapping load");
    if (!done) begin
      core_reset_assert();
      wait_cycles(6);
      core_reset_release();
      wait_cycles(8);
    end
    reg_write_word(REG_CONTROL, 32'h2);

    // (b) A store at another base follows. It has no predecessor to join, so
    // its head bytes leave on port 0 as its own first beat, and A's boundary
    // beat, with no active byte, is not sent.
    start = m.allocate(8192);
    review_log_start();
    a = push_promising_store(start + 48'd3);
    c = m.push_op(1'b1, 1, 1, 255, 1'b0, start + 48'd4096 + 48'd3);
    foreach (m.store_queue[7][i])
      if (m.store_queue[7][i].op == a && m.store_queue[7][i].merged) begin
        m.store_queue[7].delete(i);
        m.store_remaining[a]--;
        break;
      end
    head_address = m.first_beat(c, 0);
    head.op = c;
    head.address = head_address[47:5];
    head.data = '0;
    head.mask = '0;
    head.merged = 1'b0;
    for (int j = 3; j < 32; j++)
      if (m.store_byte(c, j - 3, value)) begin
        head.mask[j] = 1'b1;
        head.data[8*j +: 8] = value;
      end
    place = m.store_queue[0].size();
    foreach (m.store_queue[0][i])
      if (m.store_queue[0][i].op == c) begin
        place = i;
        break;
      end
    m.store_queue[0].insert(place, head);
    m.store_remaining[c]++;
    wait_or_hang("broken chain, store elsewhere", done);
    settle_status();
    reg_read(REG_STATUS, status);
    outcome = "stops";
    if (done)
      outcome = "completes";
    $display("broken_chain: store, then a store at another base, %s with STATUS %08h", outcome, status);
    if (!status[STATUS_CHAIN])
      m.fail($sformatf("broken chain, store elsewhere: STATUS %08h, CHAIN_ERROR clear", status));
    check_store_ranges("broken chain, store elsewhere", a, c);
    head_seen = 0;
    foreach (review_store_beats[i])
      if (review_store_beats[i][74:32] == head.address && (review_store_beats[i][31:0] & head.mask) == head.mask)
        head_seen = 1;
    if (!head_seen)
      m.fail($sformatf("broken chain, store elsewhere: no store beat 0x%011h with the second store's head bytes (mask %08h)", head.address, head.mask));
    m.check_memory("broken chain, store elsewhere");
    if (!done) begin
      core_reset_assert();
      wait_cycles(6);
      core_reset_release();
      wait_cycles(8);
    end
    reg_write_word(REG_CONTROL, 32'h2);
  endtask

  // STATUS IDLE while one port of an eight-field load withholds its beats,
  // first from the start and then after three beats
  task automatic test_idle_status();
    int        port;
    string     what;
    bit [31:0] status;
    port = 3;
    for (int variant = 0; variant < 2; variant++) begin
      m.set_quiet_ports();
      if (variant == 0)
        m.ld_stall_left[port] = 1 << 20;
      void'(m.push_op(1'b0, 8, 1, 255, 1'b0, m.allocate(4096) + 48'd5));
      if (variant == 1) begin
        while (m.load_queue[port].size() > 5)
          @(negedge clk);
        m.ld_stall_left[port] = 1 << 20;
      end
      wait_cycles(200);
      what = "gap after three beats";
      if (variant == 0)
        what = "first beat held";
      $display("idle_status: port %0d has %0d of its beats to send, slice %0d %0d loads to write",
               port, m.load_queue[port].size(), port, m.write_queue[port].size());
      if (m.load_queue[port].size() == 0)
        m.fail("idle_status: the port sent every beat during the hold");
      for (int read = 0; read < 3; read++) begin
        reg_read(REG_STATUS, status);
        $display("idle_status: %s, STATUS %08h", what, status);
        if (status[STATUS_IDLE])
          m.fail($sformatf("idle_status: STATUS %08h shows IDLE while port %0d has beats of a load to send", status, port));
      end
      m.ld_stall_left[port] = 0;
      wait_traffic("idle_status");
      settle_status();
      expect_idle("idle_status");
    end
    m.check_memory("idle_status");
  endtask

  // Joined one-field streams that alternate between loads and stores. Each
  // new stream must reach 250 B/cycle, and the idle cycles of every port
  // between the first and second operation after a turn are reported.
  task automatic test_turns();
    int  firsts [$];
    bit  stores [$];
    int  offsets [$];
    int  count;
    int  next_load [8];
    int  next_read [8];
    int  start [8];
    int  second [8];
    int  last [8];
    int  idle_low;
    int  idle_high;
    int  gap_high;
    real rate;
    string kind [$];
    count = 24;
    m.set_quiet_ports();
    review_log_start();
    for (int offset = 0; offset < 8; offset += 5)
      for (int stream = 0; stream < 5; stream++) begin
        firsts.push_back(m.push_stream(stream[0], count, 1, 4, offset, m.allocate(count * 256)));
        stores.push_back(stream[0]);
        if (stream[0])
          kind.push_back("store");
        else
          kind.push_back("load");
        offsets.push_back(offset);
      end
    wait_traffic("turns");
    review_monitor = 1'b0;

    for (int t = 0; t < 8; t++) begin
      next_load[t] = 0;
      next_read[t] = 0;
      last[t] = -1;
    end
    foreach (firsts[s]) begin
      for (int t = 0; t < 8; t++) begin
        if (stores[s]) begin
          start[t] = review_read_cycles[t][next_read[t]];
          second[t] = review_read_cycles[t][next_read[t] + 1];
          next_read[t] += count;
        end else begin
          start[t] = review_load_cycles[t][next_load[t]];
          second[t] = review_load_cycles[t][next_load[t] + 1];
          next_load[t] += count + (t == 7 && offsets[s] != 0 ? 1 : 0);
        end
      end
      if (s > 0) begin
        idle_low = 1 << 20;
        idle_high = 0;
        gap_high = 0;
        for (int t = 0; t < 8; t++) begin
          if (second[t] - start[t] - 1 < idle_low)
            idle_low = second[t] - start[t] - 1;
          if (second[t] - start[t] - 1 > idle_high)
            idle_high = second[t] - start[t] - 1;
          if (start[t] - last[t] - 1 > gap_high)
            gap_high = start[t] - last[t] - 1;
        end
        $display("turns: %ss to %ss at offset %0d: after the first operation each port idles %0d to %0d cycles, tile 7 starts %0d cycles after tile 0, the longest gap since the previous stream %0d cycles",
                 kind[s - 1], kind[s], offsets[s], idle_low, idle_high,
                 start[7] - start[0], gap_high);
      end
      for (int t = 0; t < 8; t++)
        last[t] = stores[s] ? review_read_cycles[t][next_read[t] - 1] : review_load_cycles[t][next_load[t] - 1];
      rate = m.stream_rate(firsts[s] + 4, firsts[s] + count - 2);
      $display("turns: %s stream at offset %0d: %0.1f B/cycle", kind[s], offsets[s], rate);
      if (rate < 250.0)
        m.fail($sformatf("turns: %s stream at offset %0d runs at %0.1f B/cycle", kind[s], offsets[s], rate));
    end
    m.check_memory("turns");
    expect_idle("turns");
  endtask

  // Record bytes a cycle of operations first..last, from the first beat of
  // each on every port, at the slowest port
  function automatic real record_rate(int first, int last);
    real rate;
    real lowest_rate;
    int  cycles;
    lowest_rate = 1.0e9;
    for (int t = 0; t < 8; t++) begin
      cycles = m.beat_first[last * 8 + t] - m.beat_first[first * 8 + t];
      rate = 256.0 * m.ops[first].fields * (last - first) / cycles;
      if (rate < lowest_rate)
        lowest_rate = rate;
    end
    return lowest_rate;
  endfunction

  // Contiguous misaligned byte records in operations without chain, so that
  // no operation is joined, one field count at a time in each direction. The
  // requirement asks 256 B/cycle for any record shape, and the plan states at
  // most 256F/(F + 1) for such a stream.
  task automatic test_unchained();
    int        field_counts [4] = '{1, 2, 4, 8};
    int        fields;
    int        count;
    int        first;
    int        below;
    real       rate;
    real       bound;
    real       worst;
    bit [47:0] base;
    string     kind;
    m.set_quiet_ports();
    below = 0;
    worst = 1.0e9;
    for (int store = 0; store < 2; store++)
      foreach (field_counts[i]) begin
        fields = field_counts[i];
        count = 8 + 64 / fields;
        kind = store ? "stores" : "loads";

        // Push the stream
        base = m.allocate(count * 256 * fields) + 48'd5;
        first = m.ops.size();
        for (int n = 0; n < count; n++) begin
          void'(m.push_op(store[0], fields, 1, 255, 1'b0, base));
          base = base + 48'(256 * fields);
        end
        wait_traffic("unchained");

        // Measure the steady state, without the first four and last two operations
        rate = record_rate(first + 4, first + count - 2);
        bound = 256.0 * fields / (fields + 1);
        if (rate < worst)
          worst = rate;
        $display("unchained: %s F=%0d offset 5, %0d operations: %0.1f B/cycle against 256, plan limit 256F/(F+1) = %0.1f",
                 kind, fields, count, rate, bound);
        if (rate < 256.0) begin
          below++;
          m.fail($sformatf("unchained: %s F=%0d offset 5 run at %0.1f B/cycle, below 256", kind, fields, rate));
        end
      end
    m.check_memory("unchained");
    expect_idle("unchained");
    $display("unchained: %0d of 8 streams below 256 B/cycle, lowest %0.1f", below, worst);
  endtask

  // BIST runs back to back while STATUS is read without pause. BUSY and DONE change on one
  // core edge at each start and end, so a read that shows both or neither after the first
  // start mixes two cycles. Run it with the synchronizer model of tb/vtb_sync_skew.sv and
  // +sync_skew=P, under which bits of one edge can reach reg_clk a cycle apart.
  task automatic test_status_cross();
    localparam int RUNS = 24;
    bit [31:0] status;
    bit [31:0] result;
    int        skew;
    int        reads;
    int        torn;
    bit        started;
    bit        finished;
    if (!$value$plusargs("sync_skew=%d", skew) || skew <= 0) begin
      m.fail("status_cross: runs only with the synchronizer model and +sync_skew=P, P above 0");
      return;
    end
    torn = 0;
    reads = 0;
    for (int run = 0; run < RUNS; run++) begin
      reg_write_word(REG_CONTROL, 32'h1);
      started = 0;
      finished = 0;
      for (int i = 0; i < 600 && !finished; i++) begin
        reg_read(REG_STATUS, status);
        reads++;
        if (status[STATUS_BUSY] && status[STATUS_DONE] || !status[STATUS_BUSY] && !status[STATUS_DONE] && (run > 0 || started)) begin
          torn++;
          m.fail($sformatf("status_cross: run %0d, STATUS %08h shows BIST_BUSY %0d with BIST_DONE %0d",
                           run, status, status[STATUS_BUSY], status[STATUS_DONE]));
        end
        if (status[STATUS_FAIL] || status[STATUS_CHAIN] || !status[STATUS_IDLE])
          m.fail($sformatf("status_cross: run %0d, STATUS %08h, expected IDLE and no BIST_FAIL or CHAIN_ERROR", run, status));
        started |= status[STATUS_BUSY];
        finished = started && status[STATUS_DONE];
      end
      if (!finished)
        m.fail($sformatf("status_cross: run %0d did not finish, STATUS %08h", run, status));
      reg_read(REG_BIST_RESULT, result);
      if (result != 0)
        m.fail($sformatf("status_cross: run %0d, BIST_RESULT %08h", run, result));
      $display("status_cross: run %0d done at cycle %0d, %0d reads, %0d torn", run, m.cycle, reads, torn);
    end
  endtask

  // Broken promises, BIST behind an open chain and IDLE with loads in the tiles

  // Both resets together, as at power-up, to clear a block that stopped
  task automatic reset_block();
    core_reset_assert();
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #2.0;
    reg_rst_n = 1'b1;
    core_reset_release();
    for (int t = 0; t < 8; t++) begin
      m.ld_stall_left[t] = 0;
      m.st_stall_left[t] = 0;
      m.rd_stall_left[t] = 0;
    end
    m.st_hold = 0;
    m.op_limit = 1 << 30;
    wait_cycles(12);
  endtask

  // Print every store beat seen at one address since review_log_start
  task automatic show_store_beat(string what, bit [47:0] address);
    bit seen;
    seen = 0;
    foreach (review_store_beats[i])
      if (review_store_beats[i][74:32] == address[47:5]) begin
        $display("%s: store beat 0x%012h sent with mask %08h", what, {review_store_beats[i][74:32], 5'd0}, review_store_beats[i][31:0]);
        seen = 1;
      end
    if (!seen)
      $display("%s: store beat 0x%012h not sent", what, {address[47:5], 5'd0});
  endtask

  // Wait for the operations of a broken promise, then judge memory and STATUS.
  // Every operation must complete and STATUS must show CHAIN_ERROR and IDLE.
  task automatic finish_broken(string what, bit confirm_clear, output bit done);
    bit [31:0] status;
    int        start;
    int        cycles;
    start = m.cycle;
    wait_or_hang(what, done);
    cycles = m.cycle - start;
    settle_status();
    reg_read(REG_STATUS, status);
    if (done)
      $display("%s: completes in %0d cycles, STATUS %08h", what, cycles, status);
    else
      $display("%s: stops, STATUS %08h", what, status);
    if (!status[STATUS_CHAIN])
      m.fail($sformatf("%s: STATUS %08h, CHAIN_ERROR clear", what, status));
    else if (done && status[4:0] != 5'h18)
      m.fail($sformatf("%s: STATUS %08h, expected IDLE and CHAIN_ERROR alone", what, status));
    m.check_memory(what);
    if (!done)
      reset_block();

    // Clear CHAIN_ERROR for the next case
    reg_write_word(REG_CONTROL, 32'h2);
    if (confirm_clear) begin
      settle_status();
      expect_register(REG_STATUS, 32'h8, 32'h0, {what, ", after CLEAR"});
    end
  endtask

  // A chained store whose boundary beat must carry its own seven bytes alone,
  // followed by a load elsewhere
  task automatic test_close_store();
    bit done;
    m.set_quiet_ports();
    m.broken_unjoined = 1'b1;
    review_log_start();
    void'(m.push_op(1'b1, 2, 2, 127, 1'b1, 48'h0000_7910_1007));
    void'(m.push_op(1'b0, 2, 2, 127, 1'b0, 48'h0000_7910_801e));
    finish_broken("close_store", 1'b1, done);
    show_store_beat("close_store", 48'h0000_7910_1200);
    check_store_ranges("close_store", 0, 0);
  endtask

  // A chained load followed by a store, whose first beat on port 0 carries its
  // first two bytes, then by a load of another offset
  task automatic test_close_load();
    bit done;
    m.set_quiet_ports();
    m.broken_unjoined = 1'b1;
    review_log_start();
    void'(m.push_op(1'b0, 2, 2, 127, 1'b1, 48'h0000_7900_1007));
    void'(m.push_op(1'b1, 2, 2, 127, 1'b0, 48'h0000_7900_801e));
    finish_broken("close_load, store after the load", 1'b1, done);
    show_store_beat("close_load, store after the load", 48'h0000_7900_8000);
    void'(m.push_op(1'b0, 2, 2, 127, 1'b1, 48'h0000_0010_0019));
    void'(m.push_op(1'b0, 2, 2, 127, 1'b0, 48'h0000_0010_801a));
    finish_broken("close_load, load after the load", 1'b1, done);
  endtask

  // A chained store followed by a store and by a load at its own base. Each
  // follower waits for the chained store to leave and then runs unjoined.
  task automatic test_close_same_base();
    bit done;
    m.set_quiet_ports();
    m.broken_unjoined = 1'b1;
    review_log_start();
    void'(m.push_op(1'b1, 2, 2, 127, 1'b1, 48'h0000_7920_100c));
    void'(m.push_op(1'b1, 2, 2, 127, 1'b0, 48'h0000_7920_100c));
    finish_broken("close_same_base, store", 1'b1, done);
    show_store_beat("close_same_base, store", 48'h0000_7920_1200);
    show_store_beat("close_same_base, store", 48'h0000_7920_1000);
    check_store_ranges("close_same_base, store", 0, 1);
    void'(m.push_op(1'b1, 2, 2, 127, 1'b1, 48'h0000_7920_100c));
    void'(m.push_op(1'b0, 2, 2, 127, 1'b0, 48'h0000_7920_100c));
    finish_broken("close_same_base, load", 1'b1, done);
  endtask

  // Followers of a joined chain of stores: one that meets only the first
  // store, and one that meets no byte but lies in the chain's store table slot
  task automatic test_close_slot();
    bit done;
    m.set_quiet_ports();
    m.broken_unjoined = 1'b1;
    void'(m.push_op(1'b1, 2, 4, 63, 1'b1, 48'h0000_7990_1006));
    void'(m.push_op(1'b1, 2, 4, 63, 1'b1, 48'h0000_7990_1206));
    void'(m.push_op(1'b1, 2, 4, 63, 1'b1, 48'h0000_7990_1406));
    void'(m.push_op(1'b1, 1, 4, 63, 1'b0, 48'h0000_7990_1040));
    finish_broken("close_slot, follower meets the first store", 1'b1, done);

    // Send the follower 30 cycles after the stores, with st_ready[6] low for 240 cycles
    m.st_stall_left[6] = 240;
    void'(m.push_op(1'b1, 8, 8, 16, 1'b1, 48'h0000_7040_001b));
    void'(m.push_op(1'b1, 2, 2, 95, 1'b1, 48'h0000_7040_081b));
    void'(m.push_op(1'b1, 6, 1, 255, 1'b1, 48'h0000_7040_0a1b));
    m.op_limit = m.push_op(1'b1, 2, 8, 30, 1'b0, 48'h0000_7040_0520);
    wait_cycles(30);
    m.op_limit = 1 << 30;
    finish_broken("close_slot, follower inside the slot", 1'b1, done);
  endtask

  // Every kind of follower of a broken promise. Operations P and S are joined
  // (F=2 W=2), S promises a third, and the follower (F=1 W=4 N=16) lies apart
  // or in S. After stores it also lies in P alone, or in P's full range beyond
  // P's 32 records, which is inside the store table slot of P and S. Each
  // follower that can meet a store is sent right behind S and 30 cycles later.
  task automatic test_close_sweep();
    string     places [4] = '{"apart", "meeting the chained operation", "meeting the operation joined before it", "inside the first operation's full range"};
    string     kinds [2] = '{"load", "store"};
    int        offsets [2] = '{0, 13};
    int        follower_offsets [2] = '{0, 22};
    int        cases;
    int        completed;
    int        errors_before;
    int        follower;
    bit        done;
    bit [47:0] region;
    bit [47:0] follower_base;
    string     what;
    m.set_quiet_ports();
    m.broken_unjoined = 1'b1;
    cases = 0;
    completed = 0;
    for (int chained_store = 0; chained_store < 2; chained_store++)
      for (int follower_store = 0; follower_store < 2; follower_store++)
        foreach (offsets[i])
          foreach (follower_offsets[j])
            for (int place = 0; place < (chained_store ? 4 : 2); place++)
              for (int delay = 0; delay < ((chained_store && place != 0) ? 2 : 1); delay++) begin
                region = m.allocate(8192);
                case (place)
                  0: follower_base = region + 48'd4096;
                  1: follower_base = region + 48'd576;
                  2: follower_base = region + 48'd64;
                  default: follower_base = region + 48'd256;
                endcase
                follower_base = follower_base + 48'(follower_offsets[j]);
                what = $sformatf("close_sweep: %s m=%0d, then %s m'=%0d %s",
                                 kinds[chained_store], offsets[i], kinds[follower_store],
                                 follower_offsets[j], places[place]);
                if (delay)
                  what = {what, ", 30 cycles later"};
                errors_before = m.errors;
                void'(m.push_op(chained_store[0], 2, 2, place == 3 ? 31 : 127, 1'b1, region + 48'(offsets[i])));
                void'(m.push_op(chained_store[0], 2, 2, 127, 1'b1, region + 48'(offsets[i] + 512)));
                follower = m.push_op(follower_store[0], 1, 4, 15, 1'b0, follower_base);
                if (delay) begin
                  m.op_limit = follower;
                  wait_cycles(30);
                  m.op_limit = 1 << 30;
                end
                finish_broken(what, 1'b0, done);
                cases++;
                if (done && m.errors == errors_before)
                  completed++;
              end
    $display("close_sweep: %0d of %0d cases complete as the outcome table states", completed, cases);
  endtask

  // BIST requested while the last operation is chained and no descriptor
  // follows. The close waits 1,024 cycles, the close and the test take about
  // 800, and the request and STATUS each cross between the clocks, so
  // BIST_DONE must be seen within 2,024 cycles of the write.
  task automatic test_bist_open_chain();
    int        limit;
    int        chained;
    int        follower;
    int        start;
    int        waited;
    bit        done;
    bit        seen_done;
    bit [31:0] status;
    bit [31:0] result;
    string     what;
    limit = 1024 + 800 + 200;
    m.set_quiet_ports();
    m.broken_unjoined = 1'b1;
    for (int step = 0; step < 3; step++) begin
      case (step)
        0: begin
          what = "bist_open_chain, load m=0";
          chained = m.push_op(1'b0, 4, 1, 255, 1'b1, 48'h0000_7970_0000);
        end
        1: begin
          what = "bist_open_chain, load m=5";
          chained = m.push_op(1'b0, 4, 1, 255, 1'b1, 48'h0000_7971_0005);
        end
        default: begin
          what = "bist_open_chain, store m=9";
          chained = m.push_op(1'b1, 4, 1, 255, 1'b1, 48'h0000_7972_0009);
        end
      endcase

      // A later descriptor, held back until BIST is done, breaks the promise
      follower = m.push_op(m.ops[chained].store, 1, 4, 255, 1'b0, m.ops[chained].base + 48'd8192);
      m.op_limit = follower;
      waited = 0;
      while (m.ops[chained].accept_cycle < 0 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(200);

      // Request BIST and poll STATUS
      reg_write_word(REG_CONTROL, 32'h1);
      start = m.cycle;
      seen_done = 0;
      status = 0;
      while (!seen_done && m.cycle - start <= limit) begin
        reg_read(REG_STATUS, status);
        seen_done = status[STATUS_DONE];
      end
      if (!seen_done) begin
        m.fail($sformatf("%s: no BIST_DONE within %0d cycles of BIST_START, STATUS %08h", what, limit, status));
        m.report_pending();
      end else begin
        $display("%s: BIST_DONE seen %0d cycles after BIST_START, STATUS %08h", what, m.cycle - start, status);
        if (!status[STATUS_CHAIN] || status[STATUS_BUSY] || status[STATUS_FAIL])
          m.fail($sformatf("%s: STATUS %08h after BIST, expected BIST_DONE and CHAIN_ERROR", what, status));
        reg_read(REG_BIST_RESULT, result);
        if (result != 0)
          m.fail($sformatf("%s: BIST_RESULT %08h", what, result));
      end

      // The held descriptor runs unjoined once BIST is done
      if (seen_done) begin
        m.op_limit = 1 << 30;
        wait_or_hang(what, done);
        settle_status();
        reg_read(REG_STATUS, status);
        $display("%s: every operation done at cycle %0d, STATUS %08h", what, m.cycle, status);
        if (done && status[4:0] != 5'h1A)
          m.fail($sformatf("%s: STATUS %08h, expected IDLE, CHAIN_ERROR and BIST_DONE", what, status));
        m.check_memory(what);
        if (!done)
          reset_block();
      end else
        reset_block();
      reg_write_word(REG_CONTROL, 32'h2);
      settle_status();
    end
  endtask

  // Read STATUS three times, none of which may show IDLE
  task automatic expect_busy(string what);
    bit [31:0] status;
    int        shown;
    shown = 0;
    for (int read = 0; read < 3; read++) begin
      reg_read(REG_STATUS, status);
      $display("%s: STATUS %08h", what, status);
      if (status[STATUS_IDLE])
        shown++;
    end
    if (shown != 0)
      m.fail($sformatf("%s: %0d of 3 reads show IDLE with a load not complete", what, shown));
  endtask

  // IDLE while the cache withholds beats of a load, while one port does, and
  // while a chained load waits for its promised successor
  task automatic test_idle_load();
    int    n;
    int    waited;
    string what;
    m.set_quiet_ports();

    // Every port silent for 1,000 cycles
    for (int t = 0; t < 8; t++)
      m.ld_stall_left[t] = 1000;
    n = m.push_op(1'b0, 4, 4, 63, 1'b0, 48'h0000_79b0_0005);
    waited = 0;
    while (m.ops[n].accept_cycle < 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(200);
    expect_busy("idle_load, cache silent");
    wait_traffic("idle_load, cache silent");
    settle_status();
    expect_idle("idle_load, cache silent");

    // One port silent at a time
    for (int port = 0; port < 8; port++) begin
      what = $sformatf("idle_load, port %0d silent", port);
      m.ld_stall_left[port] = 1 << 20;
      n = m.push_op(1'b0, 4, 4, 63, 1'b0, 48'h0000_79b0_0005);
      waited = 0;
      while (m.ops[n].accept_cycle < 0 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(200);
      $display("%s: port %0d has %0d beats to send", what, port, m.load_queue[port].size());
      expect_busy(what);
      m.ld_stall_left[port] = 0;
      wait_traffic(what);
      settle_status();
      expect_idle(what);
    end

    // A chained load whose successor is held back
    n = m.push_op(1'b0, 1, 4, 63, 1'b1, 48'h0000_7930_0005);
    void'(m.push_op(1'b0, 1, 4, 63, 1'b0, 48'h0000_7930_0105));
    m.op_limit = n + 1;
    waited = 0;
    while (m.ops[n].accept_cycle < 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(300);
    expect_busy("idle_load, chained load alone");
    m.op_limit = 1 << 30;
    wait_traffic("idle_load, chained load and its successor");
    settle_status();
    expect_idle("idle_load, chained load and its successor");
    m.check_memory("idle_load");
  endtask

  // Transfers by port and clk edge, counted from power-up like the model's cycle
  bit rate_monitor = 1'b0;
  int rate_edge = 0;
  int rate_load_edges [8][$];
  int rate_store_edges [8][$];
  int rate_read_edges [8][$];
  int rate_write_edges [8][$];

  always @(posedge clk) begin
    rate_edge++;
    if (rate_monitor)
      for (int t = 0; t < 8; t++) begin
        if (ld_valid[t] && ld_ready[t])
          rate_load_edges[t].push_back(rate_edge);
        if (st_valid[t] && st_ready[t])
          rate_store_edges[t].push_back(rate_edge);
        if (vrf_rd_valid[t] && vrf_rd_ready[t])
          rate_read_edges[t].push_back(rate_edge);
        if (vrf_wr_valid[t])
          rate_write_edges[t].push_back(rate_edge);
      end
  end

  task automatic rate_log_start();
    for (int t = 0; t < 8; t++) begin
      rate_load_edges[t].delete();
      rate_store_edges[t].delete();
      rate_read_edges[t].delete();
      rate_write_edges[t].delete();
    end
    rate_monitor = 1'b1;
  endtask

  // Transfer kinds of the logs
  localparam int KIND_LOAD  = 0;
  localparam int KIND_STORE = 1;
  localparam int KIND_READ  = 2;

  function automatic int logged_edge(int kind, int port, int i);
    if (kind == KIND_LOAD)
      return rate_load_edges[port][i];
    if (kind == KIND_STORE)
      return rate_store_edges[port][i];
    return rate_read_edges[port][i];
  endfunction

  function automatic int logged_count(int kind, int port);
    if (kind == KIND_LOAD)
      return rate_load_edges[port].size();
    if (kind == KIND_STORE)
      return rate_store_edges[port].size();
    return rate_read_edges[port].size();
  endfunction

  // Transfers of one port from edge first to edge last
  function automatic int port_transfers(int kind, int port, int first, int last);
    int count;
    count = 0;
    for (int i = 0; i < logged_count(kind, port); i++)
      if (logged_edge(kind, port, i) >= first && logged_edge(kind, port, i) <= last)
        count++;
    return count;
  endfunction

  function automatic int last_transfer(int kind);
    int last;
    last = 0;
    for (int t = 0; t < 8; t++)
      if (logged_count(kind, t) != 0 && logged_edge(kind, t, logged_count(kind, t) - 1) > last)
        last = logged_edge(kind, t, logged_count(kind, t) - 1);
    return last;
  endfunction

  // Port-cycles without a transfer from R cycles after the resume to the
  // stream's end window, and the rate from the resume to the end
  function automatic bit judge_recovery(string what, int kind, int resume, int bound, int end_window);
    int    last;
    int    first_judged;
    int    last_judged;
    int    moved;
    int    judged;
    int    lost;
    int    first_lost;
    string noun;
    noun = "beats";
    if (kind == KIND_READ)
      noun = "register reads";
    last = last_transfer(kind);
    first_judged = resume + bound;
    last_judged = last - end_window;
    moved = 0;
    judged = 0;
    first_lost = -1;
    for (int t = 0; t < 8; t++) begin
      moved += port_transfers(kind, t, resume, last);
      judged += port_transfers(kind, t, first_judged, last_judged);
    end
    lost = 8 * (last_judged - first_judged + 1) - judged;
    for (int c = first_judged; c <= last_judged && first_judged < last_judged && lost > 0 && first_lost < 0; c++)
      for (int t = 0; t < 8; t++)
        if (port_transfers(kind, t, c, c) == 0)
          first_lost = c;
    if (last_judged - first_judged < 32) begin
      $display("MISMATCH cycle %0d: %s: only %0d cycles between R and the last %0d cycles, too short to judge", m.cycle, what,
               last_judged - first_judged + 1, end_window);
      return 0;
    end
    $display("%s: %s %0.1f B/cycle from the resume at edge %0d to the end at %0d, %0.1f%% of the port-cycles from R = %0d to the last %0d cycles (edges %0d to %0d), %0d lost",
             what, noun, 32.0 * moved / (last - resume + 1), resume, last, 100.0 * judged / (8.0 * (last_judged - first_judged + 1)),
             bound, end_window, first_judged, last_judged, lost);
    if (lost != 0) begin
      $display("MISMATCH cycle %0d: %s: %0d port-cycles without %s from R = %0d on, the first at edge %0d (%0d cycles after the resume)",
               m.cycle, what, lost, noun, bound, first_lost, first_lost - resume);
      return 0;
    end
    return 1;
  endfunction

  // One joined stream of one shape at L = 2 whose port withholds its
  // transfers (ld_valid, st_ready or vrf_rd_valid) for a number of cycles
  // half way, judged against the recovery bound R up to the last max(32, 5F)
  // cycles of each kind's own transfers. A miss is printed here and counted by the caller,
  // so that every stream of a sweep runs.
  task automatic silent_port_run(bit store, int silenced, int fields, int width, int offset, int count, int port, int silence,
                                 int bound, output bit passed);
    string what;
    string signal;
    string noun;
    int    half;
    int    silence_edge;
    int    resume;
    int    end_window;
    bit    handshake;
    passed = 1'b1;
    signal = "vrf_rd_valid";
    if (silenced == KIND_LOAD)
      signal = "ld_valid";
    else if (silenced == KIND_STORE)
      signal = "st_ready";
    noun = "loads";
    if (store)
      noun = "stores";
    what = $sformatf("%0d joined %s F=%0d W=%0d m=%0d, %s[%0d] low for %0d cycles", count, noun, fields, width, offset, signal, port, silence);
    $display("%s: running", what);
    m.set_quiet_ports();
    m.ld_latency = 2;
    rate_log_start();
    void'(m.push_stream(store, count, fields, width, offset, m.allocate(count * 256 * fields)));

    // Silence the port half way, after a transfer that it makes
    half = count * fields / 2;
    handshake = 1'b0;
    while (!handshake) begin
      @(negedge clk);
      if (silenced == KIND_LOAD)
        handshake = ld_valid[port] && ld_ready[port];
      else if (silenced == KIND_STORE)
        handshake = st_valid[port] && st_ready[port];
      else
        handshake = vrf_rd_valid[port] && vrf_rd_ready[port];
      handshake = handshake && logged_count(silenced, port) >= half;
      if (m.traffic_done()) begin
        $display("MISMATCH cycle %0d: %s: the stream ended before the silence", m.cycle, what);
        passed = 1'b0;
        return;
      end
    end
    silence_edge = rate_edge + 1;
    if (silenced == KIND_LOAD)
      m.ld_stall_left[port] = silence + 1;
    else if (silenced == KIND_STORE)
      m.st_stall_left[port] = silence + 1;
    else
      m.rd_stall_left[port] = silence + 1;
    wait_traffic(what);
    rate_monitor = 1'b0;

    // Silent port's next transfer
    resume = -1;
    for (int i = 0; i < logged_count(silenced, port) && resume < 0; i++)
      if (logged_edge(silenced, port, i) > silence_edge)
        resume = logged_edge(silenced, port, i);
    $display("%s: last transfer before the silence at edge %0d, next at edge %0d", what, silence_edge, resume);
    if (resume < 0) begin
      $display("MISMATCH cycle %0d: %s: the port made no transfer after the silence", m.cycle, what);
      passed = 1'b0;
      return;
    end

    end_window = 5 * fields > 32 ? 5 * fields : 32;
    if (!judge_recovery(what, store ? KIND_STORE : KIND_LOAD, resume, bound, end_window))
      passed = 1'b0;
    if (store && !judge_recovery(what, KIND_READ, resume, bound, end_window))
      passed = 1'b0;
  endtask

  // Recovery after a 4-cycle ld_valid silence: R = 8F + 14, and after a
  // 16-cycle st_ready silence: R = 7F + 47 + max(0, F - 6)
  task automatic test_recover_short();
    bit passed;
    int missed;
    if (!$test$plusargs("max_cycles"))
      m.max_cycles = 6000;
    missed = 0;
    silent_port_run(1'b0, KIND_LOAD, 2, 4, 29, 160, 6, 4, 30, passed);
    missed += !passed;
    silent_port_run(1'b1, KIND_STORE, 1, 4, 28, 320, 4, 16, 54, passed);
    missed += !passed;
    m.check_memory("recover_short");
    $display("recover_short: %0d of 2 streams back at the full rate within R", 2 - missed);
    if (missed != 0)
      m.fail($sformatf("recover_short: %0d of 2 streams not back at the full rate within R", missed));
  endtask

  // Silences of 16 cycles or more on one port of joined streams of one to
  // eight fields: R = 7F + 31 + max(0, F - 6) for loads and 7F + 47 + max(0, F - 6)
  // for stores
  task automatic test_recover_long();
    bit passed;
    int missed;
    int runs;
    int fields;
    int silence;
    int long_load_bound;
    int long_store_bound;
    if (!$test$plusargs("max_cycles"))
      m.max_cycles = 40000;
    missed = 0;
    runs = 0;
    for (fields = 1; fields <= 8; fields++) begin
      silence = 16 + 4 * (fields - 1);
      long_load_bound = 7 * fields + 31 + (fields > 6 ? fields - 6 : 0);
      long_store_bound = 7 * fields + 47 + (fields > 6 ? fields - 6 : 0);
      silent_port_run(1'b0, KIND_LOAD, fields, 1, 29, 480 / fields, (fields + 5) % 8, silence, long_load_bound, passed);
      missed += !passed;
      silent_port_run(1'b1, KIND_STORE, fields, 1, 28, 480 / fields, (fields + 2) % 8, silence, long_store_bound, passed);
      missed += !passed;
      silent_port_run(1'b1, KIND_READ, fields, 1, 28, 480 / fields, (fields + 6) % 8, silence, long_store_bound, passed);
      missed += !passed;
      runs += 3;
    end
    m.check_memory("recover_long");
    $display("recover_long: %0d of %0d streams back at the full rate within R", runs - missed, runs);
    if (missed != 0)
      m.fail($sformatf("recover_long: %0d of %0d streams not back at the full rate within R", missed, runs));
  endtask

  // Each port's share of the cycles from its first beat of operation first to
  // its last beat of operation last, the lowest of the eight
  function automatic real lowest_port_share(int first, int last);
    real share;
    real lowest_share;
    int  beats;
    lowest_share = 1.0;
    for (int t = 0; t < 8; t++) begin
      beats = 0;
      for (int n = first; n <= last; n++)
        beats += m.beat_count[n * 8 + t];
      share = 1.0 * beats / (m.beat_last[last * 8 + t] - m.beat_first[first * 8 + t] + 1);
      if (share < lowest_share)
        lowest_share = share;
    end
    return lowest_share;
  endfunction

  // Joined load streams with the cache answering exactly 3 cycles after ld_start
  task automatic test_rate_latency3();
    int        field_counts [2] = '{1, 2};
    int        counts [2] = '{200, 100};
    bit [47:0] starts [2] = '{48'h0000_7940_0000, 48'h0000_7941_0000};
    int        first;
    real       share;
    m.set_quiet_ports();
    m.ld_latency = 3;
    foreach (field_counts[i]) begin
      $display("rate_latency3: %0d joined loads F=%0d W=4 N=64 from 0x%012h, L = 3", counts[i], field_counts[i], starts[i] + 48'd5);
      first = m.push_stream(1'b0, counts[i], field_counts[i], 4, 5, starts[i]);
      wait_traffic("rate_latency3");
      share = lowest_port_share(first + 8, first + counts[i] - 9);
      $display("rate_latency3: F=%0d, steady state (operations 8 to %0d): %0.1f B/cycle, lowest port share %0.1f%% of the cycles",
               field_counts[i], counts[i] - 9, m.stream_rate(first + 8, first + counts[i] - 9), 100.0 * share);
      if (share < 1.0)
        m.fail($sformatf("rate_latency3: F=%0d at L = 3, a port transfers in %0.1f%% of the cycles, not every cycle", field_counts[i], 100.0 * share));
    end
    m.check_memory("rate_latency3");
  endtask

  // Aligned one-field stores without chain, back to back
  task automatic test_store_unchained_aligned();
    int  count;
    int  first;
    real share;
    m.set_quiet_ports();
    count = 200;
    $display("store_unchained_aligned: %0d stores F=1 W=4 N=64 at 0x79500000 + 256i, chain clear", count);
    first = m.ops.size();
    for (int i = 0; i < count; i++)
      void'(m.push_op(1'b1, 1, 4, 255, 1'b0, 48'h0000_7950_0000 + 48'(256 * i)));
    wait_traffic("store_unchained_aligned");
    share = lowest_port_share(first + 8, first + count - 9);
    $display("store_unchained_aligned: steady state (operations 8 to %0d): %0.1f B/cycle, lowest port share %0.1f%% of the cycles",
             count - 9, m.stream_rate(first + 8, first + count - 9), 100.0 * share);
    if (share < 1.0)
      m.fail($sformatf("store_unchained_aligned: %0.1f B/cycle, below 256", m.stream_rate(first + 8, first + count - 9)));
    m.check_memory("store_unchained_aligned");
  endtask

  // Misaligned and aligned one-field loads on consecutive cycles, L = 2:
  // every slice's first write at most 8 edges after its group's last beat
  task automatic test_latency_mixed();
    bit [47:0] bases [4] = '{48'h0000_7b00_001e, 48'h0000_7b00_0400, 48'h0000_7b00_0805, 48'h0000_7b00_0c00};
    int        first;
    int        latency;
    int        worst;
    string     accepts;
    string     beats;
    string     writes;
    m.set_quiet_ports();
    m.ld_latency = 2;
    rate_log_start();
    first = m.ops.size();
    foreach (bases[i])
      void'(m.push_op(1'b0, 1, 1, 255, 1'b0, bases[i]));
    wait_traffic("latency_mixed");
    rate_monitor = 1'b0;

    accepts = "";
    foreach (bases[i]) begin
      accepts = {accepts, $sformatf(" %0d", m.ops[first + i].accept_cycle)};
      if (i > 0 && m.ops[first + i].accept_cycle != m.ops[first + i - 1].accept_cycle + 1)
        m.fail($sformatf("latency_mixed: load %0d accepted at edge %0d, not the cycle after the previous one", i, m.ops[first + i].accept_cycle));
    end
    beats = "";
    foreach (rate_load_edges[7][i])
      beats = {beats, $sformatf(" %0d", rate_load_edges[7][i])};
    writes = "";
    foreach (rate_write_edges[7][i])
      writes = {writes, $sformatf(" %0d", rate_write_edges[7][i])};
    $display("latency_mixed: loads accepted at edges%s, port 7 takes beats at%s, slice 7 writes at%s", accepts, beats, writes);

    // One write a load on every slice, in load order
    worst = 0;
    for (int t = 0; t < 8; t++) begin
      if (rate_write_edges[t].size() != 4) begin
        m.fail($sformatf("latency_mixed: slice %0d made %0d writes, expected 4", t, rate_write_edges[t].size()));
        continue;
      end
      foreach (bases[i]) begin
        latency = rate_write_edges[t][i] - m.group_last[(first + i) * 8 + t];
        if (latency > worst)
          worst = latency;
        if (t == 7)
          $display("latency_mixed: load %0d at 0x%012h: slice 7's group ends at edge %0d, first write at %0d, %0d edges",
                   i, bases[i], m.group_last[(first + i) * 8 + t], rate_write_edges[t][i], latency);
        if (latency > 8)
          m.fail($sformatf("latency_mixed: slice %0d writes load %0d %0d edges after its group's last beat, above 8", t, i, latency));
      end
    end
    $display("latency_mixed: largest latency %0d edges, limit 8", worst);
    m.check_memory("latency_mixed");
  endtask

  // Joined streams of one shape, loads then stores, rate as a share of 256 B/cycle.
  // make one-set-rate runs it with every tile built with one buffer set.
  // Misaligned one-field loads must reach 45%, nine tenths of the plan's one group
  // every two cycles, because the plan does not model the phase between neighbours.
  task automatic test_one_set_rate();
    int  field_counts [4] = '{1, 2, 4, 8};
    int  offsets [3] = '{0, 5, 31};
    int  fields;
    int  count;
    int  first;
    real rate;
    int  late_before;
    int  latency_before;
    m.set_quiet_ports();
    for (int store = 0; store < 2; store++)
      foreach (offsets[o])
        foreach (field_counts[i]) begin
          fields = field_counts[i];
          count = 8 + 128 / fields;
          late_before = m.late_groups;
          latency_before = m.max_latency;
          m.max_latency = 0;
          first = m.push_stream(store[0], count, fields, 1, offsets[o], m.allocate(count * 256 * fields));
          wait_traffic("one_set_rate");
          rate = m.stream_rate(first + 4, first + count - 2);
          $display("one_set_rate: %s F=%0d W=1 offset %0d, %0d joined operations: %0.1f B/cycle, %0.1f%% of a beat a cycle, largest load latency %0d, %0d late groups",
                   store ? "stores" : "loads", fields, offsets[o], count, rate, 100.0 * rate / 256.0,
                   m.max_latency, m.late_groups - late_before);
          if (!store && fields == 1 && offsets[o] != 0 && rate < 0.45 * 256.0)
            m.fail($sformatf("one_set_rate: loads F=1 offset %0d run at %0.1f%% of the full rate, below 45%%", offsets[o], 100.0 * rate / 256.0));
          if (latency_before > m.max_latency)
            m.max_latency = latency_before;
        end
    m.check_memory("one_set_rate");
  endtask

  // Joined misaligned loads of every field count, with gaps and stalls on the load ports.
  // make one-set-rate runs it with one buffer set, where each group must still write within 8 cycles.
  task automatic test_one_set_jitter();
    int offsets [2] = '{5, 31};
    int count;
    int width;
    int late_before;
    int latency_before;
    m.set_quiet_ports();
    for (int t = 0; t < 8; t++) begin
      m.ld_gap_pct[t] = 20;
      m.ld_stall_pct[t] = 3;
      m.ld_stall_len[t] = 8;
    end
    for (int fields = 1; fields <= 8; fields++)
      foreach (offsets[o]) begin
        count = 8 + 64 / fields;
        width = 1 << m.rand_below(4);
        late_before = m.late_groups;
        latency_before = m.max_latency;
        m.max_latency = 0;
        void'(m.push_stream(1'b0, count, fields, width, offsets[o], m.allocate(count * 256 * fields)));
        wait_traffic("one_set_jitter");
        $display("one_set_jitter: loads F=%0d W=%0d offset %0d, %0d joined operations: largest load latency %0d, %0d late groups",
                 fields, width, offsets[o], count, m.max_latency, m.late_groups - late_before);
        if (latency_before > m.max_latency)
          m.max_latency = latency_before;
      end

    // Mixed field counts, mostly one field, with a few chains left open
    for (int stream = 0; stream < 4; stream++) begin
      bit [47:0] base;
      int        fields;
      int        offset;
      count = 48;
      offset = 1 + m.rand_below(31);
      width = 1 << m.rand_below(4);
      base = m.allocate(count * 256 * 8) + 48'(offset);
      late_before = m.late_groups;
      latency_before = m.max_latency;
      m.max_latency = 0;
      for (int i = 0; i < count; i++) begin
        fields = m.chance(70) ? 1 : 1 + m.rand_below(8);
        void'(m.push_op(1'b0, fields, width, 255, i < count - 1 && !m.chance(8), base));
        base = base + 48'(256 * fields);
      end
      wait_traffic("one_set_jitter");
      $display("one_set_jitter: loads of mixed F, W=%0d offset %0d, %0d operations: largest load latency %0d, %0d late groups",
               width, offset, count, m.max_latency, m.late_groups - late_before);
      if (latency_before > m.max_latency)
        m.max_latency = latency_before;
    end
    m.check_memory("one_set_jitter");
  endtask

  // Store table and load admission at their edges

  // One round for each store table slot. A store of 256 bytes, whose base has
  // bits 5 to 12 set, is held at port 7, and a load of its last byte, which
  // lies in port 7's beat, must not start while the store is in the block.
  task automatic test_store_table();
    bit [47:0] start;
    int        load;
    m.set_quiet_ports();
    for (int round = 0; round < 16; round++) begin
      start = m.allocate(8192) + 48'h1FE0;
      m.st_hold[7] = 1'b1;
      void'(m.push_op(1'b1, 1, 1, 255, 1'b0, start));
      wait_cycles(30);
      load = m.push_op(1'b0, 1, 1, 0, 1'b0, start + 48'd255);
      wait_cycles(60);
      if (m.load_started.exists(load))
        m.fail($sformatf("store_table: round %0d: %s started while port 7 held the store's last beat", round, m.describe(load)));
      m.st_hold[7] = 1'b0;
      wait_traffic("store_table");
      $display("store_table: round %0d, store at 0x%012h, load started %0d cycles after the store's last beat left",
               round, start, m.load_start_cycle[load] - m.beat_last[(load - 1) * 8 + 7]);
    end
    m.check_memory("store_table");
  endtask

  // A misaligned load and then an aligned one, while the east neighbour of
  // port t withholds its beats for 40 cycles, so that port t's misaligned
  // group waits for its fragment. The aligned group behind it must still
  // write within 8 cycles of its own beat.
  task automatic test_late_fragment();
    int fields [2] = '{1, 2};
    int latency_before;
    m.set_quiet_ports();
    for (int t = 0; t < 7; t++)
      foreach (fields[i]) begin
        latency_before = m.max_latency;
        m.max_latency = 0;
        m.ld_stall_left[t + 1] = 40;
        void'(m.push_op(1'b0, 1, 1, 255, 1'b0, m.allocate(256) + 48'd5));
        void'(m.push_op(1'b0, fields[i], 1, 255, 1'b0, m.allocate(256 * fields[i])));
        wait_traffic("late_fragment");
        $display("late_fragment: port %0d silent, follower F=%0d: largest load latency %0d cycles", t + 1, fields[i], m.max_latency);
        if (latency_before > m.max_latency)
          m.max_latency = latency_before;
      end
    m.check_memory("late_fragment");
  endtask

  // Chained misaligned loads with a short group behind a long one. Slice 7's groups wait for
  // tile 0's fragment, and the stream's last group takes its own extra beat on port 7, so slice 7
  // must count the long group's drain when it times the short one.
  task automatic test_short_after_long();
    int fields [3][3] = '{'{1, 8, 1}, '{4, 8, 1}, '{3, 7, 1}};
    int offsets [2] = '{5, 31};
    int latency_before;
    bit [47:0] base;
    m.set_quiet_ports();
    m.ld_latency = 2;
    foreach (offsets[o])
      foreach (fields[k]) begin
        latency_before = m.max_latency;
        m.max_latency = 0;
        base = m.allocate(256 * 16) + 48'(offsets[o]);
        foreach (fields[k][i]) begin
          void'(m.push_op(1'b0, fields[k][i], 1, 255, i < 2, base));
          base = base + 48'(256 * fields[k][i]);
        end
        wait_traffic("short_after_long");
        $display("short_after_long: fields %0d %0d %0d at offset %0d: largest load latency %0d cycles",
                 fields[k][0], fields[k][1], fields[k][2], offsets[o], m.max_latency);
        if (m.max_latency > 8)
          m.fail($sformatf("short_after_long: load latency %0d cycles, above 8", m.max_latency));
        if (latency_before > m.max_latency)
          m.max_latency = latency_before;
      end
    m.check_memory("short_after_long");
  endtask

  // Main sequence
  initial begin
    int watchdog_ns;
    m.cycle = 0;
    m.errors = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    m.rst_n_previous = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    op_valid = 1'b0;
    op_desc = 64'd0;
    ld_valid = 8'd0;
    ld_data = '0;
    st_ready = 8'd0;
    vrf_rd_valid = 8'd0;
    vrf_rd_field = 24'd0;
    vrf_rd_mask = '0;
    vrf_rd_data = '0;
    m.ops_committed = 0;
    m.op_barrier = 0;
    m.op_showing = 0;
    m.op_next = 0;
    m.op_shown = 0;
    m.ld_showing = 0;
    m.rd_showing = 0;
    m.ld_stale = 0;
    m.op_limit = 1 << 30;
    m.st_waiting = 0;
    m.loads_started = 0;
    m.max_latency = 0;
    m.late_groups = 0;
    m.order_errors = 0;
    m.quiet_errors = 0;
    m.latency_groups = 0;
    m.mask_pct = 100;
    m.field_masks = 0;
    m.bist_window_start = 0;
    m.bist_busy_seen = 0;
    m.stale_taken = 0;
    scan_rises = 0;
    m.functional_edges = 0;
    m.last_accepted_chain = 0;
    for (int t = 0; t < 8; t++) begin
      m.ld_stall_left[t] = 0;
      m.st_stall_left[t] = 0;
      m.rd_stall_left[t] = 0;
      m.fields_written[t] = 0;
      m.writes_done[t] = 0;
    end
    m.set_quiet_ports();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    m.trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // Watchdog at about three times the cycles a run needs
    case (test_name)
      "shapes":       m.max_cycles = 25000;
      "backpressure": m.max_cycles = 22000;
      "order":        m.max_cycles = 12000;
      "bist":         m.max_cycles = 16000;
      "one_set_rate": m.max_cycles = 30000;
      "one_set_jitter": m.max_cycles = 20000;
      "fill":         m.max_cycles = 20000;
      "status_cross": m.max_cycles = 40000;
      "close_sweep":  m.max_cycles = 60000;
      "bist_open_chain": m.max_cycles = 20000;
      "idle_load":    m.max_cycles = 20000;
      "close_store", "close_load", "close_same_base", "close_slot": m.max_cycles = 16000;
      default:        m.max_cycles = 8000;
    endcase
    void'($value$plusargs("max_cycles=%d", m.max_cycles));
    m.rng_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 17) ^ 64'(test_name.len() * 977);
    for (int i = 0; i < test_name.len(); i++)
      m.rng_state = m.rng_state * 64'd31 + 64'(test_name.getc(i));
    if (m.rng_state == 0)
      m.rng_state = 64'd1;
    m.next_region = {16'(m.rand32()), 32'h1000_0000};
    $display("vtb_tb: test %s seed %0d, clk %0.4f ns", test_name, seed, period_ns);

    // Both resets, released apart
    #20.0;
    reg_rst_n = 1'b1;
    wait_cycles(5);
    core_reset_release();
    wait_cycles(8);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");

    case (test_name)
      "workload":     test_workload();
      "shapes":       test_shapes();
      "random":       test_random();
      "backpressure": test_backpressure();
      "order":        test_order();
      "merge":        test_merge();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "bist":         test_bist();
      "shift":        test_shift();
      "fill":         test_fill();
      "sustain":      test_sustain();
      "broken_chain": test_broken_chain();
      "idle_status":  test_idle_status();
      "turns":        test_turns();
      "unchained":    test_unchained();
      "one_set_rate": test_one_set_rate();
      "one_set_jitter": test_one_set_jitter();
      "status_cross": test_status_cross();
      "close_store":  test_close_store();
      "close_load":   test_close_load();
      "close_same_base": test_close_same_base();
      "close_slot":   test_close_slot();
      "close_sweep":  test_close_sweep();
      "bist_open_chain": test_bist_open_chain();
      "idle_load":    test_idle_load();
      "recover_short": test_recover_short();
      "recover_long": test_recover_long();
      "rate_latency3": test_rate_latency3();
      "store_unchained_aligned": test_store_unchained_aligned();
      "latency_mixed": test_latency_mixed();
      "store_table":  test_store_table();
      "late_fragment": test_late_fragment();
      "short_after_long": test_short_after_long();
      default:        m.fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d cycles, %0d operations, largest load latency %0d cycles", test_name, m.cycle, m.ops.size(), m.max_latency);
    if (m.late_groups != 0 && test_name != "workload")
      m.fail($sformatf("%0d record groups wrote later than 8 cycles after their last beat, the latest after %0d", m.late_groups, m.max_latency));
    if (m.order_errors != 0)
      m.fail($sformatf("%0d store beats left their port out of order", m.order_errors));
    if (m.quiet_errors != 0)
      m.fail($sformatf("outputs active in %0d cycles of test mode", m.quiet_errors));
    if (m.errors != 0) begin
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
