// Top reset with unknown state

`timescale 1ns/10ps

module vtb_top_reset_tb;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  wire [7:0] ld_ready;
  wire       ld_start;
  wire [7:0] st_valid;
  wire [7:0] vrf_wr_valid;
  wire [7:0] vrf_rd_ready;
  wire       op_ready;
  wire       reg_ack;
  wire       scan_clk_out;

  vtb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .ld_valid     (8'd0),
    .ld_ready     (ld_ready),
    .ld_data      (2048'd0),
    .ld_start     (ld_start),
    .st_valid     (st_valid),
    .st_ready     (8'd0),
    .st_data      (),
    .st_mask      (),
    .st_addr      (),
    .vrf_wr_valid (vrf_wr_valid),
    .vrf_wr_field (),
    .vrf_wr_mask  (),
    .vrf_wr_data  (),
    .vrf_rd_valid (8'd0),
    .vrf_rd_ready (vrf_rd_ready),
    .vrf_rd_field (24'd0),
    .vrf_rd_mask  (256'd0),
    .vrf_rd_data  (2048'd0),
    .op_valid     (1'b0),
    .op_ready     (op_ready),
    .op_desc      (64'd0),
    .reg_req      (1'b0),
    .reg_ack      (reg_ack),
    .reg_write    (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_rdata    (),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (),
    .scan_clk_out (scan_clk_out)
  );

  // Core clock at 1.125 GHz, register port clock at 100 MHz
  initial begin
    clk = 1'b0;
    forever #0.4444 clk = ~clk;
  end

  localparam real REGISTER_PERIOD_NS = 10.0;

  initial begin
    reg_clk = 1'b0;
    #0.13;
    forever #(REGISTER_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Shortest resets that the specification allows
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REGISTER_RESET_CYCLES = 2;

  // Checks before the power-up rule is met are reported apart and not counted
  int    failures = 0;
  int    outside_failures = 0;
  bit    outside_rule = 0;
  bit    outside_seen [8];
  string output_names [8] = '{"ld_ready", "ld_start", "st_valid", "vrf_wr_valid", "vrf_rd_ready", "op_ready",
                              "scan_clk_out", "reg_ack"};

  task automatic check_bits(string when, int output_index, logic [7:0] value, int width);
    string name;
    int unknown;
    name = output_names[output_index];
    for (int index = width; index < 8; index++)
      value[index] = 1'b0;
    unknown = 0;
    for (int index = 0; index < width; index++)
      if (value[index] !== 1'b0 && value[index] !== 1'b1)
        unknown++;
    if (unknown == 0) begin
      $display("reset_x: known %s: %s = %b", when, name, value);
    end else if (outside_rule) begin
      $display("reset_x: outside rule: %s: %s has %0d unknown bits (%b)", when, name, unknown, value);
      outside_failures++;
      outside_seen[output_index] = 1'b1;
    end else begin
      $display("reset_x: FAIL %s: %s has %0d unknown bits (%b)", when, name, unknown, value);
      failures++;
    end
  endtask

  // Check every control output
  task automatic check_all(string when);
    check_bits(when, 0, 8'(ld_ready), 8);
    check_bits(when, 1, 8'(ld_start), 1);
    check_bits(when, 2, 8'(st_valid), 8);
    check_bits(when, 3, 8'(vrf_wr_valid), 8);
    check_bits(when, 4, 8'(vrf_rd_ready), 8);
    check_bits(when, 5, 8'(op_ready), 1);
    check_bits(when, 6, 8'(scan_clk_out), 1);
    check_bits(when, 7, 8'(reg_ack), 1);
  endtask

  // Assert one reset alone for its shortest time, then check during it and after its release
  task automatic core_reset(string when);
    $display("reset_x: %s: rst_n asserted alone", when);
    @(negedge clk) rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    check_all({when, ", rst_n asserted"});
    rst_n = 1'b1;
    repeat (24) @(negedge clk);
    check_all({when, ", rst_n released"});
  endtask

  task automatic register_reset(string when);
    $display("reset_x: %s: reg_rst_n asserted alone", when);
    @(negedge reg_clk) reg_rst_n = 1'b0;
    repeat (REGISTER_RESET_CYCLES) @(negedge reg_clk);
    check_all({when, ", reg_rst_n asserted"});
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    check_all({when, ", reg_rst_n released"});
  endtask

  // Power-up with both resets asserted together for the shortest overlap
  task automatic power_up(bit core_first);
    $display("reset_x: power-up: rst_n and reg_rst_n asserted together");
    #(REGISTER_RESET_CYCLES * REGISTER_PERIOD_NS);
    @(negedge clk);
    check_all("power-up, both asserted");
    if (core_first) begin
      rst_n = 1'b1;
      repeat (24) @(negedge clk);
      check_all("power-up, rst_n released first");
      @(negedge reg_clk) reg_rst_n = 1'b1;
      repeat (4) @(negedge reg_clk);
    end else begin
      @(negedge reg_clk) reg_rst_n = 1'b1;
      repeat (4) @(negedge reg_clk);
      check_all("power-up, reg_rst_n released first");
      @(negedge clk) rst_n = 1'b1;
      repeat (24) @(negedge clk);
    end
    check_all("power-up, both released");
  endtask

  string order;

  initial begin
    if (!$value$plusargs("order=%s", order))
      order = "core_first";
    if ($test$plusargs("inject_x")) begin
      $display("reset_x: op_ready is forced unknown");
      force op_ready = 1'bx;
    end

    $display("reset_x: order %s", order);

    // Power-up by the rule, then each reset alone
    if (order == "core_first") begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      power_up(1'b1);
      core_reset("later");
      register_reset("later");
    end else if (order == "register_first") begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      power_up(1'b0);
      register_reset("later");
      core_reset("later");

    // Power-up against the rule, with one reset alone and then the other. Outputs must be
    // known again once rst_n has been asserted after reg_rst_n.
    end else if (order == "core_alone") begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      #0.2;
      outside_rule = 1'b1;
      core_reset("from power-up");
      register_reset("after rst_n");
      check_all("after both");
      outside_rule = 1'b0;
      core_reset("rst_n again");
    end else if (order == "register_alone") begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      #0.2;
      outside_rule = 1'b1;
      register_reset("from power-up");
      outside_rule = 1'b0;
      core_reset("after reg_rst_n");
    end else begin
      $display("reset_x: FAIL unknown order %s", order);
      failures++;
    end

    // Name the outputs that were unknown before the power-up rule was met
    if (outside_failures > 0) begin
      string names;
      names = "";
      for (int index = 0; index < 8; index++)
        if (outside_seen[index]) begin
          if (names == "")
            names = output_names[index];
          else
            names = {names, ", ", output_names[index]};
        end
      $display("reset_x: OUTSIDE RULE vtb_top order=%s: unknown in %0d checks before the power-up rule was met (%s)",
               order, outside_failures, names);
    end
    if (failures == 0)
      $display("reset_x: PASS vtb_top order=%s", order);
    else
      $display("reset_x: FAIL vtb_top order=%s, %0d outputs unknown", order, failures);
    $finish;
  end

  initial begin
    #20000;
    $display("reset_x: FAIL time-out");
    $finish;
  end

endmodule
