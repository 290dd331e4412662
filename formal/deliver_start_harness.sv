// ============================================================================
// deliver_start_harness.sv  Held dequeue against the reader of group A
// ============================================================================

module harness
  import sbm_pkg::*;
  import sbm_core_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 group_clear,
  input  logic [7:0]           express_mask,
  input  logic [1:0]           event_valid,
  input  sbm_event_t [1:0]     event_in,
  input  logic [1:0][63:0]     event_hot,
  input  logic                 reclaim_ready,
  input  logic                 sch_deq_valid,
  input  logic [5:0]           sch_deq_queue,
  input  logic [4:0]           other_lookup_queue,
  input  logic                 other_start_valid,
  input  logic [4:0]           other_start_queue,
  input  logic                 other_start_express,
  input  logic                 other_done_valid,
  input  logic [4:0]           other_done_queue,
  input  logic                 other_done_has_next,
  input  logic [9:0]           other_done_next,
  input  logic [7:0]           other_slot_busy,
  input  logic [7:0]           other_context_idle,
  input  logic                 link_read_grant,
  input  logic                 link_result_valid,
  input  logic [15:0]          link_result_entry,
  input  logic [7:0]           read_free,
  input  logic                 read_grant,
  input  logic [7:0][63:0]     bank_data,
  input  logic                 free_taken,
  input  logic [4:0]           fifo_free,
  input  logic [3:0]           fifo_count,
  input  logic [7:0]           out_room
);

  // --------------------------------------------------------------------------
  // Queue table and reader A
  // --------------------------------------------------------------------------

  logic [1:0][4:0] lookup_queue;
  logic [1:0][9:0] lookup_head;
  logic [1:0][9:0] lookup_tail;
  logic [1:0]      lookup_tail_last;
  logic [1:0][4:0] lookup_tail_count;
  logic [1:0]      lookup_busy;
  logic [1:0]      start_valid;
  logic [1:0][4:0] start_queue;
  logic [1:0]      start_express;
  logic [1:0]      done_valid;
  logic [1:0][4:0] done_queue;
  logic [1:0]      done_has_next;
  logic [1:0][9:0] done_next;
  logic [1:0][7:0] slot_busy;
  logic [1:0][7:0] context_idle;
  logic [1:0]      deliver_valid;
  logic [1:0]      deliver_start;
  logic [1:0][2:0] deliver_context;
  logic [1:0][4:0] deliver_queue;
  sbm_notice_t     notice;

  assign lookup_queue[1]  = other_lookup_queue;
  assign start_valid[1]   = other_start_valid;
  assign start_queue[1]   = other_start_queue;
  assign start_express[1] = other_start_express;
  assign done_valid[1]    = other_done_valid;
  assign done_queue[1]    = other_done_queue;
  assign done_has_next[1] = other_done_has_next;
  assign done_next[1]     = other_done_next;
  assign slot_busy[1]     = other_slot_busy;
  assign context_idle[1]  = other_context_idle;

  sbm_queue_table table_unit (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .express_mask(express_mask),
    .event_valid(event_valid), .event_in(event_in), .event_hot(event_hot),
    .event_accept(), .event_converted(),
    .link_write_valid(), .link_write_address(), .link_write_entry(),
    .reclaim_valid(), .reclaim_head(), .reclaim_tail(), .reclaim_port(), .reclaim_ready(reclaim_ready),
    .notice_out(notice),
    .lookup_queue(lookup_queue), .lookup_head(lookup_head), .lookup_tail(lookup_tail),
    .lookup_tail_last(lookup_tail_last), .lookup_tail_count(lookup_tail_count), .lookup_busy(lookup_busy),
    .start_valid(start_valid), .start_queue(start_queue), .start_express(start_express),
    .done_valid(done_valid), .done_queue(done_queue), .done_has_next(done_has_next), .done_next(done_next),
    .sch_deq_valid(sch_deq_valid), .sch_deq_queue(sch_deq_queue), .sch_deq_ready(), .sch_q_ready(),
    .slot_busy(slot_busy), .context_idle(context_idle),
    .deliver_valid(deliver_valid), .deliver_start(deliver_start), .deliver_context(deliver_context),
    .deliver_queue(deliver_queue),
    .queue_nonempty(), .queue_head_bank()
  );

  sbm_egress_reader #(
    .NUM_BANKS (8),
    .GROUP     (1'b0)
  ) reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .group_clear       (group_clear),
    .deliver_valid     (deliver_valid[0]),
    .deliver_start     (deliver_start[0]),
    .deliver_context   (deliver_context[0]),
    .deliver_queue     (deliver_queue[0]),
    .slot_busy         (slot_busy[0]),
    .context_idle      (context_idle[0]),
    .lookup_queue      (lookup_queue[0]),
    .lookup_head       (lookup_head[0]),
    .lookup_tail       (lookup_tail[0]),
    .lookup_tail_last  (lookup_tail_last[0]),
    .lookup_tail_count (lookup_tail_count[0]),
    .lookup_busy       (lookup_busy[0]),
    .start_valid       (start_valid[0]),
    .start_queue       (start_queue[0]),
    .start_express     (start_express[0]),
    .done_valid        (done_valid[0]),
    .done_queue        (done_queue[0]),
    .done_has_next     (done_has_next[0]),
    .done_next         (done_next[0]),
    .notice            (notice),
    .link_read_valid   (),
    .link_read_address (),
    .link_read_grant   (link_read_grant),
    .link_result_valid (link_result_valid),
    .link_result_entry (link_result_entry),
    .read_free         (read_free),
    .read_request      (),
    .read_bank         (),
    .read_slot         (),
    .read_last_word    (),
    .read_grant        (read_grant),
    .announce_valid    (),
    .announce_bank     (),
    .bank_data         (bank_data),
    .free_valid        (),
    .free_cell         (),
    .free_port         (),
    .free_taken        (free_taken),
    .fifo_push         (),
    .fifo_word         (),
    .fifo_free         (fifo_free),
    .fifo_count        (fifo_count),
    .out_room          (out_room)
  );

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic       held;
  logic [2:0] held_context;

  assign held         = table_unit.hold_valid && !table_unit.hold_queue[5];
  assign held_context = table_unit.hold_context;

  // A held dequeue keeps its slot occupied until the lookup that frees the
  // slot has taken the context out of its idle state, so the start of a
  // released hold is never needed.
  always_comb begin
    if (!started) assume (!rst_n);

    if (rst_n) begin
      if (held) assert (reader.pending[held_context] || reader.state[held_context] != 3'd0);
      if (held) assert (!(table_unit.hold_free && table_unit.hold_idle));
      assert (!deliver_start[0] || !table_unit.hold_valid);
    end
  end

endmodule
