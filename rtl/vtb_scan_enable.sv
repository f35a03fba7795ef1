// Scan enable register

module vtb_scan_enable (
  input  logic clk,
  input  logic scan_en_in,
  output logic scan_en_out
);

  // The keep attribute stops synthesis from merging the boundary register with the phase 0
  // register, which takes the same pin on the same clock.
  (* keep *)
  always_ff @(posedge clk) begin
    scan_en_out <= scan_en_in;
  end

endmodule
