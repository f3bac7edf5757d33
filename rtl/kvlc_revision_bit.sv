// One bit of the metal revision, taken from a tie cell with one of the other level beside it.
module kvlc_revision_bit #(
  parameter logic LEVEL = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // The cell of the other level is kept with its output open, so that a
  // metal-only revision can flip the bit by moving the output to it.
  sg13g2_tiehi u_tie_high (
    .L_HI (high)
  );

  sg13g2_tielo u_tie_low (
    .L_LO (low)
  );

  assign value = LEVEL ? high : low;

endmodule
