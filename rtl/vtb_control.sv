// Command and status, core clock side

module vtb_control (
  input  logic       clk,
  input  logic       reset_n,

  // Command channels from the register port
  input  logic       start_request,
  output logic       start_acknowledge,
  input  logic       clear_request,
  output logic       clear_acknowledge,

  // Command pulses
  output logic       start,
  output logic       clear,

  // Status
  input  logic       chain_error_event,
  input  logic       block_empty,
  input  logic       bist_busy,
  input  logic       bist_done,
  input  logic [7:0] bist_result,

  // Status snapshot for the register port
  input  logic       snapshot_request,
  output logic       snapshot_acknowledge,
  output logic       held_busy,
  output logic       held_done,
  output logic       held_chain_error,
  output logic       held_idle,
  output logic [7:0] held_result
);

  logic start_seen;
  logic clear_seen;
  logic chain_error;
  logic idle;

  vtb_sync u_sync_start (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (start_request),
    .data_out (start_seen)
  );

  vtb_sync u_sync_clear (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (clear_request),
    .data_out (clear_seen)
  );

  // Four-phase acknowledge, one pulse per request
  assign start = start_seen & !start_acknowledge;
  assign clear = clear_seen & !clear_acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_acknowledge <= 1'b0;
      clear_acknowledge <= 1'b0;
      chain_error <= 1'b0;
      idle <= 1'b0;
    end else begin
      start_acknowledge <= start_seen;
      clear_acknowledge <= clear_seen;
      if (chain_error_event)
        chain_error <= 1'b1;
      else if (clear)
        chain_error <= 1'b0;
      idle <= block_empty;
    end
  end

  // Take every status bit in one cycle on each toggle of the request
  // The held bits change only on the edge that toggles the acknowledge, so they are steady
  // whenever the register port sees the acknowledge match its request. The handshake has no
  // reset, because reads must still complete while rst_n is asserted. It settles by itself
  // once the request is steady.
  logic snapshot_seen;

  vtb_sync u_sync_snapshot (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (snapshot_request),
    .data_out (snapshot_seen)
  );

  always_ff @(posedge clk) begin
    snapshot_acknowledge <= snapshot_seen;
    if (snapshot_seen != snapshot_acknowledge) begin
      held_busy <= bist_busy;
      held_done <= bist_done;
      held_chain_error <= chain_error;
      held_idle <= idle;
      held_result <= bist_result;
    end
  end

endmodule
