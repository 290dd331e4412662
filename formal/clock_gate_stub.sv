// ============================================================================
// clock_gate_stub.sv  Ungated clock for the formal harness
// ============================================================================

module sbm_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);
  assign gated_clk = clk;
endmodule
