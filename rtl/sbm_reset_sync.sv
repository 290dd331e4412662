// ============================================================================
// sbm_reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module sbm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic sync_meta;
  logic sync_stable;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_meta <= 1'b0;
      sync_stable <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_stable <= sync_meta;
    end
  end

  // Scan mode hands the reset pin straight to the domain so that the tester
  // controls every asynchronous reset.
  assign rst_out_n = scan_mode ? rst_in_n : sync_stable;

endmodule
