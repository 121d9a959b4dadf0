// Scan enable qualification and chain outputs.
module sse_scan_ctrl (
  input  logic       scan_mode,
  input  logic       scan_en,
  output logic       scan_enable,
  output logic [7:0] scan_out
);

  // SCAN ENABLE
  sg13g2_and2_1 u_scan_enable (
    .A (scan_en),
    .B (scan_mode),
    .X (scan_enable)
  );

  // CHAIN OUTPUTS
  // Input B of each gate is tied low here, and the chain stitcher reconnects
  // it to the last flop of its chain. The output stays low outside scan mode.
  sg13g2_and2_1 u_scan_out_0 (
    .A (scan_mode),
    .B (1'b0),
    .X (scan_out[0])
  );

  sg13g2_and2_1 u_scan_out_1 (
    .A (scan_mode),
    .B (1'b0),
    .X (scan_out[1])
  );

  sg13g2_and2_1 u_scan_out_2 (
    .A (scan_mode),
    .B (1'b0),
    .X (scan_out[2])
  );

  sg13g2_and2_1 u_scan_out_3 (
    .A (scan_mode),
    .B (1'b0),
    .X (scan_out[3])
  );

  sg13g2_and2_1 u_scan_out_4 (
    .A (scan_mode),
    .B (1'b0),
    .X (scan_out[4])
  );

  sg13g2_and2_1 u_scan_out_5 (
    .A (scan_mode),
    .B (1'b0),
    .X (scan_out[5])
  );

  sg13g2_and2_1 u_scan_out_6 (
    .A (scan_mode),
    .B (1'b0),
    .X (scan_out[6])
  );

  sg13g2_and2_1 u_scan_out_7 (
    .A (scan_mode),
    .B (1'b0),
    .X (scan_out[7])
  );

endmodule
