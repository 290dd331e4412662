// ============================================================================
// queue_ready_harness.sv  Dequeue readiness of the queue table
// ============================================================================

module harness
  import sbm_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [7:0]             express_mask,
  input  logic [1:0]             event_valid,
  input  sbm_event_t [1:0]       event_in,
  input  logic [1:0][63:0]       event_hot,
  input  logic                   reclaim_ready,
  input  logic [1:0][4:0]        lookup_queue,
  input  logic [1:0]             start_valid,
  input  logic [1:0][4:0]        start_queue,
  input  logic [1:0]             start_express,
  input  logic [1:0]             done_valid,
  input  logic [1:0][4:0]        done_queue,
  input  logic [1:0]             done_has_next,
  input  logic [1:0][9:0]        done_next,
  input  logic                   sch_deq_valid,
  input  logic [5:0]             sch_deq_queue,
  input  logic [1:0][7:0]        slot_busy,
  input  logic [1:0][7:0]        context_idle
);
  logic sch_deq_ready;
  logic [63:0] sch_q_ready;
  logic [1:0] deliver_valid, deliver_start;
  logic [1:0][2:0] deliver_context;
  logic [1:0][4:0] deliver_queue;

  sbm_queue_table dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .express_mask(express_mask),
    .event_valid(event_valid), .event_in(event_in), .event_hot(event_hot),
    .event_accept(), .event_converted(),
    .link_write_valid(), .link_write_address(), .link_write_entry(),
    .reclaim_valid(), .reclaim_head(), .reclaim_tail(), .reclaim_port(), .reclaim_ready(reclaim_ready),
    .notice_out(),
    .lookup_queue(lookup_queue), .lookup_head(), .lookup_tail(), .lookup_tail_last(), .lookup_tail_count(), .lookup_busy(),
    .start_valid(start_valid), .start_queue(start_queue), .start_express(start_express),
    .done_valid(done_valid), .done_queue(done_queue), .done_has_next(done_has_next), .done_next(done_next),
    .sch_deq_valid(sch_deq_valid), .sch_deq_queue(sch_deq_queue), .sch_deq_ready(sch_deq_ready), .sch_q_ready(sch_q_ready),
    .slot_busy(slot_busy), .context_idle(context_idle),
    .deliver_valid(deliver_valid), .deliver_start(deliver_start), .deliver_context(deliver_context), .deliver_queue(deliver_queue),
    .queue_nonempty(), .queue_head_bank()
  );

  // Reader slots: a busy bit rises only after a delivery to it
  logic [1:0][7:0] busy_past;
  logic [1:0][7:0] delivered_past;
  logic            started = 1'b0;
  logic            was_running = 1'b0;
  always_ff @(posedge clk) begin
    busy_past <= slot_busy;
    for (int r = 0; r < 2; r++) begin
      delivered_past[r] <= deliver_valid[r] ? (8'd1 << deliver_context[r]) : 8'd0;
    end
    started <= 1'b1;
    was_running <= rst_n;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    else assume (rst_n);
    if (started) assume ((slot_busy & ~busy_past & ~delivered_past) == '0);
    if (!started) assume (slot_busy == '0);
    // A scheduler that dequeues only ready queues never waits on a slot
    if (sch_deq_valid) assume (sch_q_ready[sch_deq_queue]);
    if (was_running) assert (sch_deq_ready);
  end
endmodule
