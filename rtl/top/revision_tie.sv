// One revision bit of ID from a kept tie cell, with a tie cell of the
// other value placed beside it. A metal revision moves the bit's wire from
// one to the other.
module revision_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic low;
  logic high;

  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  assign value = VALUE ? high : low;

endmodule
