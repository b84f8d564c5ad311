// Reset synchronizer with synchronous assertion and release

module tdmd_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic open_next,
  output logic open_now,
  output logic reset_n
);

  // The raw reset only feeds the D pin of s1, so the domain enters reset on
  // the third edge as well as leaving it there. The clock must run meanwhile.
  logic s1;
  logic s2;
  logic s3;

  always_ff @(posedge clk) begin
    s1 <= reset_in_n;
    s2 <= s1;
    s3 <= s2;
  end

  // scan bypass
  assign open_next = scan_mode ? reset_in_n : s1;
  assign open_now  = scan_mode ? reset_in_n : (s2 & s3);
  assign reset_n   = scan_mode ? reset_in_n : s3;

endmodule
