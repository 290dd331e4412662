// ============================================================================
// sbm_async_fifo.sv  Dual-clock FIFO with Gray pointers
// ============================================================================

module sbm_async_fifo #(
  parameter int WIDTH          = 8,
  parameter int DEPTH          = 4,
  parameter int EXTRA_RD_DELAY = 0
) (
  input  logic                     scan_en,

  // Write side
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     wr_clear,
  input  logic                     wr_push,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_ready,
  output logic [$clog2(DEPTH):0]   wr_free,
  output logic [$clog2(DEPTH):0]   wr_count,

  // Read side
  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  input  logic                     rd_clear,
  input  logic                     rd_pop,
  output logic                     rd_valid,
  output logic                     rd_arriving,
  output logic [WIDTH-1:0]         rd_data
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH  = ADDR_WIDTH + 1;

  typedef logic [PTR_WIDTH-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[PTR_WIDTH-1] = value[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  pointer_t wr_binary;
  pointer_t wr_gray;
  pointer_t wr_binary_next;
  pointer_t rd_gray_synced;
  pointer_t wr_used_next;
  logic     push;

  pointer_t rd_binary;
  logic [DEPTH-1:0] rd_select;
  pointer_t rd_gray;
  pointer_t rd_binary_next;
  pointer_t wr_gray_synced;
  pointer_t wr_gray_visible;
  logic     pop;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign push           = wr_push & wr_ready;
  assign wr_binary_next = wr_binary + pointer_t'(push);
  assign wr_used_next   = wr_binary_next - from_gray(rd_gray_synced);

  sbm_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_rd_gray_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (rd_gray),
    .sync_out (rd_gray_synced)
  );

  // Pointers and flags
  // wr_ready and wr_free start at zero after a reset or clear and are worked
  // out in the next cycle, so nothing is pushed against a stale read pointer.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      wr_ready  <= 1'b0;
      wr_free   <= '0;
    end else if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      wr_ready  <= 1'b0;
      wr_free   <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= to_gray(wr_binary_next);
      wr_ready  <= wr_used_next != pointer_t'(DEPTH);
      wr_free   <= pointer_t'(DEPTH) - wr_used_next;
    end
  end

  assign wr_count = wr_binary;

  // Storage
  // The free entry at the write pointer is loaded in every cycle with room,
  // whether or not a push comes, and a push only moves the pointer. This
  // keeps the late push out of the entry enables, which come from registers
  // and gate each entry's clock.
  // The entries have no reset. A write side reset must leave the entries
  // that the read side can still see as they are, because the read side
  // learns of that reset only some cycles later.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_enable = wr_ready & (wr_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(entry));

    sbm_clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= wr_data;
    end

    assign storage[entry] = entry_data;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign pop            = rd_pop & rd_valid;
  assign rd_binary_next = rd_binary + pointer_t'(pop);

  sbm_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_wr_gray_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (wr_gray),
    .sync_out (wr_gray_synced)
  );

  // Extra write pointer delay
  // The ingress FIFO holds the synchronized write pointer back one more core
  // cycle before rd_valid. A group reset zeroes the write side at once, and
  // the delay makes sure the core clear is blocking pops no later than the
  // cycle in which that jump arrives.
  if (EXTRA_RD_DELAY > 0) begin : gen_delay
    pointer_t wr_gray_delay [EXTRA_RD_DELAY];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        for (int stage = 0; stage < EXTRA_RD_DELAY; stage++) begin
          wr_gray_delay[stage] <= '0;
        end
      end else begin
        wr_gray_delay[0] <= wr_gray_synced;
        for (int stage = 1; stage < EXTRA_RD_DELAY; stage++) begin
          wr_gray_delay[stage] <= wr_gray_delay[stage-1];
        end
      end
    end

    assign wr_gray_visible = wr_gray_delay[EXTRA_RD_DELAY-1];
  end else begin : gen_no_delay
    assign wr_gray_visible = wr_gray_synced;
  end

  // Pointers and flags
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_select <= DEPTH'(1);
      rd_gray   <= '0;
      rd_valid  <= 1'b0;
    end else if (rd_clear) begin
      rd_binary <= '0;
      rd_select <= DEPTH'(1);
      rd_gray   <= '0;
      rd_valid  <= 1'b0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= to_gray(rd_binary_next);
      rd_valid  <= to_gray(rd_binary_next) != wr_gray_visible;
      if (pop) begin
        rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
      end
    end
  end

  // An entry is arriving in the cycle before rd_valid rises on an empty
  // FIFO. Its data has passed the synchronizer already, so it may be looked
  // at, but it may only be popped with rd_valid.
  assign rd_arriving = !rd_valid && rd_gray != wr_gray_visible;

  // Read data crosses from the write clock. An entry is only read after its
  // pointer has passed the synchronizer, so the path takes the same
  // set_max_delay as the pointers. While the FIFO is empty the head entry is
  // being rewritten, and rd_data means nothing without rd_valid. The entry
  // is selected by a one-hot copy of the read pointer, so that no pointer bit
  // drives the select of every data bit.
  always_comb begin
    rd_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_data = rd_data | (storage[entry] & {WIDTH{rd_select[entry]}});
    end
  end

endmodule
