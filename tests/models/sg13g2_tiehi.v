// Tie-high cell of the kit, for simulation of the RTL

module sg13g2_tiehi (
  output wire L_HI
);

  assign L_HI = 1'b1;

endmodule
