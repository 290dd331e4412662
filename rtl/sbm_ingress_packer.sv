// ============================================================================
// sbm_ingress_packer.sv  Ingress beats to 32-byte cells, eight contexts
// ============================================================================

module sbm_ingress_packer
  import sbm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      hold,

  // MAC row stream
  input  logic [31:0]               in_tdata,
  input  logic [3:0]                in_tkeep,
  input  logic                      in_tlast,
  input  logic                      in_tvalid,
  input  logic [IN_TUSER_WIDTH-1:0] in_tuser,
  output logic                      in_tready,

  // Ingress FIFO write side
  output logic                      cell_push,
  output sbm_ingress_cell_t         cell_record,
  input  logic                      fifo_ready
);

  localparam int STORED_BEATS = BEATS_PER_CELL - 1;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // Beats are registered at the pins, so the 3.2 ns input budget sees only
  // this register. A beat waits here while a record waits for the FIFO, and
  // tready is already low for that cycle.
  logic                      accept;
  logic                      beat_valid;
  logic [31:0]               beat_data;
  logic [3:0]                beat_keep;
  logic                      beat_last;
  logic [IN_TUSER_WIDTH-1:0] beat_user;
  logic                      beat_take;

  assign accept = in_tvalid & in_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
      beat_keep  <= '0;
      beat_last  <= 1'b0;
      beat_user  <= '0;
    end else begin
      if (accept) begin
        beat_valid <= 1'b1;
        beat_data  <= in_tdata;
        beat_keep  <= in_tkeep;
        beat_last  <= in_tlast;
        beat_user  <= in_tuser;
      end else if (beat_take) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic [2:0] beat_context;
  logic       beat_first;
  logic       beat_err;
  logic [5:0] beat_queue;
  logic [2:0] beat_bytes;

  assign beat_context = {beat_user[IN_TUSER_PORT_LSB +: 2], beat_user[IN_TUSER_EXPRESS]};
  assign beat_first   = beat_user[IN_TUSER_FIRST];
  assign beat_err     = beat_user[IN_TUSER_ERR];
  assign beat_queue   = {beat_user[IN_TUSER_DEST_LSB +: 3], beat_user[IN_TUSER_TC_LSB +: 3]};

  // tkeep is contiguous from bit 0, so bit 0 adds nothing to the count
  logic unused_keep;

  assign unused_keep = beat_keep[0];

  assign beat_bytes = beat_keep[3] ? 3'd4 :
                      beat_keep[2] ? 3'd3 :
                      beat_keep[1] ? 3'd2 :
                                     3'd1;

  // ==========================================================================
  // Context state
  // ==========================================================================

  logic [NUM_CONTEXTS-1:0] frame_open;
  logic [NUM_CONTEXTS-1:0] cell_sent;
  logic [2:0]              beat_count  [NUM_CONTEXTS];
  logic [5:0]              frame_queue [NUM_CONTEXTS];

  logic       open_now;
  logic       sent_now;
  logic [2:0] count_now;
  logic [5:0] queue_now;
  logic [2:0] write_slot;

  assign open_now   = frame_open[beat_context];
  assign sent_now   = cell_sent[beat_context];
  assign count_now  = beat_count[beat_context];
  assign queue_now  = frame_queue[beat_context];
  assign write_slot = beat_first ? 3'd0 : count_now;

  // Beat records
  // A first beat on a context whose frame already has a cell in the FIFO
  // ends that frame with an errored record (header only) before the new
  // frame starts, so one beat can raise two records.
  logic       beat_kept;
  logic       interrupt;
  logic       cell_done;
  logic [4:0] beat_count_bytes;

  assign beat_kept        = beat_take & (beat_first | open_now);
  assign interrupt        = beat_take & beat_first & open_now & sent_now;
  assign cell_done        = beat_kept & (beat_last | (write_slot == 3'd7));
  assign beat_count_bytes = beat_last ? {write_slot, 2'b00} + {2'b00, beat_bytes} : 5'd0;

  // Waiting records
  // A record that finds the FIFO full, or the second record of a beat, waits
  // here. The next beat stays in the pin registers and tready falls until the
  // record is pushed. tready therefore stays high while the FIFO is full,
  // which keeps a burst of cells from four ports from costing a pointer round
  // trip of idle beats. The waiting cell keeps its data in its context slots,
  // and only its last beat needs a word here.
  logic        err_waiting;
  logic [2:0]  err_context;
  logic [5:0]  err_queue;
  logic        err_parks;
  logic        err_waiting_next;

  logic        cell_waiting;
  logic [2:0]  cell_context;
  logic        cell_first_bit;
  logic        cell_last_bit;
  logic [4:0]  cell_count_bits;
  logic        cell_err_bit;
  logic [31:0] cell_last_beat;
  logic        cell_parks;
  logic        cell_waiting_next;

  assign beat_take         = beat_valid & ~err_waiting & ~cell_waiting;
  assign err_parks         = interrupt & ~fifo_ready;
  assign cell_parks        = cell_done & (interrupt | ~fifo_ready);
  assign err_waiting_next  = (err_waiting & ~fifo_ready) | err_parks;
  assign cell_waiting_next = (cell_waiting & ~(fifo_ready & ~err_waiting)) | cell_parks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_waiting     <= 1'b0;
      err_context     <= '0;
      err_queue       <= '0;
      cell_waiting    <= 1'b0;
      cell_context    <= '0;
      cell_first_bit  <= 1'b0;
      cell_last_bit   <= 1'b0;
      cell_count_bits <= '0;
      cell_err_bit    <= 1'b0;
      cell_last_beat  <= '0;
    end else begin
      err_waiting  <= err_waiting_next;
      cell_waiting <= cell_waiting_next;

      // Loaded whenever nothing waits, so the late beat decode only reaches
      // the two waiting flags and not the enables of these registers.
      if (!err_waiting) begin
        err_context <= beat_context;
        err_queue   <= queue_now;
      end

      if (!cell_waiting) begin
        cell_context    <= beat_context;
        cell_first_bit  <= beat_first | ~sent_now;
        cell_last_bit   <= beat_last;
        cell_count_bits <= beat_count_bytes;
        cell_err_bit    <= beat_last & beat_err;
        cell_last_beat  <= beat_data;
      end
    end
  end

  // Frame state update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= '0;
      cell_sent  <= '0;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        beat_count[c]  <= '0;
        frame_queue[c] <= '0;
      end
    end else if (beat_kept) begin
      if (beat_first) begin
        frame_queue[beat_context] <= beat_queue;
      end

      if (beat_last) begin
        frame_open[beat_context] <= 1'b0;
        cell_sent[beat_context]  <= 1'b0;
        beat_count[beat_context] <= '0;
      end else if (write_slot == 3'd7) begin
        frame_open[beat_context] <= 1'b1;
        cell_sent[beat_context]  <= 1'b1;
        beat_count[beat_context] <= '0;
      end else begin
        frame_open[beat_context] <= 1'b1;
        cell_sent[beat_context]  <= cell_sent[beat_context] & ~beat_first;
        beat_count[beat_context] <= write_slot + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Beat storage, one gated word per context and slot
  // ==========================================================================

  // Slot 7 is never stored because the eighth beat goes straight into the
  // FIFO with the seven beats before it.
  logic [31:0] stored_beat [NUM_CONTEXTS][STORED_BEATS];

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : gen_context
    for (genvar slot = 0; slot < STORED_BEATS; slot++) begin : gen_slot
      logic        slot_enable;
      logic        slot_clk;
      logic [31:0] beat_word;

      assign slot_enable = beat_kept & (beat_context == 3'(c)) & (write_slot == 3'(slot));

      sbm_clock_gate u_gate (
        .clk       (clk),
        .enable    (slot_enable),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          beat_word <= '0;
        end else begin
          beat_word <= beat_data;
        end
      end

      assign stored_beat[c][slot] = beat_word;
    end
  end

  // ==========================================================================
  // Cell record
  // ==========================================================================

  logic [2:0]              source_context;
  logic [2:0]              source_next;
  logic [CELL_BYTES*8-1:0] cell_data;
  logic [5:0]              cell_queue;
  logic                    cell_first;
  logic                    cell_last;
  logic [4:0]              cell_count;
  logic                    cell_err;

  // Source context, one cycle ahead
  // The context that selects the data is worked out a cycle early, so the
  // wide data mux is steered straight from a register.
  assign source_next = err_waiting_next  ? (err_waiting  ? err_context  : beat_context) :
                       cell_waiting_next ? (cell_waiting ? cell_context : beat_context) :
                       accept            ? {in_tuser[IN_TUSER_PORT_LSB +: 2], in_tuser[IN_TUSER_EXPRESS]} :
                                           beat_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_context <= '0;
    end else begin
      source_context <= source_next;
    end
  end

  // Data
  // The data of an errored end is never used, so it is not selected.
  always_comb begin
    for (int slot = 0; slot < STORED_BEATS; slot++) begin
      if (!cell_waiting && write_slot == 3'(slot)) begin
        cell_data[slot*32 +: 32] = beat_data;
      end else begin
        cell_data[slot*32 +: 32] = stored_beat[source_context][slot];
      end
    end
    cell_data[STORED_BEATS*32 +: 32] = cell_waiting ? cell_last_beat : beat_data;
  end

  // Header
  always_comb begin
    if (err_waiting) begin
      cell_queue = err_queue;
      cell_first = 1'b0;
      cell_last  = 1'b1;
      cell_count = '0;
      cell_err   = 1'b1;
    end else if (cell_waiting) begin
      cell_queue = frame_queue[cell_context];
      cell_first = cell_first_bit;
      cell_last  = cell_last_bit;
      cell_count = cell_count_bits;
      cell_err   = cell_err_bit;
    end else if (interrupt) begin
      cell_queue = queue_now;
      cell_first = 1'b0;
      cell_last  = 1'b1;
      cell_count = '0;
      cell_err   = 1'b1;
    end else begin
      cell_queue = beat_first ? beat_queue : queue_now;
      cell_first = beat_first | ~sent_now;
      cell_last  = beat_last;
      cell_count = beat_count_bytes;
      cell_err   = beat_last & beat_err;
    end
  end

  assign cell_record = {cell_data, source_context, cell_queue, cell_first, cell_last, cell_count, cell_err};
  assign cell_push   = fifo_ready & (err_waiting | cell_waiting | interrupt | cell_done);

  // ==========================================================================
  // Ready
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tready <= 1'b0;
    end else begin
      in_tready <= ~hold & ~err_waiting_next & ~cell_waiting_next;
    end
  end

endmodule
