// Stepping code of CONTROL from the kit's tie cells, 0xB0 in B0

module tdmd_stepping (
  output logic [7:0] stepping
);

  // Every bit has a tie-high and a tie-low cell side by side, and its net is
  // on the one that gives its value. The other cell's output is left open, so
  // that a metal respin can give a later stepping its own code by moving the
  // net to it. Synthesis keeps both cells by their u_cell names.
  // verilator lint_off PINCONNECTEMPTY

  // bit 7, 1
  sg13g2_tiehi u_cell_high7 (
    .L_HI (stepping[7])
  );

  sg13g2_tielo u_cell_low7 (
    .L_LO ()
  );

  // bit 6, 0
  sg13g2_tiehi u_cell_high6 (
    .L_HI ()
  );

  sg13g2_tielo u_cell_low6 (
    .L_LO (stepping[6])
  );

  // bit 5, 1
  sg13g2_tiehi u_cell_high5 (
    .L_HI (stepping[5])
  );

  sg13g2_tielo u_cell_low5 (
    .L_LO ()
  );

  // bit 4, 1
  sg13g2_tiehi u_cell_high4 (
    .L_HI (stepping[4])
  );

  sg13g2_tielo u_cell_low4 (
    .L_LO ()
  );

  // bit 3, 0
  sg13g2_tiehi u_cell_high3 (
    .L_HI ()
  );

  sg13g2_tielo u_cell_low3 (
    .L_LO (stepping[3])
  );

  // bit 2, 0
  sg13g2_tiehi u_cell_high2 (
    .L_HI ()
  );

  sg13g2_tielo u_cell_low2 (
    .L_LO (stepping[2])
  );

  // bit 1, 0
  sg13g2_tiehi u_cell_high1 (
    .L_HI ()
  );

  sg13g2_tielo u_cell_low1 (
    .L_LO (stepping[1])
  );

  // bit 0, 0
  sg13g2_tiehi u_cell_high0 (
    .L_HI ()
  );

  sg13g2_tielo u_cell_low0 (
    .L_LO (stepping[0])
  );

  // verilator lint_on PINCONNECTEMPTY

endmodule
