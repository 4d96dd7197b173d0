module vex_tie_pair (
  output logic high,
  output logic low
);

  // proof model: both outputs low, so that every configuration bit reads zero
  (* keep *)
  sg13g2_tielo u_high (
    .L_LO (high)
  );

  (* keep *)
  sg13g2_tielo u_low (
    .L_LO (low)
  );

endmodule
