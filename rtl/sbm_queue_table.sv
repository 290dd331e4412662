// ============================================================================
// sbm_queue_table.sv  Queue heads, tails, pending chains and dequeues
// ============================================================================

module sbm_queue_table
  import sbm_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [7:0]             express_mask,

  // Writer events
  input  logic [1:0]             event_valid,
  input  sbm_event_t [1:0]       event_in,
  input  logic [1:0][63:0]       event_hot,
  output logic [1:0]             event_accept,
  output logic                   event_converted,

  // Link writes
  output logic [1:0]             link_write_valid,
  output logic [1:0][9:0]        link_write_address,
  output logic [1:0][15:0]       link_write_entry,

  // Dropped chains
  output logic                   reclaim_valid,
  output logic [9:0]             reclaim_head,
  output logic [9:0]             reclaim_tail,
  output logic [2:0]             reclaim_port,
  input  logic                   reclaim_ready,

  // Appends and aborts, in the cycle the changed entry becomes visible
  output sbm_notice_t            notice_out,

  // Reader lookups, starts and frame ends, queues 0-31 for A, 32-63 for B
  input  logic [1:0][4:0]        lookup_queue,
  output logic [1:0][9:0]        lookup_head,
  output logic [1:0][9:0]        lookup_tail,
  output logic [1:0]             lookup_tail_last,
  output logic [1:0][4:0]        lookup_tail_count,
  output logic [1:0]             lookup_busy,

  input  logic [1:0]             start_valid,
  input  logic [1:0][4:0]        start_queue,
  input  logic [1:0]             start_express,

  input  logic [1:0]             done_valid,
  input  logic [1:0][4:0]        done_queue,
  input  logic [1:0]             done_has_next,
  input  logic [1:0][9:0]        done_next,

  // Dequeues
  input  logic                   sch_deq_valid,
  input  logic [5:0]             sch_deq_queue,
  output logic                   sch_deq_ready,
  output logic [63:0]            sch_q_ready,

  input  logic [1:0][7:0]        slot_busy,
  input  logic [1:0][7:0]        context_idle,
  output logic [1:0]             deliver_valid,
  output logic [1:0]             deliver_start,
  output logic [1:0][2:0]        deliver_context,
  output logic [1:0][4:0]        deliver_queue,

  output logic [63:0]            queue_nonempty,
  output logic [63:0][2:0]       queue_head_bank
);

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [63:0][9:0]  head;
  logic [63:0][9:0]  tail;
  logic [63:0]       tail_last;
  logic [63:0][4:0]  tail_count;
  logic [63:0]       empty;
  logic [63:0]       open;
  logic [63:0][3:0]  owner;
  logic [63:0]       busy;
  logic [63:0]       busy_express;
  logic [63:0][10:0] frames;
  logic [63:0]       has_pending;
  // Bank bit of the pending chain tail, for the split check
  logic [63:0]       pending_bank;

  // Pending chains, one for each writer context that can hold a queue open
  logic [15:0][9:0]  pending_head;
  logic [15:0][9:0]  pending_tail;
  logic [15:0][4:0]  pending_count;
  logic [15:0][10:0] pending_frames;

  // Dequeue of the last cycle, one flag a queue, counted when its queue was
  // ready and taken off the frame count in this cycle
  logic [63:0]       counted_hits;
  logic [5:0]        pending_queue;

  // Entry update decided in the last cycle, written in this one
  logic              update_valid;
  logic [5:0]        update_queue;
  logic [9:0]        update_tail;
  logic              update_tail_last;
  logic [4:0]        update_tail_count;
  logic              update_open;
  logic [3:0]        update_owner;
  logic              update_has_pending;
  logic              update_pending_bank;
  logic              update_set_head;
  logic              update_appends;
  logic [9:0]        update_head;
  logic              update_set_frames;
  logic [10:0]       update_frames;
  logic              update_frames_one;
  logic              update_to_pending;
  logic [3:0]        update_chain;
  logic              update_chain_valid;
  logic [9:0]        update_chain_head;
  logic [9:0]        update_chain_tail;
  logic [4:0]        update_chain_count;

  // ==========================================================================
  // Event engine
  // ==========================================================================

  // Two link writes to one RAM take two cycles. The first cycle issues the
  // first write only and the table changes in the second.
  logic        second_phase;
  logic        phase_writer;
  logic        writer;
  sbm_event_t  current;

  assign writer  = second_phase ? phase_writer : !event_valid[0];
  assign current = event_in[writer];

  // --------------------------------------------------------------------------
  // Entry lookup
  // --------------------------------------------------------------------------

  logic [9:0]  queue_tail;
  logic        queue_tail_last;
  logic [4:0]  queue_tail_count;
  logic        queue_empty;
  logic        queue_open;
  logic [3:0]  queue_owner;
  logic [10:0] queue_frames;
  logic [3:0]  pending_index;
  logic        chain_valid;
  logic [9:0]  chain_head;
  logic [9:0]  chain_tail;
  logic [4:0]  chain_count;
  logic [10:0] chain_frames;

  logic        queue_pending_bank;

  // Each record reads its entry with AND-OR trees on its own one-hot queue,
  // straight from the writer's registers, and the writer select only picks
  // one of the two reads.
  logic [1:0][9:0]  read_tail;
  logic [1:0]       read_tail_last;
  logic [1:0][4:0]  read_tail_count;
  logic [1:0][3:0]  read_owner;
  logic [1:0][10:0] read_frames;
  logic [1:0]       read_empty;
  logic [1:0]       read_open;
  logic [1:0]       read_pending;
  logic [1:0]       read_pending_bank;

  always_comb begin
    for (int source = 0; source < 2; source++) begin
      read_tail[source]       = '0;
      read_tail_last[source]  = 1'b0;
      read_tail_count[source] = '0;
      read_owner[source]      = '0;
      read_frames[source]     = '0;
      for (int queue_index = 0; queue_index < 64; queue_index++) begin
        read_tail[source]       = read_tail[source] | (tail[queue_index] & {10{event_hot[source][queue_index]}});
        read_tail_last[source]  = read_tail_last[source] | (tail_last[queue_index] && event_hot[source][queue_index]);
        read_tail_count[source] = read_tail_count[source]
                                | (tail_count[queue_index] & {5{event_hot[source][queue_index]}});
        read_owner[source]      = read_owner[source] | (owner[queue_index] & {4{event_hot[source][queue_index]}});
        read_frames[source]     = read_frames[source] | (frames[queue_index] & {11{event_hot[source][queue_index]}});
      end
      read_empty[source]        = |(empty & event_hot[source]);
      read_open[source]         = |(open & event_hot[source]);
      read_pending[source]      = |(has_pending & event_hot[source]);
      read_pending_bank[source] = |(pending_bank & event_hot[source]);
    end
  end

  assign queue_tail         = read_tail[writer];
  assign queue_tail_last    = read_tail_last[writer];
  assign queue_tail_count   = read_tail_count[writer];
  assign queue_owner        = read_owner[writer];
  assign queue_frames       = read_frames[writer];
  assign queue_empty        = read_empty[writer];
  assign queue_open         = read_open[writer];
  assign chain_valid        = read_pending[writer];
  assign queue_pending_bank = read_pending_bank[writer];

  assign pending_index = queue_owner;
  assign chain_head    = pending_head[pending_index];
  assign chain_tail    = pending_tail[pending_index];
  assign chain_count   = pending_count[pending_index];
  assign chain_frames  = pending_frames[pending_index];

  // --------------------------------------------------------------------------
  // Decisions
  // --------------------------------------------------------------------------

  logic            is_link;
  logic            is_first;
  logic            is_next;
  logic            is_last;
  logic            is_abort;
  logic            is_done;
  logic            is_drop;

  assign is_link  = current.kind == EVENT_LINK;
  assign is_first = current.kind == EVENT_CT_FIRST;
  assign is_next  = current.kind == EVENT_CT_NEXT;
  assign is_last  = current.kind == EVENT_CT_LAST;
  assign is_abort = current.kind == EVENT_CT_ABORT;
  assign is_done  = current.kind == EVENT_SF_DONE;
  assign is_drop  = current.kind == EVENT_SF_DROP;

  logic            converted;
  logic            opens;
  logic            joins_tail;
  logic            to_pending;
  logic            takes_pending;

  assign converted     = is_first && queue_open;
  assign opens         = is_first && !queue_open;
  assign joins_tail    = (opens || (is_done && !queue_open)) && !queue_empty;
  assign to_pending    = is_done && queue_open;
  assign takes_pending = (is_last || is_abort) && chain_valid;

  // --------------------------------------------------------------------------
  // Link writes
  // --------------------------------------------------------------------------

  logic            first_write;
  logic [9:0]      first_address;
  sbm_link_entry_t first_entry;
  logic            second_write;
  logic [9:0]      second_address;
  sbm_link_entry_t second_entry;

  always_comb begin
    first_write   = 1'b0;
    first_address = queue_tail;
    first_entry   = '{count: 5'd0, last: 1'b0, next: current.tail};
    if (is_link || (is_done && current.has_previous)) begin
      first_write   = 1'b1;
      first_address = current.previous;
    end else if (opens && !queue_empty) begin
      first_write   = 1'b1;
      first_entry   = '{count: queue_tail_count, last: queue_tail_last, next: current.tail};
    end else if (is_next || is_last) begin
      first_write   = 1'b1;
    end else if (is_abort && chain_valid) begin
      first_write   = 1'b1;
      first_entry   = '{count: ABORT_MARK, last: 1'b0, next: chain_head};
    end
  end

  always_comb begin
    second_write   = 1'b0;
    second_address = queue_tail;
    second_entry   = '{count: queue_tail_count, last: queue_tail_last, next: current.head};
    if (is_last && chain_valid) begin
      second_write   = 1'b1;
      second_address = current.tail;
      second_entry   = '{count: current.count, last: 1'b1, next: chain_head};
    end else if (to_pending && chain_valid) begin
      second_write   = 1'b1;
      second_address = chain_tail;
      second_entry   = '{count: chain_count, last: 1'b1, next: current.head};
    end else if (is_done && !queue_open && !queue_empty) begin
      second_write   = 1'b1;
    end
  end

  logic split;
  logic two_phase;
  logic accept;

  // A pending chain adds its frame count, which takes a cycle of its own, so
  // such an event also takes two cycles.
  logic [10:0] splice_queue_frames;
  logic [10:0] splice_chain_frames;
  logic [10:0] splice_sum;
  logic        splice_one;
  logic        splice_fresh;

  // An event waits one cycle when the dequeue of the last cycle is still to
  // be taken off the same frame count.
  logic count_busy;
  logic event_ready;

  assign count_busy = |(counted_hits & event_hot[writer]);

  // --------------------------------------------------------------------------
  // Acceptance of each record
  // --------------------------------------------------------------------------

  // Both records are judged in parallel from their own table reads, and the
  // writer select only picks the result. Only the bank bit of each link
  // write address is needed to find a split.
  logic [1:0] candidate_ready;
  logic [1:0] candidate_split;
  logic [1:0] candidate_takes;

  for (genvar source = 0; source < 2; source++) begin : g_candidate
    sbm_event_t event_record;
    logic       entry_open;
    logic       entry_empty;
    logic       entry_pending;
    logic       tail_bank;
    logic       chain_bank;
    logic       first_bank_write;
    logic       first_bank;
    logic       second_bank_write;
    logic       second_bank;

    assign event_record  = event_in[source];
    assign entry_open    = read_open[source];
    assign entry_empty   = read_empty[source];
    assign entry_pending = read_pending[source];
    assign tail_bank     = read_tail[source][9];
    assign chain_bank    = read_pending_bank[source];

    always_comb begin
      logic record_link;
      logic record_first;
      logic record_next;
      logic record_last;
      logic record_abort;
      logic record_done;
      logic record_drop;

      record_link  = event_record.kind == EVENT_LINK;
      record_first = event_record.kind == EVENT_CT_FIRST;
      record_next  = event_record.kind == EVENT_CT_NEXT;
      record_last  = event_record.kind == EVENT_CT_LAST;
      record_abort = event_record.kind == EVENT_CT_ABORT;
      record_done  = event_record.kind == EVENT_SF_DONE;
      record_drop  = event_record.kind == EVENT_SF_DROP;

      first_bank_write = 1'b1;
      first_bank       = tail_bank;
      if (record_link || (record_done && event_record.has_previous)) begin
        first_bank = event_record.previous[9];
      end else if (!(record_first && !entry_open && !entry_empty) && !record_next && !record_last
                   && !(record_abort && entry_pending)) begin
        first_bank_write = 1'b0;
      end

      second_bank_write = 1'b1;
      second_bank       = tail_bank;
      if (record_last && entry_pending) begin
        second_bank = event_record.tail[9];
      end else if (record_done && entry_open && entry_pending) begin
        second_bank = chain_bank;
      end else if (!(record_done && !entry_open && !entry_empty)) begin
        second_bank_write = 1'b0;
      end

      candidate_split[source] = first_bank_write && second_bank_write && first_bank == second_bank;
      candidate_takes[source] = (record_last || record_abort) && entry_pending;
      candidate_ready[source] = event_valid[source] && !(record_drop && !reclaim_ready)
                             && !(|(counted_hits & event_hot[source]))
                             && !(update_valid && update_queue == event_record.queue_id);
    end
  end

  assign split       = candidate_split[writer];
  assign two_phase   = split || candidate_takes[writer];
  assign event_ready = candidate_ready[writer];
  assign accept      = event_ready && !(two_phase && !second_phase) && !(candidate_takes[writer] && !splice_fresh);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      splice_queue_frames <= '0;
      splice_chain_frames <= '0;
      splice_fresh        <= 1'b0;
    end else begin
      splice_queue_frames <= queue_frames;
      splice_chain_frames <= chain_frames;
      splice_fresh        <= !count_busy;
    end
  end

  assign splice_sum = splice_queue_frames + splice_chain_frames;
  assign splice_one = splice_queue_frames == 11'd0 && splice_chain_frames == 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_phase <= 1'b0;
      phase_writer <= 1'b0;
    end else begin
      second_phase <= second_phase ? !accept : (event_ready && two_phase);
      phase_writer <= writer;
    end
  end

  // Link writes leave with the entry update, so they reach the RAM pins one
  // cycle after the entry has changed, as before the update stage. No reader
  // or reclaim read of the entry can come earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_write_valid <= '0;
    end else begin
      link_write_valid[0] <= first_write && !second_phase && event_ready;
      link_write_valid[1] <= second_write && (second_phase || !split) && accept;
    end
  end

  always_ff @(posedge clk) begin
    link_write_address[0] <= first_address;
    link_write_entry[0]   <= first_entry;
    link_write_address[1] <= second_address;
    link_write_entry[1]   <= second_entry;
  end

  assign event_accept[0] = accept && !writer;
  assign event_accept[1] = accept && writer;
  assign event_converted = converted;

  assign reclaim_valid = accept && is_drop;
  assign reclaim_head  = current.head;
  assign reclaim_tail  = current.tail;
  assign reclaim_port  = current.queue_id[5:3];

  // --------------------------------------------------------------------------
  // New entry values
  // --------------------------------------------------------------------------

  logic        set_tail;
  logic [9:0]  new_tail;
  logic        new_tail_last;
  logic [4:0]  new_tail_count;
  logic        set_head;
  logic        set_open;
  logic        clear_open;
  logic        set_frames;
  logic [10:0] new_frames;

  always_comb begin
    set_tail       = 1'b0;
    new_tail       = current.tail;
    new_tail_last  = 1'b0;
    new_tail_count = 5'd0;
    set_head       = 1'b0;
    set_open       = 1'b0;
    clear_open     = 1'b0;
    set_frames     = 1'b0;
    new_frames     = queue_frames + 11'd1;

    if (opens) begin
      set_tail   = 1'b1;
      set_head   = queue_empty;
      set_open   = 1'b1;
      set_frames = 1'b1;
    end

    if (is_next) begin
      set_tail = 1'b1;
    end

    if (is_last) begin
      set_tail       = 1'b1;
      new_tail_last  = 1'b1;
      new_tail_count = current.count;
      clear_open     = 1'b1;
    end

    if (is_abort) begin
      set_tail       = 1'b1;
      new_tail       = queue_tail;
      new_tail_count = ABORT_MARK;
      clear_open     = 1'b1;
    end

    if (takes_pending) begin
      new_tail       = chain_tail;
      new_tail_last  = 1'b1;
      new_tail_count = chain_count;
      set_frames     = 1'b1;
      new_frames     = splice_sum;
    end

    if (is_done && !queue_open) begin
      set_tail       = 1'b1;
      new_tail_last  = 1'b1;
      new_tail_count = current.count;
      set_head       = queue_empty;
      set_frames     = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Reader notice
  // --------------------------------------------------------------------------

  sbm_notice_t notice;

  always_comb begin
    notice.valid    = accept && (joins_tail || is_next || is_last || is_abort);
    notice.aborted  = is_abort;
    notice.queue_id = current.queue_id;
    notice.after    = queue_tail;
    notice.has_next = !is_abort || chain_valid;
    notice.next     = is_abort ? chain_head : (is_done ? current.head : current.tail);
  end

  // The readers get the notice in the cycle in which the changed entry
  // becomes visible to their lookups, two cycles after the decision. A
  // lookup never sees the old tail together with a notice about it.
  sbm_notice_t notice_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_update <= '0;
      notice_out    <= '0;
    end else begin
      notice_update <= notice;
      notice_out    <= notice_update;
    end
  end

  // ==========================================================================
  // Dequeues
  // ==========================================================================

  logic       dequeue;
  logic       counted;
  logic       hold_fresh;
  logic [2:0] dequeue_context;
  logic       hold_valid;
  logic       hold_counted;
  logic [5:0] hold_queue;
  logic [2:0] hold_context;
  logic       hold_free;
  logic       hold_idle;
  logic       taken_valid;
  logic       hold_counted_now;
  logic [5:0] taken_queue;
  logic [2:0] taken_context;
  logic       taken_idle;
  logic       slot_waits;

  // A dequeue is registered as a hit on its queue, counted when the queue
  // was ready. In the next cycle it goes to its reader, or waits in the hold
  // register while its pending slot is occupied, and it is taken off the
  // frame count. Only the hits and the hold decision see the dequeue ports
  // in the cycle of the dequeue. A slot counts as occupied from the cycle in
  // which a dequeue goes to it. An ignored dequeue also waits for an
  // occupied slot, to keep sch_q_ready off the path to sch_deq_ready, and is
  // dropped when the slot frees. sch_q_ready is cleared while the slot of a
  // queue's context is occupied, so a scheduler that follows it never waits.
  // It is also cleared while the other context of the port holds the queue,
  // in its slot or in a frame being read, because after a mask write a later
  // dequeue could otherwise start ahead of an earlier one.
  logic [63:0]     dequeue_hits;
  logic [63:0]     ready_next;
  logic [63:0]     single_frame;
  logic [1:0][7:0] slot_occupied;
  logic [7:0]      dequeue_mask;

  always_comb begin
    for (int reader = 0; reader < 2; reader++) begin
      slot_occupied[reader] = slot_busy[reader];
      if (deliver_valid[reader]) begin
        slot_occupied[reader][deliver_context[reader]] = 1'b1;
      end
    end
  end

  // Dequeues take the express mask one cycle late, so that a mask write
  // reaches sch_q_ready and the dequeue contexts in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dequeue_mask <= sbm_pkg::RESET_EXPRESS_MASK;
    end else begin
      dequeue_mask <= express_mask;
    end
  end

  assign dequeue         = sch_deq_valid && sch_deq_ready;
  assign counted         = |counted_hits;
  assign slot_waits      = slot_occupied[sch_deq_queue[5]][dequeue_context];
  assign dequeue_context = {sch_deq_queue[4:3], dequeue_mask[sch_deq_queue[2:0]]};
  assign hold_free       = !slot_busy[hold_queue[5]][hold_context];
  assign hold_idle       = context_idle[hold_queue[5]][hold_context];
  assign taken_idle      = context_idle[taken_queue[5]][taken_context];

  // Queue held in each slot
  logic [1:0][7:0][2:0] slot_class;
  logic [1:0][7:0][2:0] slot_holds;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_class <= '0;
    end else begin
      for (int reader = 0; reader < 2; reader++) begin
        if (deliver_valid[reader]) begin
          slot_class[reader][deliver_context[reader]] <= deliver_queue[reader][2:0];
        end
      end
    end
  end

  always_comb begin
    slot_holds = slot_class;
    for (int reader = 0; reader < 2; reader++) begin
      if (deliver_valid[reader]) begin
        slot_holds[reader][deliver_context[reader]] = deliver_queue[reader][2:0];
      end
    end
  end

  // Slots closed in the next cycle
  // A slot occupied now may free at the next edge. It still closes its
  // queues for that cycle, because the reader frees it too late in the cycle
  // for the sch_q_ready registers. The queue map uses the mask that the
  // dequeues of the next cycle will use.
  logic [1:0][7:0] slot_claimed;
  logic [1:0][7:0] slot_closed;
  logic [63:0]     queue_closed;
  logic [63:0]     queue_elsewhere;

  always_comb begin
    slot_claimed = '0;
    for (int queue_index = 0; queue_index < 64; queue_index++) begin
      if (dequeue_hits[queue_index]) begin
        slot_claimed[queue_index / 32][{2'(queue_index / 8), dequeue_mask[queue_index % 8]}] = 1'b1;
      end
    end
    slot_closed = slot_occupied | slot_claimed;
    for (int queue_index = 0; queue_index < 64; queue_index++) begin
      queue_closed[queue_index] = slot_closed[queue_index / 32][{2'(queue_index / 8), express_mask[queue_index % 8]}];
    end

    // Other context of the port
    for (int queue_index = 0; queue_index < 64; queue_index++) begin
      queue_elsewhere[queue_index] =
          (slot_occupied[queue_index / 32][{2'(queue_index / 8), !express_mask[queue_index % 8]}]
           && slot_holds[queue_index / 32][{2'(queue_index / 8), !express_mask[queue_index % 8]}] == 3'(queue_index % 8))
       || (busy[queue_index] && busy_express[queue_index] != express_mask[queue_index % 8])
       || dequeue_hits[queue_index];
    end
  end

  always_comb begin
    deliver_valid   = '0;
    deliver_start   = '0;
    deliver_context = '0;
    deliver_queue   = '0;
    for (int reader = 0; reader < 2; reader++) begin
      if (hold_valid) begin
        deliver_valid[reader]   = hold_free && hold_counted_now && hold_queue[5] == reader[0];
        deliver_start[reader]   = hold_free && hold_counted_now && hold_idle && hold_queue[5] == reader[0];
        deliver_context[reader] = hold_context;
        deliver_queue[reader]   = hold_queue[4:0];
      end else begin
        deliver_valid[reader]   = taken_valid && taken_queue[5] == reader[0];
        deliver_start[reader]   = taken_valid && taken_idle && taken_queue[5] == reader[0];
        deliver_context[reader] = taken_context;
        deliver_queue[reader]   = taken_queue[4:0];
      end
    end
  end

  logic hold_next;

  assign hold_next        = hold_valid ? !hold_free : dequeue && slot_waits;
  assign hold_counted_now = hold_fresh ? counted : hold_counted;
  assign taken_valid      = counted && !hold_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid    <= 1'b0;
      hold_fresh    <= 1'b0;
      hold_counted  <= 1'b0;
      hold_queue    <= '0;
      hold_context  <= '0;
      taken_queue   <= '0;
      taken_context <= '0;
      sch_deq_ready <= 1'b0;
    end else begin
      hold_valid    <= hold_next;
      hold_fresh    <= !hold_valid && hold_next;
      hold_counted  <= hold_counted_now;
      sch_deq_ready <= !hold_next;
      taken_queue   <= sch_deq_queue;
      taken_context <= dequeue_context;
      if (!hold_valid) begin
        hold_queue   <= sch_deq_queue;
        hold_context <= dequeue_context;
      end
    end
  end

  // ==========================================================================
  // Update stage
  // ==========================================================================

  // An accepted event is written into its entry one cycle later, from these
  // registers, so that no entry waits for the decision. Until then an event
  // on the same queue is held back. Links inside a private chain and dropped
  // chains leave the entry as it is.
  logic write_open;
  logic write_has_pending;
  logic write_frames_one;

  assign write_open        = set_open || (queue_open && !clear_open);
  assign write_has_pending = to_pending || (chain_valid && !takes_pending);
  assign write_frames_one  = takes_pending ? splice_one : queue_frames == 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= accept && !is_link && !is_drop;
    end
  end

  always_ff @(posedge clk) begin
    update_queue        <= current.queue_id;
    update_tail         <= set_tail ? new_tail : queue_tail;
    update_tail_last    <= set_tail ? new_tail_last : queue_tail_last;
    update_tail_count   <= set_tail ? new_tail_count : queue_tail_count;
    update_open         <= write_open;
    update_owner        <= set_open ? current.owner : queue_owner;
    update_has_pending  <= write_has_pending;
    update_pending_bank <= to_pending ? current.tail[9] : queue_pending_bank;
    update_set_head     <= set_head;
    update_appends      <= joins_tail || is_next || is_last;
    update_head         <= is_done ? current.head : current.tail;
    update_set_frames   <= set_frames;
    update_frames       <= new_frames;
    update_frames_one   <= write_frames_one;
    update_to_pending   <= to_pending;
    update_chain        <= pending_index;
    update_chain_valid  <= chain_valid;
    update_chain_head   <= current.head;
    update_chain_tail   <= current.tail;
    update_chain_count  <= current.count;
  end

  // A reader that ends its frame at the tail empties the queue, unless the
  // update of this cycle appends behind that tail.
  logic [1:0][9:0] done_head;
  logic [1:0]      done_empty;

  always_comb begin
    for (int reader = 0; reader < 2; reader++) begin
      done_head[reader]  = done_has_next[reader] ? done_next[reader] : update_head;
      done_empty[reader] = !done_has_next[reader]
                        && !(update_valid && update_appends && update_queue == {reader[0], done_queue[reader]});
    end
  end

  // ==========================================================================
  // Dequeue count
  // ==========================================================================

  // A counted dequeue is taken from the frame count one cycle later, through
  // one shared decrement. The count of an update written in the same cycle
  // is taken in its place.
  logic [10:0] decrement_base;
  logic [10:0] decrement_frames;
  logic        decrement_zero;
  logic        decrement_one;

  assign pending_queue = taken_queue;

  assign decrement_base   = (update_valid && update_set_frames && update_queue == pending_queue) ? update_frames
                                                                                                : frames[pending_queue];
  assign decrement_frames = decrement_base - 11'd1;
  assign decrement_zero   = decrement_base == 11'd1;
  assign decrement_one    = decrement_base == 11'd2;

  // An accepted event that adds frames makes its queue ready in the next
  // cycle, whatever the dequeue of this cycle does. Whether a record adds
  // frames is worked out for both records from their own reads.
  logic [1:0]  adds_frames;
  logic [63:0] raise_queue;

  always_comb begin
    for (int source = 0; source < 2; source++) begin
      adds_frames[source] = (event_in[source].kind == EVENT_CT_FIRST && !read_open[source])
                         || (event_in[source].kind == EVENT_SF_DONE && !read_open[source])
                         || ((event_in[source].kind == EVENT_CT_LAST || event_in[source].kind == EVENT_CT_ABORT)
                             && read_pending[source]);
    end
    raise_queue = writer ? (event_hot[1] & {64{adds_frames[1]}}) : (event_hot[0] & {64{adds_frames[0]}});
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar queue_index = 0; queue_index < 64; queue_index++) begin : g_entry
    localparam int         READER = queue_index / 32;
    localparam logic [4:0] LOCAL  = 5'(queue_index % 32);

    logic        update_hit;
    logic        dequeue_hit;
    logic        counted_hit;
    logic        start_hit;
    logic        done_hit;
    logic        frames_write;
    logic        decrement_write;
    logic        head_write;
    logic        event_clk;
    logic        head_clk;
    logic        frames_clk;
    logic        entry_zero;
    logic        entry_one;
    logic        zero_next;
    logic        one_next;
    logic [9:0]  entry_head;
    logic [9:0]  entry_tail;
    logic        entry_tail_last;
    logic [4:0]  entry_tail_count;
    logic        entry_empty;
    logic        entry_open;
    logic [3:0]  entry_owner;
    logic        entry_has_pending;
    logic        entry_pending_bank;
    logic        entry_busy;
    logic        entry_busy_express;
    logic [10:0] entry_frames;

    assign update_hit      = update_valid && update_queue == 6'(queue_index);
    assign dequeue_hit     = dequeue && sch_q_ready[queue_index] && sch_deq_queue == 6'(queue_index);
    assign counted_hit     = counted_hits[queue_index];

    assign dequeue_hits[queue_index] = dequeue_hit;
    assign start_hit       = start_valid[READER] && start_queue[READER] == LOCAL;
    assign done_hit        = done_valid[READER] && done_queue[READER] == LOCAL;
    assign frames_write    = update_hit && update_set_frames;
    assign decrement_write = counted_hit;

    // A reader may empty the queue in the cycle of the decision, which then
    // took the queue as not empty. The update loads the head in that case.
    assign head_write = done_hit || (update_hit && (update_set_head || (update_appends && entry_empty)));


    // The count keeps zero and one flags, so that a dequeue of this cycle
    // that takes the single frame of its queue clears sch_q_ready without a
    // subtractor per entry. The count itself follows one cycle later.
    always_comb begin
      if (decrement_write) begin
        zero_next = decrement_zero;
        one_next  = decrement_one;
      end else if (frames_write) begin
        zero_next = 1'b0;
        one_next  = update_frames_one;
      end else begin
        zero_next = entry_zero;
        one_next  = entry_one;
      end
      ready_next[queue_index]   = (accept && raise_queue[queue_index]) || !zero_next;
      single_frame[queue_index] = one_next && !(accept && raise_queue[queue_index]);
    end

    sbm_clock_gate event_gate (
      .clk       (clk),
      .enable    (update_hit),
      .scan_en   (scan_en),
      .gated_clk (event_clk)
    );

    sbm_clock_gate head_gate (
      .clk       (clk),
      .enable    (head_write),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    sbm_clock_gate frames_gate (
      .clk       (clk),
      .enable    (frames_write || decrement_write),
      .scan_en   (scan_en),
      .gated_clk (frames_clk)
    );

    always_ff @(posedge event_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_tail         <= '0;
        entry_tail_last    <= 1'b0;
        entry_tail_count   <= '0;
        entry_open         <= 1'b0;
        entry_owner        <= '0;
        entry_has_pending  <= 1'b0;
        entry_pending_bank <= 1'b0;
      end else begin
        entry_tail         <= update_tail;
        entry_tail_last    <= update_tail_last;
        entry_tail_count   <= update_tail_count;
        entry_open         <= update_open;
        entry_owner        <= update_owner;
        entry_has_pending  <= update_has_pending;
        entry_pending_bank <= update_pending_bank;
      end
    end

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_head        <= '0;
        entry_empty       <= 1'b1;
      end else begin
        entry_head        <= done_hit ? done_head[READER] : update_head;
        entry_empty       <= done_hit && done_empty[READER];
      end
    end

    always_ff @(posedge frames_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_frames      <= '0;
        entry_zero        <= 1'b1;
        entry_one         <= 1'b0;
      end else begin
        entry_frames      <= decrement_write ? decrement_frames : update_frames;
        entry_zero        <= zero_next;
        entry_one         <= one_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_busy         <= 1'b0;
        entry_busy_express <= 1'b0;
      end else begin
        entry_busy         <= start_hit || (entry_busy && !done_hit);
        if (start_hit) begin
          entry_busy_express <= start_express[READER];
        end
      end
    end

    assign head[queue_index]       = entry_head;
    assign tail[queue_index]       = entry_tail;
    assign tail_last[queue_index]  = entry_tail_last;
    assign tail_count[queue_index] = entry_tail_count;
    assign empty[queue_index]      = entry_empty;
    assign open[queue_index]       = entry_open;
    assign owner[queue_index]      = entry_owner;
    assign has_pending[queue_index] = entry_has_pending;
    assign pending_bank[queue_index] = entry_pending_bank;
    assign busy[queue_index]       = entry_busy;
    assign busy_express[queue_index] = entry_busy_express;
    assign frames[queue_index]     = entry_frames;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_q_ready  <= '0;
      counted_hits <= '0;
    end else begin
      sch_q_ready  <= ready_next & ~(single_frame & dequeue_hits) & ~queue_closed & ~queue_elsewhere;
      counted_hits <= dequeue_hits;
    end
  end

  // ==========================================================================
  // Pending chains
  // ==========================================================================

  for (genvar chain = 0; chain < 16; chain++) begin : g_pending
    logic        chain_write;
    logic        chain_clk;
    logic [9:0]  slot_head;
    logic [9:0]  slot_tail;
    logic [4:0]  slot_count;
    logic [10:0] slot_frames;

    // Only the chain of the queue owner is written, so each chain counts its
    // own frames instead of going through the chain select.
    assign chain_write = update_valid && update_to_pending && update_chain == 4'(chain);

    sbm_clock_gate chain_gate (
      .clk       (clk),
      .enable    (chain_write),
      .scan_en   (scan_en),
      .gated_clk (chain_clk)
    );

    always_ff @(posedge chain_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_head   <= '0;
        slot_tail   <= '0;
        slot_count  <= '0;
        slot_frames <= '0;
      end else begin
        slot_head   <= update_chain_valid ? slot_head : update_chain_head;
        slot_tail   <= update_chain_tail;
        slot_count  <= update_chain_count;
        slot_frames <= update_chain_valid ? slot_frames + 11'd1 : 11'd1;
      end
    end

    assign pending_head[chain]   = slot_head;
    assign pending_tail[chain]   = slot_tail;
    assign pending_count[chain]  = slot_count;
    assign pending_frames[chain] = slot_frames;
  end

  // ==========================================================================
  // Reader lookups and status
  // ==========================================================================

  always_comb begin
    for (int reader = 0; reader < 2; reader++) begin
      lookup_head[reader]       = head[{reader[0], lookup_queue[reader]}];
      lookup_tail[reader]       = tail[{reader[0], lookup_queue[reader]}];
      lookup_tail_last[reader]  = tail_last[{reader[0], lookup_queue[reader]}];
      lookup_tail_count[reader] = tail_count[{reader[0], lookup_queue[reader]}];
      lookup_busy[reader]       = busy[{reader[0], lookup_queue[reader]}];
    end
    for (int queue_index = 0; queue_index < 64; queue_index++) begin
      queue_nonempty[queue_index]  = !empty[queue_index];
      queue_head_bank[queue_index] = head[queue_index][9:7];
    end
  end

endmodule
