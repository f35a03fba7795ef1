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

  // The two ends of this path are 640 um apart. The ready beside tile 0 is therefore made from a
  // credit count of its own, and the entries beside bank 0 decide from their own state alone
  // when to load, so that no signal crosses the strip between two gates.
  logic ready;
  logic take;
  logic pop;

  assign take = in_valid & ready;
  assign pop = out_valid & out_ready;

  // Credits, one for each free entry
  logic [1:0] credits;
  logic [1:0] credits_next;

  assign credits_next = credits - 2'(take) + 2'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 2'd2;
      ready <= 1'b0;
    end else begin
      credits <= credits_next;
      ready <= credits_next != 2'd0;
    end
  end

  // Drive tile 0's ready from a copy that has no other load. The shared register also fed the
  // entry state beside bank 0 and was placed there, 590 um from the pin. The keep attribute stops
  // synthesis from merging the copy back.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n)
      in_ready <= 1'b0;
    else
      in_ready <= credits_next != 2'd0;
  end

  // Entry state beside bank 0
  logic head_valid;
  logic spare_valid;

  assign out_valid = head_valid;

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
