// Register port

module vtb_register_port (
  input  logic        clk,
  input  logic        reset_n,

  // Four-phase register access
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Command channels to the core clock
  output logic        start_request,
  input  logic        start_acknowledge,
  output logic        clear_request,
  input  logic        clear_acknowledge,

  // Status snapshot from the core clock
  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  input  logic        held_busy,
  input  logic        held_done,
  input  logic        held_chain_error,
  input  logic        held_idle,
  input  logic [7:0]  held_result
);

  // Register map
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] RESULT_ADDRESS = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h5654_4201;

  // Synchronize the acknowledges
  logic start_seen;
  logic clear_seen;
  logic snapshot_seen;

  vtb_sync u_sync_start (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (start_acknowledge),
    .data_out (start_seen)
  );

  vtb_sync u_sync_clear (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (clear_acknowledge),
    .data_out (clear_seen)
  );

  vtb_sync u_sync_snapshot (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_seen)
  );

  // Read data from the held snapshot
  logic [7:0]  result_valid;
  logic [31:0] read_value;

  assign result_valid = held_done ? held_result : 8'd0;

  always_comb begin
    case (reg_addr)
      ID_ADDRESS: read_value = ID_VALUE;
      STATUS_ADDRESS: read_value = {27'd0, held_idle, held_chain_error, |result_valid, held_done, held_busy};
      RESULT_ADDRESS: read_value = {24'd0, result_valid};
      default: read_value = 32'd0;
    endcase
  end

  // Take no access until the acknowledge synchronizers hold the core side's levels
  logic [1:0] warm;

  always_ff @(posedge clk) begin
    if (!reset_n)
      warm <= 2'b00;
    else
      warm <= {warm[0], 1'b1};
  end

  // Access handshake
  // Every access toggles the snapshot request and completes once the core side has answered,
  // so a read returns status that the core held in one cycle after reg_req rose.
  logic acknowledge;
  logic waiting;
  logic access;
  logic complete;
  logic control_write;

  assign access = reg_req & !acknowledge & !waiting & warm[1];
  assign complete = waiting & (snapshot_seen == snapshot_request);
  assign control_write = access & reg_write & (reg_addr == CONTROL_ADDRESS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      waiting <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (access) begin
        waiting <= 1'b1;
        snapshot_request <= !snapshot_request;
      end else if (complete) begin
        waiting <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!reg_req) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Drop the acknowledge as soon as reg_rst_n is asserted, before the next reg_clk edge
  assign reg_ack = acknowledge & reset_n;

  // Capture the read data
  // The ID bits that are 1 have one next state, so synthesis would merge their
  // registers into one. Each bit keeps its own, so that every output has a
  // partner in the netlist.
  (* keep *) always_ff @(posedge clk) begin
    if (complete)
      reg_rdata <= reg_write ? 32'd0 : read_value;
  end

  // Command channels, a write while a request is out is sent after it
  logic start_pending;
  logic clear_pending;
  logic start_raise;
  logic clear_raise;

  assign start_raise = start_pending & !start_request & !start_seen;
  assign clear_raise = clear_pending & !clear_request & !clear_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
      clear_pending <= 1'b0;
      start_request <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      start_pending <= (start_pending & !start_raise) | (control_write & reg_wdata[0]);
      clear_pending <= (clear_pending & !clear_raise) | (control_write & reg_wdata[1]);
      if (start_raise)
        start_request <= 1'b1;
      else if (start_seen)
        start_request <= 1'b0;
      if (clear_raise)
        clear_request <= 1'b1;
      else if (clear_seen)
        clear_request <= 1'b0;
    end
  end

endmodule
