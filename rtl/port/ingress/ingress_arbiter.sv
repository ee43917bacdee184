// Tributary round-robin arbiter

module ingress_arbiter (
  input  logic [31:0] request,
  input  logic [31:0] above_last,
  input  logic [31:0] two_runs,
  output logic        any,
  output logic [31:0] grant,
  output logic        grant_two,
  output logic [31:0] next_above
);

  logic [31:0] masked;
  logic [31:0] masked_below;
  logic [31:0] plain_below;
  logic [31:0] masked_grant;
  logic [31:0] plain_grant;
  logic        masked_any;
  logic        masked_two;
  logic        plain_two;

  assign masked = request & above_last;

  // Find the lowest request at or above the pointer, else the lowest overall
  ingress_prefix u_masked_prefix (
    .bits      (masked),
    .two       (two_runs),
    .below     (masked_below),
    .any       (masked_any),
    .first_two (masked_two)
  );

  ingress_prefix u_plain_prefix (
    .bits      (request),
    .two       (two_runs),
    .below     (plain_below),
    .any       (any),
    .first_two (plain_two)
  );

  assign masked_grant = masked & ~masked_below;
  assign plain_grant = request & ~plain_below;
  assign grant = masked_any ? masked_grant : plain_grant;
  assign grant_two = masked_any ? masked_two : plain_two;

  // Point the next pick above the winner
  assign next_above = masked_any ? masked_below : plain_below;

endmodule
