// Scan chain with wrong cuts

// u_flop_1 takes its scan enable through an OR with op_valid, and u_flop_2
// and u_flop_3 have it tied, high and low. u_tile_b gets the same OR as its
// scan enable. The cuts of scan_cuts_bad.sdc are therefore wrong for
// u_flop_1/SI, u_flop_2/SI, u_lockup/D and the scan inputs of u_tile_b in
// func, and for u_flop_3/D and both tiles' data_in in shift, where
// u_tile_flop_1 inside the tile takes data_in with its scan enable tied low.
module scan_cuts_bad (clk, scan_en, scan_in, scan_out, op_valid, data_in, data_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input op_valid;
  input data_in;
  output data_out;

  wire scan_enable;
  wire mixed_enable;
  wire high;
  wire low;
  wire gated_clk;
  wire chain_0;
  wire chain_1;
  wire chain_latched;
  wire chain_2;
  wire chain_3;
  wire tile_a_0;
  wire tile_a_1;
  wire tile_b_0;
  wire tile_b_1;

  // Scan enables
  BUFx2_ASAP7_75t_L u_enable_buffer (.A(scan_en), .Y(scan_enable));
  OR2x2_ASAP7_75t_L u_enable_or (.A(scan_en), .B(op_valid), .Y(mixed_enable));
  TIEHIx1_ASAP7_75t_L u_tie_high (.H(high));
  TIELOx1_ASAP7_75t_L u_tie_low (.L(low));

  // Chain
  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(op_valid), .SE(scan_enable), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_flop_0 (.CLK(gated_clk), .D(data_in), .SE(scan_enable), .SI(scan_in), .QN(chain_0));
  SDFHx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(chain_0), .SE(mixed_enable), .SI(chain_0), .QN(chain_1));
  DLLx1_ASAP7_75t_L u_lockup (.CLK(clk), .D(chain_1), .Q(chain_latched));
  SDFHx1_ASAP7_75t_L u_flop_2 (.CLK(clk), .D(chain_1), .SE(high), .SI(chain_latched), .QN(chain_2));
  scan_cuts_bad_tile u_tile_a (.clk(clk), .scan_en(scan_enable), .scan_in({tile_b_0, chain_2}),
    .scan_out({tile_a_1, tile_a_0}), .data_in(data_in), .data_out(data_out));
  scan_cuts_bad_tile u_tile_b (.clk(clk), .scan_en(mixed_enable), .scan_in({chain_3, tile_a_0}),
    .scan_out({tile_b_1, tile_b_0}), .data_in(data_in), .data_out());
  SDFHx1_ASAP7_75t_L u_flop_3 (.CLK(clk), .D(chain_2), .SE(low), .SI(tile_a_1), .QN(chain_3));

  // Scan output
  BUFx2_ASAP7_75t_L u_scan_out (.A(tile_b_1), .Y(scan_out));
endmodule
