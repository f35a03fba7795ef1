// Reset synchronizer

module vtb_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_1;
  logic stage_2;

  // Assert at once, release on the second edge
  // The top places a copy beside each group of handshake pins. The keep attribute stops
  // synthesis from merging the copies, whose inputs are all the same.
  (* keep *)
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign reset_out_n = stage_2;

endmodule
