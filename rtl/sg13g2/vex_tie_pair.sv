module vex_tie_pair (
  output logic high,
  output logic low
);

  (* keep *)
  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* keep *)
  sg13g2_tielo u_low (
    .L_LO (low)
  );

endmodule
