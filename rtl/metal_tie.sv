module metal_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties are kept and placed side by side, so that a change of the metal layers alone can move
  // the bit from one to the other.
  (* keep *)
  TIEHIx1_ASAP7_75t_L u_high (
    .H (high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_L u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
