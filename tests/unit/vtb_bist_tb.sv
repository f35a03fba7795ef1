// Memory test bench with faulty macros

`timescale 1ns / 1ps

module vtb_bist_tb;

  localparam real CLOCK_HALF = 0.4444;
  localparam real REGISTER_CLOCK_HALF = 5.0;

  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] RESULT = 16'h000C;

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

  // Register access, four-phase
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // Faults in one macro model
  // A stuck cell holds its bit at 1 after every clock edge. A late flip sets a bit of bank 0's
  // top word once the last down element has written it, so that only the final read sees it.
  bit stuck_on = 1'b0;
  bit flip_armed = 1'b0;
  int top_word_zeros = 0;

  always @(negedge clk) begin
    if (stuck_on)
      dut.g_bank[6].u_staging_bank.u_ram.u_macro.words[37][17] = 1'b1;
    if (flip_armed && top_word_zeros == 3) begin
      dut.g_bank[0].u_staging_bank.u_ram.u_macro.words[127][5] = 1'b1;
      flip_armed = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (flip_armed && dut.g_bank[0].u_staging_bank.u_ram.write_enable
        && dut.g_bank[0].u_staging_bank.u_ram.write_address == 7'd127
        && dut.g_bank[0].u_staging_bank.u_ram.write_data == 64'd0)
      top_word_zeros++;
  end

  // The result must be steady on the edge before DONE rises, since DONE qualifies it across
  // the clock crossing
  int result_moves = 0;
  logic       previous_done = 1'b0;
  logic [7:0] previous_result = '0;

  always @(posedge dut.u_bist.clk) begin
    if (dut.u_bist.done && !previous_done && dut.u_bist.result !== previous_result)
      result_moves++;
    previous_done <= dut.u_bist.done;
    previous_result <= dut.u_bist.result;
  end

  // One test through the register port
  task automatic run_test(input string name, input logic [7:0] failing);
    logic [31:0] status;
    logic [31:0] result;
    int          start;

    $display("%s: BIST_START", name);
    start = $time;
    register_access(1'b1, CONTROL, 32'd1, status);
    status = 32'd0;
    for (int poll = 0; poll < 200 && !status[1]; poll++)
      register_access(1'b0, STATUS, 32'd0, status);
    register_access(1'b0, RESULT, 32'd0, result);
    $display("%s: STATUS %08h, BIST_RESULT %08h after %0d ns", name, status, result, $time - start);
    check({name, ": BIST_DONE"}, status[1] === 1'b1 && status[0] === 1'b0);
    check({name, ": BIST_FAIL"}, status[2] === (failing != 8'd0));
    check({name, ": BIST_RESULT"}, result === {24'd0, failing});
    register_access(1'b1, CONTROL, 32'd2, status);
    repeat (8) @(posedge reg_clk);
  endtask

  // Watchdog
  initial begin
    #200000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  logic [31:0] value;

  initial begin
    $display("reset");
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Good macros
    run_test("good macros", 8'h00);

    // Stuck cell in bank 6, the bank farthest from the engine on another phase in test modes
    stuck_on = 1'b1;
    run_test("bank 6 cell 37 bit 17 stuck at 1", 8'h40);
    stuck_on = 1'b0;

    // Bit flipped in bank 0 after the last write of its top word
    top_word_zeros = 0;
    flip_armed = 1'b1;
    run_test("bank 0 word 127 flipped before the last read", 8'h01);
    check("flip applied", !flip_armed);

    // Good again, after each macro has been rewritten
    run_test("good macros again", 8'h00);
    check("result steady on the edge before BIST_DONE", result_moves == 0);

    register_access(1'b0, STATUS, 32'd0, value);
    check("block idle", value[4] === 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
