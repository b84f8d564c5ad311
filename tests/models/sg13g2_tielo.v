// Tie-low cell of the kit, for simulation of the RTL

module sg13g2_tielo (
  output wire L_LO
);

  assign L_LO = 1'b0;

endmodule
