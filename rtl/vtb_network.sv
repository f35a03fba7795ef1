// Byte network

module vtb_network
  import vtb_layout_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [255:0]            in_data,
  input  logic [CONTROL_BITS-1:0] in_control,
  input  logic [SIDE_BITS-1:0]    in_side,
  output logic                    out_valid,
  output logic [255:0]            out_data,
  output logic [SIDE_BITS-1:0]    out_side,
  output logic                    next_valid,
  output logic [SIDE_BITS-1:0]    next_side
);

  localparam int NETWORK_PORTS = 32;
  localparam int NETWORK_STAGES = 9;
  localparam int NETWORK_SWITCHES = 16;
  localparam int FIRST_CYCLE_STAGES = 5;
  localparam int SECOND_CYCLE_STAGES = NETWORK_STAGES - FIRST_CYCLE_STAGES;

  logic [NETWORK_STAGES-1:0][NETWORK_SWITCHES-1:0] load_select;
  logic [NETWORK_STAGES-1:0][NETWORK_SWITCHES-1:0] select;
  logic [SECOND_CYCLE_STAGES-1:0][NETWORK_SWITCHES-1:0] middle_select;
  logic [NETWORK_STAGES-1:0][NETWORK_PORTS-1:0][7:0] stage_in;
  logic [NETWORK_STAGES-1:0][NETWORK_PORTS-1:0][7:0] stage_out;
  logic [NETWORK_PORTS-1:0][7:0] middle_data;
  logic [SIDE_BITS-1:0] middle_side;
  logic middle_valid;
  logic middle_clk;
  logic out_clk;

  // Look up the load settings of the window
  assign load_select = vtb_network_table_pkg::load_settings(in_control[CONTROL_FIELDS_LSB+:3],
                                                            in_control[CONTROL_WIDTH_LSB+:2],
                                                            in_control[CONTROL_WINDOW_LSB+:3]);

  // Mirror the stages for a store, which runs the inverse permutation
  for (genvar stage = 0; stage < NETWORK_STAGES; stage++) begin : g_select
    if (stage < FIRST_CYCLE_STAGES) begin : g_first
      assign select[stage] = in_control[CONTROL_STORE] ? load_select[NETWORK_STAGES-1-stage] : load_select[stage];
    end else begin : g_second
      assign select[stage] = middle_select[stage-FIRST_CYCLE_STAGES];
    end
  end

  // Switch stages
  for (genvar stage = 0; stage < NETWORK_STAGES; stage++) begin : g_stage
    localparam int DISTANCE = 1 << stage_bit(stage);
    if (stage == 0) begin : g_from_input
      assign stage_in[stage] = in_data;
    end else if (stage == FIRST_CYCLE_STAGES) begin : g_from_middle
      assign stage_in[stage] = middle_data;
    end else begin : g_from_stage
      assign stage_in[stage] = stage_out[stage-1];
    end
    for (genvar position = 0; position < NETWORK_SWITCHES; position++) begin : g_switch
      localparam int LOWER = switch_lower_wire(stage, position);
      localparam int UPPER = LOWER + DISTANCE;
      assign stage_out[stage][LOWER] = select[stage][position] ? stage_in[stage][UPPER] : stage_in[stage][LOWER];
      assign stage_out[stage][UPPER] = select[stage][position] ? stage_in[stage][LOWER] : stage_in[stage][UPPER];
    end
  end

  // Gate the data registers
  vtb_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  vtb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (middle_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Register after stage 5
  always_ff @(posedge clk) begin
    if (!rst_n)
      middle_valid <= 1'b0;
    else
      middle_valid <= in_valid;
  end

  always_ff @(posedge middle_clk) begin
    middle_data <= stage_out[FIRST_CYCLE_STAGES-1];
    middle_side <= in_side;
    for (int stage = FIRST_CYCLE_STAGES; stage < NETWORK_STAGES; stage++) begin
      middle_select[stage-FIRST_CYCLE_STAGES] <= in_control[CONTROL_STORE] ? load_select[NETWORK_STAGES-1-stage]
                                                                          : load_select[stage];
    end
  end

  // Register after stage 9
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= middle_valid;
  end

  always_ff @(posedge out_clk) begin
    out_data <= stage_out[NETWORK_STAGES-1];
    out_side <= middle_side;
  end

  // Show the output's valid and side one cycle early
  assign next_valid = middle_valid;
  assign next_side = middle_side;

endmodule
