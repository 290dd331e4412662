// ============================================================================
// sbm_reclaim.sv  Frees the cell chains of dropped frames
// ============================================================================

module sbm_reclaim (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        chain_valid,
  input  logic [9:0]  chain_head,
  input  logic [9:0]  chain_tail,
  input  logic [2:0]  chain_port,
  output logic        chain_ready,

  output logic        link_read_valid,
  output logic [9:0]  link_read_address,
  input  logic        link_read_grant,
  input  logic        link_result_valid,
  input  logic [9:0]  link_result_next,

  output logic        free_valid,
  output logic [9:0]  free_cell,
  output logic [2:0]  free_port,
  input  logic        free_taken,

  output logic        idle
);

  // ==========================================================================
  // Chain queue
  // ==========================================================================

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][9:0] queue_head;
  logic [DEPTH-1:0][9:0] queue_tail;
  logic [DEPTH-1:0][2:0] queue_port;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            entries;
  logic                  take;

  assign chain_ready = entries != 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      entries       <= '0;
    end else begin
      if (chain_valid && chain_ready) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      entries <= entries + {2'd0, chain_valid && chain_ready} - {2'd0, take};
    end
  end

  always_ff @(posedge clk) begin
    if (chain_valid && chain_ready) begin
      queue_head[write_pointer] <= chain_head;
      queue_tail[write_pointer] <= chain_tail;
      queue_port[write_pointer] <= chain_port;
    end
  end

  // ==========================================================================
  // Walk
  // ==========================================================================

  // Each cell is freed when its link entry has been read, one cell every
  // third cycle. The tail needs no read.
  logic       walking;
  logic       waiting;
  logic [9:0] current;
  logic [9:0] last_cell;
  logic [2:0] port;
  logic       at_tail;
  logic       step;

  assign at_tail = current == last_cell;
  assign take    = !walking && entries != 3'd0;

  assign link_read_valid   = walking && !waiting && !at_tail;
  assign link_read_address = current;

  // A cell whose link result is back waits until the last free was taken.
  logic       result_held;
  logic [9:0] result_next;

  assign step = walking && !free_valid && ((!waiting && at_tail) || result_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_cell  <= '0;
      free_port  <= '0;
    end else if (step) begin
      free_valid <= 1'b1;
      free_cell  <= current;
      free_port  <= port;
    end else if (free_taken) begin
      free_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking   <= 1'b0;
      waiting   <= 1'b0;
      current   <= '0;
      last_cell <= '0;
      port      <= '0;
    end else if (take) begin
      walking   <= 1'b1;
      waiting   <= 1'b0;
      current   <= queue_head[read_pointer];
      last_cell <= queue_tail[read_pointer];
      port      <= queue_port[read_pointer];
    end else if (walking) begin
      if (link_read_valid && link_read_grant) begin
        waiting <= 1'b1;
      end
      if (step && result_held) begin
        waiting <= 1'b0;
        current <= result_next;
      end
      if (step && !waiting && at_tail) begin
        walking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_held <= 1'b0;
      result_next <= '0;
    end else if (link_result_valid) begin
      result_held <= 1'b1;
      result_next <= link_result_next;
    end else if (step) begin
      result_held <= 1'b0;
    end
  end

  assign idle = !walking && entries == 3'd0 && !free_valid;

endmodule
