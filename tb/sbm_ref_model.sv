// ============================================================================
// sbm_ref_model.sv  Frame-level reference model of the cell buffer
// ============================================================================

package sbm_ref_model;

  localparam int NUM_QUEUES   = 64;
  localparam int NUM_CONTEXTS = 16;
  localparam int TOTAL_CELLS  = 1024;
  localparam int CELL_BYTES   = 32;

  typedef enum int {CUT_NO, CUT_YES, CUT_MAYBE} cut_e;
  typedef enum int {BAD_NONE, BAD_SURE, BAD_MAYBE} bad_e;
  typedef enum int {HIT_NONE, HIT_MAYBE, HIT_BROKEN} hit_e;

  typedef class sbm_frame;
  typedef sbm_frame frame_list_t[$];

  // ==========================================================================
  // Frame record
  // ==========================================================================
  class sbm_frame;

    // stimulus
    int           id            = 0;
    int           group         = 0;
    int           port          = 0;
    bit           express       = 0;
    int           dest          = 0;
    int           tc            = 0;
    byte unsigned data[];
    byte unsigned padding[];
    bit           err           = 0;
    bit           config_frame  = 0;
    bit           stray         = 0;
    int           cut_after     = 0;
    int           beat_gap      = 0;
    bit           after_refusal = 0;

    // progress at the ingress port
    int           cells_in      = 0;
    int           cells_taken   = 0;
    int           fail_cell     = -1;
    int           port_held     = -1;
    bit           started       = 0;
    bit           complete      = 0;
    bit           aged          = 0;
    bit           unblocked     = 0;
    bit           hold_block    = 0;
    bit           resolved      = 0;
    real          t_first_in    = 0.0;
    real          t_first_cell  = 0.0;
    real          t_last_in     = 0.0;
    real          t_first_out   = 0.0;
    bit           left_whole    = 0;

    // expected outcome
    cut_e         cut           = CUT_NO;
    bad_e         bad           = BAD_NONE;
    hit_e         hit           = HIT_NONE;
    bit           allow_whole   = 1;
    bit           allow_absent  = 0;
    bit           allow_abort   = 0;

    // membership of the model's counters
    bit           in_may        = 0;
    bit           in_sure       = 0;
    bit           in_block      = 0;
    int           used_cells    = 0;
    bit           ended         = 0;
    bit           retiring      = 0;
    bit           dead          = 0;
    sbm_frame     open_blocker  = null;

    function int queue_number();
      return 8 * dest + tc;
    endfunction

    function int global_port();
      return 4 * group + port;
    endfunction

    function int ingress_context();
      return 2 * global_port() + int'(express);
    endfunction

    function int num_beats();
      return (data.size() + 3) / 4;
    endfunction

    function int num_cells();
      return (data.size() + CELL_BYTES - 1) / CELL_BYTES;
    endfunction

    function string describe();
      string kind = "preemptable";
      string note = "";
      if (express) kind = "express";
      if (err) note = ", err";
      return $sformatf("frame %0d (port %0d %s, queue %0d, %0d bytes%s)", id, global_port(), kind, queue_number(),
                       data.size(), note);
    endfunction

  endclass

  // ==========================================================================
  // Dequeue freed without output
  // ==========================================================================
  class sbm_discard;
    int           queue       = 0;
    frame_list_t  frames;
    real          dequeued_at = 0.0;
    real          start_at    = 0.0;
    real          end_at      = -1.0;
    real          due_at      = -1.0;
    int           cells       = 1;
  endclass

  // ==========================================================================
  // Buffer model
  // ==========================================================================
  class sbm_model;

    real          settle_ns       = 870.0;
    real          reclaim_ns      = 5000.0;
    real          config_ns       = 1300.0;
    real          walk_base_ns    = 0.0;
    real          walk_cell_ns    = 0.0;
    int           margin_cells    = 16;
    bit           exact_total     = 0;
    bit [7:0]     exact_port      = '0;
    int           epoch           = 0;
    int           failures        = 0;
    bit           log_on          = 0;
    sbm_frame     log_frames[$];

    // configuration
    bit [7:0]     express_mask    = 8'h80;
    bit [7:0]     mask_before     = 8'h80;
    real          mask_changed_at = -1.0e9;
    int           port_limit[8];
    bit [1:0]     group_unsure    = '0;

    // queue state
    sbm_frame     lists[NUM_QUEUES*NUM_CONTEXTS][$];
    sbm_frame     blockers[NUM_QUEUES][$];
    sbm_frame     all_frames[$];
    int           may_ready[NUM_QUEUES];
    int           sure_ready[NUM_QUEUES];
    int           sure_cells[NUM_QUEUES];
    int           cut_block[NUM_QUEUES];
    int           pending[NUM_QUEUES];
    int           lost[NUM_QUEUES];
    int           lost_min[NUM_QUEUES];

    // egress contexts {dest port, express}
    int           pending_queue[NUM_CONTEXTS][$];
    real          pending_time[NUM_CONTEXTS][$];
    bit           pending_maybe[NUM_CONTEXTS][$];
    int           pending_number[NUM_CONTEXTS][$];
    int           outstanding[NUM_CONTEXTS];
    int           started_number[NUM_CONTEXTS];
    real          started_time[NUM_CONTEXTS];

    // frames that a group reset left for the reader to free, in the order of
    // their dequeues, and when each reader has surely walked them all
    sbm_discard   discards[NUM_CONTEXTS][$];
    real          walk_until[2];

    // a dequeue that may have been freed, waiting for the walk ahead of it
    bit           maybe_held[NUM_CONTEXTS];
    real          maybe_clear_at[NUM_CONTEXTS];
    real          maybe_wait_ns[NUM_CONTEXTS];
    real          maybe_due[NUM_CONTEXTS];

    // dequeue order of each queue, and per queue and ingress context the
    // frame that left for the latest dequeue
    int           dequeues[NUM_QUEUES];
    sbm_frame     order_frame[NUM_QUEUES*NUM_CONTEXTS];
    int           order_number[NUM_QUEUES*NUM_CONTEXTS];
    real          order_time[NUM_QUEUES*NUM_CONTEXTS];
    int           order_context[NUM_QUEUES*NUM_CONTEXTS];

    // cell counts
    int           used_high       = 0;
    int           port_used_high[8];
    int           exact_used      = 0;
    int           exact_port_used[8];

    // timed events
    sbm_frame     age_frame[$];
    real          age_time[$];
    sbm_frame     unblock_frame[$];
    real          unblock_time[$];
    sbm_frame     release_frame[$];
    real          release_time[$];
    sbm_frame     recheck_frame[$];
    real          recheck_time[$];

    function new();
      clear();
    endfunction

    function void fail(string text);
      failures++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    endfunction

    function void clear();
      for (int i = 0; i < NUM_QUEUES * NUM_CONTEXTS; i++) begin
        lists[i].delete();
        order_frame[i]  = null;
        order_number[i] = -1;
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        blockers[q].delete();
        may_ready[q]  = 0;
        sure_ready[q] = 0;
        sure_cells[q] = 0;
        cut_block[q]  = 0;
        pending[q]    = 0;
        lost[q]       = 0;
        lost_min[q]   = 0;
        dequeues[q]   = 0;
      end
      for (int e = 0; e < NUM_CONTEXTS; e++) begin
        pending_queue[e].delete();
        pending_time[e].delete();
        pending_maybe[e].delete();
        pending_number[e].delete();
        outstanding[e]    = 0;
        started_number[e] = -1;
        started_time[e]   = 0.0;
        discards[e].delete();
        maybe_held[e]     = 0;
        maybe_due[e]      = -1.0;
      end
      for (int p = 0; p < 8; p++) begin
        port_limit[p]      = TOTAL_CELLS;
        port_used_high[p]  = 0;
        exact_port_used[p] = 0;
      end
      walk_until      = '{-1.0e9, -1.0e9};
      used_high       = 0;
      exact_used      = 0;
      express_mask    = 8'h80;
      mask_before     = 8'h80;
      mask_changed_at = -1.0e9;
      age_frame.delete();
      age_time.delete();
      unblock_frame.delete();
      unblock_time.delete();
      release_frame.delete();
      release_time.delete();
      recheck_frame.delete();
      recheck_time.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    // A class is unsure while the write may or may not have reached the
    // core. First cells wait up to settle_ns before the core decides on them.
    function bit cell_class(int tc, real now, output bit unsure);
      bit [7:0] changed = mask_before ^ express_mask;
      unsure = changed[tc] && now >= mask_changed_at - settle_ns && now <= mask_changed_at + config_ns;
      if (now < mask_changed_at - settle_ns) return mask_before[tc];
      return express_mask[tc];
    endfunction

    function bit dequeue_class(int tc, real now, output bit unsure);
      bit [7:0] changed = mask_before ^ express_mask;
      unsure = changed[tc] && now >= mask_changed_at && now <= mask_changed_at + config_ns;
      if (now < mask_changed_at) return mask_before[tc];
      return express_mask[tc];
    endfunction

    function void write_mask(bit [7:0] value, real now);
      mask_before     = express_mask;
      express_mask    = value;
      mask_changed_at = now;
    endfunction

    // ------------------------------------------------------------------------
    // Outcome and counters
    // ------------------------------------------------------------------------
    function void update(sbm_frame f);
      bit cut_possible = f.cut != CUT_NO;
      bit cut_sure     = f.cut == CUT_YES;
      bit whole        = 0;
      bit absent       = 0;
      bit aborted      = 0;
      bit want_may;
      bit want_sure;
      bit want_block;
      int q = f.queue_number();

      if (f.dead) return;

      // A frame stays a cut-through blocker of its queue until its end has
      // surely reached the core, even after it has left.
      want_block = cut_possible && f.cells_in > 0 && !f.unblocked;
      if (want_block != f.in_block) begin
        cut_block[q] += want_block ? 1 : -1;
        f.in_block = want_block;
        if (want_block) begin
          blockers[q].push_back(f);
        end else begin
          foreach (blockers[q][i]) begin
            if (blockers[q][i] == f) begin
              blockers[q].delete(i);
              break;
            end
          end
        end
      end

      if (f.resolved) return;

      if (f.retiring) begin
        whole = 0;
      end else if (f.hit == HIT_BROKEN) begin
        absent  = 1;
        aborted = cut_possible && f.cells_in > 0;
      end else begin
        case (f.bad)
          BAD_NONE: whole = 1;
          BAD_SURE: begin
            aborted = cut_possible && f.fail_cell > 0;
            absent  = !cut_sure || f.fail_cell <= 0;
          end
          default: begin
            whole   = 1;
            absent  = 1;
            aborted = cut_possible;
          end
        endcase
        if (f.hit == HIT_MAYBE) begin
          absent  = 1;
          aborted = aborted || cut_possible;
        end
      end
      f.allow_whole  = whole;
      f.allow_absent = absent;
      f.allow_abort  = aborted;

      want_may   = (whole || aborted) && ((cut_possible && f.cells_in > 0) || f.complete);
      want_sure  = whole && !absent && !aborted && f.complete && f.aged;

      if (want_may != f.in_may) begin
        may_ready[q] += want_may ? 1 : -1;
        f.in_may = want_may;
      end
      if (want_sure != f.in_sure) begin
        sure_ready[q] += want_sure ? 1 : -1;
        sure_cells[q] += want_sure ? f.num_cells() : -f.num_cells();
        f.in_sure = want_sure;
      end
    endfunction

    // A frame cut short at the egress while it still arrives keeps its cells
    // until it has ended in the buffer, and is released again from its end.
    function void release_cells(sbm_frame f);
      if (f.resolved && !f.ended) return;
      used_high              -= f.used_cells;
      port_used_high[f.dest] -= f.used_cells;
      f.used_cells            = 0;
    endfunction

    // With the buffer empty, the frames of port p still listed can only be
    // absent, so they hold no cells.
    function void empty_port(int p);
      for (int q = 8 * p; q < 8 * p + 8; q++) begin
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          foreach (lists[q * NUM_CONTEXTS + c][i]) begin
            sbm_frame f = lists[q * NUM_CONTEXTS + c][i];
            f.cells_taken = 0;
            release_cells(f);
          end
        end
      end
      exact_port_used[p] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Ingress events
    // ------------------------------------------------------------------------
    function void first_beat(sbm_frame f, real now);
      f.started    = 1;
      f.t_first_in = now;
      if (group_unsure[f.group]) f.hit = HIT_MAYBE;
      lists[f.queue_number() * NUM_CONTEXTS + f.ingress_context()].push_back(f);
      all_frames.push_back(f);
      if (log_on) log_frames.push_back(f);
      update(f);
    endfunction

    function void decide_cut(sbm_frame f, real now);
      bit unsure;
      bit express_class = cell_class(f.tc, now, unsure);
      bit open_sure     = 0;
      bit open_maybe    = 0;
      int q = f.queue_number();

      f.t_first_cell = now;
      if (!f.express || (!express_class && !unsure)) begin
        f.cut = CUT_NO;
        return;
      end
      // A frame whose queue was opened well before is stored and forwarded if
      // the open frame is still arriving when this first cell has surely been
      // taken. That is known only settle_ns later.
      foreach (blockers[q][i]) begin
        sbm_frame other = blockers[q][i];
        if (other == f) continue;
        open_maybe = 1;
        if (other.cut == CUT_YES && !other.complete && other.hit == HIT_NONE &&
            now - other.t_first_cell >= settle_ns) begin
          open_sure      = 1;
          f.open_blocker = other;
        end else if (other.cut == CUT_YES && now - other.t_first_cell < settle_ns) begin
          // Either first cell may reach the core first, so neither is sure to cut through.
          other.cut = CUT_MAYBE;
          update(other);
        end
      end
      if (open_maybe || unsure) f.cut = CUT_MAYBE;
      else f.cut = CUT_YES;
      if (open_sure) begin
        recheck_frame.push_back(f);
        recheck_time.push_back(now + settle_ns);
      end
    endfunction

    function void drop(sbm_frame f, int index);
      if (f.bad == BAD_SURE) return;
      f.bad       = BAD_SURE;
      f.fail_cell = index;
      if (f.cut == CUT_NO) begin
        exact_used                 -= f.cells_taken;
        exact_port_used[f.dest]    -= f.cells_taken;
        f.cells_taken               = 0;
      end
    endfunction

    // One whole cell of the frame has been accepted at the port.
    function void cell_in(sbm_frame f, int index, bit last, real now);
      int  p = f.dest;
      bit  port_full;
      bit  buffer_full;
      bit  port_near;
      bit  buffer_near;

      if (f.dead || f.hit == HIT_BROKEN || f.ended) return;
      if (f.resolved) begin
        f.used_cells++;
        used_high++;
        port_used_high[p]++;
        return;
      end
      f.cells_in++;
      f.used_cells++;
      used_high++;
      port_used_high[p]++;
      if (group_unsure[f.group]) f.hit = HIT_MAYBE;
      if (index == 0) decide_cut(f, now);

      if (f.bad != BAD_SURE) begin
        f.port_held = exact_port_used[p];
        port_full   = exact_port[p] && exact_port_used[p] >= port_limit[p];
        buffer_full = exact_total && exact_used >= TOTAL_CELLS;
        port_near   = !exact_port[p] && port_used_high[p] + margin_cells > port_limit[p];
        buffer_near = !exact_total && used_high + margin_cells > TOTAL_CELLS;
        if (last && f.err) begin
          drop(f, index);
        end else if (port_full || buffer_full) begin
          drop(f, index);
        end else begin
          if ((port_near || buffer_near) && f.bad == BAD_NONE) f.bad = BAD_MAYBE;
          f.cells_taken++;
          exact_used++;
          exact_port_used[p]++;
        end
      end
      update(f);
    endfunction

    // A frame that has already left, cut short at the egress, still ends at
    // the ingress, and a frame that waits for its queue to close sees that.
    function void last_beat(sbm_frame f, real now);
      if (f.hit == HIT_BROKEN) return;
      f.ended = 1;
      if (f.resolved) begin
        f.complete  = 1;
        f.t_last_in = now;
        if (f.used_cells > 0 && !f.dead) begin
          release_frame.push_back(f);
          release_time.push_back(now + reclaim_ns);
        end
        unblock_frame.push_back(f);
        unblock_time.push_back(now + settle_ns);
        return;
      end
      if (group_unsure[f.group]) f.hit = HIT_MAYBE;
      f.complete  = 1;
      f.t_last_in = now;
      age_frame.push_back(f);
      age_time.push_back(now + settle_ns);
      unblock_frame.push_back(f);
      unblock_time.push_back(now + settle_ns);
      if (f.bad == BAD_SURE && f.cut == CUT_NO) begin
        release_frame.push_back(f);
        release_time.push_back(now + reclaim_ns);
      end
      update(f);
    endfunction

    // A frame left open at its port is ended as errored by the next first beat.
    function void truncate(sbm_frame f, real now);
      if (f.resolved) last_beat(f, now);
      if (f.resolved || f.hit == HIT_BROKEN) return;
      if (f.cells_in == 0) decide_cut(f, now);
      drop(f, f.cells_in);
      last_beat(f, now);
    endfunction

    // ------------------------------------------------------------------------
    // Resets, clock stops and disables of one group
    // ------------------------------------------------------------------------

    // Frames cut short at t0 can never finish. Frames that finished shortly
    // before may have left cells in the ingress FIFO, which is discarded.
    function void group_hit(int g, real t0, bit hard);
      sbm_frame kept[$];
      foreach (all_frames[i]) begin
        if (!all_frames[i].resolved || all_frames[i].in_block || all_frames[i].hold_block || !all_frames[i].ended)
          kept.push_back(all_frames[i]);
      end
      all_frames = kept;
      foreach (all_frames[i]) begin
        sbm_frame f = all_frames[i];
        if (f.dead || f.group != g || !f.started) continue;
        if (f.resolved) begin
          if (!f.ended && hard) begin
            f.ended = 1;
            release_frame.push_back(f);
            release_time.push_back(t0 + reclaim_ns);
          end
          if (f.in_block && !f.complete && hard) begin
            f.hit        = HIT_BROKEN;
            f.unblocked  = 0;
            f.hold_block = 1;
          end
          continue;
        end
        if (!f.complete) begin
          if (hard) begin
            if (f.hit != HIT_BROKEN && f.cut == CUT_NO) begin
              release_frame.push_back(f);
              release_time.push_back(t0 + reclaim_ns);
            end
            f.hit   = HIT_BROKEN;
            f.ended = 1;
          end else if (f.hit == HIT_NONE) begin
            f.hit = HIT_MAYBE;
          end
        end else if (f.t_last_in >= t0 - settle_ns && f.hit == HIT_NONE) begin
          f.hit = HIT_MAYBE;
        end else begin
          continue;
        end
        f.unblocked  = 0;
        f.hold_block = 1;
        update(f);
      end
    endfunction

    function void break_frame(sbm_frame f, real now);
      if (f.cut == CUT_NO) begin
        release_frame.push_back(f);
        release_time.push_back(now + reclaim_ns);
      end
      f.hit       = HIT_BROKEN;
      f.ended     = 1;
      f.unblocked = 0;
      unblock_frame.push_back(f);
      unblock_time.push_back(now + settle_ns);
      update(f);
    endfunction

    function void group_hit_end(int g, real now);
      foreach (all_frames[i]) begin
        sbm_frame f = all_frames[i];
        if (f.dead || f.group != g || !f.hold_block) continue;
        f.hold_block = 0;
        unblock_frame.push_back(f);
        unblock_time.push_back(now + settle_ns);
      end
    endfunction

    // Dequeued frames of a group in reset are freed without output. A frame
    // dequeued within margin_ns of the reset may still leave whole.
    function void flush_group(int g, real now, real margin_ns, real clear_at);
      for (int e = 8 * g; e < 8 * g + 8; e++) begin
        int  keep_queue[$];
        real keep_time[$];
        int  keep_number[$];
        while (pending_queue[e].size() > 0) begin
          int  q = pending_queue[e].pop_front();
          real t = pending_time[e].pop_front();
          int  n = pending_number[e].pop_front();
          void'(pending_maybe[e].pop_front());
          if (t >= now - margin_ns) begin
            keep_queue.push_back(q);
            keep_time.push_back(t);
            keep_number.push_back(n);
          end else begin
            discard_add(e, q, t, clear_at, null);
            pending[q]--;
            lost[q]++;
            lost_min[q]++;
            outstanding[e]--;
          end
        end
        foreach (keep_queue[i]) begin
          pending_queue[e].push_back(keep_queue[i]);
          pending_time[e].push_back(keep_time[i]);
          pending_maybe[e].push_back(1'b1);
          pending_number[e].push_back(keep_number[i]);
        end
      end
    endfunction

    // A reset that asserts later than margin_ns after a dequeue finds its
    // frame waiting, and frees it without output, so the doubt that a clock
    // stop left on earlier dequeues of the group ends at the reset.
    function void flush_maybe(int g, real now, real margin_ns, real clear_at);
      for (int e = 8 * g; e < 8 * g + 8; e++) begin
        while (pending_queue[e].size() > 0 && pending_maybe[e][0] && pending_time[e][0] < now - margin_ns)
          free_first(e, clear_at);
      end
    endfunction

    // The first dequeue waiting for context e is freed without output.
    function void free_first(int e, real clear_at);
      int  q = pending_queue[e].pop_front();
      real t = pending_time[e].pop_front();
      void'(pending_maybe[e].pop_front());
      void'(pending_number[e].pop_front());
      discard_add(e, q, t, clear_at, null);
      pending[q]--;
      lost[q]++;
      lost_min[q]++;
      outstanding[e]--;
    endfunction

    function void mark_maybe(int e);
      if (pending_maybe[e].size() > 0) pending_maybe[e][pending_maybe[e].size() - 1] = 1'b1;
    endfunction

    // Dequeues that may have been freed and have not left by now were freed.
    // The context reaches such a dequeue only after it has walked the frames
    // that it frees before it, so a dequeue with a walk ahead of it is held
    // until wait_ns after that walk (KAHAYAN-SBM Interface, section 7.2).
    function void settle_maybe(int g, real clear_at, real wait_ns);
      for (int e = 8 * g; e < 8 * g + 8; e++) begin
        maybe_held[e]     = 0;
        maybe_due[e]      = -1.0;
        maybe_clear_at[e] = clear_at;
        maybe_wait_ns[e]  = wait_ns;
        settle_context(e);
      end
    endfunction

    function bit walk_ahead(int e);
      return discards[e].size() > 0 && discards[e][0].dequeued_at < pending_time[e][0];
    endfunction

    function void settle_context(int e);
      while (pending_queue[e].size() > 0 && pending_maybe[e][0]) begin
        if (walk_ahead(e)) begin
          maybe_held[e] = 1;
          return;
        end
        free_first(e, maybe_clear_at[e]);
      end
    endfunction

    // The frame that left context e belongs to the dequeue after the held
    // one, so the held dequeue, already taken by start_output, was freed.
    function void held_freed(int e, int q, real dequeued_at);
      discard_add(e, q, dequeued_at, maybe_clear_at[e], null);
      pending[q]--;
      lost[q]++;
      lost_min[q]++;
      outstanding[e]--;
    endfunction

    function void settle_held(real now);
      for (int e = 0; e < NUM_CONTEXTS; e++) begin
        if (!maybe_held[e]) continue;
        if (pending_queue[e].size() == 0 || !pending_maybe[e][0]) begin
          maybe_held[e] = 0;
          maybe_due[e]  = -1.0;
        end else if (walk_ahead(e)) begin
          maybe_due[e] = -1.0;
        end else if (maybe_due[e] < 0.0) begin
          maybe_due[e] = now + maybe_wait_ns[e];
        end else if (now >= maybe_due[e]) begin
          maybe_held[e] = 0;
          maybe_due[e]  = -1.0;
          settle_context(e);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Frames freed without output
    // ------------------------------------------------------------------------

    // The reader frees such a frame when its context reaches it, after the
    // frames dequeued before it, so a frame in the pending slot can keep the
    // slot occupied after the release. The frame is one of those that the
    // dequeue may have taken, and its discard cannot end before its last cell
    // is in the buffer or its abort is known.
    function void discard_add(int e, int q, real dequeued_at, real clear_at, sbm_frame known);
      sbm_discard d   = new();
      int         pos = discards[e].size();
      d.queue       = q;
      d.dequeued_at = dequeued_at;
      d.start_at    = dequeued_at > clear_at ? dequeued_at : clear_at;
      if (known != null) d.frames.push_back(known);
      else d.frames = candidates(q);
      if (d.frames.size() == 0) begin
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          foreach (lists[q * NUM_CONTEXTS + c][i]) d.frames.push_back(lists[q * NUM_CONTEXTS + c][i]);
        end
      end
      foreach (d.frames[i]) if (d.frames[i].num_cells() > d.cells) d.cells = d.frames[i].num_cells();
      for (int i = discards[e].size() - 1; i >= 0 && discards[e][i].dequeued_at > dequeued_at; i--) pos = i;
      discards[e].insert(pos, d);
      walk_add(e / 8, d);
    endfunction

    // The reader frees at least one cell every walk_cell_ns while any of its
    // contexts has a discard to walk, so all the discards that it has been
    // given are done by walk_until of its group. The reader may take a new
    // discard ahead of those already timed, so each of them moves later by
    // the new walk.
    function void walk_add(int g, sbm_discard d);
      real walk = walk_base_ns + d.cells * walk_cell_ns;
      for (int e = 8 * g; e < 8 * g + 8; e++) begin
        foreach (discards[e][i]) if (discards[e][i] != d && discards[e][i].due_at >= 0.0) discards[e][i].due_at += walk;
      end
      if (walk_until[g] < $realtime) walk_until[g] = $realtime;
      if (walk_until[g] < d.start_at) walk_until[g] = d.start_at;
      walk_until[g] += walk;
    endfunction

    // A context walks its discards one after the other, each once its frame
    // has ended and the group is cleared. A discard is due when the walk of
    // everything that its reader has been given is done, or after its own
    // walk if the reader had nothing else left by the time it could start.
    function void walk_discards(real now);
      for (int e = 0; e < NUM_CONTEXTS; e++) begin
        foreach (discards[e][i]) begin
          sbm_discard d;
          bit         ended;
          real        from;
          d = discards[e][i];
          if (d.end_at >= 0.0) continue;
          ended = 1;
          foreach (d.frames[k]) if (d.frames[k].in_block) ended = 0;
          if (!ended) continue;
          d.end_at = now;
          from     = d.start_at > now ? d.start_at : now;
          d.due_at = from + walk_base_ns + d.cells * walk_cell_ns;
          if (walk_until[e / 8] > d.due_at) d.due_at = walk_until[e / 8];
        end
        while (discards[e].size() > 0) begin
          sbm_discard d;
          d = discards[e][0];
          if (d.due_at < 0.0 || now < d.due_at) break;
          void'(discards[e].pop_front());
        end
      end
    endfunction

    // The slot of context e may be occupied while a discard waits behind
    // another one.
    function bit discard_holds(int e);
      return discards[e].size() >= 2;
    endfunction

    function bit discard_of_queue(int e, int q);
      foreach (discards[e][i]) if (discards[e][i].queue == q) return 1;
      return 0;
    endfunction

    function void core_reset();
      foreach (all_frames[i]) begin
        all_frames[i].resolved = 1;
        all_frames[i].dead     = 1;
      end
      all_frames.delete();
      clear();
      epoch++;
    endfunction

    // ------------------------------------------------------------------------
    // Timed events
    // ------------------------------------------------------------------------
    function void advance(real now);
      while (age_time.size() > 0 && age_time[0] <= now) begin
        sbm_frame f = age_frame.pop_front();
        void'(age_time.pop_front());
        f.aged = 1;
        update(f);
      end
      while (unblock_time.size() > 0 && unblock_time[0] <= now) begin
        sbm_frame f = unblock_frame.pop_front();
        void'(unblock_time.pop_front());
        if (!f.hold_block) begin
          f.unblocked = 1;
          update(f);
        end
      end
      while (recheck_time.size() > 0 && recheck_time[0] <= now) begin
        sbm_frame f     = recheck_frame.pop_front();
        sbm_frame other = f.open_blocker;
        void'(recheck_time.pop_front());
        if (!f.dead && f.cut == CUT_MAYBE && !other.complete && other.hit == HIT_NONE && other.cut == CUT_YES) begin
          f.cut = CUT_NO;
          update(f);
        end
      end
      while (release_time.size() > 0 && release_time[0] <= now) begin
        sbm_frame f = release_frame.pop_front();
        void'(release_time.pop_front());
        release_cells(f);
      end
      walk_discards(now);
      settle_held(now);
    endfunction

    // ------------------------------------------------------------------------
    // Dequeues and egress frames
    // ------------------------------------------------------------------------
    function int egress_context(int q, real now, output bit unsure);
      return 2 * (q / 8) + int'(dequeue_class(q % 8, now, unsure));
    endfunction

    function void dequeue(int q, real now);
      bit unsure;
      int e = egress_context(q, now, unsure);
      if (unsure) fail($sformatf("bench dequeued queue %0d while its class was changing", q));
      pending_queue[e].push_back(q);
      pending_time[e].push_back(now);
      pending_maybe[e].push_back(1'b0);
      pending_number[e].push_back(dequeues[q]++);
      pending[q]++;
      outstanding[e]++;
    endfunction

    // A dequeue accepted while the destination group is in reset. When the
    // queue holds a single frame it is known which one is freed.
    function void silent_dequeue(int q, real now);
      int       total = 0;
      sbm_frame only  = null;
      bit       unsure;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        total += lists[q * NUM_CONTEXTS + c].size();
        if (lists[q * NUM_CONTEXTS + c].size() > 0) only = lists[q * NUM_CONTEXTS + c][0];
      end
      discard_add(egress_context(q, now, unsure), q, now, now, total == 1 ? only : null);
      if (total == 1) begin
        pending[q]++;
        resolve(only, 0);
      end else begin
        lost[q]++;
        lost_min[q]++;
      end
    endfunction

    // A dequeue that a reset may have freed gives no order.
    function int start_output(int e);
      bit maybe;
      if (pending_queue[e].size() == 0) return -1;
      started_time[e]   = pending_time[e].pop_front();
      maybe             = pending_maybe[e].pop_front();
      started_number[e] = pending_number[e].pop_front();
      if (maybe) started_number[e] = -1;
      return pending_queue[e].pop_front();
    endfunction

    // A dequeue takes the head frame of its queue, so frames of one ingress
    // context leave for the dequeues of their queue in arrival order, whatever
    // egress context each dequeue went to (KAHAYAN-SBM Interface, sections
    // 4.2 and 5.2).
    function void check_order(sbm_frame f, int number, real dequeued_at, int e);
      int       idx  = f.queue_number() * NUM_CONTEXTS + f.ingress_context();
      sbm_frame last = order_frame[idx];
      if (number < 0) return;
      if (last != null && last != f) begin
        bit    later_frame = f.t_first_in > last.t_first_in;
        string relation    = "after";
        if (later_frame) relation = "before";
        if (later_frame != (number > order_number[idx]))
          fail($sformatf("%s left %s for the dequeue of queue %0d at %0.1f ns, and %s, which arrived %s it on the same port, left %s for the dequeue at %0.1f ns, so the two frames left with swapped classes",
                         f.describe(), context_text(e), f.queue_number(), dequeued_at, last.describe(), relation,
                         context_text(order_context[idx]), order_time[idx]));
      end
      if (last == null || number > order_number[idx]) begin
        order_frame[idx]   = f;
        order_number[idx]  = number;
        order_time[idx]    = dequeued_at;
        order_context[idx] = e;
      end
    endfunction

    function string context_text(int e);
      string kind = "preemptable";
      if (e % 2 == 1) kind = "express";
      return $sformatf("port %0d %s", e / 2, kind);
    endfunction

    function void finish_output(int e);
      if (outstanding[e] > 0) outstanding[e]--;
    endfunction

    // Frames that the next frame out of queue q may be: the head of each
    // ingress context, and the frames behind heads that may be absent or that
    // a dequeue lost in a reset may have taken.
    function frame_list_t candidates(int q);
      frame_list_t found;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        int budget = lost[q];
        int idx    = q * NUM_CONTEXTS + c;
        foreach (lists[idx][i]) begin
          sbm_frame f = lists[idx][i];
          if (f.allow_whole || f.allow_abort) found.push_back(f);
          if (f.allow_absent) continue;
          if (budget > 0) begin
            budget--;
            continue;
          end
          break;
        end
      end
      return found;
    endfunction

    // Frames of the same queue that began to arrive before f and have not
    // left or been given up
    function int frames_ahead(sbm_frame f);
      int count = 0;
      int q     = f.queue_number();
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        foreach (lists[q * NUM_CONTEXTS + c][i]) if (lists[q * NUM_CONTEXTS + c][i].t_first_in < f.t_first_in) count++;
      end
      return count;
    endfunction

    function void retire(sbm_frame f);
      f.retiring = 1;
      update(f);
      f.resolved = 1;
      exact_used              -= f.cells_taken;
      exact_port_used[f.dest] -= f.cells_taken;
      f.cells_taken            = 0;
    endfunction

    // A frame cut off by a reset of its egress group is freed some time after
    // the reset, so its cells are released late.
    function void resolve(sbm_frame f, bit freed_now);
      int q   = f.queue_number();
      int idx = q * NUM_CONTEXTS + f.ingress_context();
      int pos = -1;
      foreach (lists[idx][i]) begin
        if (lists[idx][i] == f) begin
          pos = i;
          break;
        end
      end
      if (pos < 0) begin
        fail($sformatf("%s left twice", f.describe()));
        return;
      end
      for (int j = 0; j < pos; j++) begin
        sbm_frame skipped = lists[idx].pop_front();
        // A lost dequeue may have taken a frame that was also allowed to be
        // absent, so lost counts at most, and lost_min at least, the frames
        // in the lists that such dequeues took.
        if (!skipped.allow_absent) begin
          if (lost[q] > 0) lost[q]--;
          else fail($sformatf("%s is missing, %s of the same port and queue left after it",
                              skipped.describe(), f.describe()));
        end
        if (lost_min[q] > 0) lost_min[q]--;
        release_frame.push_back(skipped);
        release_time.push_back($realtime + reclaim_ns);
        retire(skipped);
      end
      void'(lists[idx].pop_front());
      if (pending[q] > 0) pending[q]--;
      if (freed_now) begin
        release_cells(f);
        f.unblocked  = 1;
        f.hold_block = 0;
      end else begin
        release_frame.push_back(f);
        release_time.push_back($realtime + reclaim_ns);
      end
      retire(f);
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------
    function void end_check();
      for (int q = 0; q < NUM_QUEUES; q++) begin
        int must = 0;
        sbm_frame first_missing = null;
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          foreach (lists[q * NUM_CONTEXTS + c][i]) begin
            sbm_frame f = lists[q * NUM_CONTEXTS + c][i];
            if (!f.allow_absent) begin
              must++;
              if (first_missing == null) first_missing = f;
            end
          end
        end
        if (must > lost[q]) fail($sformatf("%0d frames of queue %0d never left, first %s", must - lost[q], q,
                                           first_missing.describe()));
      end
      for (int e = 0; e < NUM_CONTEXTS; e++) begin
        if (pending_queue[e].size() > 0)
          fail($sformatf("%0d dequeues for egress context %0d (port %0d) gave no frame", pending_queue[e].size(), e,
                         e / 2));
      end
    endfunction

    function string queue_state(int q);
      string text = $sformatf("%0d may start, %0d complete, %0d dequeued, %0d lost;", may_ready[q], sure_ready[q],
                              pending[q], lost[q]);
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        foreach (lists[q * NUM_CONTEXTS + c][i]) begin
          sbm_frame f = lists[q * NUM_CONTEXTS + c][i];
          string allowed = "";
          if (f.allow_whole) allowed = {allowed, "whole "};
          if (f.allow_abort) allowed = {allowed, "aborted "};
          if (f.allow_absent) allowed = {allowed, "absent "};
          text = {text, $sformatf(" %s may leave %s;", f.describe(), allowed)};
        end
      end
      return text;
    endfunction

  endclass

endpackage
