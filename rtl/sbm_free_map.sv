// ============================================================================
// sbm_free_map.sv  Free slot bitmap of one bank
// ============================================================================

module sbm_free_map (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Allocation of the offered slot and free of a used slot
  input  logic         allocate,
  input  logic         release_valid,
  input  logic [6:0]   release_slot,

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
  // one, so both are a toggle of the slot's bit, and both can come in one
  // cycle. The allocation is toggled one cycle late from a register, to keep
  // the commit off the bitmap, and is masked out of the bitmap that the
  // search sees until then.
  logic [127:0] free_bits;
  logic         pending_allocate;
  logic [6:0]   pending_slot;
  logic [127:0] pending_select;
  logic [127:0] release_select;
  logic         bitmap_clk;

  always_comb begin
    pending_select = '0;
    pending_select[pending_slot] = pending_allocate;
    release_select = '0;
    release_select[release_slot] = release_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_allocate <= 1'b0;
      pending_slot     <= '0;
    end else begin
      pending_allocate <= allocate;
      pending_slot     <= first_slot;
    end
  end

  sbm_clock_gate bitmap_gate (
    .clk       (clk),
    .enable    (pending_allocate || release_valid),
    .scan_en   (scan_en),
    .gated_clk (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_bits <= '1;
    end else begin
      free_bits <= free_bits ^ pending_select ^ release_select;
    end
  end

  assign bitmap = free_bits & ~pending_select;

  // ==========================================================================
  // Offered slot
  // ==========================================================================

  // Any free slot will do. An allocation withdraws the offer until the
  // search has run on the new bitmap, and a free fills an empty offer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b1;
      first_slot  <= '0;
    end else if (allocate) begin
      first_valid <= 1'b0;
    end else if (search_done && search_found) begin
      first_valid <= 1'b1;
      first_slot  <= search_slot;
    end else if (release_valid && (!first_valid || search_done)) begin
      first_valid <= 1'b1;
      first_slot  <= release_slot;
    end else if (search_done) begin
      first_valid <= 1'b0;
    end
  end

endmodule
