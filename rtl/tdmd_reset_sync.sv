// Reset synchronizer with synchronous assertion and release

module tdmd_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic port_open,
  output logic open_now,
  output logic reset_n
);

  // The raw reset only feeds the D pin of s1, so the domain enters reset on
  // the third edge as well as leaving it there. The clock must run meanwhile.
  // s1 and s2 form the synchronizer proper. Only s2 fans out, closing the
  // ports one edge before s3 puts the domain into reset.
  logic s1;
  logic s2;
  logic s3;

  always_ff @(posedge clk) begin
    s1 <= reset_in_n;
    s2 <= s1;
    s3 <= s2;
  end

  // scan bypass
  assign port_open = scan_mode ? reset_in_n : s2;
  assign open_now  = scan_mode ? reset_in_n : (s2 & s3);
  assign reset_n   = scan_mode ? reset_in_n : s3;

endmodule
