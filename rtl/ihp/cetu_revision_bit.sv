module cetu_revision_bit #(
  parameter bit LEVEL = 1'b0
) (
  output logic value
);

  logic low;
  logic high;

  // both cells stay in every build, so a later change can move the net to the
  // other one on Metal1 to Metal2 without touching the base layers
  sg13g2_tielo u_tie_low (
    .L_LO(low)
  );

  sg13g2_tiehi u_tie_high (
    .L_HI(high)
  );

  assign value = LEVEL ? high : low;

endmodule
