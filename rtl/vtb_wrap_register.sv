// Wrap path register

module vtb_wrap_register (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_mask,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [31:0]  out_mask
);

  // The two ends of this path are 640 um apart, so no signal crosses it between two gates.
  // Beside tile 0 a credit count makes the ready, and beside bank 0 the entries decide from
  // their own state alone.
  logic take;
  logic pop;

  assign pop = out_valid & out_ready;

  // Credits beside tile 0, one for each free entry
  logic       pin_take;
  logic [1:0] credits;
  logic [1:0] credits_next;

  assign pin_take = in_valid & in_ready;
  assign credits_next = credits - 2'(pin_take) + 2'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 2'd2;
      in_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      in_ready <= credits_next != 2'd0;
    end
  end

  // Entry state beside bank 0
  // A credit is left exactly while the spare entry is free, so the entries take a fragment on
  // their own spare state instead of the ready register, which is placed beside tile 0. The two
  // differ only in the first cycle after reset, when tile 0 is still in its own reset.
  logic head_valid;
  logic spare_valid;

  assign out_valid = head_valid;
  assign take = in_valid & !spare_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & !pop) | spare_valid | take;
      spare_valid <= (spare_valid | (take & head_valid)) & !pop;
    end
  end

  // Load a free entry in every cycle, whether or not a fragment arrives, so that the clock gates
  // see only local state. A fragment taken in the cycle is then already in its entry.
  logic head_clock;
  logic spare_clock;

  vtb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!head_valid | pop),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  vtb_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (!spare_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  // Hold both entries inverted, as the staging lines do, because the kit's flops have only an
  // inverted output and bank 0 then takes the true value without an inverter on each bit
  logic [255:0] spare_data_n;
  logic [31:0]  spare_mask_n;
  logic [255:0] head_data_n;
  logic [31:0]  head_mask_n;

  always_ff @(posedge spare_clock) begin
    spare_data_n <= ~in_data;
    spare_mask_n <= ~in_mask;
  end

  // Move the spare entry forward, else take the input
  always_ff @(posedge head_clock) begin
    head_data_n <= spare_valid ? spare_data_n : ~in_data;
    head_mask_n <= spare_valid ? spare_mask_n : ~in_mask;
  end

  assign out_data = ~head_data_n;
  assign out_mask = ~head_mask_n;

endmodule
