// ============================================================================
// sbm_cell_writer.sv  Ingress cell admission, bank write and queue events
// ============================================================================

module sbm_cell_writer
  import sbm_pkg::*;
  import sbm_core_pkg::*;
#(
  parameter int       NUM_BANKS = 8,
  parameter bit       GROUP     = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               group_clear,

  // Ingress FIFO
  input  logic               ingress_valid,
  input  logic               ingress_arriving,
  input  sbm_ingress_cell_t  ingress,
  output logic               ingress_pop,

  // Bank mapper
  output logic               request_valid,
  output logic [2:0]         request_bank,
  output logic [2:0]         request_port,
  input  logic               choice_valid,
  input  logic [2:0]         choice_bank,
  input  logic [6:0]         choice_slot,
  input  logic               choice_drop,
  input  logic               commit_ok,
  output logic               commit,
  output logic [1:0]         commit_last_word,
  output logic               request_hold,

  output logic [63:0]        write_data,

  // Queue events
  output logic               event_valid,
  output sbm_event_t         event_out,
  output logic [63:0]        event_hot,
  input  logic               event_accept,
  input  logic               event_converted,

  input  logic [7:0]         express_mask,
  input  logic [15:0]        hash_seed,
  input  logic               reclaim_idle,

  // Configuration cells, group B only
  output logic               config_valid,
  output logic [143:0]       config_bytes,
  output logic [4:0]         config_count
);

  typedef enum logic [1:0] {
    MODE_STORE = 2'd0,
    MODE_CUT   = 2'd1,
    MODE_DROP  = 2'd2
  } mode_t;

  // ==========================================================================
  // Frame records, one per ingress context
  // ==========================================================================

  logic [7:0]       frame_active;
  mode_t [7:0]      frame_mode;
  logic [7:0][5:0]  frame_queue;
  logic [7:0][3:0]  frame_sequence;
  logic [7:0][9:0]  frame_head;
  logic [7:0][9:0]  frame_tail;

  logic [2:0]       context_index;
  logic             record_active;
  mode_t            record_mode;
  logic [5:0]       record_queue;
  logic [3:0]       record_sequence;
  logic [9:0]       record_head;
  logic [9:0]       record_tail;

  assign context_index   = ingress.context_id;
  assign record_active   = frame_active[context_index];
  assign record_mode     = frame_mode[context_index];
  assign record_queue    = frame_queue[context_index];
  assign record_sequence = frame_sequence[context_index];
  assign record_head     = frame_head[context_index];
  assign record_tail     = frame_tail[context_index];

  // ==========================================================================
  // Cell classification
  // ==========================================================================

  logic [5:0] queue_id;
  logic [3:0] sequence_number;
  logic       is_stale;
  logic       is_restart;
  logic       is_discard;
  logic       is_config;
  logic       is_error;
  logic       is_store;
  logic       has_chain;

  assign queue_id        = ingress.first ? ingress.dest_queue : record_queue;
  assign sequence_number = ingress.first ? 4'd0 : record_sequence;
  assign has_chain       = record_active && record_mode != MODE_DROP;

  // Config frames need bytes 12 and 13 in the first cell.
  always_comb begin
    is_config = 1'b0;
    if (GROUP && ingress.first && ingress.context_id[2:1] == 2'd3) begin
      is_config = ingress.data[12*8 +: 8] == CONFIG_ETHERTYPE[15:8]
               && ingress.data[13*8 +: 8] == CONFIG_ETHERTYPE[7:0]
               && (ingress.count == 5'd0 || ingress.count >= 5'd14);
    end
  end

  assign is_stale   = !ingress.first && !record_active;
  assign is_restart = ingress.first && record_active;
  assign is_discard = is_stale || (!ingress.first && record_active && record_mode == MODE_DROP);
  assign is_error   = !is_restart && !is_discard && !is_config && ingress.last && ingress.err;
  assign is_store   = !is_restart && !is_discard && !is_config && !is_error;

  // ==========================================================================
  // Hash stage
  // ==========================================================================

  logic [5:0] hash_bits;
  logic [6:0] hash_sum;
  logic [2:0] preferred_bank;
  logic       hash_valid;

  assign hash_bits      = queue_id ^ hash_seed[5:0] ^ hash_seed[11:6] ^ {2'b00, hash_seed[15:12]};
  assign hash_sum       = {1'b0, hash_bits[5:3], hash_bits[2:0] ^ hash_bits[5:3]} + {3'd0, sequence_number};
  assign preferred_bank = 3'(hash_sum % 7'(NUM_BANKS));

  // ==========================================================================
  // Burst data
  // ==========================================================================

  // The data of the head cell is copied into a register of the core while
  // the cell is arriving or waiting. A cell is committed at the earliest two
  // cycles after it arrives and after the cell before it was popped, so the
  // copy always holds it then, and the wide FIFO read select stays off the
  // paths to the bank pins and the configuration registers.
  logic [255:0]     head_data;
  logic             head_clk;

  sbm_clock_gate head_gate (
    .clk       (clk),
    .enable    (ingress_valid || ingress_arriving),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= ingress.data;
  end

  // Words 1 to 3 are kept from the pop until their pin cycles. A last cell
  // writes only the words that hold bytes, so its burst is shorter.
  logic [2:0][63:0] burst_words;
  logic [1:0]       burst_left;
  logic [1:0]       burst_word;
  logic             burst_clk;

  assign commit_last_word = (ingress.last && ingress.count != 5'd0) ? 2'((ingress.count - 5'd1) >> 3) : 2'd3;

  always_comb begin
    unique case (burst_word)
      2'd1:    write_data = burst_words[0];
      2'd2:    write_data = burst_words[1];
      2'd3:    write_data = burst_words[2];
      default: write_data = head_data[63:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_left <= '0;
      burst_word <= '0;
    end else if (commit) begin
      burst_left <= commit_last_word;
      burst_word <= (commit_last_word != 2'd0) ? 2'd1 : 2'd0;
    end else if (burst_left != 2'd0) begin
      burst_left <= burst_left - 2'd1;
      burst_word <= (burst_left != 2'd1) ? burst_word + 2'd1 : 2'd0;
    end
  end

  sbm_clock_gate burst_gate (
    .clk       (clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_words <= head_data[255:64];
  end

  // ==========================================================================
  // Group clear
  // ==========================================================================

  // On a group clear every open frame is ended, by reclaim for a stored
  // frame and by an abort for a cut-through frame. Cells are taken again
  // once the clear has gone and reclaim is idle.
  logic       clearing;
  logic       sweep_done;
  logic [2:0] sweep_index;
  logic       event_free;
  logic       convert_pending;
  logic [2:0] convert_context;

  // A first cell that found its queue open is stored instead of cut
  // through. The record learns it one cycle after the acceptance, and no
  // cell is taken in that cycle.
  assign event_free = !event_valid && !convert_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert_pending <= 1'b0;
      convert_context <= '0;
    end else begin
      convert_pending <= event_accept && event_converted;
      convert_context <= event_out.owner[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing    <= 1'b0;
      sweep_done  <= 1'b0;
      sweep_index <= '0;
    end else if (group_clear && !clearing) begin
      clearing    <= 1'b1;
      sweep_done  <= 1'b0;
      sweep_index <= '0;
    end else if (clearing && !sweep_done) begin
      if (event_free) begin
        sweep_index <= sweep_index + 3'd1;
        sweep_done  <= sweep_index == 3'd7;
      end
    end else if (clearing && !group_clear && reclaim_idle) begin
      clearing <= 1'b0;
    end
  end

  // ==========================================================================
  // Actions
  // ==========================================================================

  logic working;
  logic active;
  logic request_next;
  logic act_discard;
  logic act_config;
  logic act_restart;
  logic act_error;
  logic act_drop;

  assign active  = !clearing && !group_clear;
  assign working = ingress_valid && hash_valid && active;

  assign act_discard = working && is_discard;
  assign act_config  = working && is_config && event_free;
  assign act_restart = working && is_restart && event_free;
  assign act_error   = working && is_error && event_free;

  // A choice or a drop answers the request of the last cycle, made for the
  // cell that is still at the head, so neither looks at the cell again.
  assign act_drop = choice_drop && event_free && active && ingress_valid;
  assign commit   = choice_valid && commit_ok && event_free && burst_left == 2'd0 && active && ingress_valid;

  assign request_hold = active;

  // Requests are registered so that the mapper starts its pick from flops.
  // A cell is asked for already in the cycle in which it arrives, one cycle
  // before it can be popped. A choice is only used with ingress_valid, so a
  // request for a pointer that a group reset changed just lapses. The mapper
  // repeats a choice that a reader took the bank from by itself. Any other
  // unused choice is asked for again one cycle later.
  assign request_next = (ingress_valid || ingress_arriving) && is_store && !ingress_pop && !request_valid
                     && !commit && !act_drop && !(choice_valid && !commit_ok) && active && burst_left <= 2'd2;

  assign ingress_pop = act_discard || act_config || act_error || act_drop || commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_valid    <= 1'b0;
      request_valid <= 1'b0;
      request_bank  <= '0;
      request_port  <= '0;
    end else begin
      hash_valid    <= ingress_valid && !ingress_pop && !group_clear;
      request_valid <= request_next;
      request_bank  <= preferred_bank;
      request_port  <= queue_id[5:3];
    end
  end

  assign config_valid = act_config;
  assign config_bytes = head_data[255:112];
  assign config_count = ingress.count;

  // ==========================================================================
  // Events
  // ==========================================================================

  logic [9:0]  new_cell;
  logic        end_frame;
  logic        sweep_event;
  logic        sweep_store;
  logic        sweep_cut;
  sbm_event_t  next_event;
  logic        load_event;

  assign new_cell    = {choice_bank, choice_slot};
  assign end_frame   = (act_restart || ((act_error || act_drop) && !ingress.first)) && has_chain;
  assign sweep_store = frame_active[sweep_index] && frame_mode[sweep_index] == MODE_STORE;
  assign sweep_cut   = frame_active[sweep_index] && frame_mode[sweep_index] == MODE_CUT;
  assign sweep_event = clearing && !sweep_done && event_free && (sweep_store || sweep_cut);

  always_comb begin
    next_event              = '0;
    next_event.queue_id     = queue_id;
    next_event.owner        = {GROUP, context_index};
    next_event.tail         = new_cell;
    next_event.head         = record_head;
    next_event.previous     = record_tail;
    next_event.count        = ingress.count;
    load_event              = 1'b0;

    if (sweep_event) begin
      load_event          = 1'b1;
      next_event.queue_id = frame_queue[sweep_index];
      next_event.owner    = {GROUP, sweep_index};
      next_event.head     = frame_head[sweep_index];
      next_event.tail     = frame_tail[sweep_index];
      next_event.kind     = sweep_cut ? EVENT_CT_ABORT : EVENT_SF_DROP;
    end else if (end_frame) begin
      load_event          = 1'b1;
      next_event.queue_id = record_queue;
      next_event.tail     = record_tail;
      next_event.kind = (record_mode == MODE_CUT) ? EVENT_CT_ABORT : EVENT_SF_DROP;
    end else if (commit) begin
      if (ingress.first && ingress.last) begin
        load_event      = 1'b1;
        next_event.kind = EVENT_SF_DONE;
        next_event.head = new_cell;
      end else if (ingress.first) begin
        load_event      = express_mask[ingress.dest_queue[2:0]] && ingress.context_id[0];
        next_event.kind = EVENT_CT_FIRST;
      end else if (record_mode == MODE_CUT) begin
        load_event      = 1'b1;
        next_event.kind = ingress.last ? EVENT_CT_LAST : EVENT_CT_NEXT;
      end else begin
        load_event              = 1'b1;
        next_event.kind         = ingress.last ? EVENT_SF_DONE : EVENT_LINK;
        next_event.has_previous = 1'b1;
      end
    end
  end

  // The queue is also kept one-hot, so that the queue table reads its entry
  // without a wide multiplexer select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_out   <= '0;
      event_hot   <= '0;
    end else if (load_event) begin
      event_valid <= 1'b1;
      event_out   <= next_event;
      event_hot   <= 64'd1 << next_event.queue_id;
    end else if (event_accept) begin
      event_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Record updates
  // ==========================================================================

  logic cut_through;

  assign cut_through = express_mask[ingress.dest_queue[2:0]] && ingress.context_id[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active   <= '0;
      frame_mode     <= '{default: MODE_STORE};
      frame_queue    <= '0;
      frame_sequence <= '0;
      frame_head     <= '0;
      frame_tail     <= '0;
    end else begin
      if (convert_pending) begin
        frame_mode[convert_context] <= MODE_STORE;
      end

      if (sweep_event || (clearing && !sweep_done && event_free)) begin
        frame_active[sweep_index] <= 1'b0;
      end

      if (act_discard && ingress.last) begin
        frame_active[context_index] <= 1'b0;
      end

      if (act_restart) begin
        frame_active[context_index] <= 1'b0;
      end

      if (act_config) begin
        frame_active[context_index] <= !ingress.last;
        frame_mode[context_index]   <= MODE_DROP;
      end

      if (act_error) begin
        frame_active[context_index] <= 1'b0;
      end

      if (act_drop) begin
        frame_active[context_index] <= !ingress.last;
        frame_mode[context_index]   <= MODE_DROP;
      end

      if (commit) begin
        frame_active[context_index]   <= !ingress.last;
        frame_queue[context_index]    <= queue_id;
        frame_sequence[context_index] <= sequence_number + 4'd1;
        frame_tail[context_index]     <= new_cell;
        if (ingress.first) begin
          frame_head[context_index] <= new_cell;
          frame_mode[context_index] <= cut_through ? MODE_CUT : MODE_STORE;
        end
      end
    end
  end

endmodule
