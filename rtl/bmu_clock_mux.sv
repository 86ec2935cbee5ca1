// Test clock mux

module bmu_clock_mux (
  input  logic clk_core,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  logic core_select;

  // ASAP7 has no MUX2 cell, so the mux is an AO22 fed by an inverted select. Both are
  // instantiated to keep one fixed cell at the clock root that synthesis cannot restructure.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (core_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_core),
    .A2 (core_select),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk)
  );

endmodule
