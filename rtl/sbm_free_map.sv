// ============================================================================
// sbm_free_map.sv  Free slot bitmap of one bank
// ============================================================================

module sbm_free_map (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // One allocation or one free a cycle
  input  logic         change_valid,
  input  logic         change_free,
  input  logic [6:0]   change_slot,

  // Result of the shared first-slot search
  input  logic         search_done,
  input  logic         search_found,
  input  logic [6:0]   search_slot,

  output logic [127:0] bitmap,
  output logic         first_valid,
  output logic [6:0]   first_slot
);

  // ==========================================================================
  // Bitmap, 1 = free
  // ==========================================================================

  // An allocation only takes a free slot and a free only returns a used
  // one, so both are a toggle of the slot's bit.
  logic [127:0] slot_select;
  logic         bitmap_clk;

  always_comb begin
    slot_select = '0;
    slot_select[change_slot] = 1'b1;
  end

  sbm_clock_gate bitmap_gate (
    .clk       (clk),
    .enable    (change_valid),
    .scan_en   (scan_en),
    .gated_clk (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk or negedge rst_n) begin
    if (!rst_n) begin
      bitmap <= '1;
    end else begin
      bitmap <= bitmap ^ slot_select;
    end
  end

  // ==========================================================================
  // Offered slot
  // ==========================================================================

  // Any free slot will do. An allocation withdraws the offer until the
  // search has run on the new bitmap, and a free fills an empty offer.
  logic freed;

  assign freed = change_valid && change_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b1;
      first_slot  <= '0;
    end else if (change_valid && !change_free) begin
      first_valid <= 1'b0;
    end else if (search_done && search_found) begin
      first_valid <= 1'b1;
      first_slot  <= search_slot;
    end else if (freed && (!first_valid || search_done)) begin
      first_valid <= 1'b1;
      first_slot  <= change_slot;
    end else if (search_done) begin
      first_valid <= 1'b0;
    end
  end

endmodule
