// ============================================================================
// sg13g2_slgcp_1.v  Two-state model of the kit's scan clock gate
// ============================================================================

// Liberty gives this cell no function that Yosys reads, so the cell models
// made from Liberty need this one beside them.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
