module sch_reset_mux (
  input  logic test_mode,
  input  logic test_reset_n,
  input  logic sync_reset_n,
  output logic reset_n
);

  logic function_mode;

  // Library cells, since synthesis folds a written select into a gate with
  // a consensus term, through which the raw reset passes test_mode low.
  INVx1_ASAP7_75t_L u_invert (
    .A(test_mode),
    .Y(function_mode)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1(test_mode),
    .A2(test_reset_n),
    .B1(function_mode),
    .B2(sync_reset_n),
    .Y (reset_n)
  );

endmodule
