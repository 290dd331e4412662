// ============================================================================
// sbm_sync.sv  Two-flop synchronizer
// ============================================================================

module sbm_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // Nothing may sit between the source register and sync_meta, because the
  // crossing is bounded by set_max_delay on the wire alone.
  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= RESET_VALUE;
      sync_stable <= RESET_VALUE;
    end else begin
      sync_meta <= async_in;
      sync_stable <= sync_meta;
    end
  end

  assign sync_out = sync_stable;

endmodule
