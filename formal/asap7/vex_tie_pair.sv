module vex_tie_pair (
  output logic high,
  output logic low
);

  // proof model: both outputs low, so that every configuration bit reads zero
  (* keep *)
  TIELOx1_ASAP7_75t_R u_high (
    .L (high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

endmodule
