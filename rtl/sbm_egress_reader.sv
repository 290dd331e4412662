// ============================================================================
// sbm_egress_reader.sv  Frame reads for the dequeues of one group
// ============================================================================

module sbm_egress_reader
  import sbm_pkg::*;
  import sbm_core_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter bit GROUP     = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       group_clear,

  // Dequeues
  input  logic                       deliver_valid,
  input  logic                       deliver_start,
  input  logic [2:0]                 deliver_context,
  input  logic [4:0]                 deliver_queue,
  output logic [7:0]                 slot_busy,
  output logic [7:0]                 context_idle,

  // Queue table
  output logic [4:0]                 lookup_queue,
  input  logic [9:0]                 lookup_head,
  input  logic [9:0]                 lookup_tail,
  input  logic                       lookup_tail_last,
  input  logic [4:0]                 lookup_tail_count,
  input  logic                       lookup_busy,
  output logic                       start_valid,
  output logic [4:0]                 start_queue,
  output logic                       start_express,
  output logic                       done_valid,
  output logic [4:0]                 done_queue,
  output logic                       done_has_next,
  output logic [9:0]                 done_next,
  input  sbm_notice_t                notice,

  // Link reads
  output logic                       link_read_valid,
  output logic [9:0]                 link_read_address,
  input  logic                       link_read_grant,
  input  logic                       link_result_valid,
  input  logic [15:0]                link_result_entry,

  // Cell reads
  input  logic [NUM_BANKS-1:0]       read_free,
  output logic                       read_request,
  output logic [2:0]                 read_bank,
  output logic [6:0]                 read_slot,
  output logic [1:0]                 read_last_word,
  input  logic                       read_grant,
  output logic                       announce_valid,
  output logic [2:0]                 announce_bank,
  input  logic [NUM_BANKS-1:0][63:0] bank_data,

  output logic                       free_valid,
  output logic [9:0]                 free_cell,
  output logic [2:0]                 free_port,
  input  logic                       free_taken,

  // Egress FIFO
  output logic                       fifo_push,
  output sbm_egress_word_t           fifo_word,
  input  logic [4:0]                 fifo_free,
  input  logic [3:0]                 fifo_count,

  // MAC row room, bit 4 x express + port
  input  logic [7:0]                 out_room
);

  typedef enum logic [2:0] {
    STATE_IDLE      = 3'd0,
    STATE_LOOKUP    = 3'd1,
    STATE_LINK      = 3'd2,
    STATE_LINK_WAIT = 3'd3,
    STATE_READY     = 3'd4,
    STATE_PARKED    = 3'd5,
    STATE_RELEASE   = 3'd6,
    STATE_ABORT_END = 3'd7
  } state_t;

  // ==========================================================================
  // Contexts, index {port[1:0], express}
  // ==========================================================================

  state_t [7:0]     state;
  logic [7:0]       pending;
  logic [7:0][4:0]  pending_queue;
  logic [7:0]       pending_discard;
  logic [7:0][4:0]  queue_index;
  logic [7:0][9:0]  cell_address;
  logic [7:0][9:0]  next_cell;
  logic [7:0]       has_next;
  logic [7:0]       last;
  logic [7:0][4:0]  count;
  logic [7:0]       aborted;
  logic [7:0]       open_tail;
  logic [7:0]       discard;

  assign slot_busy = pending;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      context_idle[index] = state[index] == STATE_IDLE;
    end
  end

  // ==========================================================================
  // Lookup select, one cycle ahead
  // ==========================================================================

  logic       select_valid;
  logic [2:0] select_context;
  logic       select_start;
  logic [4:0] select_queue;
  logic [9:0] select_cell;
  logic [2:0] lookup_pointer;
  logic [7:0] lookup_wanted;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      lookup_wanted[index] = ((state[index] == STATE_IDLE && pending[index])
                              || state[index] == STATE_LOOKUP)
                          && !(select_valid && select_context == 3'(index));
    end
  end

  logic       lookup_found;
  logic [2:0] lookup_choice;

  always_comb begin
    rotate_pick(lookup_wanted, lookup_pointer, lookup_found, lookup_choice);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid   <= 1'b0;
      select_context <= '0;
      select_start   <= 1'b0;
      select_queue   <= '0;
      select_cell    <= '0;
      lookup_pointer <= '0;
    end else if (lookup_found) begin
      select_valid   <= 1'b1;
      select_context <= lookup_choice;
      select_start   <= state[lookup_choice] == STATE_IDLE;
      select_queue   <= (state[lookup_choice] == STATE_IDLE) ? pending_queue[lookup_choice]
                                                             : queue_index[lookup_choice];
      select_cell    <= cell_address[lookup_choice];
      lookup_pointer <= lookup_choice + 3'd1;
    end else begin
      select_valid   <= deliver_start;
      select_context <= deliver_context;
      select_start   <= 1'b1;
      select_queue   <= deliver_queue;
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  assign lookup_queue = select_queue;

  logic       lookup_go;
  logic [9:0] lookup_cell;
  logic       lookup_at_tail;
  logic       lookup_ends;

  assign lookup_go      = select_valid && !(select_start && lookup_busy);
  assign lookup_cell    = select_start ? lookup_head : select_cell;
  assign lookup_at_tail = lookup_cell == lookup_tail;
  assign lookup_ends    = lookup_tail_last || lookup_tail_count != 5'd0;

  assign start_valid = lookup_go && select_start;
  assign start_queue   = select_queue;
  assign start_express = select_context[0];

  // ==========================================================================
  // Link reads
  // ==========================================================================

  // The link read request is registered. A context waiting in STATE_LINK
  // goes first, and otherwise a lookup that misses the tail loads its own
  // request at once.
  logic [7:0] link_wanted;
  logic       link_found;
  logic [2:0] link_choice;
  logic [2:0] link_pointer;
  logic       link_load;
  logic       link_load_pick;
  logic       link_load_lookup;
  logic [2:0] link_context;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      link_wanted[index] = state[index] == STATE_LINK;
    end
    rotate_pick(link_wanted, link_pointer, link_found, link_choice);
  end

  assign link_load        = !link_read_valid || link_read_grant;
  assign link_load_pick   = link_load && link_found;
  assign link_load_lookup = link_load && !link_found && lookup_go && !lookup_at_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_read_valid   <= 1'b0;
      link_read_address <= '0;
      link_context      <= '0;
      link_pointer      <= '0;
    end else if (link_load_pick) begin
      link_read_valid   <= 1'b1;
      link_read_address <= cell_address[link_choice];
      link_context      <= link_choice;
      link_pointer      <= link_choice + 3'd1;
    end else if (link_load) begin
      link_read_valid   <= link_load_lookup;
      link_read_address <= lookup_cell;
      link_context      <= select_context;
    end
  end

  logic [1:0]       link_tag_valid;
  logic [1:0][2:0]  link_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_tag_valid <= '0;
      link_tag       <= '0;
    end else begin
      link_tag_valid <= {link_tag_valid[0], link_read_valid && link_read_grant};
      link_tag       <= {link_tag[0], link_context};
    end
  end

  sbm_link_entry_t link_entry;

  assign link_entry = link_result_entry;

  // ==========================================================================
  // Notices
  // ==========================================================================

  // A notice names the old tail cell, so it only matches a context that
  // holds that cell at the tail of its queue.
  logic [7:0] noticed;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      noticed[index] = notice.valid && notice.queue_id == {GROUP, queue_index[index]}
                    && notice.after == cell_address[index];
    end
  end

  // ==========================================================================
  // Actions
  // ==========================================================================

  // An action is picked in one cycle and registered, and a read among them
  // is granted by the mapper in the next, when the context is updated. The
  // pick looks one cycle ahead: it leaves out the context acting now and
  // reserves the word pipeline, the FIFO room and the free registers for it.
  logic       pick_valid;
  logic [2:0] pick_context;
  logic       pick_read;
  logic [2:0] pick_bank;
  logic [6:0] pick_slot;
  logic [1:0] pick_last_word;
  logic       pick_end_word;

  assign read_request   = pick_valid && pick_read;
  assign read_bank      = pick_bank;
  assign read_slot      = pick_slot;
  assign read_last_word = pick_last_word;

  logic       acting;
  logic [2:0] acting_context;
  logic       acting_reads;

  assign acting         = pick_valid && (!pick_read || read_grant);
  assign acting_context = pick_context;
  assign acting_reads   = pick_read && read_grant;

  // --------------------------------------------------------------------------
  // Cell information of the acting context
  // --------------------------------------------------------------------------

  state_t     act_state;
  logic       act_last;
  logic [4:0] act_count;
  logic       act_aborted;
  logic       act_ends;
  logic       act_open;
  logic       act_has_next;
  logic [9:0] act_next;
  logic [9:0] act_cell;
  logic [4:0] act_queue;

  assign act_state    = state[acting_context];
  assign act_last     = last[acting_context];
  assign act_count    = count[acting_context];
  assign act_aborted  = aborted[acting_context];
  assign act_ends     = last[acting_context] || aborted[acting_context];
  assign act_open     = open_tail[acting_context];
  assign act_has_next = has_next[acting_context] || (noticed[acting_context] && notice.has_next);
  assign act_next     = noticed[acting_context] ? notice.next : next_cell[acting_context];
  assign act_cell     = cell_address[acting_context];
  assign act_queue    = queue_index[acting_context];

  // Words of the cell: a last or aborted cell of count c pushes ceil(c / 8)
  // words, every other cell pushes four.
  logic [1:0] words_last;
  logic [3:0] bytes_last;
  logic       act_end_word;
  logic       act_pushes;
  logic       frees;

  always_comb begin
    words_last = 2'd3;
    bytes_last = 4'd8;
    if ((act_last || act_aborted) && act_count != 5'd0) begin
      words_last = 2'((act_count - 5'd1) >> 3);
      bytes_last = 4'(act_count - {words_last, 3'd0});
    end
  end

  assign act_end_word = act_state == STATE_ABORT_END;
  assign act_pushes   = acting && (acting_reads || (act_end_word && !discard[acting_context]));

  // The tail cell of an open frame is kept until its successor is linked,
  // because the writer still writes its link entry.
  assign frees = acting && !(act_state == STATE_READY && act_open);

  // --------------------------------------------------------------------------
  // Pick for the next cycle
  // --------------------------------------------------------------------------

  // Each cell read owns the word pipeline for four cycles, so a read may
  // start in the next cycle only when its last word is being generated or
  // the cell acting now is a short one. The pick looks only at the pick
  // registers, and takes a read in flight as granted.
  logic       generate_valid;
  logic [1:0] generate_word;
  logic [1:0] generate_last_word;
  logic [4:0] in_flight;
  logic [5:0] room;
  logic       pick_reads;
  logic       pick_pushes;
  logic       pipe_next;
  logic       credit_next;
  logic       free_busy;
  logic       spare_valid;
  logic [9:0] spare_cell;
  logic [2:0] spare_port;
  logic       free_stage;
  logic [9:0] free_stage_cell;
  logic [2:0] free_stage_port;
  logic [7:0] can_push;
  logic [7:0] yields;

  assign pick_reads  = pick_valid && pick_read;
  assign pick_pushes = pick_reads || (pick_valid && pick_end_word);

  always_comb begin
    if (pick_reads) begin
      pipe_next = pick_last_word == 2'd0;
    end else begin
      pipe_next = !generate_valid || generate_word == generate_last_word
               || generate_word + 2'd1 == generate_last_word;
    end
  end

  // The words pushed by the action of this cycle are not yet in in_flight,
  // so room for two cells is asked for then. A free passes one register
  // before the two free registers, and any pick in flight may free a cell,
  // so a freeing action is picked only while at most one of these is taken.
  assign room        = {1'b0, fifo_free} - {1'b0, in_flight};
  assign credit_next = !room[5] && (pick_pushes ? room >= 6'd8 : room >= 6'd4);
  assign free_busy   = 2'(free_valid) + 2'(spare_valid) + 2'(free_stage) + 2'(pick_valid) >= 2'd2;

  logic [7:0] action_wanted;
  logic [7:0] bank_ready;
  logic [7:0] pushing;
  logic       action_found;
  logic [2:0] action_choice;
  logic [2:0] action_pointer;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      bank_ready[index] = read_free[cell_address[index][9:7]];
      pushing[index]    = !discard[index] && (state[index] == STATE_READY || state[index] == STATE_ABORT_END);
      unique case (state[index])
        STATE_READY:     action_wanted[index] = (discard[index] || (bank_ready[index] && pipe_next && credit_next && can_push[index]))
                                             && !(free_busy && !open_tail[index]);
        STATE_RELEASE:   action_wanted[index] = !free_busy;
        STATE_ABORT_END: action_wanted[index] = (discard[index] || (pipe_next && credit_next && can_push[index])) && !free_busy;
        default:         action_wanted[index] = 1'b0;
      endcase
      if (pick_valid && pick_context == 3'(index)) begin
        action_wanted[index] = 1'b0;
      end
    end

    for (int index = 0; index < 8; index++) begin
      if (yields[index] && pushing[index]) begin
        action_wanted[index] = 1'b0;
      end
    end

    rotate_pick(action_wanted, action_pointer, action_found, action_choice);
  end

  // Only the words that hold bytes are read, so the bank is busy for fewer
  // cycles at the short last cell of a frame.
  logic       choice_short;
  logic [1:0] choice_last_word;

  assign choice_short     = (last[action_choice] || aborted[action_choice]) && count[action_choice] != 5'd0;
  assign choice_last_word = choice_short ? 2'((count[action_choice] - 5'd1) >> 3) : 2'd3;

  // Express cut-through: a head cell at the tail of its queue carries all
  // its information in the table, so its read is picked in the lookup cycle.
  // The lookup makes the context ready in the same cycle. A cell that ends
  // its frame is freed by its read, so it waits for free registers as an
  // ordinary pick does.
  logic       discard_start;
  logic       fast_pick;
  logic [1:0] fast_last_word;

  assign discard_start  = select_start ? (group_clear || pending_discard[select_context])
                                       : (discard[select_context] || group_clear);
  assign fast_pick      = lookup_go && lookup_at_tail && !discard_start && !(free_busy && lookup_ends)
                       && read_free[lookup_cell[9:7]] && pipe_next && credit_next
                       && can_push[select_context] && !yields[select_context];
  assign fast_last_word = (lookup_tail_count != 5'd0) ? 2'((lookup_tail_count - 5'd1) >> 3) : 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid     <= 1'b0;
      pick_context   <= '0;
      pick_read      <= 1'b0;
      pick_bank      <= '0;
      pick_slot      <= '0;
      pick_last_word <= '0;
      pick_end_word  <= 1'b0;
    end else if (action_found) begin
      pick_valid     <= 1'b1;
      pick_context   <= action_choice;
      pick_read      <= state[action_choice] == STATE_READY && !discard[action_choice];
      pick_bank      <= cell_address[action_choice][9:7];
      pick_slot      <= cell_address[action_choice][6:0];
      pick_last_word <= choice_last_word;
      pick_end_word  <= state[action_choice] == STATE_ABORT_END && !discard[action_choice];
    end else begin
      pick_valid     <= fast_pick;
      pick_context   <= select_context;
      pick_read      <= 1'b1;
      pick_bank      <= lookup_cell[9:7];
      pick_slot      <= lookup_cell[6:0];
      pick_last_word <= fast_last_word;
      pick_end_word  <= 1'b0;
    end
  end

  // The bank of the next ready context in turn is announced, so that
  // writers avoid it and are not withdrawn when the read starts.
  logic [7:0] waiting_reads;
  logic       waiting_found;
  logic [2:0] waiting_choice;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      waiting_reads[index] = state[index] == STATE_READY && !discard[index] && can_push[index]
                          && !yields[index] && !(pick_valid && pick_context == 3'(index));
    end
    rotate_pick(waiting_reads, action_pointer, waiting_found, waiting_choice);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announce_valid <= 1'b0;
      announce_bank  <= '0;
    end else begin
      announce_valid <= waiting_found;
      announce_bank  <= cell_address[waiting_choice][9:7];
    end
  end

  // --------------------------------------------------------------------------
  // Frees and frame ends
  // --------------------------------------------------------------------------

  // A free is registered once, to keep the read grant off the free
  // registers, and then waits in two registers until the mapper takes it,
  // the older one at the outputs.
  logic       keep_free;

  assign keep_free = free_valid && !free_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_stage      <= 1'b0;
      free_stage_cell <= '0;
      free_stage_port <= '0;
    end else begin
      free_stage      <= frees;
      free_stage_cell <= act_cell;
      free_stage_port <= {GROUP, acting_context[2:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid  <= 1'b0;
      free_cell   <= '0;
      free_port   <= '0;
      spare_valid <= 1'b0;
      spare_cell  <= '0;
      spare_port  <= '0;
    end else if (keep_free) begin
      if (!spare_valid) begin
        spare_valid <= free_stage;
        spare_cell  <= free_stage_cell;
        spare_port  <= free_stage_port;
      end
    end else if (spare_valid) begin
      free_valid  <= 1'b1;
      free_cell   <= spare_cell;
      free_port   <= spare_port;
      spare_valid <= free_stage;
      spare_cell  <= free_stage_cell;
      spare_port  <= free_stage_port;
    end else begin
      free_valid  <= free_stage;
      free_cell   <= free_stage_cell;
      free_port   <= free_stage_port;
    end
  end

  assign done_valid    = acting && (act_state == STATE_ABORT_END || (act_state == STATE_READY && act_ends));
  assign done_queue    = act_queue;
  assign done_has_next = act_has_next;
  assign done_next     = act_next;

  // ==========================================================================
  // Word pipeline
  // ==========================================================================

  typedef struct packed {
    logic       push;
    logic [2:0] bank;
    logic [3:0] bytes;
    logic [1:0] port;
    logic       express;
    logic       cell_end;
    logic       frame_end;
    logic       aborted;
  } token_t;

  logic [3:0] generate_last_bytes;
  logic [2:0] generate_bank;
  logic [2:0] generate_context;
  logic       generate_frame_end;
  logic       generate_aborted;
  logic       generate_end_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generate_valid      <= 1'b0;
      generate_word       <= '0;
      generate_last_word  <= '0;
      generate_last_bytes <= '0;
      generate_bank       <= '0;
      generate_context    <= '0;
      generate_frame_end  <= 1'b0;
      generate_aborted    <= 1'b0;
      generate_end_word   <= 1'b0;
    end else if (act_pushes) begin
      generate_valid      <= 1'b1;
      generate_word       <= act_end_word ? 2'd3 : 2'd0;
      generate_last_word  <= act_end_word ? 2'd3 : words_last;
      generate_last_bytes <= act_end_word ? 4'd1 : bytes_last;
      generate_bank       <= act_cell[9:7];
      generate_context    <= acting_context;
      generate_frame_end  <= act_end_word || act_ends;
      generate_aborted    <= act_end_word || act_aborted;
      generate_end_word   <= act_end_word;
    end else if (generate_valid) begin
      generate_valid <= generate_word != generate_last_word;
      generate_word  <= generate_word + 2'd1;
    end
  end

  token_t token_pins;
  token_t token_ram;
  token_t token_register;
  logic   token_push;

  always_comb begin
    token_pins.push      = generate_valid && (generate_end_word || generate_word <= generate_last_word);
    token_pins.bank      = generate_bank;
    token_pins.bytes     = (generate_word == generate_last_word) ? generate_last_bytes : 4'd8;
    token_pins.port      = generate_context[2:1];
    token_pins.express   = generate_context[0];
    token_pins.cell_end  = generate_word == generate_last_word;
    token_pins.frame_end = generate_word == generate_last_word && generate_frame_end;
    token_pins.aborted   = generate_word == generate_last_word && generate_aborted;
  end

  // The bank read register holds the word two cycles after its pin cycle,
  // and the transit register one cycle later.
  sbm_egress_word_t transit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_ram      <= '0;
      token_register <= '0;
      token_push     <= 1'b0;
    end else begin
      token_ram      <= token_pins;
      token_register <= token_ram;
      token_push     <= token_register.push;
    end
  end

  always_ff @(posedge clk) begin
    transit.data      <= bank_data[token_register.bank];
    transit.bytes     <= token_register.bytes;
    transit.port      <= token_register.port;
    transit.express   <= token_register.express;
    transit.cell_end  <= token_register.cell_end;
    transit.frame_end <= token_register.frame_end;
    transit.aborted   <= token_register.aborted;
  end

  // Words are dropped while the group is cleared but still leave the count.
  assign fifo_push = token_push && !group_clear;
  assign fifo_word = transit;

  // act_pushes comes late, so it only selects between the two sums.
  logic [4:0] in_flight_left;
  logic [4:0] in_flight_pushed;

  assign in_flight_left   = in_flight - {4'd0, token_push};
  assign in_flight_pushed = in_flight_left + (act_end_word ? 5'd1 : 5'(words_last) + 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= act_pushes ? in_flight_pushed : in_flight_left;
    end
  end

  // ==========================================================================
  // MAC row room and cells in flight
  // ==========================================================================

  // A context starts a cell only while its room bit is high and fewer than
  // EGRESS_CONTEXT_CELLS of its cells have not yet left the egress FIFO, as
  // far as the synchronized read pointer shows. This bounds what the MAC row
  // must still take after it lowers the bit.
  logic [7:0] context_room;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      context_room[index] = out_room[4 * (index % 2) + index / 2];
    end
  end

  // Cell ends held in the egress FIFO, one tag a FIFO entry
  logic [EGRESS_FIFO_DEPTH-1:0]      entry_end;
  logic [EGRESS_FIFO_DEPTH-1:0][2:0] entry_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_end     <= '0;
      entry_context <= '0;
    end else if (fifo_push) begin
      entry_end[fifo_count]     <= transit.cell_end;
      entry_context[fifo_count] <= {transit.port, transit.express};
    end
  end

  // Entries in use, the newest ones below the write pointer. fifo_free lags
  // the read pointer by a cycle, which only overstates the count.
  logic [4:0]                   fifo_used;
  logic [3:0]                   window_start;
  logic [EGRESS_FIFO_DEPTH-1:0] below_write;
  logic [EGRESS_FIFO_DEPTH-1:0] from_start;
  logic [EGRESS_FIFO_DEPTH-1:0] entry_live;

  assign fifo_used    = 5'd16 - fifo_free;
  assign window_start = fifo_count - fifo_used[3:0];
  assign below_write  = (16'd1 << fifo_count) - 16'd1;
  assign from_start   = ~((16'd1 << window_start) - 16'd1);
  assign entry_live   = (fifo_used > {1'b0, fifo_count}) ? (below_write | from_start)
                                                         : (below_write & from_start);

  // Count per context
  logic [7:0][4:0] fifo_cells;
  logic [7:0][2:0] pipe_cells;
  logic [7:0][5:0] flight_cells;
  logic [7:0]      cell_started;
  logic [7:0]      cell_pushed;
  logic [7:0]      at_limit;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      fifo_cells[index] = '0;
      for (int entry = 0; entry < EGRESS_FIFO_DEPTH; entry++) begin
        fifo_cells[index] = fifo_cells[index]
                          + 5'(entry_live[entry] && entry_end[entry] && entry_context[entry] == 3'(index));
      end
      flight_cells[index] = 6'(fifo_cells[index]) + 6'(pipe_cells[index]);
      cell_started[index] = act_pushes && acting_context == 3'(index);
      cell_pushed[index]  = token_push && transit.cell_end && {transit.port, transit.express} == 3'(index);
    end
  end

  // A cell end pushed in this cycle moves from pipe_cells to the FIFO
  // window, so at_limit needs only the cell started in this cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_cells <= '0;
      at_limit   <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        pipe_cells[index] <= pipe_cells[index] + 3'(cell_started[index]) - 3'(cell_pushed[index]);
        at_limit[index]   <= cell_started[index] ? flight_cells[index] >= 6'(EGRESS_CONTEXT_CELLS - 1)
                                                 : flight_cells[index] >= 6'(EGRESS_CONTEXT_CELLS);
      end
    end
  end

  assign can_push = context_room & ~at_limit;

  // Express ahead of preemptable on one port
  // The preemptable context waits for the whole express frame, not only
  // while the express context can be picked, so that its cells do not slip
  // in while the express context reads its next link entry. An express
  // context without room, or one that discards, does not hold it back.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      yields[2 * port]     = state[2 * port + 1] != STATE_IDLE && !discard[2 * port + 1] && context_room[2 * port + 1];
      yields[2 * port + 1] = 1'b0;
    end
  end

  // ==========================================================================
  // Context updates
  // ==========================================================================


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= '{default: STATE_IDLE};
      pending        <= '0;
      pending_queue  <= '0;
      pending_discard <= '0;
      queue_index    <= '0;
      cell_address   <= '0;
      next_cell      <= '0;
      has_next       <= '0;
      last           <= '0;
      count          <= '0;
      aborted        <= '0;
      open_tail      <= '0;
      discard        <= '0;
      action_pointer <= '0;
    end else begin
      if (acting) begin
        action_pointer <= acting_context + 3'd1;
      end

      for (int index = 0; index < 8; index++) begin
        if (group_clear && state[index] != STATE_IDLE) begin
          discard[index] <= 1'b1;
        end

        // Dequeue into the pending slot
        // A frame that waits in the slot during a group clear is freed
        // without output when it starts, even after the clear has ended.
        if (deliver_valid && deliver_context == 3'(index)) begin
          pending[index]         <= 1'b1;
          pending_queue[index]   <= deliver_queue;
          pending_discard[index] <= group_clear;
        end else if (group_clear && pending[index]) begin
          pending_discard[index] <= 1'b1;
        end

        // Lookup
        if (lookup_go && select_context == 3'(index)) begin
          if (select_start) begin
            pending[index]     <= 1'b0;
            queue_index[index] <= select_queue;
            cell_address[index] <= lookup_head;
            discard[index]     <= group_clear || pending_discard[index];
          end
          if (lookup_at_tail) begin
            state[index]     <= STATE_READY;
            last[index]      <= lookup_tail_last;
            count[index]     <= lookup_tail_count;
            aborted[index]   <= !lookup_tail_last && lookup_tail_count != 5'd0;
            open_tail[index] <= !lookup_ends;
            has_next[index]  <= 1'b0;
          end else begin
            state[index] <= link_load_lookup ? STATE_LINK_WAIT : STATE_LINK;
          end
        end

        // Link read issued and returned
        if (link_load_pick && link_choice == 3'(index)) begin
          state[index] <= STATE_LINK_WAIT;
        end
        if (link_result_valid && link_tag_valid[1] && link_tag[1] == 3'(index)) begin
          state[index]     <= STATE_READY;
          last[index]      <= link_entry.last;
          count[index]     <= link_entry.count;
          aborted[index]   <= !link_entry.last && link_entry.count != 5'd0;
          open_tail[index] <= 1'b0;
          has_next[index]  <= 1'b1;
          next_cell[index] <= link_entry.next;
        end

        // Notices for a cell at its queue tail
        if (noticed[index] && (state[index] == STATE_READY || state[index] == STATE_PARKED)) begin
          has_next[index]  <= notice.has_next;
          next_cell[index] <= notice.next;
          if (open_tail[index]) begin
            open_tail[index] <= 1'b0;
            aborted[index]   <= notice.aborted;
          end
          if (state[index] == STATE_PARKED) begin
            state[index] <= notice.aborted ? STATE_ABORT_END : STATE_RELEASE;
          end
        end

        // A frame opened behind an aborted tail before its abort end is sent
        // gives the queue its next head, so the notice is still taken.
        if (noticed[index] && state[index] == STATE_ABORT_END) begin
          has_next[index]  <= notice.has_next;
          next_cell[index] <= notice.next;
        end

        // Action
        if (acting && acting_context == 3'(index)) begin
          if (act_state == STATE_ABORT_END || (act_state == STATE_READY && act_ends)) begin
            state[index] <= STATE_IDLE;
          end else if (act_state == STATE_RELEASE || (act_state == STATE_READY && !act_open)) begin
            state[index]        <= STATE_LOOKUP;
            cell_address[index] <= act_next;
          end else if (noticed[index]) begin
            state[index] <= notice.aborted ? STATE_ABORT_END : STATE_RELEASE;
          end else begin
            state[index] <= STATE_PARKED;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Rotating pick
  // ==========================================================================

  // Lowest wanted index at or after first, else the lowest overall.
  task automatic rotate_pick(
    input  logic [7:0] wanted,
    input  logic [2:0] first,
    output logic       found,
    output logic [2:0] chosen
  );
    logic [7:0] upper;
    upper  = wanted & ~((8'd1 << first) - 8'd1);
    found  = wanted != 8'd0;
    chosen = (upper != 8'd0) ? lowest8(upper[6:0]) : lowest8(wanted[6:0]);
  endtask

  // Lowest set bit of eight, given the lower seven; 7 when none is set.
  function automatic logic [2:0] lowest8(input logic [6:0] bits);
    logic [1:0] low;
    logic [1:0] high;
    low  = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
    high = bits[4] ? 2'd0 : bits[5] ? 2'd1 : bits[6] ? 2'd2 : 2'd3;
    lowest8 = (bits[3:0] != 4'd0) ? {1'b0, low} : {1'b1, high};
  endfunction

endmodule
