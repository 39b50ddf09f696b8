// Clock select between the functional clock and the scan clock.
module afc_clock_mux (
  input  logic clock_func,
  input  logic clock_test,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  // select is static within a mode, so the AND-OR form cannot glitch in use
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clock_func),
    .A2 (select_n),
    .B1 (clock_test),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
