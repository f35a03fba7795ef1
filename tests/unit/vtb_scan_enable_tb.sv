// Scan enable retiming bench

`timescale 1ns / 1ps

module vtb_scan_enable_tb;

  localparam real CLOCK_HALF = 0.4444;

  // Both ends of the window in which the tester may change a test pin after scan_clk_out rises:
  // just after the edge, ahead of phase 1, and at 40% of the scan period, between phases 1 and 2
  localparam real EARLY = 0.05;
  localparam real LATE = 1.42208;

  // Chain model: three flops in each tile and in each top segment
  localparam int SEGMENTS = 12;
  localparam int DEPTH = 3;
  localparam int LENGTH = SEGMENTS * DEPTH;

  // Cycles of scan_clk_out: settling, flush, then one capture a window
  localparam int SETTLE = 8;
  localparam int START = SETTLE + LENGTH + 4;
  localparam int WINDOW = 60;
  localparam int CASES = 6;
  localparam int CYCLES = START + CASES * WINDOW + LENGTH;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          reg_clk = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic [7:0]    ld_valid = '0;
  logic [7:0]    ld_ready;
  logic [2047:0] ld_data = '0;
  logic          ld_start;
  logic [7:0]    st_valid;
  logic [7:0]    st_ready = '0;
  logic [2047:0] st_data;
  logic [255:0]  st_mask;
  logic [343:0]  st_addr;
  logic [7:0]    vrf_wr_valid;
  logic [23:0]   vrf_wr_field;
  logic [255:0]  vrf_wr_mask;
  logic [2047:0] vrf_wr_data;
  logic [7:0]    vrf_rd_valid = '0;
  logic [7:0]    vrf_rd_ready;
  logic [23:0]   vrf_rd_field = '0;
  logic [255:0]  vrf_rd_mask = '0;
  logic [2047:0] vrf_rd_data = '0;
  logic          op_valid = 1'b0;
  logic          op_ready;
  logic [63:0]   op_desc = '0;
  logic          reg_req = 1'b0;
  logic          reg_ack;
  logic          reg_write = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic [31:0]   reg_rdata;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          scan_clk_out;

  vtb_top dut (.*);

  always #(CLOCK_HALF) clk = ~clk;
  always #5.0 reg_clk = ~reg_clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Clock and scan enable of each segment, in chain order from scan_in to scan_out
  // The flow connects the top's scan flops of phase p to the net that reaches tile 2p + 1, so a
  // top segment takes the enable of a group of its phase. Lockup latches are left out, because
  // with ideal clocks they pass every bit on unchanged.
  logic [SEGMENTS-1:0] segment_clock;
  logic [SEGMENTS-1:0] segment_enable;

  assign segment_clock = {dut.u_tile_0.clk, dut.u_tile_1.clk, dut.pair_clock[0],
                          dut.u_tile_2.clk, dut.u_tile_3.clk, dut.pair_clock[1],
                          dut.u_tile_4.clk, dut.u_tile_5.clk, dut.pair_clock[2],
                          dut.u_tile_6.clk, dut.u_tile_7.clk, dut.pair_clock[3]};
  assign segment_enable = {dut.u_tile_0.scan_en, dut.u_tile_1.scan_en, dut.g_column[0].u_north_port.scan_en,
                           dut.u_tile_2.scan_en, dut.u_tile_3.scan_en, dut.u_dispatcher.scan_en,
                           dut.u_tile_4.scan_en, dut.u_tile_5.scan_en, dut.u_wrap_register.scan_en,
                           dut.u_tile_6.scan_en, dut.u_tile_7.scan_en, dut.g_bank[0].u_staging_bank.scan_en};

  // Phase of each segment, and the segment whose flops each capture reads
  int segment_phase [SEGMENTS] = '{3, 3, 3, 2, 2, 2, 1, 1, 1, 0, 0, 0};

  function automatic int partner(int segment);
    return (segment + SEGMENTS / 2) % SEGMENTS;
  endfunction

  // Two chain models on the same clocks
  // The first takes each group's enable from the RTL, the second takes the pin in every group,
  // as the block did before the retiming. A capture loads each flop with its inverse XOR the
  // flop in the same place of a segment on another phase, so a group that captures in another
  // cycle than the rest, or once more, leaves wrong bits in the pattern.
  logic [SEGMENTS:0] retimed_link;
  logic [SEGMENTS:0] pin_link;

  assign retimed_link[0] = scan_in[0];
  assign pin_link[0] = scan_in[0];

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    bit [DEPTH-1:0] retimed_flops;
    bit [DEPTH-1:0] pin_flops;

    always @(posedge segment_clock[segment]) begin
      if (segment_enable[segment])
        retimed_flops <= {retimed_flops[DEPTH-2:0], retimed_link[segment]};
      else
        retimed_flops <= ~retimed_flops ^ g_segment[(segment + SEGMENTS / 2) % SEGMENTS].retimed_flops;
      if (scan_en)
        pin_flops <= {pin_flops[DEPTH-2:0], pin_link[segment]};
      else
        pin_flops <= ~pin_flops ^ g_segment[(segment + SEGMENTS / 2) % SEGMENTS].pin_flops;
    end

    assign retimed_link[segment + 1] = retimed_flops[DEPTH-1];
    assign pin_link[segment + 1] = pin_flops[DEPTH-1];
  end

  // Reference chains, one a latency of 0, 1 and 2 scan_clk_out cycles
  // Reference L applies the scan_en value set in cycle n - L to every flop in cycle n. The
  // phases step in their order within the cycle, each from the state that the earlier phases
  // have left, as the phase clocks do.
  bit [DEPTH-1:0] reference [3][SEGMENTS];
  bit             enable_history [CYCLES];
  int             retimed_wrong [3];
  int             pin_wrong [3];
  int             pin_wrong_case [3][CASES];
  int             compared = 0;
  int             captures = 0;

  task automatic step(input int latency, input bit enable, input bit bit_in);
    bit [DEPTH-1:0] earlier [SEGMENTS];
    for (int phase = 0; phase < 4; phase++) begin
      earlier = reference[latency];
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        if (segment_phase[segment] != phase)
          continue;
        if (enable)
          reference[latency][segment] = {earlier[segment][DEPTH-2:0], (segment == 0) ? bit_in : earlier[segment - 1][DEPTH-1]};
        else
          reference[latency][segment] = ~earlier[segment] ^ earlier[partner(segment)];
      end
    end
  endtask

  // Capture windows: where the fall and the rise of scan_en are driven, and how many cycles it stays low
  bit fall_late [CASES] = '{0, 1, 0, 1, 0, 1};
  bit rise_late [CASES] = '{0, 1, 1, 0, 1, 0};
  int low_cycles [CASES] = '{1, 1, 1, 1, 2, 3};

  function automatic string place(bit late);
    return late ? "at 40% of the period" : "after the edge";
  endfunction

  // Watchdog
  initial begin
    #20000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    int edges;
    int broken;
    bit value;
    bit late;

    // Start the divider from a released core reset, then enter test mode
    $display("reset");
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b1;

    $display("shift %0d cycles of scan_clk_out through a chain model of %0d flops", CYCLES, LENGTH);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int window;
      int offset;

      // Work out the value of this cycle and where it is driven
      window = (cycle - START) / WINDOW;
      offset = (cycle - START) % WINDOW;
      value = 1'b1;
      late = 1'b0;
      if (cycle >= START && window < CASES) begin
        value = !(offset >= 10 && offset < 10 + low_cycles[window]);
        late = (offset == 10) ? fall_late[window] : rise_late[window];
      end
      enable_history[cycle] = value;

      // Drive scan_in after the edge, and scan_en after the edge or at 40% of the period
      @(posedge scan_clk_out);
      #(EARLY);
      scan_in = 16'($urandom());
      if (late)
        #(LATE - EARLY);
      scan_en = value;

      // Sample after phase 0 has shifted, and step the references
      @(negedge scan_clk_out);
      for (int latency = 0; latency < 3; latency++) begin
        step(latency, (cycle >= latency) ? enable_history[cycle - latency] : 1'b1, scan_in[0]);
        if (cycle >= START) begin
          if (retimed_link[SEGMENTS] !== reference[latency][SEGMENTS - 1][DEPTH-1])
            retimed_wrong[latency]++;
          if (pin_link[SEGMENTS] !== reference[latency][SEGMENTS - 1][DEPTH-1]) begin
            pin_wrong[latency]++;
            if (window < CASES)
              pin_wrong_case[latency][window]++;
          end
        end
      end
      if (cycle >= START) begin
        compared++;
        captures += !enable_history[cycle];
      end
      if (cycle % 100 == 99)
        $display("%0d cycles shifted", cycle + 1);
    end

    // Results
    // Every case must break the pin's pattern against each latency, or one latency would explain it.
    broken = 0;
    for (int window = 0; window < CASES; window++) begin
      $display("case %0d: scan_en low for %0d cycles, falling %s and rising %s: %0d, %0d and %0d wrong bits with the pin in every group",
               window, low_cycles[window], place(fall_late[window]), place(rise_late[window]),
               pin_wrong_case[0][window], pin_wrong_case[1][window], pin_wrong_case[2][window]);
      broken += (pin_wrong_case[0][window] > 0 && pin_wrong_case[1][window] > 0 && pin_wrong_case[2][window] > 0);
    end
    $display("retimed enables: %0d, %0d and %0d wrong bits against latencies 0, 1 and 2 in %0d compared",
             retimed_wrong[0], retimed_wrong[1], retimed_wrong[2], compared);
    $display("pin in every group: %0d, %0d and %0d wrong bits against latencies 0, 1 and 2",
             pin_wrong[0], pin_wrong[1], pin_wrong[2]);
    check("captures driven", captures == 9);
    check("pattern intact with the retimed enables, two cycles after scan_en", retimed_wrong[2] == 0 && compared > 300);
    check("retimed check sees a one-cycle slip", retimed_wrong[1] > 0 && retimed_wrong[0] > 0);
    check("pattern broken in every case with the pin in every group", broken == CASES);

    // Each phase register follows the boundary register on its own edge
    edges = 0;
    for (int phase = 1; phase < 4; phase++)
      edges += (dut.phase_scan_en[phase] === dut.boundary_scan_en);
    check("phase registers settled on the boundary register", edges == 3 && dut.phase_scan_en[0] === scan_en);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
