// ============================================================================
// reader_harness.sv  Egress reader with free inputs
// ============================================================================

module harness
  import sbm_pkg::*;
  import sbm_core_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 group_clear,
  input  logic                 deliver_valid,
  input  logic                 deliver_start,
  input  logic [2:0]           deliver_context,
  input  logic [4:0]           deliver_queue,
  input  logic [9:0]           lookup_head,
  input  logic [9:0]           lookup_tail,
  input  logic                 lookup_tail_last,
  input  logic [4:0]           lookup_tail_count,
  input  logic                 lookup_busy,
  input  sbm_notice_t          notice,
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

  sbm_egress_reader #(
    .NUM_BANKS (8),
    .GROUP     (1'b0)
  ) reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .group_clear       (group_clear),
    .deliver_valid     (deliver_valid),
    .deliver_start     (deliver_start),
    .deliver_context   (deliver_context),
    .deliver_queue     (deliver_queue),
    .slot_busy         (),
    .context_idle      (),
    .lookup_queue      (),
    .lookup_head       (lookup_head),
    .lookup_tail       (lookup_tail),
    .lookup_tail_last  (lookup_tail_last),
    .lookup_tail_count (lookup_tail_count),
    .lookup_busy       (lookup_busy),
    .start_valid       (),
    .start_queue       (),
    .start_express     (),
    .done_valid        (),
    .done_queue        (),
    .done_has_next     (),
    .done_next         (),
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

  // The first cycle is in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

`ifdef READER_TURNS

  // --------------------------------------------------------------------------
  // Turns given to other contexts while one waits
  // --------------------------------------------------------------------------

  // A context waits for a lookup while it is idle with a pending dequeue or
  // in STATE_LOOKUP, and for a link read while it is in STATE_LINK.
  logic [7:0]      lookup_waits;
  logic [7:0]      link_waits;
  logic [7:0][3:0] lookup_passed;
  logic [7:0][3:0] link_passed;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      lookup_waits[index] = (reader.state[index] == 3'd0 && reader.pending[index]) || reader.state[index] == 3'd1;
      link_waits[index]   = reader.state[index] == 3'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_passed <= '0;
      link_passed   <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (!lookup_waits[index] || (reader.select_valid && reader.select_context == 3'(index))
            || (reader.lookup_found && reader.lookup_choice == 3'(index))) begin
          lookup_passed[index] <= '0;
        end else if (reader.lookup_found) begin
          lookup_passed[index] <= lookup_passed[index] + 4'd1;
        end

        if (!link_waits[index] || (reader.link_load_pick && reader.link_choice == 3'(index))) begin
          link_passed[index] <= '0;
        end else if (reader.link_load_pick) begin
          link_passed[index] <= link_passed[index] + 4'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  // Each pick moves the pointer past the context it served, so a waiting
  // context is passed over by at most 7 others, whatever the inputs. The
  // distance from the pointer to the waiting context shrinks with every
  // pass, which makes the bound inductive.
  logic [7:0][2:0] lookup_distance;
  logic [7:0][2:0] link_distance;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      lookup_distance[index] = 3'(index) - reader.lookup_pointer;
      link_distance[index]   = 3'(index) - reader.link_pointer;
    end
  end

  always_comb begin
    if (rst_n) begin
      for (int index = 0; index < 8; index++) begin
        assert (lookup_passed[index] <= 4'd7);
        assert (link_passed[index] <= 4'd7);
        if (lookup_waits[index] && !(reader.select_valid && reader.select_context == 3'(index)))
          assert (5'(lookup_passed[index]) + 5'(lookup_distance[index]) <= 5'd7);
        if (link_waits[index]) assert (5'(link_passed[index]) + 5'(link_distance[index]) <= 5'd7);
      end
    end
  end

`else

  // --------------------------------------------------------------------------
  // Contexts started since the last core reset
  // --------------------------------------------------------------------------

  // A start is the only write of queue_index[i]. Its reset value can reach
  // an output only if the entry is read before the first start.
  logic [7:0] started_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_context <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (reader.lookup_go && reader.select_start && reader.select_context == 3'(index)) begin
          started_context[index] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  // queue_index is read in three places: the lookup select of a context out
  // of its idle state, the notice match, which only counts outside the idle
  // state or for the acting context, and the queue of the acting context.
  // The pick and link registers are listed because the context state
  // follows them.
  always_comb begin
    if (rst_n) begin
      for (int index = 0; index < 8; index++) begin
        if (reader.state[index] != 3'd0) assert (started_context[index]);
      end
      if (reader.acting) assert (started_context[reader.acting_context]);
      if (reader.pick_valid) assert (started_context[reader.pick_context]);
      if (reader.select_valid && !reader.select_start) assert (started_context[reader.select_context]);
      if (reader.link_read_valid) assert (started_context[reader.link_context]);
      if (reader.link_tag_valid[0]) assert (started_context[reader.link_tag[0]]);
      if (reader.link_tag_valid[1]) assert (started_context[reader.link_tag[1]]);
    end
  end

`endif

endmodule
