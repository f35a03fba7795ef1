// Tile load latency with one buffer set

`timescale 1ns/1ps

module vtb_tile_one_set_tb;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4444 clk = ~clk;

  // Tile ports
  localparam int TILE = 1;

  logic         op_valid = 1'b0;
  logic [63:0]  op_desc = '0;
  logic         op_joined = 1'b0;
  logic         op_credit;
  logic         ld_valid = 1'b0;
  logic [255:0] ld_data = '0;
  logic         ld_ready;
  logic         st_valid;
  logic [255:0] st_data;
  logic [31:0]  st_mask;
  logic [42:0]  st_addr;
  logic         st_last;
  logic         vrf_wr_valid;
  logic [2:0]   vrf_wr_field;
  logic [31:0]  vrf_wr_mask;
  logic [255:0] vrf_wr_data;
  logic         vrf_rd_ready;
  logic         frag_out_valid;
  logic [255:0] frag_out_data;
  logic [31:0]  frag_out_mask;
  logic         frag_in_valid = 1'b0;
  logic         frag_in_ready;
  logic [255:0] frag_in_data = '0;
  logic [31:0]  frag_in_mask = '0;
  logic [15:0]  scan_out;

  vtb_tile #(.BUFFER_SETS(1)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_index     (3'(TILE)),
    .op_valid       (op_valid),
    .op_desc        (op_desc),
    .op_joined      (op_joined),
    .op_credit      (op_credit),
    .ld_valid       (ld_valid),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready),
    .st_valid       (st_valid),
    .st_ready       (1'b1),
    .st_data        (st_data),
    .st_mask        (st_mask),
    .st_addr        (st_addr),
    .st_last        (st_last),
    .vrf_wr_valid   (vrf_wr_valid),
    .vrf_wr_field   (vrf_wr_field),
    .vrf_wr_mask    (vrf_wr_mask),
    .vrf_wr_data    (vrf_wr_data),
    .vrf_rd_valid   (1'b0),
    .vrf_rd_ready   (vrf_rd_ready),
    .vrf_rd_field   (3'd0),
    .vrf_rd_mask    (32'd0),
    .vrf_rd_data    (256'd0),
    .frag_out_valid (frag_out_valid),
    .frag_out_ready (1'b1),
    .frag_out_data  (frag_out_data),
    .frag_out_mask  (frag_out_mask),
    .frag_in_valid  (frag_in_valid),
    .frag_in_ready  (frag_in_ready),
    .frag_in_data   (frag_in_data),
    .frag_in_mask   (frag_in_mask),
    .frag_in_direct (1'b1),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Memory contents
  function automatic logic [7:0] memory_byte(input logic [47:0] address);
    return address[7:0] ^ {address[10:8], address[15:11]} ^ (address[23:16] + 8'h3c);
  endfunction

  // Loads of the current case, in issue order
  typedef struct {
    int          fields;
    int          width;
    int          count;
    logic [47:0] base;
    logic        chain;
  } load_t;

  load_t loads [$];

  // Edges of each load, counted from power-up
  int issue_edge [$];
  int neighbour_edge [$];
  int last_beat_edge [$];
  int fragment_edge [$];
  int first_write_edge [$];

  // Bench state, advanced once an edge
  int edge_number = 0;
  int first_issue = 0;
  int issued = 0;
  int returned = 0;
  bit credit_previous = 0;
  bit joined_next = 0;
  bit pin_valid = 0;
  int beat_load = 0;
  int beat_index = 0;
  int fragment_load = 0;
  int fragment_out_load = 0;
  int write_load = 0;
  int write_field = 0;
  int errors = 0;
  int passed = 0;
  int failed = 0;

  function automatic logic [47:0] first_beat_address(input int n);
    return loads[n].base + 48'(32 * loads[n].fields * TILE) - 48'(loads[n].base[4:0]);
  endfunction

  function automatic bit misaligned(input int n);
    return loads[n].base[4:0] != 5'd0;
  endfunction

  function automatic logic [255:0] memory_beat(input logic [47:0] address);
    logic [255:0] beat;
    for (int lane = 0; lane < 32; lane++)
      beat[8*lane +: 8] = memory_byte(address + 48'(lane));
    return beat;
  endfunction

  function automatic void mismatch(input string message);
    errors++;
    if (errors <= 10)
      $display("  mismatch at edge %0d: %s", edge_number, message);
  endfunction

  // Dispatcher, column, east bank and register file, one step an edge
  always @(posedge clk) begin
    edge_number++;
    if (!rst_n) begin
      op_valid <= 1'b0;
      ld_valid <= 1'b0;
      frag_in_valid <= 1'b0;
      pin_valid = 1'b0;
      credit_previous = 1'b0;
    end else begin

      // Count a credit two edges after its pulse, as the dispatcher does
      returned += credit_previous;
      credit_previous = op_credit;

      // Take the beat on offer at the pins, and hand it to the tile a cycle later
      if (pin_valid && ld_ready) begin
        ld_valid <= 1'b1;
        ld_data <= memory_beat(first_beat_address(beat_load) + 48'(32 * beat_index));
        if (beat_index == loads[beat_load].fields - 1) begin
          last_beat_edge[beat_load] = edge_number;
          beat_load++;
          beat_index = 0;
        end else
          beat_index++;
      end else
        ld_valid <= 1'b0;

      // Fragments from the east bank
      if (frag_in_valid && frag_in_ready) begin
        fragment_edge[fragment_load] = edge_number;
        fragment_load++;
      end

      // Fragments to the west bank: the lower m bytes of the first beat
      if (frag_out_valid) begin
        logic [31:0]  mask;
        logic [255:0] beat;
        while (fragment_out_load < issued && !misaligned(fragment_out_load))
          fragment_out_load++;
        if (fragment_out_load >= issued)
          mismatch("fragment sent with no misaligned load");
        else begin
          mask = (32'd1 << loads[fragment_out_load].base[4:0]) - 32'd1;
          beat = memory_beat(first_beat_address(fragment_out_load));
          if (frag_out_mask != mask)
            mismatch($sformatf("load %0d fragment mask %08h, expected %08h", fragment_out_load, frag_out_mask, mask));
          for (int lane = 0; lane < 32; lane++)
            if (mask[lane] && frag_out_data[8*lane +: 8] != beat[8*lane +: 8]) begin
              mismatch($sformatf("load %0d fragment byte %0d is %02h, expected %02h", fragment_out_load, lane,
                                 frag_out_data[8*lane +: 8], beat[8*lane +: 8]));
              break;
            end
        end
        fragment_out_load++;
      end

      // Register writes, field 0 first
      if (vrf_wr_valid) begin
        if (write_load >= issued)
          mismatch("register write with no load");
        else begin
          logic [31:0]  mask;
          logic [255:0] data;
          int           element;
          load_t        load;
          load = loads[write_load];
          for (int q = 0; q < 32; q++) begin
            element = (32 * TILE + q) / load.width;
            mask[q] = element < load.count;
            data[8*q +: 8] = memory_byte(load.base + 48'(element * load.fields * load.width + write_field * load.width + q % load.width));
          end
          if (write_field == 0)
            first_write_edge[write_load] = edge_number;
          if (vrf_wr_field != 3'(write_field) || vrf_wr_mask != mask)
            mismatch($sformatf("load %0d writes field %0d mask %08h, expected field %0d mask %08h", write_load, vrf_wr_field,
                               vrf_wr_mask, write_field, mask));
          for (int q = 0; q < 32; q++)
            if (mask[q] && vrf_wr_data[8*q +: 8] != data[8*q +: 8]) begin
              mismatch($sformatf("load %0d field %0d byte %0d is %02h, expected %02h", write_load, write_field, q,
                                 vrf_wr_data[8*q +: 8], data[8*q +: 8]));
              break;
            end
          if (write_field == load.fields - 1) begin
            write_load++;
            write_field = 0;
          end else
            write_field++;
        end
      end

      // Issue the next load on a free credit
      if (issued < loads.size() && edge_number + 1 >= first_issue && issued - returned < 4) begin
        vtb_pkg::desc_t desc;
        int             neighbour;
        desc.store = 1'b0;
        desc.fields_m1 = 3'(loads[issued].fields - 1);
        desc.width_code = 2'($clog2(loads[issued].width));
        desc.chain = loads[issued].chain;
        desc.reserved = 1'b0;
        desc.count_m1 = 8'(loads[issued].count - 1);
        desc.base = loads[issued].base;
        op_valid <= 1'b1;
        op_desc <= desc;
        op_joined <= joined_next;
        joined_next = loads[issued].chain;

        // The east neighbour takes its beats at the full rate from 2 cycles after the broadcast
        neighbour = edge_number + 3;
        if (issued > 0 && neighbour_edge[issued - 1] + loads[issued - 1].fields > neighbour)
          neighbour = neighbour_edge[issued - 1] + loads[issued - 1].fields;
        issue_edge.push_back(edge_number + 1);
        neighbour_edge.push_back(neighbour);
        last_beat_edge.push_back(-1);
        fragment_edge.push_back(-1);
        first_write_edge.push_back(-1);
        issued++;
      end else
        op_valid <= 1'b0;

      // Column offers each beat from 2 cycles after its broadcast
      pin_valid = beat_load < issued && edge_number + 1 >= issue_edge[beat_load] + 2;

      // East bank offers each fragment 3 cycles after the neighbour's beat
      while (fragment_load < issued && !misaligned(fragment_load))
        fragment_load++;
      if (fragment_load < issued && edge_number + 1 >= neighbour_edge[fragment_load] + 3) begin
        logic [255:0] beat;
        beat = memory_beat(first_beat_address(fragment_load) + 48'(32 * loads[fragment_load].fields));
        frag_in_valid <= 1'b1;
        frag_in_data <= beat;
        frag_in_mask <= (32'd1 << loads[fragment_load].base[4:0]) - 32'd1;
      end else
        frag_in_valid <= 1'b0;
    end
  end

  // Reset the tile and the bench state, then issue the case's loads from
  // 4 edges after the reset ends
  task automatic start_case();
    rst_n = 1'b0;
    issue_edge.delete();
    neighbour_edge.delete();
    last_beat_edge.delete();
    fragment_edge.delete();
    first_write_edge.delete();
    issued = 0;
    returned = 0;
    joined_next = 1'b0;
    beat_load = 0;
    beat_index = 0;
    fragment_load = 0;
    fragment_out_load = 0;
    write_load = 0;
    write_field = 0;
    errors = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    first_issue = edge_number + 4;
    rst_n = 1'b1;
  endtask

  // Joined loads of the given field counts, W=4, N=64
  task automatic push_loads(input int field_counts [$], input logic [47:0] base);
    loads.delete();
    foreach (field_counts[n]) begin
      loads.push_back('{fields: field_counts[n], width: 4, count: 64, base: base, chain: n != field_counts.size() - 1});
      base = base + 48'(256 * field_counts[n]);
    end
  endtask

  // Run the loads, then judge every group's first write against the later of
  // its own last beat and the neighbour's beat
  task automatic run_case(input string name, input bit show_edges, input real share_limit = 0.0);
    int  worst;
    int  late;
    int  latency;
    int  reference;
    int  waited;
    int  low;
    int  high;
    int  beats;
    real share;
    $display("%s: running", name);
    start_case();
    waited = 0;
    while (write_load < loads.size() && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (write_load < loads.size())
      mismatch($sformatf("%0d of %0d loads written after 4000 cycles", write_load, loads.size()));

    // Measure the share of cycles with a beat over the middle half of the stream
    low = loads.size() / 4;
    high = 3 * loads.size() / 4 - 1;
    if (low > 0 && last_beat_edge[high] > last_beat_edge[low - 1]) begin
      beats = 0;
      for (int n = low; n <= high; n++)
        beats += loads[n].fields;
      share = real'(beats) / real'(last_beat_edge[high] - last_beat_edge[low - 1]);
      $display("  loads %0d to %0d: %0d beats in %0d cycles, a beat in %0.1f%% of the cycles", low, high, beats,
               last_beat_edge[high] - last_beat_edge[low - 1], 100.0 * share);
      if (share < share_limit)
        mismatch($sformatf("a beat in %0.1f%% of the cycles, below %0.1f%%", 100.0 * share, 100.0 * share_limit));
    end else if (share_limit > 0.0)
      mismatch("too few loads to measure the rate");

    worst = 0;
    late = 0;
    for (int n = 0; n < write_load; n++) begin
      reference = last_beat_edge[n];
      if (misaligned(n) && neighbour_edge[n] > reference)
        reference = neighbour_edge[n];
      latency = first_write_edge[n] - reference;
      if (show_edges)
        $display("  load %0d F=%0d: issued at edge %0d, last beat %0d, neighbour's beat %0d, fragment taken %0d, field 0 written %0d, %0d edges",
                 n, loads[n].fields, issue_edge[n], last_beat_edge[n], neighbour_edge[n], fragment_edge[n], first_write_edge[n], latency);
      if (latency > worst)
        worst = latency;
      if (latency > 8) begin
        late++;
        mismatch($sformatf("load %0d F=%0d writes field 0 at edge %0d, %0d edges after its group's last beat (edge %0d)",
                           n, loads[n].fields, first_write_edge[n], latency, reference));
      end
    end
    if (write_load > 0)
      $display("  %0d loads from edge %0d to %0d, largest latency %0d edges (limit 8), %0d groups late", write_load,
               issue_edge[0], first_write_edge[write_load - 1], worst, late);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
  endtask

  initial begin
    int field_counts [$];
    $display("tile %0d with one buffer set: load latency", TILE);

    // Eight one-field loads from 0x310005, issued from edge 8
    field_counts = '{1, 1, 1, 1, 1, 1, 1, 1};
    push_loads(field_counts, 48'h0000_0031_0005);
    run_case("one-field loads F=1 W=4 N=64 from 0x310005", 1'b1);

    // Rate of 240 joined one-field loads from 0x3a0005. A misaligned one-field group
    // takes a carry cycle and its fragment window, so one set moves a group every two
    // cycles, and the bar leaves 2 points of that half rate for the edges of the window.
    field_counts = '{};
    repeat (240)
      field_counts.push_back(1);
    push_loads(field_counts, 48'h0000_003a_0005);
    run_case("rate of 240 one-field loads F=1 W=4 N=64 from 0x3a0005", 1'b0, 0.48);

    // Streams of one shape, 2 to 8 fields
    for (int fields = 2; fields <= 8; fields++) begin
      field_counts = '{};
      repeat (8)
        field_counts.push_back(fields);
      push_loads(field_counts, 48'h0000_0031_0005);
      run_case($sformatf("%0d-field loads W=4 N=64 from 0x310005", fields), 1'b0);
    end

    // Mixed shapes
    field_counts = '{1, 8, 2, 7, 3, 6, 4, 5, 1, 1, 2, 8, 1};
    push_loads(field_counts, 48'h0000_0031_0005);
    run_case("mixed loads of 1 to 8 fields W=4 N=64 from 0x310005", 1'b1);

    // Every ordered pair of field counts, misaligned and aligned
    field_counts = '{1, 1, 2, 1, 3, 1, 4, 1, 5, 1, 6, 1, 7, 1, 8, 2, 2, 3, 2, 4, 2, 5, 2, 6, 2, 7, 2, 8, 3, 3, 4, 3, 5,
                     3, 6, 3, 7, 3, 8, 4, 4, 5, 4, 6, 4, 7, 4, 8, 5, 5, 6, 5, 7, 5, 8, 6, 6, 7, 6, 8, 7, 7, 8, 8, 1};
    push_loads(field_counts, 48'h0000_0032_001f);
    run_case("every pair of field counts W=4 N=64 from 0x32001f", 1'b0);
    push_loads(field_counts, 48'h0000_0033_0000);
    run_case("every pair of field counts W=4 N=64 from 0x330000", 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
