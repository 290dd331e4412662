// ============================================================================
// kahayan_sbm.sv  Shared cell buffer of the eight-port TSN switch
// ============================================================================

module kahayan_sbm
  import sbm_pkg::*;
  import sbm_core_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  // Group A stream
  input  logic        clk_pga,
  input  logic        rst_pga_n,
  input  logic [31:0] pga_in_tdata,
  input  logic [3:0]  pga_in_tkeep,
  input  logic        pga_in_tlast,
  input  logic        pga_in_tvalid,
  input  logic [10:0] pga_in_tuser,
  output logic        pga_in_tready,
  output logic [31:0] pga_out_tdata,
  output logic [3:0]  pga_out_tkeep,
  output logic        pga_out_tlast,
  output logic        pga_out_tvalid,
  output logic [3:0]  pga_out_tuser,
  input  logic        pga_out_tready,
  input  logic [7:0]  pga_out_room,

  // Group B stream
  input  logic        clk_pgb,
  input  logic        rst_pgb_n,
  input  logic [31:0] pgb_in_tdata,
  input  logic [3:0]  pgb_in_tkeep,
  input  logic        pgb_in_tlast,
  input  logic        pgb_in_tvalid,
  input  logic [10:0] pgb_in_tuser,
  output logic        pgb_in_tready,
  output logic [31:0] pgb_out_tdata,
  output logic [3:0]  pgb_out_tkeep,
  output logic        pgb_out_tlast,
  output logic        pgb_out_tvalid,
  output logic [3:0]  pgb_out_tuser,
  input  logic        pgb_out_tready,
  input  logic [7:0]  pgb_out_room,

  // Scheduler
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [63:0] sch_gate_open,
  input  logic [63:0] sch_gate_next,
  input  logic        sch_deq_valid,
  input  logic [5:0]  sch_deq_queue,
  output logic        sch_deq_ready,
  output logic [63:0] sch_q_ready,
  output logic [10:0] sch_free_cells,

  // Test
  input  logic        clk_scan,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Chains are stitched at scan insertion, which connects scan_in and
  // scan_out.
  assign scan_out = '0;

  // ==========================================================================
  // Core clock and reset
  // ==========================================================================

  logic core_clk;
  logic core_rst_n;

  sbm_clock_mux core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  sbm_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // ==========================================================================
  // Port groups
  // ==========================================================================

  logic [1:0]                    group_enable;
  logic [1:0]                    group_clear;
  logic [1:0]                    ingress_valid;
  logic [1:0]                    ingress_arriving;
  sbm_ingress_cell_t [1:0]       ingress_cell;
  logic [1:0]                    ingress_pop;
  logic [1:0]                    egress_push;
  // The reader keeps room by wr_free, so the FIFO never refuses a push.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                    egress_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  sbm_egress_word_t [1:0]        egress_word;
  logic [1:0][4:0]               egress_free;
  // The reader needs only the entry index of the write pointer.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][4:0]               egress_count;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]                    group_clk_in;
  logic [1:0]                    group_rst_in_n;
  logic [1:0][31:0]              in_tdata;
  logic [1:0][3:0]               in_tkeep;
  logic [1:0]                    in_tlast;
  logic [1:0]                    in_tvalid;
  logic [1:0][10:0]              in_tuser;
  logic [1:0]                    in_tready;
  logic [1:0][31:0]              out_tdata;
  logic [1:0][3:0]               out_tkeep;
  logic [1:0]                    out_tlast;
  logic [1:0]                    out_tvalid;
  logic [1:0][3:0]               out_tuser;
  logic [1:0]                    out_tready;
  logic [1:0][7:0]               out_room;

  assign group_clk_in   = {clk_pgb, clk_pga};
  assign group_rst_in_n = {rst_pgb_n, rst_pga_n};
  assign in_tdata       = {pgb_in_tdata, pga_in_tdata};
  assign in_tkeep       = {pgb_in_tkeep, pga_in_tkeep};
  assign in_tlast       = {pgb_in_tlast, pga_in_tlast};
  assign in_tvalid      = {pgb_in_tvalid, pga_in_tvalid};
  assign in_tuser       = {pgb_in_tuser, pga_in_tuser};
  assign out_tready     = {pgb_out_tready, pga_out_tready};
  assign out_room       = {pgb_out_room, pga_out_room};

  assign pga_in_tready  = in_tready[0];
  assign pga_out_tdata  = out_tdata[0];
  assign pga_out_tkeep  = out_tkeep[0];
  assign pga_out_tlast  = out_tlast[0];
  assign pga_out_tvalid = out_tvalid[0];
  assign pga_out_tuser  = out_tuser[0];
  assign pgb_in_tready  = in_tready[1];
  assign pgb_out_tdata  = out_tdata[1];
  assign pgb_out_tkeep  = out_tkeep[1];
  assign pgb_out_tlast  = out_tlast[1];
  assign pgb_out_tvalid = out_tvalid[1];
  assign pgb_out_tuser  = out_tuser[1];

  for (genvar group = 0; group < 2; group++) begin : g_group
    logic              group_clk;
    logic              group_rst_n;
    logic              group_fifo_rst_n;
    logic              frame_rst_n;
    logic              frames_closed;
    logic              group_hold;
    logic              cell_push;
    sbm_ingress_cell_t cell_record;
    logic              cell_ready;
    // The packer needs only wr_ready, and the unpacker only rd_valid.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [$clog2(INGRESS_FIFO_DEPTH):0] cell_free;
    logic [$clog2(INGRESS_FIFO_DEPTH):0] cell_count;
    logic              word_arriving;
    /* verilator lint_on UNUSEDSIGNAL */
    logic              word_valid;
    sbm_egress_word_t  word;
    logic              word_pop;

    sbm_clock_mux group_clock_mux (
      .clk_func  (group_clk_in[group]),
      .clk_scan  (clk_scan),
      .scan_mode (scan_mode),
      .clk_out   (group_clk)
    );

    sbm_group_ctrl #(
      .CAN_DISABLE (group == 0)
    ) group_ctrl (
      .scan_mode        (scan_mode),
      .clk_core         (core_clk),
      .core_rst_n       (core_rst_n),
      .rst_core_n       (rst_core_n),
      .group_enable     (group_enable[group]),
      .group_clear      (group_clear[group]),
      .clk_group        (group_clk),
      .rst_group_n      (group_rst_in_n[group]),
      .frames_closed    (frames_closed),
      .group_rst_n      (group_rst_n),
      .group_fifo_rst_n (group_fifo_rst_n),
      .frame_rst_n      (frame_rst_n),
      .group_hold       (group_hold)
    );

    sbm_ingress_packer packer (
      .clk         (group_clk),
      .rst_n       (group_fifo_rst_n),
      .scan_en     (scan_en),
      .hold        (group_hold),
      .in_tdata    (in_tdata[group]),
      .in_tkeep    (in_tkeep[group]),
      .in_tlast    (in_tlast[group]),
      .in_tvalid   (in_tvalid[group]),
      .in_tuser    (in_tuser[group]),
      .in_tready   (in_tready[group]),
      .cell_push   (cell_push),
      .cell_record (cell_record),
      .fifo_ready  (cell_ready)
    );

    sbm_async_fifo #(
      .WIDTH          (INGRESS_CELL_WIDTH),
      .DEPTH          (INGRESS_FIFO_DEPTH),
      .EXTRA_RD_DELAY (1)
    ) ingress_fifo (
      .scan_en  (scan_en),
      .wr_clk   (group_clk),
      .wr_rst_n (group_fifo_rst_n),
      .wr_clear (1'b0),
      .wr_push  (cell_push),
      .wr_data  (cell_record),
      .wr_ready (cell_ready),
      .wr_free  (cell_free),
      .wr_count (cell_count),
      .rd_clk   (core_clk),
      .rd_rst_n (core_rst_n),
      .rd_clear (group_clear[group]),
      .rd_pop      (ingress_pop[group]),
      .rd_valid    (ingress_valid[group]),
      .rd_arriving (ingress_arriving[group]),
      .rd_data     (ingress_cell[group])
    );

    sbm_async_fifo #(
      .WIDTH          (EGRESS_WORD_WIDTH),
      .DEPTH          (EGRESS_FIFO_DEPTH),
      .EXTRA_RD_DELAY (0)
    ) egress_fifo (
      .scan_en  (scan_en),
      .wr_clk   (core_clk),
      .wr_rst_n (core_rst_n),
      .wr_clear (group_clear[group]),
      .wr_push  (egress_push[group]),
      .wr_data  (egress_word[group]),
      .wr_ready (egress_ready[group]),
      .wr_free  (egress_free[group]),
      .wr_count (egress_count[group]),
      .rd_clk   (group_clk),
      .rd_rst_n (group_fifo_rst_n),
      .rd_clear (1'b0),
      .rd_pop      (word_pop),
      .rd_valid    (word_valid),
      .rd_arriving (word_arriving),
      .rd_data     (word)
    );

    sbm_egress_unpacker unpacker (
      .clk           (group_clk),
      .rst_n         (group_rst_n),
      .frame_rst_n   (frame_rst_n),
      .close_request (group_hold),
      .word_valid    (word_valid),
      .word          (word),
      .word_pop      (word_pop),
      .out_tdata     (out_tdata[group]),
      .out_tkeep     (out_tkeep[group]),
      .out_tlast     (out_tlast[group]),
      .out_tvalid    (out_tvalid[group]),
      .out_tuser     (out_tuser[group]),
      .out_tready    (out_tready[group]),
      .frames_closed (frames_closed)
    );
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [7:0]       express_mask;
  logic [15:0]      hash_seed;
  logic [7:0][10:0] port_limit;
  logic             config_valid;
  logic [143:0]     config_bytes;
  logic [4:0]       config_count;

  sbm_config config_registers (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_valid  (config_valid),
    .write_bytes  (config_bytes),
    .write_count  (config_count),
    .group_enable (group_enable),
    .express_mask (express_mask),
    .hash_seed    (hash_seed),
    .port_limit   (port_limit)
  );

  // ==========================================================================
  // Bank choice and banks
  // ==========================================================================

  logic [1:0]                 request_valid;
  logic [1:0][2:0]            request_bank;
  logic [1:0][2:0]            request_port;
  logic [1:0]                 choice_valid;
  logic [1:0][2:0]            choice_bank;
  logic [1:0][6:0]            choice_slot;
  logic [1:0]                 choice_drop;
  logic [1:0]                 commit_ok;
  logic [1:0]                 commit;
  logic [1:0][1:0]            commit_last_word;
  logic [1:0]                 request_hold;
  logic [NUM_BANKS-1:0]       read_free;
  logic [1:0]                 read_request;
  logic [1:0][2:0]            read_bank;
  logic [1:0][6:0]            read_slot;
  logic [1:0][1:0]            read_last_word;
  logic [1:0]                 read_grant;
  logic [1:0]                 announce_valid;
  logic [1:0][2:0]            announce_bank;
  logic [2:0]                 free_valid;
  logic [2:0][9:0]            free_cell;
  logic [2:0][2:0]            free_port;
  logic [2:0]                 free_taken;
  logic [63:0]                queue_nonempty;
  logic [63:0][2:0]           queue_head_bank;
  logic [NUM_BANKS-1:0]       start_valid;
  logic [NUM_BANKS-1:0][1:0]  start_owner;
  logic [NUM_BANKS-1:0][6:0]  start_slot;
  logic [NUM_BANKS-1:0][1:0]  start_last_word;
  logic [NUM_BANKS-1:0]       write_chosen;
  logic [NUM_BANKS-1:0]       write_source;
  logic [1:0][63:0]           write_data;
  logic [NUM_BANKS-1:0][63:0] bank_data;

  sbm_bank_mapper #(
    .NUM_BANKS (NUM_BANKS)
  ) bank_mapper (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_port    (request_port),
    .choice_valid    (choice_valid),
    .choice_bank     (choice_bank),
    .choice_slot     (choice_slot),
    .choice_drop     (choice_drop),
    .commit_ok       (commit_ok),
    .commit          (commit),
    .commit_last_word (commit_last_word),
    .request_hold    (request_hold),
    .read_free       (read_free),
    .read_request    (read_request),
    .announce_valid  (announce_valid),
    .announce_bank   (announce_bank),
    .read_bank       (read_bank),
    .read_slot       (read_slot),
    .read_last_word  (read_last_word),
    .read_grant      (read_grant),
    .free_valid      (free_valid),
    .free_cell       (free_cell),
    .free_port       (free_port),
    .free_taken      (free_taken),
    .port_limit      (port_limit),
    .sch_gate_open   (sch_gate_open),
    .sch_gate_next   (sch_gate_next),
    .queue_nonempty  (queue_nonempty),
    .queue_head_bank (queue_head_bank),
    .start_valid     (start_valid),
    .start_owner     (start_owner),
    .start_slot      (start_slot),
    .start_last_word (start_last_word),
    .write_chosen    (write_chosen),
    .write_source    (write_source),
    .free_cells      (sch_free_cells)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    sbm_bank_port bank_port (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .start_valid (start_valid[bank]),
      .start_owner (start_owner[bank]),
      .start_slot  (start_slot[bank]),
      .start_last_word (start_last_word[bank]),
      .write_chosen (write_chosen[bank]),
      .write_source (write_source[bank]),
      .write_data  (write_data),
      .read_data   (bank_data[bank])
    );
  end

  // ==========================================================================
  // Writers
  // ==========================================================================

  logic [1:0]              event_valid;
  sbm_event_t [1:0]        event_record;
  logic [1:0][63:0]        event_hot;
  logic [1:0]              event_accept;
  logic                    event_converted;
  logic                    reclaim_idle;
  // Only the group B writer sees port 7, so group A's outputs stay unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]              config_valid_group;
  logic [1:0][143:0]       config_bytes_group;
  logic [1:0][4:0]         config_count_group;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar group = 0; group < 2; group++) begin : g_writer
    sbm_cell_writer #(
      .NUM_BANKS (NUM_BANKS),
      .GROUP     (group[0])
    ) cell_writer (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .group_clear     (group_clear[group]),
      .ingress_valid   (ingress_valid[group]),
      .ingress_arriving (ingress_arriving[group]),
      .ingress         (ingress_cell[group]),
      .ingress_pop     (ingress_pop[group]),
      .request_valid   (request_valid[group]),
      .request_bank    (request_bank[group]),
      .request_port    (request_port[group]),
      .choice_valid    (choice_valid[group]),
      .choice_bank     (choice_bank[group]),
      .choice_slot     (choice_slot[group]),
      .choice_drop     (choice_drop[group]),
      .commit_ok       (commit_ok[group]),
      .commit          (commit[group]),
      .commit_last_word (commit_last_word[group]),
      .request_hold    (request_hold[group]),
      .write_data      (write_data[group]),
      .event_valid     (event_valid[group]),
      .event_out       (event_record[group]),
      .event_hot       (event_hot[group]),
      .event_accept    (event_accept[group]),
      .event_converted (event_converted),
      .express_mask    (express_mask),
      .hash_seed       (hash_seed),
      .reclaim_idle    (reclaim_idle),
      .config_valid    (config_valid_group[group]),
      .config_bytes    (config_bytes_group[group]),
      .config_count    (config_count_group[group])
    );
  end

  assign config_valid = config_valid_group[1];
  assign config_bytes = config_bytes_group[1];
  assign config_count = config_count_group[1];

  // ==========================================================================
  // Queue table, link RAMs and reclaim
  // ==========================================================================

  logic [1:0]       link_write_valid;
  logic [1:0][9:0]  link_write_address;
  logic [1:0][15:0] link_write_entry;
  logic [2:0]       link_read_valid;
  logic [2:0][9:0]  link_read_address;
  logic [2:0]       link_read_grant;
  logic [2:0]       link_result_valid;
  logic [2:0][15:0] link_result_entry;
  logic             chain_valid;
  logic [9:0]       chain_head;
  logic [9:0]       chain_tail;
  logic [2:0]       chain_port;
  logic             chain_ready;
  sbm_notice_t      notice;
  logic [1:0][4:0]  lookup_queue;
  logic [1:0][9:0]  lookup_head;
  logic [1:0][9:0]  lookup_tail;
  logic [1:0]       lookup_tail_last;
  logic [1:0][4:0]  lookup_tail_count;
  logic [1:0]       lookup_busy;
  logic [1:0]       reader_start_valid;
  logic [1:0][4:0]  reader_start_queue;
  logic [1:0]       reader_start_express;
  logic [1:0]       done_valid;
  logic [1:0][4:0]  done_queue;
  logic [1:0]       done_has_next;
  logic [1:0][9:0]  done_next;
  logic [1:0][7:0]  slot_busy;
  logic [1:0][7:0]  context_idle;
  logic [1:0]       deliver_valid;
  logic [1:0]       deliver_start;
  logic [1:0][2:0]  deliver_context;
  logic [1:0][4:0]  deliver_queue;

  sbm_queue_table queue_table (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .express_mask       (express_mask),
    .event_valid        (event_valid),
    .event_in           (event_record),
    .event_hot          (event_hot),
    .event_accept       (event_accept),
    .event_converted    (event_converted),
    .link_write_valid   (link_write_valid),
    .link_write_address (link_write_address),
    .link_write_entry   (link_write_entry),
    .reclaim_valid      (chain_valid),
    .reclaim_head       (chain_head),
    .reclaim_tail       (chain_tail),
    .reclaim_port       (chain_port),
    .reclaim_ready      (chain_ready),
    .notice_out         (notice),
    .lookup_queue       (lookup_queue),
    .lookup_head        (lookup_head),
    .lookup_tail        (lookup_tail),
    .lookup_tail_last   (lookup_tail_last),
    .lookup_tail_count  (lookup_tail_count),
    .lookup_busy        (lookup_busy),
    .start_valid        (reader_start_valid),
    .start_queue        (reader_start_queue),
    .start_express      (reader_start_express),
    .done_valid         (done_valid),
    .done_queue         (done_queue),
    .done_has_next      (done_has_next),
    .done_next          (done_next),
    .sch_deq_valid      (sch_deq_valid),
    .sch_deq_queue      (sch_deq_queue),
    .sch_deq_ready      (sch_deq_ready),
    .sch_q_ready        (sch_q_ready),
    .slot_busy          (slot_busy),
    .context_idle       (context_idle),
    .deliver_valid      (deliver_valid),
    .deliver_start      (deliver_start),
    .deliver_context    (deliver_context),
    .deliver_queue      (deliver_queue),
    .queue_nonempty     (queue_nonempty),
    .queue_head_bank    (queue_head_bank)
  );

  sbm_link_ctrl link_ctrl (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .write_valid   (link_write_valid),
    .write_address (link_write_address),
    .write_entry   (link_write_entry),
    .read_valid    (link_read_valid),
    .read_address  (link_read_address),
    .read_grant    (link_read_grant),
    .result_valid  (link_result_valid),
    .result_entry  (link_result_entry)
  );

  sbm_reclaim reclaim (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .chain_valid       (chain_valid),
    .chain_head        (chain_head),
    .chain_tail        (chain_tail),
    .chain_port        (chain_port),
    .chain_ready       (chain_ready),
    .link_read_valid   (link_read_valid[2]),
    .link_read_address (link_read_address[2]),
    .link_read_grant   (link_read_grant[2]),
    .link_result_valid (link_result_valid[2]),
    .link_result_next  (link_result_entry[2][9:0]),
    .free_valid        (free_valid[2]),
    .free_cell         (free_cell[2]),
    .free_port         (free_port[2]),
    .free_taken        (free_taken[2]),
    .idle              (reclaim_idle)
  );

  // ==========================================================================
  // Readers
  // ==========================================================================

  for (genvar group = 0; group < 2; group++) begin : g_reader
    logic [7:0] room_synced;

    sbm_sync #(
      .WIDTH (8)
    ) room_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .async_in (out_room[group]),
      .sync_out (room_synced)
    );

    sbm_egress_reader #(
      .NUM_BANKS (NUM_BANKS),
      .GROUP     (group[0])
    ) egress_reader (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .group_clear       (group_clear[group]),
      .deliver_valid     (deliver_valid[group]),
      .deliver_start     (deliver_start[group]),
      .deliver_context   (deliver_context[group]),
      .deliver_queue     (deliver_queue[group]),
      .slot_busy         (slot_busy[group]),
      .context_idle      (context_idle[group]),
      .lookup_queue      (lookup_queue[group]),
      .lookup_head       (lookup_head[group]),
      .lookup_tail       (lookup_tail[group]),
      .lookup_tail_last  (lookup_tail_last[group]),
      .lookup_tail_count (lookup_tail_count[group]),
      .lookup_busy       (lookup_busy[group]),
      .start_valid       (reader_start_valid[group]),
      .start_queue       (reader_start_queue[group]),
      .start_express     (reader_start_express[group]),
      .done_valid        (done_valid[group]),
      .done_queue        (done_queue[group]),
      .done_has_next     (done_has_next[group]),
      .done_next         (done_next[group]),
      .notice            (notice),
      .link_read_valid   (link_read_valid[group]),
      .link_read_address (link_read_address[group]),
      .link_read_grant   (link_read_grant[group]),
      .link_result_valid (link_result_valid[group]),
      .link_result_entry (link_result_entry[group]),
      .read_free         (read_free),
      .read_request      (read_request[group]),
      .read_bank         (read_bank[group]),
      .read_slot         (read_slot[group]),
      .read_last_word    (read_last_word[group]),
      .read_grant        (read_grant[group]),
      .announce_valid    (announce_valid[group]),
      .announce_bank     (announce_bank[group]),
      .bank_data         (bank_data),
      .free_valid        (free_valid[group]),
      .free_cell         (free_cell[group]),
      .free_port         (free_port[group]),
      .free_taken        (free_taken[group]),
      .fifo_push         (egress_push[group]),
      .fifo_word         (egress_word[group]),
      .fifo_free         (egress_free[group]),
      .fifo_count        (egress_count[group][3:0]),
      .out_room          (room_synced)
    );
  end

endmodule
