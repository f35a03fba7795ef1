// Loads right after power-up

`timescale 1ns / 1ps

module vtb_power_up_load_tb;

  localparam real CLOCK_HALF = 0.4444;
  localparam real REGISTER_CLOCK_HALF = 5.0;
  localparam int  LOADS = 4;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          reg_clk = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic [7:0]    ld_valid = '0;
  logic [7:0]    ld_ready;
  logic [2047:0] ld_data = '0;
  logic          ld_start;
  logic [7:0]    st_valid;
  logic [7:0]    st_ready = '1;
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
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          scan_clk_out;

  vtb_top dut (.*);

  always #(CLOCK_HALF) clk = ~clk;
  always #(REGISTER_CLOCK_HALF) reg_clk = ~reg_clk;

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

  // Beat of load n at port t
  function automatic logic [255:0] beat_image(input int load, input int port);
    logic [255:0] image;
    for (int index = 0; index < 32; index++)
      image[8*index +: 8] = 8'(load * 67 + port * 32 + index + 1);
    return image;
  endfunction

  // Count edges from the release of rst_n
  int edge_count = 0;

  always @(posedge clk)
    edge_count <= rst_n ? edge_count + 1 : 0;

  // Cache: each port offers the beats of the started loads in order, each held until taken
  int started = 0;
  int offered [8];
  int taken_edge [8][LOADS];

  always @(posedge clk) begin
    if (rst_n && ld_start)
      started++;
    for (int port = 0; port < 8; port++) begin
      logic showing;
      showing = ld_valid[port];
      if (ld_valid[port] && ld_ready[port]) begin
        taken_edge[port][offered[port]] = edge_count;
        offered[port]++;
        showing = 1'b0;
      end
      if (!showing && offered[port] < started) begin
        ld_valid[port] <= 1'b1;
        ld_data[256*port +: 256] <= beat_image(offered[port], port);
      end else if (!showing) begin
        ld_valid[port] <= 1'b0;
      end
    end
  end

  // Register writes: field 0 of each load in turn, within 8 edges of the slice's beat
  int written [8];
  int late_writes = 0;
  int wrong_writes = 0;
  int worst_latency = 0;

  always @(posedge clk) begin
    for (int slice = 0; slice < 8; slice++)
      if (rst_n && vrf_wr_valid[slice]) begin
        int load;
        int latency;
        load = written[slice];
        latency = edge_count - taken_edge[slice][load];
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > 8) begin
          late_writes++;
          $display("slice %0d writes load %0d %0d edges after its beat", slice, load, latency);
        end
        if (vrf_wr_field[3*slice +: 3] != 3'd0 || vrf_wr_mask[32*slice +: 32] != '1
            || vrf_wr_data[256*slice +: 256] != beat_image(load, slice))
          wrong_writes++;
        written[slice]++;
      end
  end

  // Watchdog
  initial begin
    #20000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    // Power-up: both resets low for two reg_clk cycles
    $display("power-up reset");
    for (int port = 0; port < 8; port++) begin
      offered[port] = 0;
      written[port] = 0;
    end
    repeat (2) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Aligned one-field loads, each on both buffer sets of every tile, from the first op_ready on
    $display("%0d aligned loads F=1 W=1 N=256 from the first op_ready", LOADS);
    for (int load = 0; load < LOADS; load++) begin
      @(negedge clk);
      op_desc = {48'h2000 + 48'(256 * load), 8'd255, 1'b0, 1'b0, 2'd0, 3'd0, 1'b0};
      op_valid = 1'b1;
      do @(posedge clk); while (!op_ready);
    end
    @(negedge clk);
    op_valid = 1'b0;

    // Wait for the writes, at most 200 cycles
    for (int cycle = 0; cycle < 200 && written.sum() != 8 * LOADS; cycle++)
      @(posedge clk);
    repeat (2) @(posedge clk);
    $display("largest latency %0d edges", worst_latency);
    check("every load started", started == LOADS);
    check("every slice wrote every load", written.sum() == 8 * LOADS);
    check("every write carries its beat", wrong_writes == 0);
    check("every write within 8 edges of its beat", late_writes == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
