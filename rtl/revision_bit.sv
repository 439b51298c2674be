// Revision bit cell

module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Keep both tie cells side by side in the base, so that a metal revision can move the bit's net from one to the other
  (* keep *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
