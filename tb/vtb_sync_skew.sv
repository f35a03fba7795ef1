// Synchronizer model with random resolution

module vtb_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage_1;
  logic stage_2;
  logic late;
  int   skew_percent;

  // Chance of a late resolution in percent, none unless +sync_skew=P is given
  initial begin
    if (!$value$plusargs("sync_skew=%d", skew_percent))
      skew_percent = 0;
  end

  // Keep the old value one more cycle at random when the input changes, as a first stage that
  // goes metastable may resolve either way. Bits that change on one source edge can then
  // arrive a destination cycle apart.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_1 <= RESET_VALUE;
      stage_2 <= RESET_VALUE;
      late <= 1'b0;
    end else begin
      late <= 1'b0;
      if (data_in != stage_1 && !late && $urandom_range(99) < skew_percent)
        late <= 1'b1;
      else
        stage_1 <= data_in;
      stage_2 <= stage_1;
    end
  end

  assign data_out = stage_2;

endmodule
