module hce_metal_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties are kept and only one drives the bit, so that a change of the metal alone can move
  // the bit to the other tie.
  (* dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  (* dont_touch = "true" *)
  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
