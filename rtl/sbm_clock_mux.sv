// ============================================================================
// sbm_clock_mux.sv  Functional or scan clock select
// ============================================================================

module sbm_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  // A kit cell is instantiated so that synthesis keeps one known mux at the
  // root of the domain, where the clock tree and the SDC can find it.
  sg13g2_mux2_2 u_mux (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule
