module cetu_revision_bit #(
  parameter bit LEVEL = 1'b0
) (
  output logic value
);

  logic low;
  logic high;

  // two constant cells as in the IHP build, so both builds hold the same cells under the wrapper
  sky130_fd_sc_hd__conb_1 u_tie_low (
    .HI(),
    .LO(low)
  );

  sky130_fd_sc_hd__conb_1 u_tie_high (
    .HI(high),
    .LO()
  );

  assign value = LEVEL ? high : low;

endmodule
