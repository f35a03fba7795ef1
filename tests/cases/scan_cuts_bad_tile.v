// Tile of the scan chain with wrong cuts

// Chain 1 passes straight from scan_in[1] to scan_out[1].
module scan_cuts_bad_tile (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;

  wire scan_enable;
  wire low;
  wire state_0;
  wire state_1;

  // Scan enables
  BUFx2_ASAP7_75t_L u_enable_buffer (.A(scan_en), .Y(scan_enable));
  TIELOx1_ASAP7_75t_L u_tie_low (.L(low));

  // Chains
  SDFHx1_ASAP7_75t_L u_tile_flop_0 (.CLK(clk), .D(state_1), .SE(scan_enable), .SI(scan_in[0]), .QN(state_0));
  SDFHx1_ASAP7_75t_L u_tile_flop_1 (.CLK(clk), .D(data_in), .SE(low), .SI(state_0), .QN(state_1));
  BUFx2_ASAP7_75t_L u_scan_out_0 (.A(state_1), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L u_scan_out_1 (.A(scan_in[1]), .Y(scan_out[1]));

  // Output
  BUFx2_ASAP7_75t_L u_data_out (.A(state_0), .Y(data_out));
endmodule
