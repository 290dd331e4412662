// ============================================================================
// kahayan_sbm_tb.sv  Self-checking top-level testbench
// ============================================================================

module kahayan_sbm_tb;

  import sbm_ref_model::*;

  localparam int NUM_INGRESS = 16;
  localparam int NUM_EGRESS  = 16;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string    test_name     = "workload";
  int       seed          = 1;
  real      core_ns       = 8.695;
  real      group_ns[2]   = '{8.0, 8.0};
  real      scan_ns       = 40.0;
  real      core_phase    = 0.0;
  real      group_phase[2] = '{0.0, 0.0};
  bit       options_ready = 0;
  bit       single_clock  = 0;

  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic     clk_core      = 1'b0;
  logic     clk_pga       = 1'b0;
  logic     clk_pgb       = 1'b0;
  logic     clk_scan      = 1'b0;
  bit       group_run[2]  = '{1'b1, 1'b1};
  real      edge_due[3]   = '{0.0, 0.0, 0.0};

  // In scan mode every domain runs on clk_scan, so one waveform drives all
  // four clock ports and the bench samples each interface on it.
  initial begin : core_clock
    wait (options_ready);
    #(core_phase);
    forever begin
      edge_due[2] = $realtime + core_ns / 2.0;
      #(core_ns / 2.0);
      clk_core = ~clk_core;
      if (single_clock) begin
        edge_due[0] = edge_due[2];
        edge_due[1] = edge_due[2];
        clk_pga     = clk_core;
        clk_pgb     = clk_core;
        clk_scan    = clk_core;
      end
    end
  end

  // A stopped group clock holds its level. The next edge after a restart
  // comes on the generator's own half-period grid, so no runt pulse is made.
  initial begin : group_a_clock
    wait (options_ready);
    wait (!single_clock);
    #(group_phase[0]);
    forever begin
      edge_due[0] = $realtime + group_ns[0] / 2.0;
      #(group_ns[0] / 2.0);
      if (group_run[0]) clk_pga = ~clk_pga;
    end
  end

  initial begin : group_b_clock
    wait (options_ready);
    wait (!single_clock);
    #(group_phase[1]);
    forever begin
      edge_due[1] = $realtime + group_ns[1] / 2.0;
      #(group_ns[1] / 2.0);
      if (group_run[1]) clk_pgb = ~clk_pgb;
    end
  end

  initial begin : scan_clock
    wait (options_ready);
    wait (!single_clock);
    forever begin
      #(scan_ns / 2.0);
      clk_scan = ~clk_scan;
    end
  end

  // Last rising edge and period of clk_pga, clk_pgb and clk_core
  real      rise_at[3]     = '{0.0, 0.0, 0.0};
  real      rise_period[3] = '{0.0, 0.0, 0.0};

  function automatic void note_rise(int k);
    rise_period[k] = $realtime - rise_at[k];
    rise_at[k]     = $realtime;
  endfunction

  always @(posedge clk_pga) note_rise(0);
  always @(posedge clk_pgb) note_rise(1);
  always @(posedge clk_core) note_rise(2);

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        rst_core_n     = 1'b1;
  logic        rst_pga_n      = 1'b1;
  logic        rst_pgb_n      = 1'b1;

  logic [31:0] in_tdata[2]    = '{32'h0, 32'h0};
  logic [3:0]  in_tkeep[2]    = '{4'h0, 4'h0};
  logic        in_tlast[2]    = '{1'b0, 1'b0};
  logic        in_tvalid[2]   = '{1'b0, 1'b0};
  logic [10:0] in_tuser[2]    = '{11'h0, 11'h0};
  logic        out_tready[2]  = '{1'b0, 1'b0};
  logic [7:0]  out_room[2]    = '{8'hFF, 8'hFF};

  logic [63:0] sch_gate_open  = '0;
  logic [63:0] sch_gate_next  = '0;
  bit          gates_random   = 1'b1;
  logic        sch_deq_valid  = 1'b0;
  logic [5:0]  sch_deq_queue  = '0;
  logic        scan_en        = 1'b0;
  logic        scan_mode      = 1'b0;
  logic [7:0]  scan_in        = '0;

  wire         pga_in_tready;
  wire [31:0]  pga_out_tdata;
  wire [3:0]   pga_out_tkeep;
  wire         pga_out_tlast;
  wire         pga_out_tvalid;
  wire [3:0]   pga_out_tuser;
  wire         pgb_in_tready;
  wire [31:0]  pgb_out_tdata;
  wire [3:0]   pgb_out_tkeep;
  wire         pgb_out_tlast;
  wire         pgb_out_tvalid;
  wire [3:0]   pgb_out_tuser;
  wire         sch_deq_ready;
  wire [63:0]  sch_q_ready;
  wire [10:0]  sch_free_cells;
  wire [7:0]   scan_out;

  kahayan_sbm dut (
    .clk_pga        (clk_pga),
    .rst_pga_n      (rst_pga_n),
    .pga_in_tdata   (in_tdata[0]),
    .pga_in_tkeep   (in_tkeep[0]),
    .pga_in_tlast   (in_tlast[0]),
    .pga_in_tvalid  (in_tvalid[0]),
    .pga_in_tuser   (in_tuser[0]),
    .pga_in_tready  (pga_in_tready),
    .pga_out_tdata  (pga_out_tdata),
    .pga_out_tkeep  (pga_out_tkeep),
    .pga_out_tlast  (pga_out_tlast),
    .pga_out_tvalid (pga_out_tvalid),
    .pga_out_tuser  (pga_out_tuser),
    .pga_out_tready (out_tready[0]),
    .pga_out_room   (out_room[0]),
    .clk_pgb        (clk_pgb),
    .rst_pgb_n      (rst_pgb_n),
    .pgb_in_tdata   (in_tdata[1]),
    .pgb_in_tkeep   (in_tkeep[1]),
    .pgb_in_tlast   (in_tlast[1]),
    .pgb_in_tvalid  (in_tvalid[1]),
    .pgb_in_tuser   (in_tuser[1]),
    .pgb_in_tready  (pgb_in_tready),
    .pgb_out_tdata  (pgb_out_tdata),
    .pgb_out_tkeep  (pgb_out_tkeep),
    .pgb_out_tlast  (pgb_out_tlast),
    .pgb_out_tvalid (pgb_out_tvalid),
    .pgb_out_tuser  (pgb_out_tuser),
    .pgb_out_tready (out_tready[1]),
    .pgb_out_room   (out_room[1]),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .sch_gate_open  (sch_gate_open),
    .sch_gate_next  (sch_gate_next),
    .sch_deq_valid  (sch_deq_valid),
    .sch_deq_queue  (sch_deq_queue),
    .sch_deq_ready  (sch_deq_ready),
    .sch_q_ready    (sch_q_ready),
    .sch_free_cells (sch_free_cells),
    .clk_scan       (clk_scan),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  sbm_model    model          = new();
  int          next_id        = 1;
  bit          checks_on      = 1'b0;
  bit          finishing      = 1'b0;

  // ingress drivers
  sbm_frame    send_queue[NUM_INGRESS][$];
  sbm_frame    sending[NUM_INGRESS];
  sbm_frame    left_open[NUM_INGRESS];
  bit          last_was_cut[NUM_INGRESS];
  int          beat_index[NUM_INGRESS];
  real         beat_ready_at[NUM_INGRESS];
  real         port_ready_at[8];
  int          held_context[2]  = '{-1, -1};
  int          last_context[2]  = '{-1, -1};
  int          queued_cells     = 0;
  bit          line_rate        = 1'b0;
  bit          express_first    = 1'b0;
  bit [15:0]   first_contexts   = '0;
  int          sticky_percent   = 0;
  logic [31:0] next_tdata[2]    = '{32'h0, 32'h0};
  logic [3:0]  next_tkeep[2]    = '{4'h0, 4'h0};
  logic        next_tlast[2]    = '{1'b0, 1'b0};
  logic        next_tvalid[2]   = '{1'b0, 1'b0};
  logic [10:0] next_tuser[2]    = '{11'h0, 11'h0};
  bit          refused[2]       = '{1'b0, 1'b0};
  bit          refusal_over[2]  = '{1'b0, 1'b0};
  int          avoid_context[2] = '{-1, -1};
  int          restart_stage[2] = '{0, 0};
  int          restart_from[2]  = '{-1, -1};
  int          restart_hits     = 0;
  bit          express_rule     = 1'b0;
  int          express_cell[2]  = '{-1, -1};
  bit          idle_in_cell     = 1'b0;

  // traffic generator
  bit          traffic_on       = 1'b0;
  bit [15:0]   traffic_contexts = '1;
  bit [7:0]    traffic_dests    = '1;
  bit [7:0]    traffic_classes  = '1;
  int          traffic_length   = 0;
  int          length_low       = 60;
  int          length_high      = 600;
  int          err_percent      = 0;
  int          cut_percent      = 0;
  int          stray_percent    = 0;
  int          gap_high         = 0;
  int          cell_cap         = 600;
  int          traffic_depth    = 1;
  int          traffic_skip     = -1;
  bit          traffic_local    = 1'b0;

  // egress monitors, indexed by {dest port, express}
  bit          mon_open[NUM_EGRESS];
  bit          mon_cut[NUM_EGRESS];
  int          mon_beats[NUM_EGRESS];
  byte unsigned mon_bytes[NUM_EGRESS][$];
  int          mon_queue[NUM_EGRESS];
  int          mon_epoch[NUM_EGRESS];
  int          mon_number[NUM_EGRESS];
  real         mon_dequeued[NUM_EGRESS];
  real         mon_first[NUM_EGRESS];
  int          mon_other[NUM_EGRESS] = '{default: -1};
  frame_list_t mon_cands[NUM_EGRESS];
  frame_list_t reset_cands[NUM_EGRESS];
  int          cell_context[2]  = '{-1, -1};
  int          cell_left[2]     = '{0, 0};
  int          out_ready_percent[2] = '{100, 100};
  int          ready_force[2]   = '{0, 0};
  logic        next_out_tready[2]   = '{1'b0, 1'b0};
  int          abort_open[2]    = '{0, 0};
  bit          close_due[NUM_EGRESS];
  bit          hold_prev_valid[2] = '{1'b0, 1'b0};
  logic [40:0] hold_prev_beat[2]  = '{41'h0, 41'h0};
  int          hold_check_off[2]  = '{0, 0};
  int          stop_windows[2]    = '{0, 0};
  bit          group_pin_fell[2]  = '{1'b0, 1'b0};
  bit          ready_hold_low[2]  = '{1'b0, 1'b0};
  bit          core_closing[2]    = '{1'b0, 1'b0};
  bit          closing_log_on     = 1'b0;
  logic [40:0] closing_log[2][$];

  // group state seen by the checks
  bit          group_disabled[2]  = '{1'b0, 1'b0};
  bit          disable_pending    = 1'b0;
  int          down_count[2]      = '{0, 0};
  real         down_unsure_until[2] = '{0.0, 0.0};
  int          down_held[2]       = '{0, 0};
  real         release_end[2]     = '{0.0, 0.0};
  real         down_clear_at[2]   = '{0.0, 0.0};
  int          release_dequeues   = 0;
  int          core_low_edges[2]  = '{0, 0};

  // scheduler
  bit          sched_on         = 1'b0;
  int          sched_percent    = 100;
  int          sched_cap        = 2;
  bit [63:0]   sched_hold       = '0;
  int          group_hold[2]    = '{0, 0};
  bit          sched_all_hold   = 1'b0;
  bit          deq_class[64];
  int          force_queue      = -1;
  int          force_kind       = 0;
  int          forced_count     = 0;
  logic        next_deq_valid   = 1'b0;
  logic [5:0]  next_deq_queue   = '0;
  int          deq_kind         = 0;
  int          next_deq_kind    = 0;
  int          deq_rule_off     = 0;
  real         deq_rule_from    = 0.0;
  real         bounds_from      = 1.0e12;
  int          limit_port       = -1;
  int          limit_skew       = 0;
  sbm_frame    limit_watch[$];
  longint      watch_cycle[$];
  longint      stored_cycle[64];
  int          retry_at_limit   = 0;
  int          held_pairs       = 0;
  int          core_edges_low   = 0;
  longint      core_cycles      = 0;

  localparam int DEQ_NORMAL  = 0;
  localparam int DEQ_IGNORED = 1;
  localparam int DEQ_SILENT  = 2;
  localparam int DEQ_RELEASE = 3;
  localparam int DEQ_FORCED  = 4;
  int          probe_percent    = 3;
  int          silent_queue     = 0;

  // statistics
  bit          counting         = 1'b0;
  longint      cells_in_count   = 0;
  longint      cells_out_count  = 0;
  longint      beats_out_group[2] = '{0, 0};
  longint      edges_group[2]   = '{0, 0};
  longint      frames_in        = 0;
  longint      frames_out       = 0;
  longint      frames_aborted   = 0;
  longint      frames_closed    = 0;
  longint      silent_dequeues  = 0;
  real         latency_max      = 0.0;
  bit          latency_on       = 1'b0;
  bit          dequeue_bound_on = 1'b0;
  string       dequeue_bound_why = "7 core and 5 group cycles";
  real         dequeue_wait_max = 0.0;
  longint      idle_edges[2]    = '{0, 0};
  longint      stall_edges[2]   = '{0, 0};
  longint      taken_edges[2]   = '{0, 0};

  // room ports, and the MAC row model of the egress side, indexed by
  // egress context
  localparam int  ROOM_HIGH      = 0;
  localparam int  ROOM_MAC       = 1;
  localparam int  ROOM_RANDOM    = 2;
  int          room_cells       = 5;
  int          mac_room_cells   = 5;
  int          room_mode        = ROOM_HIGH;
  int          room_toggle_percent = 10;
  bit [NUM_EGRESS-1:0] room_hold_low = '0;
  bit [NUM_EGRESS-1:0] room_seen    = '1;
  logic [7:0]  next_out_room[2] = '{8'hFF, 8'hFF};
  int          cells_after_fall[NUM_EGRESS];
  bit          partial_due[NUM_EGRESS];
  int          cells_after_worst = 0;
  longint      room_falls       = 0;
  localparam real WIRE_BEAT_NS   = 32.0;
  localparam int  WIRE_IDLE      = 0;
  localparam int  WIRE_SENDING   = 1;
  localparam int  WIRE_SUSPENDED = 2;
  bit          mac_on           = 1'b0;
  int          mac_cells[NUM_EGRESS];
  bit          mac_buffer[NUM_EGRESS][$];
  int          mac_lasts[NUM_EGRESS];
  int          mac_start_beats[NUM_EGRESS];
  int          wire_state[NUM_EGRESS];
  real         wire_free_at[8];
  int          express_waited[NUM_EGRESS];
  int          express_wait_bound = 0;
  int          express_wait_worst = 0;
  int          mac_refused[2]   = '{0, 0};
  int          express_port     = -1;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic string context_name(int e);
    string kind = "preemptable";
    if (e % 2 == 1) kind = "express";
    return $sformatf("port %0d %s", e / 2, kind);
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  function automatic sbm_frame new_frame(int gport, bit express, int dest, int tc, int length);
    sbm_frame f = new();
    f.id      = next_id++;
    f.group   = gport / 4;
    f.port    = gport % 4;
    f.express = express;
    f.dest    = dest;
    f.tc      = tc;
    f.data    = new[length];
    foreach (f.data[i]) f.data[i] = 8'(random32());
    if (length > 0) f.data[0] = f.id[7:0];
    if (length > 1) f.data[1] = f.id[15:8];
    if (length > 2) f.data[2] = f.id[23:16];
    // Data frames on port 7 must never look like configuration frames.
    if (gport == 7 && length > 12 && f.data[12] == 8'h88) f.data[12] = 8'h87;
    return f;
  endfunction

  function automatic int random_length();
    int pick = random_range(0, 99);
    if (traffic_length == 1) begin
      case (random_range(0, 3))
        0: return 32;
        1: return 64;
        2: return 65;
        default: return 96;
      endcase
    end
    if (traffic_length == 3) return 32 * random_range(1, 8);
    if (traffic_length == 2) begin
      if (pick < 6) return random_range(1, 40);
      if (pick < 60) return random_range(60, 128);
      if (pick < 85) return random_range(129, 512);
      if (pick < 92) return 32 * random_range(1, 8);
      return random_range(513, 1518);
    end
    return random_range(length_low, length_high);
  endfunction

  function automatic void send(sbm_frame f);
    int c = f.ingress_context();
    send_queue[c].push_back(f);
    queued_cells += f.num_cells();
    last_was_cut[c] = f.cut_after > 0;
  endfunction

  function automatic sbm_frame send_new(int gport, bit express, int dest, int tc, int length);
    sbm_frame f = new_frame(gport, express, dest, tc, length);
    send(f);
    return f;
  endfunction

  function automatic int context_load(int c);
    return send_queue[c].size() + (sending[c] != null ? 1 : 0);
  endfunction

  function automatic bit ingress_idle();
    for (int c = 0; c < NUM_INGRESS; c++) begin
      if (context_load(c) > 0) return 0;
    end
    return !in_tvalid[0] && !in_tvalid[1];
  endfunction

  function automatic bit block_idle();
    if (!ingress_idle() || model.used_high != 0 || sch_q_ready != 0) return 0;
    if (int'(sch_free_cells) != TOTAL_CELLS) return 0;
    for (int e = 0; e < NUM_EGRESS; e++) begin
      if (mon_open[e] || model.outstanding[e] != 0) return 0;
    end
    return 1;
  endfunction

  // ==========================================================================
  // Configuration frames
  // ==========================================================================
  // Writes whose six bytes do not all lie within the frame are not done.
  function automatic sbm_frame config_frame(bit [15:0] address[3], bit [31:0] value[3], int length);
    sbm_frame     f = new_frame(7, chance(50), random_range(0, 7), random_range(0, 7), 32);
    byte unsigned full[];
    f.config_frame = 1;
    f.err          = chance(20);
    f.data[12]     = 8'h88;
    f.data[13]     = 8'hB5;
    for (int w = 0; w < 3; w++) begin
      f.data[14 + 6 * w] = address[w][15:8];
      f.data[15 + 6 * w] = address[w][7:0];
      f.data[16 + 6 * w] = value[w][31:24];
      f.data[17 + 6 * w] = value[w][23:16];
      f.data[18 + 6 * w] = value[w][15:8];
      f.data[19 + 6 * w] = value[w][7:0];
    end
    full   = f.data;
    f.data = new[length];
    foreach (f.data[i]) f.data[i] = i < 32 ? full[i] : 8'(random32());
    // The unused lanes of a short frame's last beat carry the rest of its
    // cell, so a write reaching past the end reads the same bytes whether
    // they come from the lanes or from the context.
    if (length < 32) f.padding = full;
    return f;
  endfunction

  task automatic send_config_frame(sbm_frame f);
    send(f);
    while (!(f.started && f.t_first_cell > 0.0)) @(posedge clk_core);
    #(model.config_ns + 20.0 * core_ns);
  endtask

  task automatic send_config_sized(bit [15:0] address[3], bit [31:0] value[3], int length);
    send_config_frame(config_frame(address, value, length));
  endtask

  task automatic send_config(bit [15:0] address[3], bit [31:0] value[3]);
    send_config_sized(address, value, random_range(32, 80));
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] value);
    bit [15:0] addresses[3];
    bit [31:0] values[3];
    addresses = '{address, 16'h0000, 16'h0000};
    values    = '{value, random32(), random32()};
    send_config(addresses, values);
  endtask

  // The core takes the writes of the first cell when it pops that cell.
  function automatic void apply_config(sbm_frame f, real now);
    bit       enable_written = 0;
    bit [1:0] enable_value   = 2'b11;
    for (int w = 0; w < 3; w++) begin
      bit [15:0] address;
      bit [31:0] value;
      if (20 + 6 * w > f.data.size()) break;
      address = {f.data[14 + 6 * w], f.data[15 + 6 * w]};
      value   = {f.data[16 + 6 * w], f.data[17 + 6 * w], f.data[18 + 6 * w], f.data[19 + 6 * w]};
      if (address == 16'h0001) begin
        enable_written = 1;
        enable_value   = value[1:0];
      end else if (address == 16'h0002) begin
        model.write_mask(value[7:0], now);
      end else if (address >= 16'h0010 && address <= 16'h0017) begin
        model.port_limit[3'(address - 16'h0010)] = int'(value[10:0]);
      end
    end
    if (enable_written) begin
      if (!enable_value[0] && !group_disabled[0] && !disable_pending) disable_group_a(now);
      if (enable_value[0] && (group_disabled[0] || disable_pending)) enable_group_a();
    end
  endfunction

  function automatic void disable_group_a(real now);
    disable_pending       = 1;
    down_clear_at[0]      = now + model.config_ns;
    model.group_unsure[0] = 1;
    model.group_hit(0, now, 0);
    if (down_count[0] == 0) begin
      down_unsure_until[0] = now + model.config_ns + 5.0 * core_ns;
    end
    down_count[0]++;
    down_held[0]++;
    group_hold[0]++;
    abort_open[0]++;
    ready_force[0]++;
    hold_check_off[0]++;
    deq_rule_off++;
    fork
      finish_disable();
    join_none
  endfunction

  // Dequeues still waiting when the disable has surely acted may yet leave
  // whole after the enable, so they are settled only then.
  task automatic finish_disable();
    #(model.config_ns);
    model.group_hit(0, $realtime, 1);
    model.group_unsure[0] = 0;
    model.flush_group(0, $realtime, model.config_ns + 10.0 * core_ns, down_clear_at[0]);
    for (int e = 0; e < 8; e++) begin
      if (mon_open[e] && group_run[0]) fail($sformatf("egress frame of %s still open after group A was disabled",
                                                      context_name(e)));
    end
    group_disabled[0] = 1;
    disable_pending   = 0;
  endtask

  function automatic void enable_group_a();
    group_disabled[0] = 0;
    group_release(0, $realtime + model.config_ns);
    fork
      finish_enable();
    join_none
  endfunction

  task automatic finish_enable();
    #(model.config_ns);
    model.group_hit_end(0, $realtime);
    hold_check_off[0]--;
    wait_core(200);
    model.settle_maybe(0, down_clear_at[0], 200.0 * core_ns);
    down_count[0]--;
    group_hold[0]--;
    abort_open[0]--;
    ready_force[0]--;
    deq_rule_off--;
  endtask

  // ==========================================================================
  // Ingress drivers
  // ==========================================================================
  function automatic bit has_beat(int c, real now);
    if (sending[c] == null && send_queue[c].size() == 0) return 0;
    if (now < beat_ready_at[c]) return 0;
    if (sending[c] == null && send_queue[c][0].after_refusal && !refusal_over[c / 8]) return 0;
    if (line_rate && now < port_ready_at[c / 2]) return 0;
    return 1;
  endfunction

  function automatic void ingress_accept(int g, real now);
    int       c    = held_context[g];
    sbm_frame f    = sending[c];
    int       k    = beat_index[c];
    bit       last = (k == f.num_beats() - 1) && f.cut_after == 0;
    bit       cell_end = (k % 8 == 7) || last;

    frames_in += last ? 1 : 0;
    if (f.express && !f.stray) express_cell[g] = cell_end ? -1 : c;
    if (k == 0 && f.after_refusal) begin
      restart_stage[g] = 1;
      restart_from[g]  = c;
    end
    if (k == 0 && !f.stray) begin
      if (left_open[c] != null) begin
        model.truncate(left_open[c], now);
        left_open[c] = null;
      end
      if (!f.config_frame) model.first_beat(f, now);
      else f.started = 1;
      // A group takes beats for a few cycles after a core reset asserts,
      // until the reset has passed its synchronizer. Such a frame is lost.
      if (!rst_core_n && !f.config_frame) model.break_frame(f, now);
    end
    if (cell_end) begin
      if (counting) cells_in_count++;
      if (f.config_frame) begin
        if (k / 8 == 0) begin
          f.t_first_cell = now;
          apply_config(f, now);
        end
      end else if (!f.stray) begin
        model.cell_in(f, k / 8, last, now);
      end
    end
    if (last && !f.config_frame && !f.stray) model.last_beat(f, now);

    beat_index[c]++;
    beat_ready_at[c] = now + f.beat_gap * group_ns[g];
    port_ready_at[c / 2] = now + 32.0 + (last ? 160.0 : 0.0);
    if (last || (f.cut_after > 0 && k + 1 == f.cut_after) || (f.stray && k + 1 == f.num_beats())) begin
      if (f.cut_after > 0 && !f.config_frame && !f.stray) left_open[c] = f;
      queued_cells -= f.num_cells();
      sending[c] = null;
    end
    last_context[g] = c;
  endfunction

  function automatic void ingress_pick(int g, real now);
    int       avail[$];
    int       c;
    sbm_frame f;
    int       k;
    bit       last;
    int       bytes;
    logic [31:0] data;

    // +idle_in_cell=1 leaves one cycle idle inside the first express cell
    // after its fourth beat, which the rule check must flag. No run sets it.
    if (idle_in_cell && express_cell[g] >= 0 && beat_index[express_cell[g]] % 8 == 4) begin
      idle_in_cell   = 0;
      next_tvalid[g] = 0;
      next_tdata[g]  = random32();
      return;
    end

    for (int i = 8 * g; i < 8 * g + 8; i++) begin
      if (has_beat(i, now)) avail.push_back(i);
    end
    if (avail.size() == 0) begin
      next_tvalid[g] = 0;
      next_tdata[g]  = random32();
      return;
    end
    c = avail[random_range(0, avail.size() - 1)];
    if (sticky_percent > 0 && last_context[g] >= 0 && has_beat(last_context[g], now) && chance(sticky_percent))
      c = last_context[g];
    // 802.3br: an express frame of a port goes ahead of its preemptable frame.
    if (express_first && c % 2 == 0 && has_beat(c + 1, now)) c = c + 1;
    foreach (avail[i]) begin
      if (first_contexts[avail[i]]) c = avail[i];
    end

    // A restart beat goes first when a refusal has just ended, and another
    // context sends the beat after it.
    foreach (avail[i]) begin
      if (refusal_over[g] && sending[avail[i]] == null && send_queue[avail[i]][0].after_refusal) c = avail[i];
    end
    if (c == avoid_context[g] && avail.size() > 1) begin
      while (c == avoid_context[g]) c = avail[random_range(0, avail.size() - 1)];
    end
    avoid_context[g] = -1;
    if (express_rule && express_cell[g] >= 0 && has_beat(express_cell[g], now)) c = express_cell[g];

    if (sending[c] == null) begin
      sending[c]    = send_queue[c].pop_front();
      beat_index[c] = 0;
      if (sending[c].after_refusal) avoid_context[g] = c;
    end
    f     = sending[c];
    k     = beat_index[c];
    last  = (k == f.num_beats() - 1) && f.cut_after == 0;
    bytes = f.data.size() - 4 * k;
    data  = random32();
    for (int b = 0; b < 4; b++) begin
      if (4 * k + b < f.data.size()) data[8 * b +: 8] = f.data[4 * k + b];
      else if (4 * k + b < f.padding.size()) data[8 * b +: 8] = f.padding[4 * k + b];
    end
    held_context[g]  = c;
    next_tvalid[g]   = 1;
    next_tdata[g]    = data;
    next_tlast[g]    = last && !f.stray ? 1'b1 : (f.stray && k + 1 == f.num_beats());
    next_tkeep[g]    = last ? (bytes >= 4 ? 4'hF : bytes == 3 ? 4'h7 : bytes == 2 ? 4'h3 : 4'h1) : 4'(random32());
    next_tuser[g]    = 11'(random32());
    next_tuser[g][10]  = k == 0 && !f.stray;
    next_tuser[g][2]   = f.express;
    next_tuser[g][1:0] = 2'(f.port);
    if (k == 0 && !f.stray) begin
      next_tuser[g][8:6] = 3'(f.tc);
      next_tuser[g][5:3] = 3'(f.dest);
    end
    if (last) next_tuser[g][9] = f.err;
  endfunction

  // ==========================================================================
  // Egress monitors
  // ==========================================================================
  function automatic string queue_text(frame_list_t cands);
    string text = "";
    foreach (cands[i]) text = {text, " ", cands[i].describe()};
    return text;
  endfunction

  function automatic bit is_prefix(sbm_frame f, int e, int length);
    if (length > f.data.size()) return 0;
    for (int i = 0; i < length; i++) begin
      if (mon_bytes[e][i] != f.data[i]) return 0;
    end
    return 1;
  endfunction

  function automatic int first_difference(sbm_frame f, int e);
    for (int i = 0; i < mon_bytes[e].size(); i++) begin
      if (i >= f.data.size() || mon_bytes[e][i] != f.data[i]) return i;
    end
    return mon_bytes[e].size();
  endfunction

  // Ends the frame open on egress context e. A frame cut by a reset of its
  // own group (truncated) has no end beat. The bytes before an abort beat are
  // a prefix of the frame, and the abort beat itself carries nothing.
  function automatic void egress_close(int e, bit aborted, bit truncated, int end_bytes);
    int          g       = e / 8;
    int          length  = mon_bytes[e].size();
    int          prefix  = aborted ? length - end_bytes : length;
    bit          current = mon_epoch[e] == model.epoch;
    frame_list_t cands   = current ? model.candidates(mon_queue[e]) : mon_cands[e];
    sbm_frame    hit     = null;

    // A held dequeue of the release window may have been freed, and the
    // frame is then the next dequeue's.
    if (current && mon_other[e] >= 0 && mon_other[e] != mon_queue[e]) begin
      frame_list_t others = model.candidates(mon_other[e]);
      foreach (others[i]) cands.push_back(others[i]);
    end

    foreach (cands[i]) begin
      sbm_frame f = cands[i];
      if (hit != null) break;
      if (!aborted && !truncated) begin
        if (f.allow_whole && length == f.data.size() && is_prefix(f, e, length)) hit = f;
      end else if (truncated) begin
        if (is_prefix(f, e, length)) hit = f;
      end else if ((f.allow_abort || abort_open[g] > 0 || !current) && is_prefix(f, e, prefix)) begin
        hit = f;
      end
    end

    if (hit == null) begin
      if (cands.size() == 0) begin
        fail($sformatf("frame of %0d bytes left %s from queue %0d, which holds no frame that may leave",
                       length, context_name(e), mon_queue[e]));
      end else begin
        string note = "";
        if (aborted) note = " (aborted)";
        if (truncated) note = " (cut by reset)";
        fail($sformatf("frame of %0d bytes%s left %s from queue %0d and matches no frame that may leave; it differs from %s at byte %0d; candidates:%s",
                       length, note, context_name(e),
                       mon_queue[e], cands[0].describe(), first_difference(cands[0], e), queue_text(cands)));
      end
    end else begin
      // The held dequeue took a frame that had begun to arrive by then, so a
      // later frame of the same queue also belongs to the next dequeue.
      if (current && mon_other[e] >= 0
          && (hit.queue_number() != mon_queue[e] || hit.t_first_in > mon_dequeued[e])) begin
        model.held_freed(e, mon_queue[e], mon_dequeued[e]);
        mon_queue[e]    = model.start_output(e);
        mon_number[e]   = model.started_number[e];
        mon_dequeued[e] = model.started_time[e];
      end
      if (hit.cut == CUT_NO && hit.complete && mon_first[e] <= hit.t_last_in)
        fail($sformatf("%s started to leave before its last beat arrived, but it is stored and forwarded",
                       hit.describe()));
      if (hit.cut == CUT_NO && !hit.complete && !truncated && !aborted)
        fail($sformatf("%s left whole before its last beat arrived", hit.describe()));
      hit.t_first_out = mon_first[e];
      hit.left_whole  = !aborted && !truncated;
      if (current && !truncated) model.check_order(hit, mon_number[e], mon_dequeued[e], e);
      if (latency_on) begin
        real cycles = (mon_first[e] - hit.t_first_in) / core_ns;
        if (cycles > latency_max) latency_max = cycles;
      end
      if (dequeue_bound_on) begin
        real wait_ns = mon_first[e] - mon_dequeued[e];
        if (wait_ns > dequeue_wait_max) dequeue_wait_max = wait_ns;
        if (wait_ns > dequeue_bound_ns(g) + 0.01)
          fail($sformatf("%s took its first beat out %0.2f ns after its dequeue, bound %0.2f ns (%s)",
                         hit.describe(), wait_ns, dequeue_bound_ns(g), dequeue_bound_why));
      end
      // A frame closed early by a reset or a disable is freed some time later,
      // and its reader context may still be freeing its cells.
      if (current && down_count[g] > 0 && (truncated || (aborted && abort_open[g] > 0)))
        model.discard_add(e, hit.queue_number(), mon_dequeued[e], down_clear_at[g], hit);
      if (current) model.resolve(hit, !truncated && !(aborted && abort_open[g] > 0));
    end
    if (aborted || truncated) frames_aborted++;
    frames_out++;
    mon_open[e] = 0;
    mon_bytes[e].delete();
    model.finish_output(e);
  endfunction

  function automatic void egress_beat(int g, logic [31:0] data, logic [3:0] keep, logic last, logic [3:0] user,
                                      real now);
    int e        = 2 * (4 * g + int'(user[1:0])) + int'(user[2]);
    bit aborted  = user[3];
    int bytes    = 4;
    string name  = g == 0 ? "pga" : "pgb";

    if (!last && keep != 4'hF) fail($sformatf("%s_out_tkeep is %b on a beat without tlast", name, keep));
    if (last && keep != 4'h1 && keep != 4'h3 && keep != 4'h7 && keep != 4'hF)
      fail($sformatf("%s_out_tkeep is %b on a tlast beat", name, keep));
    if (aborted && !last) fail($sformatf("%s_out_tuser abort is set on a beat without tlast", name));
    if (cell_left[g] > 0 && cell_context[g] != e && abort_open[g] == 0)
      fail($sformatf("%s beat of %s came inside a cell of %s", name, context_name(e), context_name(cell_context[g])));
    if (core_low_edges[g] >= 4 && !(last && aborted))
      fail($sformatf("%s sent a data beat while rst_core_n is low", name));

    if (last) bytes = keep == 4'hF ? 4 : keep == 4'h7 ? 3 : keep == 4'h3 ? 2 : 1;

    // The first beat of a context that a clock stop left open closes that frame.
    if (close_due[e]) begin
      close_due[e] = 0;
      frames_closed++;
      if (mon_open[e]) fail($sformatf("bench error: %s open while a close beat is due", context_name(e)));
      if (!(last && aborted && keep == 4'b0001))
        fail($sformatf("first beat of %s after the clock stop is not the abort beat closing its open frame",
                       context_name(e)));
      cell_left[g] = 0;
      return;
    end

    // Express cells first within a port. Only the case that sets
    // express_port checks it, because elsewhere an express frame can be open
    // with no cell in the buffer yet.
    if (e % 2 == 0 && e / 2 == express_port && (!mon_open[e] || mon_beats[e] % 8 == 0)
        && mon_open[e + 1] && room_seen[e + 1])
      fail($sformatf("a cell of %s started while the express frame of its port had %0d beats out, cells left and room",
                     context_name(e), mon_beats[e + 1]));

    // A frame may still start from the egress FIFO just after a core reset
    // asserts, or after the release when its first beat waited for tready.
    // It is one of the frames dequeued before the reset.
    if (!mon_open[e]) begin
      mon_other[e]    = -1;
      if (model.maybe_held[e] && model.pending_queue[e].size() >= 2) mon_other[e] = model.pending_queue[e][1];
      mon_queue[e]    = model.start_output(e);
      mon_epoch[e]    = model.epoch;
      mon_number[e]   = model.started_number[e];
      mon_dequeued[e] = model.started_time[e];
      if (mon_queue[e] < 0 && (core_low_edges[g] > 0 || core_closing[g]) && reset_cands[e].size() > 0) begin
        mon_cands[e]  = reset_cands[e];
        mon_epoch[e]  = model.epoch - 1;
        mon_number[e] = -1;
      end else if (mon_queue[e] < 0) begin
        fail($sformatf("frame left %s, which has no dequeue waiting", context_name(e)));
        return;
      end else begin
        mon_cands[e] = model.candidates(mon_queue[e]);
      end
      mon_open[e]  = 1;
      mon_beats[e] = 0;
      mon_first[e] = now;
      mon_bytes[e].delete();
    end

    if (mon_beats[e] % 8 == 0) begin
      cell_context[g] = e;
      cell_left[g]    = 8;
    end
    cell_left[g]--;
    if (last) cell_left[g] = 0;
    if (counting && (cell_left[g] == 0)) cells_out_count++;
    mon_beats[e]++;
    for (int b = 0; b < bytes; b++) mon_bytes[e].push_back(data[8 * b +: 8]);
    if (last) egress_close(e, aborted, 0, bytes);
  endfunction

  // A reset of the group ends its egress frames without an end beat. After a
  // clock stop the group still owes each of them an abort beat.
  function automatic void egress_cut(int g, bit pin);
    for (int e = 8 * g; e < 8 * g + 8; e++) begin
      if (mon_open[e]) begin
        egress_close(e, 0, 1, 0);
        close_due[e] = !pin;
      end
      if (pin) close_due[e] = 0;
      partial_due[e] = 0;
    end
    cell_left[g] = 0;
    if (mac_on) mac_flush(g);
  endfunction

  // ==========================================================================
  // MAC row model
  // ==========================================================================
  // Each egress context has a buffer of mac_cells cells. A port sends one
  // beat every WIRE_BEAT_NS (1 Gb/s), and its express frames preempt its
  // preemptable frame as in 802.3br. A frame or a resumed fragment starts
  // once its context holds two cells or a frame end, and must then find a
  // beat in every slot of the wire until its end. The start level is kept
  // within the space left above the room level, because a context whose
  // room is low must be able to start.
  function automatic void mac_setup(int preemptable_cells, int express_cells);
    for (int e = 0; e < NUM_EGRESS; e++) begin
      mac_cells[e]      = e % 2 == 1 ? express_cells : preemptable_cells;
      mac_start_beats[e] = 8 * (mac_cells[e] - mac_room_cells);
      if (mac_start_beats[e] > 16) mac_start_beats[e] = 16;
      mac_lasts[e]      = 0;
      wire_state[e]     = WIRE_IDLE;
      express_waited[e] = 0;
      mac_buffer[e].delete();
    end
    foreach (wire_free_at[p]) wire_free_at[p] = 0.0;
  endfunction

  function automatic int mac_free_beats(int e);
    int owed = 0;
    if (mon_open[e] && mon_beats[e] % 8 != 0) owed = 8 - mon_beats[e] % 8;
    return 8 * mac_cells[e] - mac_buffer[e].size() - owed;
  endfunction

  function automatic bit mac_has_room(int e);
    return mac_free_beats(e) >= 8 * mac_room_cells;
  endfunction

  function automatic void mac_take(int e, bit last);
    if (mac_buffer[e].size() >= 8 * mac_cells[e]) begin
      fail($sformatf("MAC overrun: a beat arrived for %s with its buffer of %0d cells full", context_name(e),
                     mac_cells[e]));
      return;
    end
    mac_buffer[e].push_back(last);
    if (last) mac_lasts[e]++;
  endfunction

  // A reset or a clock stop of the group resets the MAC row side with it.
  function automatic void mac_flush(int g);
    for (int e = 8 * g; e < 8 * g + 8; e++) begin
      mac_buffer[e].delete();
      mac_lasts[e]      = 0;
      wire_state[e]     = WIRE_IDLE;
      express_waited[e] = 0;
    end
  endfunction

  function automatic bit wire_can_start(int e);
    return mac_lasts[e] > 0 || mac_buffer[e].size() >= mac_start_beats[e];
  endfunction

  function automatic string mac_state(int g);
    logic       valid = g == 0 ? pga_out_tvalid : pgb_out_tvalid;
    logic [3:0] user  = g == 0 ? pga_out_tuser  : pgb_out_tuser;
    int         e     = 2 * (4 * g + int'(user[1:0])) + int'(user[2]);
    string      text  = $sformatf("tready low for %0d group cycles", mac_refused[g]);
    if (valid) text = $sformatf("%s, beat on offer for %s, whose buffer holds %0d of %0d beats", text, context_name(e),
                                mac_buffer[e].size(), 8 * mac_cells[e]);
    return text;
  endfunction

  function automatic void wire_send(int p, int e, real now);
    bit last;
    if (mac_buffer[e].size() == 0) begin
      fail($sformatf("MAC underrun: %s ran dry inside a frame on the wire (%s)", context_name(e), mac_state(e / 8)));
      wire_state[e] = WIRE_IDLE;
      return;
    end
    last = mac_buffer[e].pop_front();
    if (last) mac_lasts[e]--;
    wire_state[e]   = last ? WIRE_IDLE : WIRE_SENDING;
    wire_free_at[p] = now + WIRE_BEAT_NS;
  endfunction

  function automatic void mac_wire(int g, real now);
    for (int p = 4 * g; p < 4 * g + 4; p++) begin
      int preemptable = 2 * p;
      int express     = 2 * p + 1;
      if (now < wire_free_at[p] - 0.01) continue;
      if (wire_state[express] == WIRE_SENDING) begin
        wire_send(p, express, now);
      end else if (wire_can_start(express)) begin
        if (wire_state[preemptable] == WIRE_SENDING) wire_state[preemptable] = WIRE_SUSPENDED;
        wire_send(p, express, now);
      end else if (wire_state[preemptable] == WIRE_SENDING || wire_can_start(preemptable)) begin
        wire_send(p, preemptable, now);
      end
    end
  endfunction

  // An express frame that is dequeued and has room at the MAC row must begin
  // to arrive within express_wait_bound group cycles.
  function automatic void mac_express_wait(int g);
    for (int p = 4 * g; p < 4 * g + 4; p++) begin
      int e = 2 * p + 1;
      if (mon_open[e] || model.outstanding[e] == 0 || down_count[g] > 0) begin
        express_waited[e] = 0;
      end else if (mac_has_room(e)) begin
        express_waited[e]++;
        if (express_waited[e] > express_wait_worst) express_wait_worst = express_waited[e];
        if (express_waited[e] == express_wait_bound)
          fail($sformatf("express frame for %s has waited %0d group cycles with room at the MAC row", context_name(e),
                         express_wait_bound));
      end
    end
  endfunction

  // ==========================================================================
  // Room ports
  // ==========================================================================
  // Bit 4 x express + port of a group's room port belongs to egress context
  // 8 x group + 2 x port + express.
  function automatic int room_context(int g, int b);
    return 8 * g + 2 * (b % 4) + b / 4;
  endfunction

  // From the first edge that samples a room bit low until it is sampled high
  // again, every cell with a beat taken counts against room_cells, a cell
  // begun before the fall included (KAHAYAN-SBM Interface, section 4.6).
  function automatic void room_sample(int g);
    for (int b = 0; b < 8; b++) begin
      int e = room_context(g, b);
      if (room_seen[e] && !out_room[g][b]) begin
        cells_after_fall[e] = 0;
        partial_due[e]      = mon_open[e] && mon_beats[e] % 8 != 0;
        room_falls++;
      end
      room_seen[e] = out_room[g][b];
    end
  endfunction

  function automatic void room_count(int e);
    bit starts = !mon_open[e] || mon_beats[e] % 8 == 0;
    if (room_seen[e] || !(starts || partial_due[e])) return;
    partial_due[e] = 0;
    cells_after_fall[e]++;
    if (cells_after_fall[e] > cells_after_worst) cells_after_worst = cells_after_fall[e];
    if (cells_after_fall[e] > room_cells)
      fail($sformatf("beats of %0d cells of %s were sent after its room bit fell, at most %0d may",
                     cells_after_fall[e], context_name(e), room_cells));
  endfunction

  function automatic void room_next(int g);
    for (int b = 0; b < 8; b++) begin
      int e = room_context(g, b);
      case (room_mode)
        ROOM_MAC:    next_out_room[g][b] = mac_has_room(e);
        ROOM_RANDOM: if (chance(room_toggle_percent)) next_out_room[g][b] = ~next_out_room[g][b];
        default:     next_out_room[g][b] = 1'b1;
      endcase
    end
  endfunction

  function automatic logic [7:0] room_driven(int g);
    logic [7:0] room = next_out_room[g];
    for (int b = 0; b < 8; b++) begin
      if (room_hold_low[room_context(g, b)]) room[b] = 1'b0;
    end
    return room;
  endfunction

  // ==========================================================================
  // Group clock edges
  // ==========================================================================
  task automatic group_edge(int g);
    real         now        = $realtime;
    logic        in_ready   = g == 0 ? pga_in_tready  : pgb_in_tready;
    logic        out_valid  = g == 0 ? pga_out_tvalid : pgb_out_tvalid;
    logic [31:0] out_data   = g == 0 ? pga_out_tdata  : pgb_out_tdata;
    logic [3:0]  out_keep   = g == 0 ? pga_out_tkeep  : pgb_out_tkeep;
    logic        out_last   = g == 0 ? pga_out_tlast  : pgb_out_tlast;
    logic [3:0]  out_user   = g == 0 ? pga_out_tuser  : pgb_out_tuser;
    logic        group_rst  = g == 0 ? rst_pga_n      : rst_pgb_n;
    logic [40:0] out_beat   = {out_data, out_keep, out_last, out_user};
    string       name       = g == 0 ? "pga" : "pgb";

    if (!rst_core_n) core_low_edges[g]++;
    else core_low_edges[g] = 0;

    if (checks_on) begin
      if (!group_rst && in_ready) fail($sformatf("%s_in_tready is high while rst_%s_n is low", name, name));
      if (!group_rst && out_valid) fail($sformatf("%s_out_tvalid is high while rst_%s_n is low", name, name));
      if (core_low_edges[g] >= 3 && in_ready) fail($sformatf("%s_in_tready is high while rst_core_n is low", name));
      if (group_disabled[g] && in_ready) fail($sformatf("%s_in_tready is high while the group is disabled", name));
      if (group_disabled[g] && out_valid) fail($sformatf("%s_out_tvalid is high while the group is disabled", name));
      if (hold_check_off[g] == 0 && group_rst && !group_pin_fell[g] && hold_prev_valid[g]) begin
        if (!out_valid)
          fail($sformatf("%s_out_tvalid fell before its beat was taken, with no reset of the group asserted", name));
        else if (out_beat != hold_prev_beat[g])
          fail($sformatf("%s egress beat changed from %h to %h before it was taken, with no reset of the group asserted",
                         name, hold_prev_beat[g], out_beat));
      end
    end
    hold_prev_valid[g] = out_valid && !out_tready[g];
    hold_prev_beat[g]  = out_beat;
    group_pin_fell[g]  = 1'b0;

    if (counting) begin
      edges_group[g]++;
      if (out_valid && out_tready[g]) beats_out_group[g]++;
      if (!in_tvalid[g]) idle_edges[g]++;
      else if (!in_ready) stall_edges[g]++;
      else taken_edges[g]++;
    end
    // A restart beat taken, a beat of another context taken at the next
    // edge, and tready low at one of the two edges after that.
    if (restart_stage[g] >= 2) begin
      if (!in_ready) begin
        restart_hits++;
        restart_stage[g] = 0;
      end else begin
        restart_stage[g] = restart_stage[g] == 2 ? 3 : 0;
      end
    end
    if (restart_stage[g] == 1) begin
      restart_stage[g] = (in_tvalid[g] && in_ready && held_context[g] != restart_from[g]) ? 2 : 0;
    end

    // express cells in consecutive cycles
    if (express_rule && express_cell[g] >= 0 && !(in_tvalid[g] && held_context[g] == express_cell[g]))
      fail($sformatf("%s_in: a cell of %s did not arrive in consecutive cycles, against the express rule of the run",
                     name, context_name(express_cell[g])));

    refusal_over[g] = refused[g] && in_tvalid[g] && in_ready;
    refused[g]      = in_tvalid[g] && !in_ready;
    if (in_tvalid[g] && in_ready) ingress_accept(g, now);
    if (!(in_tvalid[g] && !in_ready)) ingress_pick(g, now);

    room_sample(g);
    if (checks_on && out_valid && out_tready[g]) begin
      int e = 2 * (4 * g + int'(out_user[1:0])) + int'(out_user[2]);
      if (closing_log_on) closing_log[g].push_back(out_beat);
      if (!close_due[e]) room_count(e);
      if (mac_on) mac_take(e, out_last);
      egress_beat(g, out_data, out_keep, out_last, out_user, now);
    end
    if (mac_on) begin
      mac_refused[g] = out_valid && !out_tready[g] ? mac_refused[g] + 1 : 0;
      mac_wire(g, now);
      mac_express_wait(g);
    end
    room_next(g);
    next_out_tready[g] = ready_force[g] > 0 || chance(out_ready_percent[g]);
  endtask

  always @(posedge clk_pga) group_edge(0);
  always @(posedge clk_pgb) group_edge(1);

  // A pin reset between two edges excuses a beat withdrawn at the second.
  always @(negedge rst_pga_n) group_pin_fell[0] = 1'b1;
  always @(negedge rst_pgb_n) group_pin_fell[1] = 1'b1;

  // Inputs change at the falling edge, away from every sampling edge.
  always @(negedge clk_pga) begin
    in_tvalid[0]  = next_tvalid[0];
    in_tdata[0]   = next_tdata[0];
    in_tkeep[0]   = next_tkeep[0];
    in_tlast[0]   = next_tlast[0];
    in_tuser[0]   = next_tuser[0];
    out_tready[0] = !ready_hold_low[0] && (mac_on || next_out_tready[0]);
    out_room[0]   = room_driven(0);
  end

  always @(negedge clk_pgb) begin
    in_tvalid[1]  = next_tvalid[1];
    in_tdata[1]   = next_tdata[1];
    in_tkeep[1]   = next_tkeep[1];
    in_tlast[1]   = next_tlast[1];
    in_tuser[1]   = next_tuser[1];
    out_tready[1] = !ready_hold_low[1] && (mac_on || next_out_tready[1]);
    out_room[1]   = room_driven(1);
  end

  // ==========================================================================
  // Core clock edges: scheduler and status checks
  // ==========================================================================
  function automatic void check_status(real now);
    logic [63:0] ready = sch_q_ready;
    int          free  = int'(sch_free_cells);
    int          stored = 0;
    int          busiest = 0;

    check_watched_cells(ready);
    for (int q = 0; q < 64; q++) begin
      int may_count  = model.may_ready[q] - model.pending[q] - model.lost_min[q];
      int sure_count = model.sure_ready[q] - model.pending[q] - model.lost[q];
      if (ready[q] && may_count < 1)
        fail($sformatf("sch_q_ready[%0d] is high, but the queue holds no frame that may start (%s)", q,
                       model.queue_state(q)));
      if (!ready[q] && sure_count >= 1 && model.cut_block[q] == 0 && !slot_may_hold(q, now))
        fail($sformatf("sch_q_ready[%0d] is low, but the queue has held a complete frame for %0.0f ns (%s)", q,
                       model.settle_ns, model.queue_state(q)));
      if (model.pending[q] + model.lost[q] == 0) stored += model.sure_cells[q];
    end
    if (free < TOTAL_CELLS - model.used_high)
      fail($sformatf("sch_free_cells is %0d, but at most %0d cells can be in use", free, model.used_high));
    if (free > TOTAL_CELLS - stored)
      fail($sformatf("sch_free_cells is %0d, but %0d cells hold stored frames", free, stored));

    // the one port with traffic stays within its limit
    if (limit_port >= 0) begin
      int held = model.port_used_high[limit_port];
      if (held > model.port_limit[limit_port]) held = model.port_limit[limit_port];
      if (free < TOTAL_CELLS - held)
        fail($sformatf("sch_free_cells is %0d, but port %0d may hold at most %0d cells", free, limit_port, held));
    end

    for (int e = 0; e < NUM_EGRESS; e++) begin
      int held = model.outstanding[e] + model.discards[e].size();
      if (held > busiest) busiest = held;
    end
    if (!sch_deq_ready && deq_rule_off == 0 && now >= deq_rule_from && busiest < 2)
      fail("sch_deq_ready is low, but no reader context has a dequeue waiting");
  endfunction

  real last_claim[16] = '{default: -1.0e9};
  int  ready_dequeues = 0;
  int  ready_waits = 0;
  bit  ready_taken = 0;
  always @(posedge clk_core) begin
    bit unsure;
    if (ready_taken && rst_core_n && !sch_deq_ready) begin
      ready_waits++;
      fail("a dequeue of a ready queue waits for its pending slot");
    end
    ready_taken = 0;
    if (rst_core_n && sch_deq_valid && sch_deq_ready && sch_q_ready[sch_deq_queue]) begin
      ready_dequeues++;
      ready_taken = 1;
      last_claim[model.egress_context(int'(sch_deq_queue), $realtime, unsure)] = $realtime;
    end
  end
  final $display("ready dequeues %0d, held %0d", ready_dequeues, ready_waits);

  // A queue's ready may stay low while its egress context holds or has just
  // claimed its pending slot. A frame that a group reset freed without output
  // holds the slot until the context has walked the frames ahead of it, which
  // can be after the release. After an EXPRESS_MASK write a queue also waits
  // while the other context of its port holds a dequeue of it or is sending
  // or freeing one of its frames.
  function automatic bit slot_may_hold(int q, real now);
    bit unsure;
    int e = model.egress_context(q, now, unsure);
    int other = e ^ 1;
    if (unsure) return 1;
    if (mon_open[other] && mon_queue[other] == q) return 1;
    foreach (model.pending_queue[other][i]) if (model.pending_queue[other][i] == q) return 1;
    if (model.discard_of_queue(other, q) || model.discard_holds(e)) return 1;
    return model.pending_queue[e].size() > 0 || now - last_claim[e] < 4.5 * core_ns;
  endfunction

  // A watched one-cell frame sits alone in a held queue, so sch_q_ready of
  // that queue shows whether its cell was stored once the frame has settled.
  function automatic void check_watched_cells(logic [63:0] ready);
    for (int i = limit_watch.size() - 1; i >= 0; i--) begin
      sbm_frame f     = limit_watch[i];
      int       q     = f.queue_number();
      int       limit = model.port_limit[f.dest];
      string    where;
      if (!f.aged) continue;
      where = $sformatf("core cycle %0d, taken at the ingress in cycle %0d", core_cycles, watch_cycle[i]);
      if (f.tc == 1 || f.tc == 2) begin
        int other = 8 * f.dest + 3 - f.tc;
        if (stored_cycle[other] >= 0)
          where = $sformatf("%s, the cell of the other group stored in cycle %0d", where, stored_cycle[other]);
      end
      if (f.bad == BAD_NONE && !ready[q])
        fail($sformatf("cell of port %0d from group %s was dropped while the port held %0d cells against a limit of %0d (%s)",
                       f.dest, f.group == 0 ? "A" : "B", f.port_held, limit, where));
      if (f.bad == BAD_SURE && ready[q])
        fail($sformatf("cell of port %0d from group %s was stored while the port held %0d cells against a limit of %0d (%s)",
                       f.dest, f.group == 0 ? "A" : "B", f.port_held, limit, where));
      limit_watch.delete(i);
      watch_cycle.delete(i);
    end
  endfunction

  function automatic bit may_dequeue(int q, logic [63:0] ready, bit taken_now, int taken_queue, real now);
    bit unsure;
    int e;
    if (taken_now && taken_queue == q) return 0;
    if (sched_hold[q] || group_hold[q / 32] > 0 || sched_all_hold) return 0;
    e = model.egress_context(q, now, unsure);
    if (unsure) return 0;
    if (model.pending[q] > 0 && deq_class[q] != bit'(e % 2)) return 0;
    if (model.outstanding[e] >= sched_cap) return 0;
    return 1;
  endfunction

  // A dequeue is served when sch_q_ready of its queue is high in the cycle it
  // is taken, and ignored otherwise. The scheduler mostly dequeues ready
  // queues, and now and then probes one that is not ready.
  always @(posedge clk_core) core_edge();

  task automatic core_edge();
    real         now   = $realtime;
    logic [63:0] ready = sch_q_ready;
    bit          taken = sch_deq_valid && sch_deq_ready;
    int          choices[$];
    int          probes[$];

    core_cycles++;
    model.advance(now);
    if (checks_on) begin
      if (!rst_core_n) begin
        core_edges_low++;
        if (sch_deq_ready) fail("sch_deq_ready is high while rst_core_n is low");
        if (core_edges_low >= 2 && ready != 0) fail("sch_q_ready is not zero while rst_core_n is low");
        if (core_edges_low >= 2 && int'(sch_free_cells) != TOTAL_CELLS)
          fail($sformatf("sch_free_cells is %0d while rst_core_n is low", sch_free_cells));
      end else begin
        core_edges_low = 0;
        if (now >= bounds_from) check_status(now);
      end
    end

    // dequeue taken at this edge
    if (taken) begin
      int q = int'(sch_deq_queue);
      if (!ready[q]) begin
        deq_rule_from = now + 4.0 * core_ns;
      end else if (down_count[q / 32] > 0 && down_held[q / 32] == 0 && now <= release_end[q / 32]) begin
        bit unsure;
        deq_class[q] = bit'(model.egress_context(q, now, unsure) % 2);
        model.dequeue(q, now);
        model.mark_maybe(model.egress_context(q, now, unsure));
      end else if (down_count[q / 32] > 0 && down_held[q / 32] > 0 && now >= down_unsure_until[q / 32]) begin
        model.silent_dequeue(q, now);
        silent_dequeues++;
        deq_rule_from = now + 32.0 * core_ns;
      end else if (down_count[q / 32] > 0 && down_held[q / 32] > 0) begin
        bit unsure;
        deq_class[q] = bit'(model.egress_context(q, now, unsure) % 2);
        model.dequeue(q, now);
        model.mark_maybe(model.egress_context(q, now, unsure));
      end else begin
        bit unsure;
        deq_class[q] = bit'(model.egress_context(q, now, unsure) % 2);
        model.dequeue(q, now);
      end
      if (deq_kind != DEQ_NORMAL) begin
        force_queue = -1;
        forced_count++;
      end
    end

    // next dequeue
    if (sch_deq_valid && !taken) begin
      next_deq_valid = 1;
    end else if (force_queue >= 0) begin
      next_deq_valid = 1;
      next_deq_queue = 6'(force_queue);
      next_deq_kind  = force_kind;
    end else begin
      next_deq_valid = 0;
      next_deq_kind  = DEQ_NORMAL;
      if (sched_on && rst_core_n && chance(sched_percent)) begin
        for (int q = 0; q < 64; q++) begin
          if (may_dequeue(q, ready, taken, int'(sch_deq_queue), now)) begin
            if (ready[q]) choices.push_back(q);
            else probes.push_back(q);
          end
        end
        if (probes.size() > 0 && chance(probe_percent)) begin
          next_deq_valid = 1;
          next_deq_queue = 6'(probes[random_range(0, probes.size() - 1)]);
        end else if (choices.size() > 0) begin
          next_deq_valid = 1;
          next_deq_queue = 6'(choices[random_range(0, choices.size() - 1)]);
        end
      end
    end
  endtask

  always @(negedge clk_core) begin
    sch_deq_valid = next_deq_valid;
    sch_deq_queue = next_deq_queue;
    deq_kind      = next_deq_kind;
    if (gates_random && core_cycles % 32 == 0) begin
      sch_gate_open = {random32(), random32()};
      sch_gate_next = {random32(), random32()};
    end
  end

  always @(posedge clk_scan) scan_in <= 8'(random32());

  // ==========================================================================
  // Traffic generator
  // ==========================================================================
  function automatic int random_member(bit [7:0] members);
    int pick[$];
    for (int i = 0; i < 8; i++) if (members[i]) pick.push_back(i);
    if (pick.size() == 0) return 0;
    return pick[random_range(0, pick.size() - 1)];
  endfunction

  always @(posedge clk_core) traffic_edge();

  task automatic traffic_edge();
    if (traffic_on) begin
      for (int c = 0; c < NUM_INGRESS; c++) begin
        if (traffic_contexts[c] && send_queue[c].size() < traffic_depth) begin
          int length = random_length();
          int cells  = (length + 31) / 32;
          if (model.used_high + queued_cells + cells <= cell_cap) begin
            if (stray_percent > 0 && !last_was_cut[c] && chance(stray_percent)) begin
              sbm_frame stray = new_frame(c / 2, c % 2 == 1, 0, 0, random_range(1, 40));
              stray.stray = 1;
              send(stray);
            end else begin
              bit [7:0] dests = traffic_local ? traffic_dests & (c < 8 ? 8'h0F : 8'hF0) : traffic_dests;
              sbm_frame f = new_frame(c / 2, c % 2 == 1, random_member(dests), random_member(traffic_classes), length);
              if (f.queue_number() == traffic_skip) f.tc = (f.tc + 1) % 8;
              f.err      = chance(err_percent);
              f.beat_gap = random_range(0, gap_high);
              if (f.num_beats() > 2 && chance(cut_percent)) f.cut_after = random_range(1, f.num_beats() - 1);
              send(f);
            end
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Moves an asynchronous change away from every clock edge.
  task automatic clear_of_edges();
    for (int tries = 0; tries < 20; tries++) begin
      bit close = 0;
      for (int k = 0; k < 3; k++) begin
        real gap = edge_due[k] - $realtime;
        if (gap < 0.15 && gap > -0.15) close = 1;
      end
      if (!close) break;
      #(0.31);
    end
  endtask

  function automatic real min_reset_ns();
    real longest = core_ns;
    if (group_ns[0] > longest) longest = group_ns[0];
    if (group_ns[1] > longest) longest = group_ns[1];
    return 16.0 * longest + 0.5;
  endfunction

  task automatic wait_ingress_idle(real limit_ns);
    real start = $realtime;
    while (!ingress_idle()) begin
      @(posedge clk_core);
      if ($realtime - start > limit_ns) begin
        fail("ingress frames could not be sent in time (in_tready held low)");
        return;
      end
    end
  endtask

  task automatic wait_resolved(sbm_frame f, real limit_ns);
    real start = $realtime;
    while (!f.resolved) begin
      @(posedge clk_core);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s never left", f.describe()));
        return;
      end
    end
  endtask

  task automatic send_complete(sbm_frame f);
    send(f);
    while (!f.complete && !f.resolved) @(posedge clk_core);
    wait_core(150);
  endtask

  // Waits until nothing for port p is queued, stored or held by a reclaim.
  task automatic wait_port_empty(int p, real limit_ns);
    real start = $realtime;
    bit  busy  = 1;
    while (busy) begin
      @(posedge clk_core);
      busy = model.port_used_high[p] != 0;
      for (int c = 0; c < NUM_INGRESS; c++) begin
        if (sending[c] != null) busy = busy || sending[c].dest == p;
        foreach (send_queue[c][i]) busy = busy || send_queue[c][i].dest == p;
      end
      for (int tc = 0; tc < 8; tc++) busy = busy || model.may_ready[8 * p + tc] != 0 || model.pending[8 * p + tc] != 0;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("bench error: port %0d did not empty", p));
        return;
      end
    end
  endtask

  // Waits until queue q is empty and no frame that must leave is left for it.
  task automatic wait_queue_idle(int q, real limit_ns);
    real start = $realtime;
    int  quiet = 0;
    while (quiet < 200) begin
      bit busy = sch_q_ready[q] || model.pending[q] != 0;
      @(posedge clk_core);
      for (int c = 0; c < NUM_INGRESS; c++) begin
        if (sending[c] != null) busy = busy || sending[c].queue_number() == q;
        foreach (send_queue[c][i]) busy = busy || send_queue[c][i].queue_number() == q;
        foreach (model.lists[q * NUM_INGRESS + c][i]) busy = busy || !model.lists[q * NUM_INGRESS + c][i].allow_absent;
      end
      quiet = busy ? 0 : quiet + 1;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("bench error: queue %0d did not empty (ready %0d, %s)", q, sch_q_ready[q], model.queue_state(q)));
        return;
      end
    end
  endtask

  // Class 6 is taken out of the traffic, so that a queue of group A can be
  // made to hold exactly one frame for a dequeue while the group is in reset.
  task automatic prepare_silent_queue();
    traffic_classes[6] = 1'b0;
    silent_queue       = 8 * random_range(0, 3) + 6;
    wait_queue_idle(silent_queue, 40000.0);
  endtask

  task automatic free_silently(int q);
    real      start = $realtime;
    sbm_frame f;
    f = send_new(random_range(4, 7), chance(50), q / 8, 6, random_range(40, 200));
    while (!sch_q_ready[q]) begin
      @(posedge clk_core);
      if ($realtime - start > 20000.0) begin
        fail($sformatf("%s never became ready", f.describe()));
        return;
      end
    end
    dequeue_forced(q, DEQ_SILENT, 5000.0);
    if (!f.resolved) fail($sformatf("bench error: %s was not taken by the dequeue", f.describe()));
    traffic_classes[6] = 1'b1;
  endtask

  task automatic wait_free(int expected, real limit_ns);
    real start = $realtime;
    int  stable = 0;
    while (stable < 40) begin
      @(posedge clk_core);
      if (int'(sch_free_cells) == expected) stable++;
      else stable = 0;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("sch_free_cells is %0d, expected %0d", sch_free_cells, expected));
        return;
      end
    end
  endtask

  // Closes any frame left open at an ingress port, so that no partial frame
  // stays in the buffer at the end.
  task automatic close_open_frames();
    for (int c = 0; c < NUM_INGRESS; c++) begin
      if (last_was_cut[c] || left_open[c] != null) begin
        void'(send_new(c / 2, c % 2 == 1, random_range(0, 7), random_range(0, 6), random_range(4, 64)));
      end
    end
  endtask

  task automatic drain(real limit_ns);
    real start = $realtime;
    int  quiet = 0;
    traffic_on = 0;
    close_open_frames();
    wait_ingress_idle(limit_ns);
    sched_on         = 1;
    sched_percent    = 100;
    sched_hold       = '0;
    sched_all_hold   = 0;
    out_ready_percent = '{100, 100};
    while (quiet < 400) begin
      bit busy = sch_q_ready != 0;
      @(posedge clk_core);
      for (int e = 0; e < NUM_EGRESS; e++) busy = busy || mon_open[e] || model.outstanding[e] > 0;
      quiet = busy ? 0 : quiet + 1;
      if ($realtime - start > limit_ns) begin
        string text = "";
        for (int e = 0; e < NUM_EGRESS; e++)
          if (mon_open[e] || model.outstanding[e] > 0)
            text = {text, $sformatf(" %s: open %0d, dequeued %0d;", context_name(e), mon_open[e],
                                    model.outstanding[e])};
        fail($sformatf("drain did not finish: sch_q_ready %h;%s", sch_q_ready, text));
        return;
      end
    end
  endtask

  task automatic final_checks();
    wait_free(TOTAL_CELLS, 20000.0);
    if (sch_q_ready != 0) fail($sformatf("sch_q_ready is %h after the drain", sch_q_ready));
    for (int e = 0; e < NUM_EGRESS; e++) begin
      if (mon_open[e]) fail($sformatf("egress frame of port %0d still open at the end", e / 2));
    end
    model.end_check();
  endtask

  task automatic dequeue_forced(int q, int kind, real limit_ns);
    real start = $realtime;
    int  count = forced_count;
    force_queue = q;
    force_kind  = kind;
    while (forced_count == count) begin
      @(posedge clk_core);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("forced dequeue of queue %0d was not taken", q));
        force_queue = -1;
        return;
      end
    end
  endtask

  // A served dequeue of a ready queue, for cases that pick their own.
  task automatic dequeue_ready(int q, real limit_ns);
    real start = $realtime;
    int  count = model.dequeues[q];
    while (!sch_q_ready[q]) begin
      @(posedge clk_core);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("queue %0d did not become ready for a dequeue in %0.0f ns (%s)", q, limit_ns,
                       model.queue_state(q)));
        return;
      end
    end
    dequeue_forced(q, DEQ_FORCED, limit_ns);
    if (model.dequeues[q] == count) fail($sformatf("bench error: the dequeue of queue %0d was ignored", q));
  endtask

  // A dequeue of queue q if it becomes ready within the given cycles.
  task automatic try_dequeue(int q, int cycles, output bit served);
    served = 0;
    for (int i = 0; i < cycles && !sch_q_ready[q]; i++) @(posedge clk_core);
    if (!sch_q_ready[q]) return;
    dequeue_ready(q, 5000.0);
    served = 1;
  endtask

  // Each case draws from a stream of its own, so that it runs the same alone
  // or after the other tests of its run.
  task automatic case_seed(int number);
    rng_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15) ^ (64'(number) * 64'hBF58_476D_1CE4_E5B9);
    repeat (4) void'(random32());
  endtask

  // ==========================================================================
  // Resets and clock stops
  // ==========================================================================
  function automatic void group_down_begin(int g, real now, bit pin);
    if (down_count[g] == 0) begin
      down_unsure_until[g] = now + 5.0 * core_ns;
    end
    down_count[g]++;
    group_hold[g]++;
    if (!pin) begin
      hold_check_off[g]++;
      stop_windows[g]++;
    end
    deq_rule_off++;
    down_held[g]++;
    // The core clears the group 3 core edges after its reset pin, and about
    // 20 after its clock stops, once 16 cycles have shown no edge.
    down_clear_at[g] = now + (pin ? 5.0 : 24.0) * core_ns;
    egress_cut(g, pin);
    model.group_hit(g, now, 1);
    model.flush_group(g, now, 4.5 * core_ns, down_clear_at[g]);
    for (int c = 8 * g; c < 8 * g + 8; c++) left_open[c] = null;
    express_cell[g] = -1;
  endfunction

  // A dequeue within 4 group and 4 core cycles of the release may leave whole
  // or be freed, and a later one must leave whole. The release can come after
  // the call, by release_by at the latest.
  function automatic void group_release(int g, real release_by);
    real window_end = release_by + 4.0 * group_ns[g] + 4.0 * core_ns;
    down_held[g]--;
    if (window_end > release_end[g]) release_end[g] = window_end;
  endfunction

  // Dequeues that might have left whole are settled well after the release.
  // sch_deq_ready is checked again from the release, because the frames still
  // to be freed are counted as held dequeues.
  task automatic group_down_end(int g, int settle_cycles = 200, real release_by = 0.0);
    model.group_hit_end(g, $realtime);
    group_release(g, release_by > $realtime ? release_by : $realtime);
    deq_rule_off--;
    fork
      begin
        wait_core(settle_cycles);
        model.settle_maybe(g, down_clear_at[g], settle_cycles * core_ns);
        down_count[g]--;
        group_hold[g]--;
      end
    join_none
    // The reset of a stopped clock can assert up to 20 core cycles after the
    // last edge, which may come after the restart.
    if (stop_windows[g] > 0) begin
      stop_windows[g]--;
      fork
        begin
          wait_core(24);
          hold_check_off[g]--;
        end
      join_none
    end
  endtask

  task automatic set_group_reset(int g, logic level);
    if (g == 0) rst_pga_n = level;
    else rst_pgb_n = level;
  endtask

  // A frame is made to wait at the port, so that the first cycle after the
  // release offers a transfer.
  task automatic offer_frame(int g);
    int c = 8 * g + random_range(0, 7);
    if (context_load(c) == 0 && !last_was_cut[c])
      void'(send_new(c / 2, c % 2 == 1, random_range(0, 7), random_range(0, 6), random_range(8, 200)));
  endtask

  // A dequeue for the group's ports in the first core cycle after its
  // release, which may leave whole or not at all. A queue that is not ready
  // is taken when no ready queue is free, and the dequeue is then ignored.
  task automatic dequeue_at_release(int g);
    logic [63:0] ready = sch_q_ready;
    int          picks[$];
    int          idle[$];
    int          q;
    for (int i = 32 * g; i < 32 * g + 32; i++) begin
      bit unsure;
      int e = model.egress_context(i, $realtime, unsure);
      if (!sched_hold[i] && !unsure && model.outstanding[e] == 0 && model.pending[i] == 0) begin
        if (ready[i]) picks.push_back(i);
        else idle.push_back(i);
      end
    end
    if (picks.size() == 0) picks = idle;
    if (picks.size() == 0 || force_queue >= 0) return;
    q = picks[random_range(0, picks.size() - 1)];
    next_deq_valid = 1;
    next_deq_queue = 6'(q);
    next_deq_kind  = DEQ_RELEASE;
    sch_deq_valid  = 1;
    sch_deq_queue  = 6'(q);
    deq_kind       = DEQ_RELEASE;
    release_dequeues++;
  endtask

  task automatic group_reset(int g, real length_ns);
    clear_of_edges();
    set_group_reset(g, 1'b0);
    group_down_begin(g, $realtime, 1);
    #(length_ns);
    offer_frame(g);
    clear_of_edges();
    set_group_reset(g, 1'b1);
    group_down_end(g);
    dequeue_at_release(g);
  endtask

  function automatic void core_down_begin();
    for (int e = 0; e < NUM_EGRESS; e++) begin
      reset_cands[e].delete();
      foreach (model.pending_queue[e][i]) begin
        frame_list_t cands = model.candidates(model.pending_queue[e][i]);
        foreach (cands[k]) reset_cands[e].push_back(cands[k]);
      end
    end
    model.core_reset();
    abort_open[0]++;
    abort_open[1]++;
    ready_force[0]++;
    ready_force[1]++;
    core_closing  = '{1'b1, 1'b1};
    deq_rule_off++;
    bounds_from = 1.0e12;
    force_queue = -1;
    for (int c = 0; c < NUM_INGRESS; c++) left_open[c] = null;
  endfunction

  task automatic core_down_end();
    bounds_from = $realtime + 8.0 * core_ns;
    fork
      begin
        wait (!ready_hold_low[0] && !ready_hold_low[1]);
        #(40.0 * (group_ns[0] > group_ns[1] ? group_ns[0] : group_ns[1]));
        for (int e = 0; e < NUM_EGRESS; e++) begin
          if (mon_open[e] && mon_epoch[e] != model.epoch && group_run[e / 8] && down_count[e / 8] == 0)
            fail($sformatf("egress frame of %s was not ended with abort after the core reset", context_name(e)));
        end
        abort_open[0]--;
        abort_open[1]--;
        ready_force[0]--;
        ready_force[1]--;
        core_closing = '{1'b0, 1'b0};
        deq_rule_off--;
      end
    join_none
  endtask

  task automatic core_reset_min();
    clear_of_edges();
    rst_core_n = 1'b0;
    core_down_begin();
    #(min_reset_ns());
    clear_of_edges();
    rst_core_n = 1'b1;
    core_down_end();
  endtask

  // The first core cycle after the release offers a dequeue, which meets
  // empty queues and must be ignored.
  task automatic core_reset(real length_ns);
    clear_of_edges();
    rst_core_n = 1'b0;
    core_down_begin();
    #(length_ns);
    offer_frame(0);
    offer_frame(1);
    force_queue = random_range(0, 63);
    force_kind  = DEQ_IGNORED;
    clear_of_edges();
    rst_core_n = 1'b1;
    core_down_end();
  endtask

  task automatic reset_together(bit core, bit [1:0] groups, real length_ns);
    clear_of_edges();
    if (core) rst_core_n = 1'b0;
    if (groups[0]) rst_pga_n = 1'b0;
    if (groups[1]) rst_pgb_n = 1'b0;
    if (core) core_down_begin();
    for (int g = 0; g < 2; g++) begin
      if (groups[g]) group_down_begin(g, $realtime, 1);
    end
    #(length_ns);
    offer_frame(0);
    offer_frame(1);
    if (core) begin
      force_queue = random_range(0, 63);
      force_kind  = DEQ_IGNORED;
    end
    clear_of_edges();
    if (core) rst_core_n = 1'b1;
    if (groups[0]) rst_pga_n = 1'b1;
    if (groups[1]) rst_pgb_n = 1'b1;
    if (core) core_down_end();
    for (int g = 0; g < 2; g++) begin
      if (groups[g]) group_down_end(g);
    end
    for (int g = 0; g < 2; g++) begin
      if (groups[g] && !core) dequeue_at_release(g);
    end
  endtask

  // A stop longer than the detection time puts the group in reset.
  task automatic stop_group_clock(int g);
    #(random_range(0, 7999) / 1000.0);
    group_run[g] = 0;
    group_down_begin(g, $realtime, 0);
  endtask

  task automatic start_group_clock(int g, int settle_cycles = 200, real release_by = 0.0);
    group_run[g] = 1;
    group_down_end(g, settle_cycles, release_by);
  endtask

  // ==========================================================================
  // Common traffic set-ups
  // ==========================================================================
  task automatic traffic_mix(int cap);
    traffic_contexts = '1;
    traffic_dests    = '1;
    traffic_classes  = '1;
    traffic_length   = 2;
    err_percent      = 0;
    cut_percent      = 0;
    stray_percent    = 0;
    gap_high         = 0;
    cell_cap         = cap;
    traffic_depth    = 1;
    traffic_on       = 1;
  endtask

  task automatic scheduler(int percent, int cap, int ready_percent);
    sched_on          = 1;
    sched_percent     = percent;
    sched_cap         = cap;
    out_ready_percent = '{ready_percent, ready_percent};
  endtask

  function automatic string ratio(longint count, real window_ns);
    return $sformatf("%0.2f", 4.0 * real'(count) * core_ns / window_ns);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    real start;
    line_rate = 1;
    sticky_percent = 60;
    traffic_mix(700);
    traffic_depth = 2;
    scheduler(100, 2, 100);
    #(3000.0);
    start = $realtime;
    counting = 1;
    #(20000.0);
    counting = 0;
    $display("FIGURE line_rate_cells_in_per_4_cycles %s", ratio(cells_in_count, $realtime - start));
    $display("FIGURE line_rate_cells_out_per_4_cycles %s", ratio(cells_out_count, $realtime - start));
    drain(60000.0);
  endtask

  // ---------------------------------------------------------------- saturate
  // A frame is left open after its first cell, and the next frame of the
  // context starts right after an edge at which a refusal ended, when the
  // ingress FIFO is most likely full.
  task automatic restarts_when_full(int count);
    sbm_frame restarts[$];
    real      start = $realtime;
    int       started = 0;

    // preemptable contexts keep the FIFOs full, express contexts restart
    traffic_contexts = 16'h5555;
    while (restarts.size() < count && $realtime - start < 40000.0) begin
      int c = 2 * random_range(0, 7) + 1;
      if (context_load(c) == 0 && left_open[c] == null) begin
        sbm_frame f = new_frame(c / 2, c % 2 == 1, random_range(0, 7), random_range(0, 7), random_range(40, 200));
        sbm_frame g;
        f.cut_after = random_range(9, f.num_beats() - 1);
        send(f);
        g = new_frame(c / 2, c % 2 == 1, random_range(0, 7), random_range(0, 7),
                      chance(50) ? random_range(1, 4) : random_range(5, 200));
        g.after_refusal = 1;
        send(g);
        restarts.push_back(g);
      end
      wait_core(random_range(4, 24));
    end

    // Restarts that met no refusal in time go out as ordinary frames.
    start = $realtime;
    while ($realtime - start < 5000.0) begin
      started = 0;
      foreach (restarts[i]) started += restarts[i].started;
      if (started == restarts.size()) break;
      @(posedge clk_core);
    end
    foreach (restarts[i]) restarts[i].after_refusal = 0;
    traffic_contexts = '1;
    $display("restart beats: %0d sent, %0d after a refusal, %0d of them met a full ingress FIFO", restarts.size(),
             started, restart_hits);
    if (restart_hits == 0) fail("bench error: no restart beat met a full ingress FIFO");
  endtask

  task automatic test_saturate();
    real   start;
    string cells_in;
    string cells_out;

    // prefill over many queues
    traffic_mix(420);
    traffic_length = 1;
    traffic_depth  = 2;
    traffic_classes = 8'b1011_0111;
    sched_on = 0;
    out_ready_percent = '{100, 100};
    while (!(model.used_high >= 400)) @(posedge clk_core);
    traffic_on = 0;
    wait_ingress_idle(20000.0);
    wait_core(150);

    // flood
    cell_cap = 900;
    traffic_classes = '1;
    traffic_depth = 3;
    traffic_on = 1;
    scheduler(100, 2, 100);
    wait_core(400);
    start = $realtime;
    counting = 1;
    wait_core(3000);
    counting = 0;
    cells_in  = ratio(cells_in_count, $realtime - start);
    cells_out = ratio(cells_out_count, $realtime - start);
    for (int g = 0; g < 2; g++)
      $display("group %0d ingress edges: %0d taken, %0d refused, %0d idle", g, taken_edges[g], stall_edges[g],
               idle_edges[g]);
    $display("FIGURE cells_in_per_4_cycles %s", cells_in);
    $display("FIGURE cells_out_per_4_cycles %s", cells_out);

    restarts_when_full(40);
    drain(60000.0);
  endtask

  // ---------------------------------------------------------------- saturate_cells
  // Frames of 1 to 8 full cells only, so that no short last cell, which
  // takes one cycle, lifts the count above the rate of full cells. A window
  // of 8,000 cycles holds the figure to about 0.005 from seed to seed.
  localparam int FULL_WARM_CYCLES   = 1000;
  localparam int FULL_WINDOW_CYCLES = 8000;

  function automatic real cell_rate(longint count, real window_ns);
    return 4.0 * real'(count) * core_ns / window_ns;
  endfunction

  task automatic test_saturate_cells();
    real start;
    real rate_in;
    real rate_out;

    // backlog of half the buffer
    traffic_mix(TOTAL_CELLS / 2 + 64);
    traffic_length    = 3;
    traffic_depth     = 2;
    sched_on          = 0;
    out_ready_percent = '{100, 100};
    while (model.used_high < TOTAL_CELLS / 2) @(posedge clk_core);

    // a dequeue in every core cycle
    cell_cap      = 900;
    traffic_depth = 3;
    scheduler(100, 2, 100);
    wait_core(FULL_WARM_CYCLES);
    cells_in_count  = 0;
    cells_out_count = 0;
    start    = $realtime;
    counting = 1;
    wait_core(FULL_WINDOW_CYCLES);
    counting = 0;
    rate_in  = cell_rate(cells_in_count, $realtime - start);
    rate_out = cell_rate(cells_out_count, $realtime - start);

    // floors in the sign-off goals
    $display("FIGURE full_cell_cells_in_per_4_cycles %0.3f", rate_in);
    $display("FIGURE full_cell_cells_out_per_4_cycles %0.3f", rate_out);
    drain(60000.0);
  endtask

  // ---------------------------------------------------------------- latency
  // The dequeue bound holds at every clock phase, so it also catches a
  // register added behind the dequeue that the random phases of the total
  // would hide within its margin.
  function automatic real dequeue_bound_ns(int g);
    return 7.0 * core_ns + 5.0 * group_ns[g];
  endfunction

  // Express frames into an idle block, one at a time. Frames of one cell
  // have ended by the lookup of their head cell, which is also the tail of
  // the queue, and go to a new queue each time, so each finds its queue
  // closed.
  task automatic latency_frames(int count, bit one_cell);
    sbm_frame f;
    int       dest = 0;
    scheduler(100, 4, 100);
    latency_max      = 0.0;
    dequeue_wait_max = 0.0;
    express_rule     = 1;
    latency_on       = 1;
    dequeue_bound_on = 1;
    for (int i = 0; i < count; i++) begin
      wait_core(random_range(20, 40));
      repeat (random_range(0, 7)) @(posedge clk_pga);
      if (one_cell) begin
        dest = (dest + random_range(1, 7)) % 8;
        f = send_new(random_range(0, 7), 1, dest, 7, i % 2 == 0 ? 32 : random_range(1, 31));
      end else begin
        f = send_new(random_range(0, 7), 1, random_range(0, 7), 7, random_range(64, 256));
      end
      wait_resolved(f, 20000.0);
      if (f.cut != CUT_YES) fail($sformatf("bench error: %s was not sure to cut through", f.describe()));
    end
    latency_on       = 0;
    dequeue_bound_on = 0;
    express_rule     = 0;
  endtask

  task automatic test_latency();
    string figure;
    latency_frames(24, 0);
    figure = $sformatf("%0.2f", latency_max);
    $display("FIGURE express_latency_cycles %s", figure);
    $display("dequeue to first beat out: worst %0.2f ns, bound %0.2f ns", dequeue_wait_max, dequeue_bound_ns(0));
    drain(20000.0);
  endtask

  // ---------------------------------------------------------------- latency_spaced
  // One beat every four group cycles, as a single gigabit port sends them.
  // This breaks the express rule of the MAC row on purpose, so the latency
  // is a figure of its own. It is printed only if every frame met an idle
  // block.
  task automatic test_latency_spaced();
    sbm_frame f;
    bit       idle   = 1;
    real      spread = 7.0 * 3.0 * group_ns[0] / core_ns;

    scheduler(100, 4, 100);
    latency_max = 0.0;
    for (int i = 0; i < 12; i++) begin
      wait_core(random_range(20, 40));
      repeat (random_range(0, 7)) @(posedge clk_pga);
      if (!block_idle()) idle = 0;
      f = new_frame(random_range(0, 7), 1, random_range(0, 7), 7, random_range(64, 256));
      f.beat_gap = 3;
      latency_on = 1;
      send(f);
      wait_resolved(f, 40000.0);
      latency_on = 0;
      if (f.cut != CUT_YES) fail($sformatf("bench error: %s was not sure to cut through", f.describe()));
    end
    if (idle) begin
      $display("FIGURE spaced_express_latency_cycles %0.2f", latency_max);
      $display("spaced beats spread the first cell over %0.2f more core cycles, worst frame less the spread %0.2f",
               spread, latency_max - spread);
    end else begin
      $display("express latency not measured: a frame met a busy block");
    end
    drain(20000.0);
  endtask

  // ---------------------------------------------------------------- latency_cells
  task automatic test_latency_cells();
    latency_frames(16, 1);
    $display("one-cell express frames: worst latency %0.2f core cycles, dequeue to first beat out worst %0.2f ns, bound %0.2f ns",
             latency_max, dequeue_wait_max, dequeue_bound_ns(0));
    drain(20000.0);
  endtask

  // ---------------------------------------------------------------- latency_gate
  // One-cell frames wait in queues of group A while both writers store
  // one-cell frames for group B at their full rate. Each queue in turn has
  // its gate closed now and open next for 24 core cycles before its dequeue,
  // so no writer may hold the bank of its head cell, and its first beat
  // must meet the bound of an uncontended frame, which a read that waits
  // for a writer's burst misses by at least one core cycle.
  localparam int GATE_SETTLE_CYCLES = 24;

  task automatic test_latency_gate();
    sbm_frame waiting[$];
    int       queues[$];

    scheduler(100, 2, 100);
    sched_hold   = '1;
    gates_random = 0;
    @(negedge clk_core);
    sch_gate_open = '1;
    sch_gate_next = '0;

    // one frame in each preemptable class queue of group A
    for (int p = 0; p < 4; p++) begin
      for (int tc = 0; tc < 7; tc++) begin
        waiting.push_back(send_new(random_range(0, 7), 0, p, tc, random_range(1, 32)));
        queues.push_back(8 * p + tc);
      end
    end
    wait_ingress_idle(20000.0);
    foreach (queues[i]) begin
      while (!sch_q_ready[queues[i]]) @(posedge clk_core);
    end

    // one-cell frames from every context into held queues of group B
    traffic_mix(900);
    traffic_dests    = 8'hF0;
    traffic_classes  = 8'h7F;
    traffic_length   = 0;
    length_low       = 1;
    length_high      = 32;
    traffic_on       = 0;
    dequeue_wait_max = 0.0;
    dequeue_bound_on = 1;
    dequeue_bound_why = "7 core and 5 group cycles, its gate opens next, so no writer may hold its bank";

    foreach (queues[i]) begin
      int q = queues[i];
      @(negedge clk_core);
      sch_gate_open[q] = 1'b0;
      sch_gate_next[q] = 1'b1;
      traffic_on = 1;
      wait_core(GATE_SETTLE_CYCLES);
      dequeue_ready(q, 5000.0);
      wait_resolved(waiting[i], 5000.0);
      traffic_on = 0;
      @(negedge clk_core);
      sch_gate_open[q] = 1'b1;
      sch_gate_next[q] = 1'b0;
      if (model.failures != 0) break;
    end

    dequeue_bound_on  = 0;
    dequeue_bound_why = "7 core and 5 group cycles";
    $display("gated queues under write traffic: %0d frames, dequeue to first beat out worst %0.2f ns, bound %0.2f ns",
             queues.size(), dequeue_wait_max, dequeue_bound_ns(0));
    gates_random = 1;
    drain(60000.0);
  endtask

  // ---------------------------------------------------------------- egress_room
  // Bound on the wait of a dequeued express frame with room: the latency
  // limit, then a full egress FIFO (4 cells) and one cell of each of the
  // other 7 contexts of the reader, each 8 group cycles at the port.
  function automatic int express_bound_cycles();
    return int'($ceil(30.0 * core_ns / group_ns[0])) + (4 + 7) * 8;
  endfunction

  task automatic wait_mac_empty(real limit_ns);
    real start = $realtime;
    bit  busy  = 1;
    while (busy) begin
      @(posedge clk_core);
      busy = 0;
      for (int e = 0; e < NUM_EGRESS; e++) busy = busy || mac_buffer[e].size() > 0 || wire_state[e] != WIRE_IDLE;
      if ($realtime - start > limit_ns) begin
        fail("MAC row buffers did not empty onto the wire");
        return;
      end
    end
  endtask

  // Waits for group edges, then lets the bench's own edge work finish.
  task automatic wait_group(int g, int cycles);
    repeat (cycles) begin
      if (g == 0) @(posedge clk_pga);
      else @(posedge clk_pgb);
    end
    #(0.5);
  endtask

  // A 1,500-byte preemptable frame for port 0 is dequeued first and an
  // express frame of the same length for port 0 behind it. The express frame
  // suspends the preemptable one on the wire, whose short buffer then fills.
  // The express frame is dequeued once 16 beats of the preemptable frame
  // have arrived, and in a second round once 20 of its cells have arrived
  // and its buffer is filled past the room level.
  task automatic room_review_case();
    sbm_frame preemptable;
    sbm_frame express;

    mac_setup(mac_room_cells + 2, mac_room_cells + 3);
    express_wait_bound = express_bound_cycles();
    mac_on     = 1;
    room_mode  = ROOM_MAC;
    sched_hold = '1;
    for (int round = 0; round < 2; round++) begin
      preemptable = send_new(5, 0, 0, 0, 1500);
      express     = send_new(6, 1, 0, 7, 1500);
      while (!(preemptable.complete && express.complete)) @(posedge clk_core);
      wait_core(150);

      sched_hold[0] = 0;
      if (round == 0) begin
        while (!(mon_open[0] && mon_beats[0] >= 16)) @(posedge clk_core);
      end else begin
        while (!(mon_open[0] && mon_beats[0] >= 160 && !room_seen[0]) && !preemptable.resolved) wait_group(0, 1);
        if (preemptable.resolved) fail("bench error: the preemptable frame ended before its room fell");
      end
      sched_hold[0] = 1;
      sched_hold[7] = 0;
      wait_resolved(express, 40000.0);
      sched_hold[7] = 1;
      wait_resolved(preemptable, 40000.0);
      wait_mac_empty(40000.0);
    end
    $display("review case: express frame waited at most %0d group cycles with room (bound %0d)", express_wait_worst,
             express_wait_bound);
    mac_on     = 0;
    room_mode  = ROOM_HIGH;
    sched_hold = '0;
  endtask

  // Port 1 preemptable gets a stored frame of 12 cells, and its room falls
  // 0 to 23 group cycles after the first beat of its third cell reaches the
  // MAC row, so the fall meets every beat of a cell and the reads behind it.
  // In 16 more rounds tready falls 0 to 15 cycles after that beat and stays
  // low for 40 cycles, the room falls in the last of them, and the egress
  // FIFO then holds 4 cells of the context behind the beat of the output
  // register, which is the case that reaches the bound of 5 cells.
  task automatic room_phase_sweep();
    int       e = 2;
    int       q = 8;
    sbm_frame f;

    sched_hold = '1;
    for (int round = 0; round < 40; round++) begin
      int phase = round < 24 ? round : round - 24;
      f = send_new(random_range(4, 7), 0, 1, 0, 12 * 32 - random_range(0, 31));
      while (!(f.complete && sch_q_ready[q])) @(posedge clk_core);
      sched_hold[q] = 0;
      while (!(mon_open[e] && mon_beats[e] >= 17)) wait_group(0, 1);
      sched_hold[q] = 1;
      wait_group(0, phase);
      if (round >= 24) begin
        out_ready_percent[0] = 0;
        wait_group(0, 40);
      end
      room_hold_low[e] = 1;
      wait_group(0, 8);
      out_ready_percent[0] = 100;
      wait_group(0, 60);
      if (!mon_open[e] && !f.resolved) fail($sformatf("bench error: %s left no beat before its room fell", f.describe()));
      room_hold_low[e] = 0;
      wait_resolved(f, 20000.0);
    end
    sched_hold = '0;
  endtask

  // Port 2 express loses its room while its frame is being sent, and group A
  // is reset, and later stopped, with the bit low. Traffic runs on both groups.
  task automatic room_low_resets();
    int       e = 5;
    int       q = 23;
    sbm_frame f;

    traffic_mix(400);
    traffic_dests   = 8'b1111_1011;
    traffic_length  = 0;
    length_low      = 20;
    length_high     = 300;
    scheduler(80, 2, 90);
    sched_hold[q] = 1;
    #(2000.0);

    for (int round = 0; round < 2; round++) begin
      f = send_new(random_range(4, 7), 1, 2, 7, 20 * 32);
      while (!f.complete) @(posedge clk_core);
      wait_core(150);
      sched_hold[q] = 0;
      while (!(mon_open[e] && mon_beats[e] >= 12) && !f.resolved) wait_group(0, 1);
      sched_hold[q] = 1;
      room_hold_low[e] = 1;
      wait_group(0, random_range(20, 60));
      if (round == 0) begin
        group_reset(0, min_reset_ns());
      end else begin
        stop_group_clock(0);
        #(1000.0);
        start_group_clock(0);
      end
      wait_group(0, 200);
      room_hold_low[e] = 0;
      wait_resolved(f, 20000.0);
      #(1000.0);
    end

    // a frame dequeued while the bit is low, across a reset
    room_hold_low[e] = 1;
    f = send_new(random_range(4, 7), 1, 2, 7, 6 * 32);
    while (!f.complete) @(posedge clk_core);
    wait_core(150);
    sched_hold[q] = 0;
    while (!(model.outstanding[e] > 0)) @(posedge clk_core);
    sched_hold[q] = 1;
    wait_core(50);
    if (mon_open[e]) fail($sformatf("%s started with its room bit low", f.describe()));
    group_reset(0, min_reset_ns());
    wait_group(0, 100);
    room_hold_low[e] = 0;
    sched_hold[q] = 0;
    traffic_on = 0;
    drain(60000.0);
  endtask

  // Port 2 express of group A holds its room low while every other context
  // carries traffic. Each group sends to its own ports at its stream rate,
  // so that each egress stream is busy and a stall of its other contexts
  // would show in its share of egress cycles that carry a beat.
  task automatic room_long_hold();
    int       e = 5;
    int       q = 23;
    real      rate[2][2];
    sbm_frame held[$];

    for (int phase = 0; phase < 2; phase++) begin
      traffic_mix(600);
      traffic_local   = 1;
      traffic_skip    = q;
      traffic_length  = 0;
      length_low      = 40;
      length_high     = 400;
      scheduler(100, 2, 100);
      // Both phases send three frames to the held context, and wait until
      // they are in, because their beats take a share of group B's ingress
      // that group B's egress never sees.
      room_hold_low[e] = phase == 1;
      held.delete();
      for (int i = 0; i < 3; i++) held.push_back(send_new(random_range(4, 7), 1, 2, 7, random_range(100, 400)));
      foreach (held[i]) begin
        while (!held[i].complete) @(posedge clk_core);
      end
      #(3000.0);
      beats_out_group = '{0, 0};
      edges_group     = '{0, 0};
      counting = 1;
      #(25000.0);
      counting = 0;
      for (int g = 0; g < 2; g++) rate[phase][g] = real'(beats_out_group[g]) / real'(edges_group[g]);
      if (phase == 1) begin
        foreach (held[i]) begin
          if (held[i].resolved) fail($sformatf("%s left while its room bit was low", held[i].describe()));
        end
        room_hold_low[e] = 0;
        foreach (held[i]) wait_resolved(held[i], 40000.0);
      end
      traffic_skip  = -1;
      traffic_local = 0;
      drain(60000.0);
    end
    $display("egress beats per group cycle with every room high: group A %0.3f, group B %0.3f", rate[0][0],
             rate[0][1]);
    $display("egress beats per group cycle with %s held low: group A %0.3f, group B %0.3f", context_name(e),
             rate[1][0], rate[1][1]);
    for (int g = 0; g < 2; g++) begin
      if (rate[1][g] < 0.9 * rate[0][g])
        fail($sformatf("group %s carried %0.3f beats a cycle with one room held low, against %0.3f",
                       g == 0 ? "A" : "B", rate[1][g], rate[0][g]));
    end
  endtask

  // Every room bit toggles at random while mixed traffic runs, and every
  // frame must leave whole and in order.
  task automatic room_random();
    traffic_mix(500);
    traffic_length = 2;
    cut_percent    = 3;
    scheduler(80, 2, 90);
    room_mode           = ROOM_RANDOM;
    room_toggle_percent = 15;
    #(20000.0);
    room_mode = ROOM_HIGH;
    drain(60000.0);
  endtask

  task automatic test_egress_room();
    scheduler(100, 2, 100);
    room_review_case();
    drain(40000.0);
    room_phase_sweep();
    room_low_resets();
    room_long_hold();
    room_random();
    $display("room bits fell %0d times, and at most %0d cells were sent after a fall (limit %0d)", room_falls,
             cells_after_worst, room_cells);
  endtask

  // ---------------------------------------------------------------- preempt
  task automatic test_preempt();
    express_first = 1;
    traffic_mix(600);
    traffic_on = 0;
    scheduler(70, 2, 85);
    fork
      begin
        real stop_at = $realtime + 16000.0;
        while ($realtime < stop_at) begin
          @(posedge clk_core);
          for (int c = 0; c < NUM_INGRESS; c++) begin
            if (context_load(c) < 2 && model.used_high + queued_cells < 600) begin
              sbm_frame f;
              if (c % 2 == 1) begin
                f = new_frame(c / 2, 1, random_range(0, 7), chance(70) ? 7 : random_range(0, 6),
                              chance(10) ? random_range(1, 59) : random_range(60, 200));
              end else begin
                f = new_frame(c / 2, 0, random_range(0, 7), chance(35) ? 7 : random_range(0, 6),
                              random_range(120, 1518));
                f.beat_gap = chance(30) ? random_range(1, 3) : 0;
              end
              send(f);
            end
          end
        end
      end
    join
    drain(80000.0);
  endtask

  // ---------------------------------------------------------------- express_cells
  // A port gets a stored express frame of queue class 7 and a stored
  // preemptable frame, dequeued a few cycles apart in either order, with every
  // room bit and tready high. Once the express frame has begun to leave, no
  // preemptable cell of the port may start before it ends.
  task automatic test_express_cells();
    sbm_frame express;
    sbm_frame preemptable;
    int       dest;
    int       tc;

    case_seed(3);
    traffic_on        = 0;
    sched_on          = 1;
    sched_hold        = '1;
    out_ready_percent = '{100, 100};
    for (int round = 0; round < 8; round++) begin
      dest        = random_range(0, 7);
      tc          = random_range(0, 6);
      express     = send_new(random_range(0, 7), 0, dest, 7, 32 * random_range(6, 12) - random_range(0, 31));
      preemptable = send_new(random_range(0, 7), 0, dest, tc, 32 * random_range(6, 12) - random_range(0, 31));
      while (!(express.complete && preemptable.complete)) @(posedge clk_core);
      wait_core(150);

      express_port = dest;
      if (round % 2 == 0) begin
        dequeue_ready(8 * dest + 7, 5000.0);
        wait_core(random_range(0, 3));
        dequeue_ready(8 * dest + tc, 5000.0);
      end else begin
        dequeue_ready(8 * dest + tc, 5000.0);
        wait_core(random_range(0, 3));
        dequeue_ready(8 * dest + 7, 5000.0);
      end
      wait_resolved(express, 20000.0);
      wait_resolved(preemptable, 20000.0);
      express_port = -1;
      if (model.failures != 0) break;
    end
    sched_hold = '0;
    drain(40000.0);
  endtask

  // ---------------------------------------------------------------- limits
  task automatic send_settled(sbm_frame f);
    send(f);
    while (!(f.complete || f.resolved)) @(posedge clk_core);
    wait_free(TOTAL_CELLS - model.exact_used, 30000.0);
  endtask

  task automatic test_limits();
    bit [15:0] addresses[3];
    bit [31:0] values[3];
    int        expected_stored;
    sbm_frame  f;
    int        free;
    int        q;

    scheduler(100, 2, 100);
    sched_all_hold = 1;

    // per-port limits 3 + p, with a no-write slot and two unknown addresses
    addresses = '{16'h0010, 16'h0000, 16'h0011};
    values    = '{32'd3, 32'd0, 32'd4};
    send_config(addresses, values);
    addresses = '{16'h0012, 16'h0018, 16'h0013};
    values    = '{32'd5, 32'd0, 32'd6};
    send_config(addresses, values);
    addresses = '{16'h0014, 16'h0015, 16'h1010};
    values    = '{32'd7, 32'd8, 32'd0};
    send_config(addresses, values);
    addresses = '{16'h0016, 16'h0017, 16'h0110};
    values    = '{32'hFFFF_F809, 32'd10, 32'd1};
    send_config(addresses, values);
    for (int p = 0; p < 8; p++) begin
      if (model.port_limit[p] != 3 + p) fail($sformatf("bench error: limit of port %0d is %0d", p, model.port_limit[p]));
    end
    model.exact_total = 1;
    model.exact_port  = '1;

    for (int p = 0; p < 8; p++) begin
      expected_stored = 0;
      for (int n = 0; n <= (3 + p) / 2; n++) begin
        f = new_frame(random_range(0, 7), 0, p, random_range(0, 7), 64);
        send_settled(f);
        if (n < (3 + p) / 2 && f.bad != BAD_NONE) fail("bench error: frame under the port limit was dropped");
        if (n == (3 + p) / 2 && f.bad != BAD_SURE) fail("bench error: frame over the port limit was kept");
      end
      f = new_frame(random_range(0, 7), chance(50), p, random_range(0, 6), random_range(1, 32));
      send_settled(f);
    end

    // a cut-through frame meets the limit of port 6 and is aborted
    sched_all_hold = 0;
    wait_core(100);
    wait_free(TOTAL_CELLS, 30000.0);
    drain(30000.0);
    sched_all_hold = 1;
    f = new_frame(1, 1, 6, 7, 12 * 32);
    send_settled(f);
    if (f.cut != CUT_YES || f.bad != BAD_SURE) fail("bench error: cut-through frame at the port limit");
    sched_all_hold = 0;
    wait_resolved(f, 20000.0);
    wait_free(TOTAL_CELLS, 30000.0);

    // limits back to 1024
    set_port_limits(TOTAL_CELLS);
    for (int p = 0; p < 8; p++) begin
      if (model.port_limit[p] != TOTAL_CELLS) fail($sformatf("bench error: limit of port %0d not restored", p));
    end

    // fill the buffer from both groups at once
    model.exact_total = 0;
    model.exact_port  = '0;
    fill_to_exact();
    model.exact_port  = '1;
    wait_free(TOTAL_CELLS - model.exact_used, 30000.0);
    free = TOTAL_CELLS - model.exact_used;

    // frames that do not fit, and one that fits exactly
    f = new_frame(random_range(0, 7), 0, random_range(0, 7), random_range(0, 6), 32 * (free + 2));
    send_settled(f);
    f = new_frame(random_range(0, 7), 0, random_range(0, 7), random_range(0, 6), 32 * free);
    send_settled(f);
    wait_free(0, 30000.0);
    f = new_frame(random_range(0, 3), 0, random_range(0, 7), random_range(0, 6), 20);
    send(f);
    f = new_frame(random_range(4, 7), 1, random_range(0, 7), random_range(0, 6), 40);
    send_settled(f);

    // free one stored frame, then abort a cut-through frame at the full buffer
    q = -1;
    for (int i = 0; i < 64 && q < 0; i++) begin
      if (model.sure_ready[i] > 0 && i % 8 != 7) q = i;
    end
    sched_hold     = '1;
    sched_hold[q]  = 0;
    sched_all_hold = 0;
    while (!(model.pending[q] > 0)) @(posedge clk_core);
    sched_hold = '1;
    while (!(model.pending[q] == 0)) @(posedge clk_core);
    wait_free(TOTAL_CELLS - model.exact_used, 30000.0);
    free = TOTAL_CELLS - model.exact_used;
    f = new_frame(random_range(0, 7), 1, random_range(0, 7), 7, 32 * (free + 2));
    send_settled(f);
    if (free > 0 && (f.cut != CUT_YES || f.bad != BAD_SURE)) fail("bench error: cut-through frame at the full buffer");

    model.exact_total = 0;
    model.exact_port  = '0;
    drain(60000.0);

    last_slot_pairs(6);
    limits_under_reads(5, 12000.0);
    limits_retry_pairs(100000.0);
  endtask

  // Every port limit to one value, three registers a write
  task automatic set_port_limits(int limit);
    bit [15:0] addresses[3];
    bit [31:0] values[3];

    for (int p = 0; p < 8; p += 3) begin
      addresses = '{16'(16'h0010 + p), 16'(16'h0011 + p), 16'(16'h0012 + (p == 6 ? 1 : p))};
      values    = '{32'(limit), 32'(limit), 32'(limit)};
      send_config(addresses, values);
    end
  endtask

  // Fills the buffer from both groups to about 990 cells, then counts the
  // cells held exactly from there on
  task automatic fill_to_exact();
    sched_all_hold = 1;
    traffic_mix(1000);
    traffic_classes = 8'h7F;
    length_low      = 32;
    length_high     = 256;
    traffic_length  = 0;
    traffic_depth   = 2;
    while (!(model.used_high + queued_cells >= 990)) @(posedge clk_core);
    traffic_on = 0;
    wait_ingress_idle(40000.0);
    wait_core(200);
    model.exact_used = model.used_high;
    for (int p = 0; p < 8; p++) model.exact_port_used[p] = model.port_used_high[p];
    model.exact_total = 1;
  endtask

  // Each round leaves exactly one free cell, and a cell from each group
  // arrives for it at about the same time. Exactly one of the two is stored,
  // and which one is free.
  task automatic last_slot_pairs(int rounds);
    sbm_frame pair[2];
    int       queues[2];
    int       length;

    fill_to_exact();
    wait_free(TOTAL_CELLS - model.exact_used, 30000.0);
    if (TOTAL_CELLS - model.exact_used > 1) begin
      send_settled(new_frame(random_range(0, 7), 0, random_range(0, 7), random_range(0, 6),
                             32 * (TOTAL_CELLS - model.exact_used - 1)));
    end
    wait_free(1, 30000.0);
    model.exact_total = 0;

    // one round per pair of frames, the stored one then leaves
    for (int round = 0; round < rounds; round++) begin
      length    = random_range(1, 32);
      queues[0] = 8 * random_range(0, 7) + 7;
      queues[1] = 8 * ((queues[0] / 8 + random_range(1, 7)) % 8) + 7;
      pair[0]   = new_frame(random_range(0, 3), 0, queues[0] / 8, 7, length);
      pair[1]   = new_frame(random_range(4, 7), 0, queues[1] / 8, 7, length);
      sched_hold = '1;
      sched_all_hold = 0;
      send(pair[0]);
      send(pair[1]);
      while (!(pair[0].complete && pair[1].complete)) @(posedge clk_core);
      wait_free(0, 30000.0);
      sched_hold[queues[0]] = 0;
      sched_hold[queues[1]] = 0;
      wait_free(1, 30000.0);
    end
    drain(60000.0);
  endtask

  // ---------------------------------------------------------------- last free cell race
  localparam int RACE_ROUNDS = 18;
  localparam int RACE_STOCK  = 8;
  localparam int RACE_PORT   = 0;
  localparam int RACE_FIRST  = -6;
  localparam int RACE_SPAN   = 6;

  int race_close  = 0;
  int race_stored = 0;

  // Waits until sch_free_cells has held one value for 40 core cycles
  task automatic settled_free(output int free, input real limit_ns);
    real start  = $realtime;
    int  stable = 0;
    free = int'(sch_free_cells);
    while (stable < 40) begin
      @(posedge clk_core);
      stable = int'(sch_free_cells) == free ? stable + 1 : 0;
      free   = int'(sch_free_cells);
      if ($realtime - start > limit_ns) begin
        fail("sch_free_cells did not settle");
        return;
      end
    end
  endtask

  // The cells are taken at rising edges of clk_pga and clk_pgb less than half
  // a group period apart, with no clk_core edge between them in this or the
  // next three group cycles. Both write pointers then pass their
  // synchronizers at the same core edge, and the writers ask in one cycle.
  function automatic void plan_pair_edges(real earliest, output real edge_a, output real edge_b,
                                          output real core_after);
    real period_a = rise_period[0];
    real period_b = rise_period[1];
    real period_c = rise_period[2];
    real later;
    bit  clear    = 0;

    edge_a = rise_at[0] + period_a * $ceil((earliest - rise_at[0]) / period_a);
    for (int tries = 0; tries < 64 && !clear; tries++) begin
      edge_b = rise_at[1] + period_b * $floor((edge_a - rise_at[1]) / period_b + 0.5);
      clear  = 1;
      for (int k = 0; k < 4; k++) begin
        real low  = (edge_a < edge_b ? edge_a : edge_b) + k * period_a - 0.5;
        real high = (edge_a < edge_b ? edge_b : edge_a) + k * period_a + 0.5;
        real next = rise_at[2] + period_c * $ceil((low - rise_at[2]) / period_c);
        if (next <= high) clear = 0;
      end
      if (!clear) edge_a += period_a;
    end
    if (!clear) fail("bench error: no pair of group edges clear of clk_core");
    later      = edge_a < edge_b ? edge_b : edge_a;
    core_after = rise_at[2] + period_c * $ceil((later + 0.5 - rise_at[2]) / period_c);
  endfunction

  // Exactly one cell is free and a one-cell frame of each group reaches its
  // writer in the same core cycle. A stored one-cell frame is dequeued at a
  // different offset in each round, so that its cell is freed before, beside
  // or after the choice of writer A. The cell of group B is dropped in the
  // cycle of that choice unless the freed cell was already counted, and then
  // sch_free_cells rises at least two cycles before it first falls.
  task automatic last_slot_race(int rounds);
    int       free;
    int       race_queue = 8 * RACE_PORT + 7;

    sched_hold        = '1;
    sched_all_hold    = 0;
    model.exact_total = 0;

    // room for a stock of one-cell frames in the class 7 queues
    settled_free(free, 30000.0);
    while (free < RACE_STOCK + 1) begin
      int choices[$];
      for (int q = 0; q < 64; q++) begin
        if (q % 8 != 7 && sch_q_ready[q] && model.sure_ready[q] > model.pending[q]) choices.push_back(q);
      end
      if (choices.size() == 0) begin
        fail("bench error: no stored frame to make room for the race");
        return;
      end
      dequeue_ready(choices[random_range(0, choices.size() - 1)], 5000.0);
      settled_free(free, 30000.0);
    end
    for (int n = 0; n < free - 1; n++) begin
      send(new_frame(random_range(0, 7), 0, (RACE_PORT + random_range(1, 7)) % 8, 7, random_range(1, 32)));
    end
    wait_ingress_idle(40000.0);
    wait_free(1, 30000.0);

    for (int round = 0; round < rounds; round++) begin
      race_round(RACE_FIRST + round % RACE_SPAN, race_queue);
      if (model.failures != 0) return;
    end

    $display("last_slot_race %0d rounds, %0d with the freed cell next to the commit of group A, %0d cells of group B stored",
             rounds, race_close, race_stored);
    if (race_close == 0) fail("last_slot_race never freed a cell next to the commit of group A");
    sched_hold     = '0;
    sched_all_hold = 1;
  endtask

  task automatic race_round(int offset, int race_queue);
    real      period_c = rise_period[2];
    real      edge_a;
    real      edge_b;
    real      core_after;
    real      dequeue_at;
    int       victims[$];
    int       victim;
    int       count;
    int       samples[$];
    int       first_rise = -1;
    int       first_fall = -1;
    bit       stored_b;
    sbm_frame frame_a;
    sbm_frame frame_b;

    for (int q = 7; q < 64; q += 8) begin
      if (q != race_queue && sch_q_ready[q]) victims.push_back(q);
    end
    if (victims.size() == 0) begin
      fail("bench error: no stored one-cell frame for the race");
      return;
    end
    victim  = victims[random_range(0, victims.size() - 1)];
    frame_a = new_frame(random_range(0, 3), 0, (RACE_PORT + random_range(1, 7)) % 8, 7, random_range(1, 4));
    frame_b = new_frame(4, 0, RACE_PORT, 7, random_range(1, 4));

    @(posedge clk_core);
    plan_pair_edges($realtime + real'(4 - (offset < 0 ? offset : 0)) * period_c + 2.0 * rise_period[0],
                    edge_a, edge_b, core_after);
    dequeue_at = core_after + real'(offset) * period_c;
    count      = forced_count;

    // A beat is picked one group edge before it is taken, and a forced
    // dequeue one core edge before it is driven.
    fork
      begin
        #(edge_a - 1.25 * rise_period[0] - $realtime);
        send(frame_a);
      end
      begin
        #(edge_b - 1.25 * rise_period[1] - $realtime);
        send(frame_b);
      end
      begin
        #(dequeue_at - 1.25 * period_c - $realtime);
        force_kind  = DEQ_FORCED;
        force_queue = victim;
      end
      begin
        real sample_end = (core_after > dequeue_at ? core_after : dequeue_at) + 80.0 * period_c;
        while ($realtime < sample_end) begin
          @(negedge clk_core);
          samples.push_back(int'(sch_free_cells));
        end
      end
    join

    if (forced_count != count + 1) fail($sformatf("bench error: the dequeue of queue %0d was not taken", victim));
    if (frame_a.t_last_in - edge_a > 0.01 || edge_a - frame_a.t_last_in > 0.01
        || frame_b.t_last_in - edge_b > 0.01 || edge_b - frame_b.t_last_in > 0.01)
      fail($sformatf("bench error: race cells taken at %0.3f and %0.3f ns, planned %0.3f and %0.3f ns",
                     frame_a.t_last_in, frame_b.t_last_in, edge_a, edge_b));

    for (int i = 1; i < samples.size(); i++) begin
      if (first_rise < 0 && samples[i] > samples[i - 1]) first_rise = i;
      if (first_fall < 0 && samples[i] < samples[i - 1]) first_fall = i;
    end
    stored_b = sch_q_ready[race_queue];
    if (samples[0] != 1 || samples[samples.size() - 1] != 1 - int'(stored_b))
      fail($sformatf("bench error: sch_free_cells went from %0d to %0d in a race round, cell of group B %s",
                     samples[0], samples[samples.size() - 1], stored_b ? "stored" : "dropped"));
    if (stored_b && !(first_rise > 0 && first_rise <= first_fall - 2))
      fail($sformatf("cell of group B was stored after group A took the last free cell: sch_free_cells %s and first fell %0d core cycles into the round (dequeue offset %0d)",
                     first_rise > 0 ? $sformatf("first rose %0d", first_rise) : "never rose", first_fall, offset));
    if (first_rise == first_fall - 1 || (first_rise < 0 && first_fall < 0)) race_close++;

    // back to exactly one free cell
    if (stored_b) begin
      race_stored++;
      dequeue_ready(race_queue, 5000.0);
      wait_resolved(frame_b, 20000.0);
    end
    wait_free(1, 30000.0);
  endtask

  // Both groups send one-cell frames to one port at a time while its frames
  // are read, so that the port sits at its limit while writers give up banks
  // that a read has taken. The other ports are empty, so sch_free_cells shows
  // the count of that port.
  task automatic limits_under_reads(int limit, real length_ns);
    set_port_limits(limit);
    wait_free(TOTAL_CELLS, 30000.0);
    for (int p = 0; p < 8; p++) begin
      traffic_mix(1000);
      traffic_dests   = 8'(1 << p);
      traffic_classes = 8'(1 << random_range(0, 7));
      traffic_length  = 0;
      length_low      = 1;
      length_high     = 32;
      traffic_depth   = 4;
      scheduler(100, 4, 100);
      limit_port = p;
      #(length_ns);
      limit_port = -1;
      drain(60000.0);
      wait_free(TOTAL_CELLS, 30000.0);
    end
    sched_cap = 2;
    set_port_limits(TOTAL_CELLS);
  endtask

  task automatic send_watched(sbm_frame f);
    send(f);
    while (!f.complete) @(posedge clk_core);
    limit_watch.push_back(f);
    watch_cycle.push_back(core_cycles);
  endtask

  function automatic void unwatch(sbm_frame f);
    foreach (limit_watch[i]) begin
      if (limit_watch[i] == f) begin
        limit_watch.delete(i);
        watch_cycle.delete(i);
        return;
      end
    end
  endfunction

  task automatic wait_checked(sbm_frame f);
    bit listed = 1;
    while (listed) begin
      @(posedge clk_core);
      listed = 0;
      foreach (limit_watch[i]) listed = listed || limit_watch[i] == f;
    end
  endtask

  // Four ports are each held two cells below their limits while the other
  // four are written and read. A cell from each group then arrives for one
  // held port at nearly the same time, and both must be stored. A read of
  // any other port can take the first bank of writer A, so the count of the
  // held port stays exact.
  task automatic limits_retry_pairs(real length_ns);
    int        order[8];
    int        held[4];
    int        limit[4];
    bit [15:0] addresses[3];
    bit [31:0] values[3];
    bit [7:0]  held_mask = '0;

    foreach (order[i]) order[i] = i;
    for (int i = 7; i > 0; i--) begin
      int j    = random_range(0, i);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 4; i++) begin
      held[i]   = order[i];
      limit[i]  = random_range(2, 5);
      held_mask = held_mask | 8'(1 << held[i]);
    end
    addresses = '{16'(16'h0010 + held[0]), 16'(16'h0010 + held[1]), 16'(16'h0010 + held[2])};
    values    = '{32'(limit[0]), 32'(limit[1]), 32'(limit[2])};
    send_config(addresses, values);
    write_register(16'(16'h0010 + held[3]), 32'(limit[3]));
    wait_free(TOTAL_CELLS, 30000.0);
    for (int i = 0; i < 4; i++) begin
      model.port_limit[held[i]] += limit_skew;
      model.empty_port(held[i]);
    end
    model.exact_port = held_mask;

    // one-cell frames from the express contexts to the other ports
    sched_hold = '0;
    for (int q = 0; q < 64; q++) sched_hold[q] = held_mask[q / 8];
    traffic_mix(600);
    traffic_dests    = ~held_mask;
    traffic_contexts = 16'hAAAA;
    first_contexts   = 16'h5555;
    traffic_length   = 0;
    length_low       = 1;
    length_high      = 32;
    traffic_depth    = 2;
    scheduler(100, 2, 100);
    wait_core(200);

    fork
      held_port_pairs(held[0], limit[0], 0, length_ns);
      held_port_pairs(held[1], limit[1], 1, length_ns);
      held_port_pairs(held[2], limit[2], 2, length_ns);
      held_port_pairs(held[3], limit[3], 3, length_ns);
    join

    $display("limits held_port_pairs %0d", held_pairs);
    $display("limits retry_at_limit %0d", retry_at_limit);
    traffic_on     = 0;
    first_contexts = '0;
    sched_hold     = '0;
    drain(60000.0);
    model.exact_port = '0;
    set_port_limits(TOTAL_CELLS);
  endtask

  // Port p takes its pairs from the preemptable contexts of ports k and
  // 4 + k, so that no other frame waits ahead of them.
  task automatic held_port_pairs(int p, int limit, int k, real length_ns);
    real      stop   = $realtime + length_ns;
    int       rounds = 0;
    sbm_frame pair[2];
    real      lead;
    real      gap;

    for (int n = 0; n < limit - 2; n++) begin
      pair[0] = new_frame(k + 4 * (n % 2), 0, p, 0, random_range(1, 32));
      send_watched(pair[0]);
      wait_checked(pair[0]);
    end

    while ($realtime < stop) begin
      pair[0] = new_frame(k, 0, p, 1, random_range(1, 32));
      pair[1] = new_frame(k + 4, 0, p, 2, random_range(1, 32));
      stored_cycle[8 * p + 1] = -1;
      stored_cycle[8 * p + 2] = -1;
      lead = real'(random_range(0, 2400)) / 100.0;
      fork
        begin
          #(8.0 * real'(8 - pair[0].num_beats()));
          send_watched(pair[0]);
        end
        begin
          #(8.0 * real'(8 - pair[1].num_beats()) + lead);
          send_watched(pair[1]);
        end
      join
      while (stored_cycle[8 * p + 1] < 0 || stored_cycle[8 * p + 2] < 0) begin
        @(posedge clk_core);
        for (int tc = 1; tc < 3; tc++) begin
          if (stored_cycle[8 * p + tc] < 0 && sch_q_ready[8 * p + tc]) stored_cycle[8 * p + tc] = core_cycles;
        end
        if (pair[0].aged && pair[1].aged) break;
      end
      unwatch(pair[0]);
      unwatch(pair[1]);
      held_pairs++;

      // The retry itself cannot be seen at the ports. A pair can have met it
      // when the cell of group B came one to two core cycles after the cell
      // of group A and the two queues became ready in consecutive cycles,
      // as two cells stored in one cycle do.
      gap = pair[1].t_last_in - pair[0].t_last_in;
      if (gap >= core_ns && gap < 2.0 * core_ns && stored_cycle[8 * p + 2] == stored_cycle[8 * p + 1] + 1)
        retry_at_limit++;

      // one cell more must be dropped
      if (rounds % 8 == 0) begin
        sbm_frame extra = new_frame(k + 4 * random_range(0, 1), 0, p, 3, random_range(1, 32));
        send_watched(extra);
        wait_checked(extra);
      end

      for (int tc = 1; tc < 4; tc++) sched_hold[8 * p + tc] = 0;
      wait_resolved(pair[0], 20000.0);
      wait_resolved(pair[1], 20000.0);
      for (int tc = 1; tc < 4; tc++) sched_hold[8 * p + tc] = 1;
      wait_core(8);
      rounds++;
    end
  endtask

  // ---------------------------------------------------------------- config
  task automatic test_config();
    bit [15:0] addresses[3];
    bit [31:0] values[3];
    sbm_frame  f;
    sbm_frame  g;

    traffic_mix(500);
    traffic_contexts = 16'h3FFF;
    traffic_classes  = 8'h7E;
    traffic_length   = 0;
    length_low       = 8;
    length_high      = 300;
    gap_high         = 2;
    scheduler(60, 2, 90);
    #(2000.0);

    // class 0 becomes express
    addresses = '{16'h0002, 16'h0003, 16'h0000};
    values    = '{32'h0000_0081, random32(), random32()};
    send_config(addresses, values);
    f = new_frame(2, 1, 5, 0, 6 * 32 + 5);
    f.err = 1;
    f.beat_gap = 2;
    send(f);
    g = send_new(6, 1, 1, 0, 150);
    void'(send_new(3, 0, 5, 0, 90));
    wait_resolved(f, 30000.0);
    if (f.cut != CUT_YES) fail("bench error: frame to class 0 was not sure to cut through");
    wait_resolved(g, 30000.0);

    // no class is express
    write_register(16'h0002, 32'h0000_0000);
    f = new_frame(1, 1, 6, 7, 4 * 32);
    f.err = 1;
    send(f);
    g = send_new(5, 1, 2, 7, 100);
    wait_resolved(g, 30000.0);
    while (!(f.complete)) @(posedge clk_core);
    if (f.cut != CUT_NO) fail("bench error: frame to class 7 was not stored and forwarded");

    // default mask and a new hash seed
    addresses = '{16'h0003, 16'h0002, 16'h0004};
    values    = '{random32(), 32'h0000_0080, 32'hFFFF_FFFF};
    send_config(addresses, values);

    // port 3 limited to five cells through the configuration
    traffic_dests = 8'b1111_0111;
    wait_port_empty(3, 40000.0);
    write_register(16'h0013, 32'd5);
    for (int tc = 0; tc < 8; tc++) sched_hold[24 + tc] = 1;
    model.exact_port_used[3] = 0;
    model.exact_port[3]      = 1;
    f = new_frame(0, 0, 3, 1, 3 * 32);
    send_complete(f);
    f = new_frame(4, 0, 3, 2, 3 * 32);
    send_complete(f);
    if (f.bad != BAD_SURE) fail("bench error: frame over the limit of port 3 was kept");
    f = new_frame(5, 0, 3, 1, 2 * 32);
    send_complete(f);
    model.exact_port[3] = 0;
    write_register(16'h0013, 32'd1024);
    f = new_frame(1, 0, 3, 4, 40 * 32);
    send_complete(f);
    sched_hold    = '0;
    traffic_dests = '1;
    wait_resolved(f, 40000.0);

    // group A disabled with frames open in both directions
    traffic_dests    = '1;
    traffic_contexts = 16'h3FFF;
    length_low       = 200;
    length_high      = 700;
    gap_high         = 3;
    prepare_silent_queue();
    out_ready_percent[0] = 30;
    #(4000.0);
    write_register(16'h0001, 32'h0000_0002);
    if (!group_disabled[0]) fail("bench error: group A not disabled");
    #(2000.0);
    free_silently(silent_queue);
    #(1000.0);

    // group A enabled again, then a disable of group B that is ignored
    length_low  = 8;
    length_high = 300;
    gap_high    = 1;
    write_register(16'h0001, 32'h0000_0003);
    #(3000.0);
    out_ready_percent[0] = 90;
    write_register(16'h0001, 32'h0000_0001);
    #(3000.0);
    addresses = '{16'h0001, 16'h0002, 16'h0001};
    values    = '{32'h0000_0000, 32'h0000_0080, 32'h0000_0003};
    send_config(addresses, values);
    #(3000.0);
    drain(80000.0);
  endtask

  // ---------------------------------------------------------------- mask_swap
  // With tready of group A low, a long frame of class 2 starts on the
  // preemptable context of the port, and the dequeue of the class 3 queue
  // behind it waits in the pending slot. Class 3 is then made express and the
  // queue dequeued again, into the express context, as soon as it is ready.
  // The first frame of the queue belongs to the first dequeue and must leave
  // preemptable, the second express. The case runs on each port of group A,
  // because the table keeps the class of each pending slot apart.
  task automatic test_mask_swap();
    mask_swap_case(0, 1);
    for (int port = 1; port < 4; port++) mask_swap_case(port, 3 + port);
  endtask

  task automatic mask_swap_case(int port, int number);
    int       held_queue = 8 * port + 2;
    int       swap_queue = 8 * port + 3;
    sbm_frame held;
    sbm_frame first;
    sbm_frame second;
    bit       served;

    case_seed(number);
    traffic_on           = 0;
    sched_on             = 1;
    sched_hold           = '1;
    out_ready_percent[0] = 0;
    held   = send_new(port + 1, 0, port, 2, 32 * random_range(8, 12));
    first  = send_new(port + 1, 0, port, 3, random_range(33, 96));
    second = send_new(port + 1, 0, port, 3, random_range(33, 96));
    while (!second.complete) @(posedge clk_core);
    wait_core(150);

    dequeue_ready(held_queue, 5000.0);
    wait_core(random_range(5, 20));
    dequeue_ready(swap_queue, 5000.0);
    wait_core(random_range(5, 20));
    write_register(16'h0002, 32'h0000_0088);
    wait_core(random_range(10, 80));
    try_dequeue(swap_queue, 200, served);
    wait_core(200);

    out_ready_percent[0] = 100;
    if (!served) dequeue_ready(swap_queue, 20000.0);
    wait_resolved(held, 20000.0);
    wait_resolved(first, 20000.0);
    wait_resolved(second, 20000.0);
    write_register(16'h0002, 32'h0000_0080);
    sched_hold = '0;
    drain(40000.0);
  endtask

  // ---------------------------------------------------------------- mask_room
  // Port 0 preemptable holds its room bit low, and a long frame of queue 3
  // starts there and waits. Class 3 is made express, queue 3 is dequeued again
  // into port 0 express if it becomes ready, and an express frame of queue 7
  // arrives. The low bit must hold back only its own context, so the express
  // frame of queue 7 must leave within twice the wait allowed for one express
  // frame with room.
  task automatic test_mask_room();
    sbm_frame held;
    sbm_frame second;
    sbm_frame express;
    real      bound_ns = 2.0 * express_bound_cycles() * group_ns[0];
    real      start;
    bit       dequeued = 0;
    bit       served;

    case_seed(2);
    traffic_on       = 0;
    sched_on         = 1;
    sched_hold       = '1;
    room_hold_low[0] = 1;
    held   = send_new(1, 0, 0, 3, 32 * random_range(10, 16));
    second = send_new(1, 0, 0, 3, random_range(33, 96));
    while (!second.complete) @(posedge clk_core);
    wait_core(150);

    dequeue_ready(3, 5000.0);
    wait_core(random_range(20, 60));
    write_register(16'h0002, 32'h0000_0088);
    wait_core(random_range(10, 80));
    try_dequeue(3, 200, served);

    express = send_new(random_range(2, 3), 1, 0, 7, random_range(33, 96));
    while (!express.complete) @(posedge clk_core);
    start = $realtime;
    while (!express.resolved) begin
      if (!dequeued && sch_q_ready[7]) begin
        dequeue_forced(7, DEQ_FORCED, 5000.0);
        dequeued = 1;
      end else begin
        @(posedge clk_core);
      end
      if ($realtime - start > bound_ns) begin
        string ready_text  = "never ready";
        string second_text = "not dequeued";
        if (dequeued) ready_text = "dequeued";
        if (served) second_text = "dequeued express and not left";
        if (second.resolved) second_text = "dequeued express and left";
        fail($sformatf("%s has not left %0.0f ns after its last beat, with the room bit of port 0 express high and of port 0 preemptable low (queue 7 %s, %s %s); it must not wait on the preemptable context",
                       express.describe(), bound_ns, ready_text, second.describe(), second_text));
        break;
      end
    end

    room_hold_low[0] = 0;
    if (!served) dequeue_ready(3, 20000.0);
    wait_resolved(held, 20000.0);
    wait_resolved(second, 20000.0);
    wait_resolved(express, 20000.0);
    write_register(16'h0002, 32'h0000_0080);
    sched_hold = '0;
    drain(40000.0);
  endtask

  // ---------------------------------------------------------------- config_short
  // A configuration frame of 27 to 31 bytes ends inside write 2, which must
  // then not be performed. The express context of port 7 first takes a full
  // frame whose write 2 sets PORT_LIMIT 2 to 1,024, its reset value, so bytes
  // left behind in that context would complete the short frame's write 2 to
  // the same register. The other context then sets the limit to 2, and eight
  // one-cell frames to port 2 after each short frame must leave two stored.
  // Frames of 20 to 23 bytes then set the limit with write 0, and frames of
  // 26 to 31 bytes with write 1. Each sets 3 or 5, unlike the limit before
  // it, so a write that is lost shows in the count of frames stored.
  localparam int SHORT_LIMIT_PORT = 2;

  task automatic send_config_context(bit express, bit [15:0] address[3], bit [31:0] value[3], int length);
    sbm_frame f = config_frame(address, value, length);
    f.express = express;
    send_config_frame(f);
  endtask

  // Eight one-cell frames from one ingress context, so that the core takes
  // them in the order of the model, each to a queue of its own.
  task automatic limit_round(int length);
    int       port = SHORT_LIMIT_PORT;
    sbm_frame sent[$];
    int       stored = 0;

    $display("config_short: configuration frame of %0d bytes, then 8 one-cell frames to port %0d against PORT_LIMIT %0d",
             length, port, model.port_limit[port]);
    for (int tc = 0; tc < 8; tc++) sched_hold[8 * port + tc] = 1;
    model.exact_port_used[port] = 0;
    model.exact_port[port]      = 1;
    for (int tc = 0; tc < 8; tc++) sent.push_back(send_new(0, 0, port, tc, random_range(1, 32)));
    while (!sent[7].complete) @(posedge clk_core);
    wait_core(150);
    foreach (sent[i]) begin
      bit kept = sent[i].bad != BAD_SURE;
      stored += kept;
      if (sch_q_ready[sent[i].queue_number()] != kept)
        fail($sformatf("%s was %s after a configuration frame of %0d bytes, with PORT_LIMIT %0d at %0d",
                       sent[i].describe(), kept ? "dropped" : "stored", length, port, model.port_limit[port]));
    end
    if (stored != model.port_limit[port])
      fail($sformatf("bench error: %0d of 8 frames to port %0d were to be stored", stored, port));

    model.exact_port[port] = 0;
    for (int tc = 0; tc < 8; tc++) sched_hold[8 * port + tc] = 0;
    foreach (sent[i]) if (sent[i].bad != BAD_SURE) wait_resolved(sent[i], 20000.0);
    wait_core(100);
  endtask

  task automatic test_config_short();
    bit [15:0] limit_address = 16'h0010 + 16'(SHORT_LIMIT_PORT);
    bit [15:0] addresses[3];
    bit [31:0] values[3];

    // Port 2 is empty, since the tests before end in a drain.
    case_seed(1);
    traffic_on = 0;
    scheduler(100, 2, 100);

    addresses = '{16'h0000, 16'h0000, limit_address};
    values    = '{32'h0000_0000, 32'h0000_0000, 32'd1024};
    send_config_context(1, addresses, values, 32);
    addresses = '{limit_address, 16'h0000, 16'h0000};
    values    = '{32'd2, 32'h0000_0000, 32'h0000_0000};
    send_config_context(0, addresses, values, 32);

    for (int length = 27; length <= 31; length++) begin
      addresses = '{16'h0000, 16'h0000, limit_address};
      values    = '{32'h0000_0000, 32'h0000_0000, 32'd1024};
      send_config_context(1, addresses, values, length);
      limit_round(length);
    end

    // Writes 0 and 1 of short frames
    for (int length = 20; length <= 31; length++) begin
      int        write = length < 26 ? 0 : 1;
      bit [31:0] limit = length % 2 == 0 ? 32'd3 : 32'd5;
      if (length == 24 || length == 25) continue;
      addresses        = '{16'h0000, 16'h0000, 16'h0000};
      values           = '{32'h0000_0000, 32'h0000_0000, 32'h0000_0000};
      addresses[write] = limit_address;
      values[write]    = limit;
      send_config_context(1, addresses, values, length);
      limit_round(length);
    end

    write_register(limit_address, 32'd1024);
    drain(40000.0);
  endtask

  // ---------------------------------------------------------------- errors
  task automatic test_errors();
    sbm_frame f;
    sbm_frame g;
    int       q;

    traffic_mix(600);
    traffic_length = 0;
    length_low     = 1;
    length_high    = 600;
    err_percent    = 15;
    cut_percent    = 5;
    stray_percent  = 5;
    gap_high       = 1;
    scheduler(80, 2, 85);
    #(8000.0);

    // abort while the reader waits at the tail, then another frame to the queue
    traffic_classes = 8'h7F;
    wait_queue_idle(47, 40000.0);
    f = new_frame(1, 1, 5, 7, 10 * 32 + 3);
    f.err      = 1;
    f.beat_gap = 6;
    send(f);
    while (!(f.complete)) @(posedge clk_core);
    g = send_new(4, 1, 5, 7, 100);
    wait_resolved(f, 30000.0);
    wait_resolved(g, 30000.0);
    if (f.cut != CUT_YES) fail("bench error: errored frame was not sure to cut through");

    // Aborts of cut-through frames read as they arrive. In every other
    // round a stored frame completes behind the open frame and waits on the
    // pending chain of the queue. The contexts used carry no other traffic.
    traffic_contexts = 16'b1101_1101_0111_0111;
    for (int round = 0; round < 6; round++) begin
      int dest = round % 2 == 0 ? 5 : 2;
      q = 8 * dest + 7;
      wait_queue_idle(q, 40000.0);
      f = new_frame(round % 2 == 0 ? 1 : 6, 1, dest, 7, 32 * random_range(8, 14) + random_range(0, 31));
      f.err      = 1;
      f.beat_gap = random_range(round % 2 == 0 ? 0 : 3, 6);
      out_ready_percent[0] = random_range(40, 100);
      out_ready_percent[1] = random_range(40, 100);
      send(f);
      if (round % 2 == 1) begin
        while (!(f.cells_in >= 3 && $realtime - f.t_first_cell > model.settle_ns)) @(posedge clk_core);
        // Background frames share the group stream with the stored frame and
        // could hold it back until the open frame has ended, so its context
        // is given every beat it has.
        g = new_frame(round % 4 == 1 ? 4 : 3, 1, dest, 7, random_range(20, 90));
        first_contexts[g.ingress_context()] = 1;
        send(g);
        while (!(g.complete)) @(posedge clk_core);
        first_contexts = '0;
        if (f.complete) fail("bench error: the stored frame completed after the open frame");
        wait_resolved(g, 30000.0);
      end
      wait_resolved(f, 30000.0);
      if (f.cut != CUT_YES) fail($sformatf("bench error: %s was not sure to cut through", f.describe()));
    end
    traffic_contexts  = '1;
    out_ready_percent = '{85, 85};

    // a cut-through frame ended by the next first beat of its context
    wait_queue_idle(55, 40000.0);
    f = new_frame(2, 1, 6, 7, 12 * 32);
    f.cut_after = 30;
    f.beat_gap  = 4;
    send(f);
    g = send_new(2, 1, 6, 7, 100);
    wait_resolved(f, 30000.0);
    wait_resolved(g, 30000.0);

    // a queue holding one frame, then dequeues of empty queues
    traffic_dests = 8'b1111_1011;
    wait_core(300);
    q = 8 * 2 + 4;
    wait_queue_idle(q, 100000.0);
    sched_hold[q] = 1;
    f = send_new(5, 0, 2, 4, 200);
    while (!(f.complete)) @(posedge clk_core);
    wait_core(120);
    sched_hold[q] = 0;
    wait_resolved(f, 20000.0);
    wait_core(20);
    sched_hold[q] = 1;
    dequeue_forced(q, DEQ_IGNORED, 2000.0);
    dequeue_forced(q + 1, DEQ_IGNORED, 2000.0);
    wait_core(100);
    sched_hold[q] = 0;
    traffic_dests   = '1;
    traffic_classes = '1;
    #(8000.0);
    drain(80000.0);
  endtask

  // ---------------------------------------------------------------- group_stop
  task automatic test_group_stop();
    sbm_frame f;
    sbm_frame extra[$];

    model.log_on = 1;
    traffic_mix(600);
    traffic_length = 0;
    length_low     = 40;
    length_high    = 400;
    scheduler(80, 2, 90);
    #(3000.0);

    // a short stop goes unnoticed
    group_run[0] = 0;
    #(5.0 * core_ns);
    group_run[0] = 1;
    #(2000.0);

    // a long stop without reset while group A cuts a frame through to port 6
    prepare_silent_queue();
    traffic_classes = 8'h3F;
    wait_queue_idle(55, 40000.0);
    f = new_frame(1, 1, 6, 7, 20 * 32);
    f.beat_gap = 3;
    send(f);
    while (!(mon_open[13] && mon_beats[13] >= 12)) @(posedge clk_core);
    stop_group_clock(0);
    for (int i = 0; i < 3; i++) extra.push_back(send_new(5, 1, 6, 7, random_range(64, 200)));
    foreach (extra[i]) begin
      real start = $realtime;
      while (!extra[i].resolved && $realtime - start < 20000.0) @(posedge clk_core);
      if (!extra[i].resolved) fail($sformatf("%s held while group A is stopped", extra[i].describe()));
    end
    if (mon_open[13]) fail("frame cut through from stopped group A was not ended");
    free_silently(silent_queue);

    // disable while stopped, restart, enable
    write_register(16'h0001, 32'h0000_0002);
    #(1000.0);
    start_group_clock(0);
    #(1500.0);
    write_register(16'h0001, 32'h0000_0003);
    traffic_classes = '1;
    #(3000.0);

    // stop, reset while stopped, release, restart
    stop_group_clock(0);
    #(1000.0);
    clear_of_edges();
    rst_pga_n = 1'b0;
    egress_cut(0, 1);
    #(500.0);
    clear_of_edges();
    rst_pga_n = 1'b1;
    #(500.0);
    start_group_clock(0);
    #(4000.0);
    drain(80000.0);
  endtask

  // ---------------------------------------------------------------- stop_restart
  // Port 2 of group A is kept out of the background traffic for the marker
  // frames. Its preemptable ingress context sends the cells whose crossing
  // into the core is swept, and class 6 of its queues takes the cells whose
  // crossing out to the group is swept.
  localparam int STOP_PORT = 2;

  int          stop_in_cases    = 0;
  int          stop_out_cases   = 0;
  int          stop_random_cases = 0;
  sbm_frame    restart_frames[$];
  int          restart_seeds[$];
  int          drained_free      = 0;
  int          fill_taken        = 0;

  // The clock stops at stop_at, rst_pga_n is asserted while it is stopped
  // and released, and then the clock restarts. The first frame that group A
  // takes after the restart must leave whole before the next case.
  task automatic stop_reset_restart(int number, real stop_at);
    real      start;
    int       seen;
    int       ahead;
    sbm_frame next = null;

    if (stop_at > $realtime) #(stop_at - $realtime);
    group_run[0] = 0;
    group_down_begin(0, $realtime, 0);
    #(random_range(20, 400));
    clear_of_edges();
    rst_pga_n = 1'b0;
    model.flush_maybe(0, $realtime, 4.5 * core_ns, down_clear_at[0]);
    egress_cut(0, 1);
    #(random_range(150, 400));
    clear_of_edges();
    rst_pga_n = 1'b1;
    #(random_range(20, 300));
    seen = model.log_frames.size();
    start_group_clock(0);

    start = $realtime;
    while (next == null) begin
      @(posedge clk_core);
      for (int i = seen; i < model.log_frames.size(); i++) begin
        if (next == null && model.log_frames[i].group == 0) next = model.log_frames[i];
      end
      seen = model.log_frames.size();
      if (next == null && $realtime - start > 20000.0) begin
        fail($sformatf("group A took no frame in the 20 us after the restart of stop case %0d", number));
        return;
      end
    end
    restart_frames.push_back(next);
    restart_seeds.push_back(number);
    // The frame waits behind the older frames of its queue, and the 30 us
    // limit runs again from each of them that leaves.
    start = $realtime;
    ahead = model.frames_ahead(next);
    while (!next.resolved && $realtime - start < 30000.0) begin
      @(posedge clk_core);
      if (model.frames_ahead(next) < ahead) begin
        ahead = model.frames_ahead(next);
        start = $realtime;
      end
    end
    if (!next.left_whole) begin
      string how = $sformatf("it had not left 30 us after the last of the older frames of its queue, %0d still ahead",
                             ahead);
      if (next.resolved) how = "it left cut short or not at all";
      fail($sformatf("%s, the first frame of group A after the restart of stop case %0d, did not arrive intact: %s",
                     next.describe(), number, how));
    end
    while (down_count[0] > 0) @(posedge clk_core);
  endtask

  // Returns just after the group edge that takes the last beat of f.
  task automatic wait_last_beat(sbm_frame f);
    real start = $realtime;
    while (!f.complete) begin
      if (f.group == 0) @(posedge clk_pga);
      else @(posedge clk_pgb);
      #(0.1);
      if ($realtime - start > 20000.0) begin
        fail($sformatf("bench error: %s was not taken", f.describe()));
        return;
      end
    end
  endtask

  // A cell of group A crossing into the core. The clock stops phase group
  // cycles after the edge that takes the cell's last beat.
  task automatic stop_in_crossing(int number, int phase);
    sbm_frame f;

    case_seed(number);
    f = send_new(STOP_PORT, 0, random_range(4, 7), random_range(0, 6), random_range(1, 96));
    wait_last_beat(f);
    stop_in_cases++;
    stop_reset_restart(number, f.t_last_in + phase * group_ns[0] + random_range(10, 790) / 100.0);
  endtask

  // A one-cell frame of group B for port 2 crossing out to group A. The
  // clock stops phase group cycles after the dequeue, and left tells whether
  // the frame had left by then.
  task automatic stop_out_crossing(int number, int phase, output bit left);
    int       q = 8 * STOP_PORT + 6;
    sbm_frame f;
    real      stop_at;

    case_seed(number);
    f = send_new(random_range(4, 7), 0, STOP_PORT, 6, random_range(1, 32));
    dequeue_ready(q, 20000.0);
    stop_at = last_claim[2 * STOP_PORT] + phase * group_ns[0] + random_range(10, 790) / 100.0;
    if (stop_at > $realtime) #(stop_at - $realtime);
    left = f.resolved;
    stop_out_cases++;
    stop_reset_restart(number, $realtime);
  endtask

  task automatic stop_at_random(int number);
    case_seed(number);
    #(random_range(300, 3000));
    stop_random_cases++;
    stop_reset_restart(number, $realtime + random_range(0, 7999) / 1000.0);
  endtask

  // The free maps have no port, and sch_free_cells is a count kept beside
  // them. Frames of exactly 128 x NUM_BANKS cells in all are therefore
  // written with nothing read, and the buffer must take every cell. A core
  // reset then frees them, which is quicker than reading them out.
  task automatic fill_every_cell();
    sched_all_hold = 1;
    for (int p = 0; p < 8; p++) model.empty_port(p);
    model.exact_used  = 0;
    model.exact_total = 1;

    for (int i = 0; i < TOTAL_CELLS / 32; i++) void'(send_new(i % 8, 0, (i + i / 8) % 8, i % 7, 32 * 32));
    wait_ingress_idle(60000.0);
    wait_core(100);
    fill_taken = TOTAL_CELLS - int'(sch_free_cells);
    if (fill_taken != TOTAL_CELLS)
      fail($sformatf("after the drain the buffer took only %0d of %0d cells, so the free maps lack %0d of them",
                     fill_taken, TOTAL_CELLS, TOTAL_CELLS - fill_taken));

    // the full buffer then serves the race for its last free cell
    last_slot_race(RACE_ROUNDS);

    // wait_core returns on a core edge, which clear_of_edges does not see
    #(1.0);
    core_reset_min();
    wait_core(60);
    sched_all_hold = 0;
  endtask

  // Frames that entered and left at group B before the fill, in the order
  // of their arrival on each ingress context and queue
  task automatic stop_summary(int logged);
    int       frames_b  = 0;
    int       lost      = 0;
    int       reordered = 0;
    int       intact    = 0;
    sbm_frame last_out[int];
    int       key;

    for (int i = 0; i < logged; i++) begin
      sbm_frame f = model.log_frames[i];
      if (f.group != 1 || f.dest < 4 || f.err || !f.complete) continue;
      frames_b++;
      if (!f.left_whole) begin
        if (lost == 0) fail($sformatf("%s of group B was lost", f.describe()));
        lost++;
        continue;
      end
      key = f.queue_number() * NUM_INGRESS + f.ingress_context();
      if (last_out.exists(key) && f.t_first_out <= last_out[key].t_first_out) begin
        if (reordered == 0)
          fail($sformatf("%s of group B left at %0.1f ns, before %s, which arrived before it on the same context and queue and left at %0.1f ns",
                         f.describe(), f.t_first_out, last_out[key].describe(), last_out[key].t_first_out));
        reordered++;
      end
      last_out[key] = f;
    end
    foreach (restart_frames[i]) intact += restart_frames[i].left_whole;

    $display("group_stop summary: seed %0d, case seeds 1 to %0d, %0d stop cases (%0d in a crossing into the core, %0d in a crossing out to group A, %0d at random times), %0d frames of group B, %0d lost, %0d reordered, %0d of %0d next frames of group A intact, %0d free cells after the drain, %0d cells taken by the fill",
             seed, restart_seeds.size(), stop_in_cases + stop_out_cases + stop_random_cases, stop_in_cases,
             stop_out_cases, stop_random_cases, frames_b, lost, reordered, intact, restart_frames.size(),
             drained_free, fill_taken);
  endtask

  task automatic test_stop_restart();
    int number = 0;
    int after  = 0;
    int logged;
    bit left;

    // The buffer is kept to 160 cells, because each group sends only to its
    // own ports at the rate its egress stream can take, and a deeper backlog
    // would hold each case's next frame of group A for tens of microseconds.
    model.log_on = 1;
    traffic_mix(160);
    traffic_local    = 1;
    traffic_dests    = ~8'(1 << STOP_PORT);
    traffic_contexts[2 * STOP_PORT] = 1'b0;
    traffic_length   = 0;
    length_low       = 20;
    length_high      = 300;
    scheduler(80, 2, 90);
    sched_hold[8 * STOP_PORT + 6] = 1'b1;
    #(2000.0);

    // every phase of a cell crossing into the core
    for (int phase = 0; phase < 10; phase++) begin
      number++;
      stop_in_crossing(number, phase);
    end

    // every phase of a cell crossing out, until the frame has left first
    for (int phase = 0; after < 3 && phase < 40; phase++) begin
      number++;
      stop_out_crossing(number, phase, left);
      if (left) after++;
    end

    // random phases
    for (int i = 0; i < 6; i++) begin
      number++;
      stop_at_random(number);
    end

    traffic_on       = 0;
    traffic_local    = 0;
    traffic_contexts = '1;
    sched_hold       = '0;
    drain(80000.0);
    wait_free(TOTAL_CELLS, 20000.0);
    drained_free = int'(sch_free_cells);
    logged       = model.log_frames.size();
    fill_every_cell();
    stop_summary(logged);
  endtask

  // ---------------------------------------------------------------- stop_short
  // Group A's clock restarts up to 22 core cycles after its last rising
  // edge, just after the core has taken it as stopped. Group B keeps the
  // ports of group A busy, and the scheduler goes on dequeuing for group A
  // during the stop, as one that does not know of it would, so that reads
  // for the group are in flight when the group is cleared.
  localparam int SHORT_STOPS = 60;

  // The group enters reset 15 to 20 core cycles after the clock's last edge.
  // The dequeues end 4 cycles before the earliest entry, so none of them may
  // leave, and the restart comes after the latest, so no beat leaves between
  // the restart and the reset.
  localparam real SHORT_DEQUEUE_END  = 9.5;
  localparam real SHORT_RESET_LATEST = 20.0;

  // The clock runs again before the entry, so the clear lasts its minimum
  // and the release comes 36 core cycles after the last edge at the latest.
  // A dequeue that waited for sch_deq_ready past that window must leave whole.
  localparam real SHORT_CLEAR_CYCLES = 16.0;

  // The scheduler returns to group A well after a release held for the
  // minimum reset length.
  localparam int SHORT_SETTLE_CYCLES = 64;

  real         short_gap_min = 1.0e9;
  real         short_gap_max = 0.0;

  // The generator toggles on its own half-period grid, and a clock stopped
  // high first falls, so the first rising edge after the restart is placed
  // on a grid point between the two given times.
  task automatic restart_group_clock(int g, real rise_from, real rise_to, int settle_cycles, real release_by);
    real half = group_ns[g] / 2.0;
    bit  high = g == 0 ? clk_pga : clk_pgb;
    real rise = edge_due[g];
    real last = rise_at[g];
    real gap;

    while (rise < rise_from) rise += half;
    rise += half * random_range(0, int'($floor((rise_to - rise) / half)));
    #(rise - (high ? 1.5 : 0.5) * half - $realtime);
    start_group_clock(g, settle_cycles, release_by);
    wait_group(g, 1);
    gap = (rise_at[g] - last) / core_ns;
    if (rise_at[g] < rise_from - 0.01 || rise_at[g] > rise_to + 0.01)
      fail($sformatf("bench error: group %0d restarted %0.2f core cycles after its last rising edge", g, gap));
    if (gap < short_gap_min) short_gap_min = gap;
    if (gap > short_gap_max) short_gap_max = gap;
  endtask

  task automatic stop_short_case();
    real last_rise;
    real last_edge;
    real reset_end;

    #(random_range(200, 600));
    #(random_range(0, 7999) / 1000.0);

    // Away from a toggle of the generator, which may or may not come first
    // in the same time step.
    while (edge_due[0] - $realtime < 0.15 || $realtime - edge_due[0] + group_ns[0] / 2.0 < 0.15) #(0.31);
    group_run[0] = 0;
    last_rise    = rise_at[0];
    last_edge    = clk_pga ? last_rise : last_rise + group_ns[0] / 2.0;
    group_down_begin(0, $realtime, 0);
    group_hold[0]--;
    #(last_rise + SHORT_DEQUEUE_END * core_ns - $realtime);
    group_hold[0]++;

    reset_end = last_edge + (SHORT_RESET_LATEST + SHORT_CLEAR_CYCLES) * core_ns;
    restart_group_clock(0, last_edge + SHORT_RESET_LATEST * core_ns, last_rise + 22.0 * core_ns, SHORT_SETTLE_CYCLES,
                        reset_end);
    while (down_count[0] > 0) @(posedge clk_core);
  endtask

  task automatic test_stop_short();
    case_seed(300);
    traffic_mix(240);
    traffic_contexts = 16'hFF00;
    traffic_dests    = 8'h0F;
    traffic_length   = 0;
    length_low       = 100;
    length_high      = 900;
    scheduler(100, 2, 100);
    frames_closed   = 0;
    silent_dequeues = 0;
    #(2000.0);

    for (int i = 0; i < SHORT_STOPS; i++) stop_short_case();

    drain(80000.0);
    wait_free(TOTAL_CELLS, 20000.0);
    $display("stop_short summary: seed %0d, %0d stops of group A restarted %0.2f to %0.2f core cycles after the last rising edge, %0d open frames closed by an abort beat, %0d dequeues during a stop freed without output, %0d free cells after the drain",
             seed, SHORT_STOPS, short_gap_min, short_gap_max, frames_closed, silent_dequeues, sch_free_cells);
  endtask

  // ---------------------------------------------------------------- resets
  // Reset points in a crossing lie 7.9 ns apart, less than either clock
  // period, so every cycle of both clocks holds at least one of them.
  localparam real SWEEP_STEP_NS = 7.9;

  bit          offer_check      = 1'b0;
  int          first_offers     = 0;
  int          random_resets    = 0;
  int          sweep_points[2][3][2];

  // a beat on offer in the first cycle after a release
  task automatic first_offer(int g, string pin);
    if (g == 0) @(posedge clk_pga);
    else @(posedge clk_pgb);
    if (!in_tvalid[g])
      fail($sformatf("bench error: no beat was offered at %s_in in the first cycle after the release of %s",
                     g == 0 ? "pga" : "pgb", pin));
    first_offers++;
  endtask

  always @(posedge rst_pga_n) if (offer_check && group_run[0]) first_offer(0, "rst_pga_n");
  always @(posedge rst_pgb_n) if (offer_check && group_run[1]) first_offer(1, "rst_pgb_n");
  always @(posedge rst_core_n) begin
    if (offer_check) begin
      fork
        if (group_run[0]) first_offer(0, "rst_core_n");
        if (group_run[1]) first_offer(1, "rst_core_n");
      join
    end
  end

  // Frames are queued at both group ports just after the assertion, so that
  // beats wait on them at the release.
  task automatic reset_min(bit core, bit [1:0] groups);
    fork
      begin
        #(40.0);
        offer_frame(0);
        offer_frame(1);
      end
    join_none
    reset_together(core, groups, min_reset_ns());
    while (down_count[0] > 0 || down_count[1] > 0) @(posedge clk_core);
  endtask

  // kind 0 resets group g alone, kind 1 the core alone, kind 2 all three
  task automatic sweep_reset(int g, int kind);
    case (kind)
      0: group_reset(g, min_reset_ns());
      1: core_reset(min_reset_ns());
      default: reset_together(1, 2'b11, min_reset_ns());
    endcase
    wait_core(60);
    while (down_count[0] > 0 || down_count[1] > 0) @(posedge clk_core);
    sched_hold = '0;
  endtask

  // One cell of group g crossing into the core. The reset comes point steps
  // after the edge that takes the cell's last beat.
  task automatic sweep_in(int g, int kind, int point);
    real      reset_at;
    sbm_frame f;

    f = send_new(4 * g + random_range(0, 3), chance(50), 4 * (1 - g) + random_range(0, 3), 2, random_range(1, 32));
    wait_last_beat(f);
    reset_at = f.t_last_in + 0.2 + point * SWEEP_STEP_NS;
    if (reset_at > $realtime) #(reset_at - $realtime);
    sweep_points[g][kind][0]++;
    sweep_reset(g, kind);
  endtask

  // One cell crossing from the core to group g, in class 7 of a port of g,
  // which no other frame of the sweep uses. The reset comes 4 core cycles
  // plus point steps after the dequeue, and left tells whether the frame had
  // left by then.
  task automatic sweep_out(int g, int kind, int point, output bit left);
    int       q = 8 * (4 * g + random_range(0, 3)) + 7;
    real      reset_at;
    sbm_frame f;

    sched_hold = '1;
    f = send_new(4 * (1 - g) + random_range(0, 3), 0, q / 8, 7, random_range(1, 32));
    dequeue_ready(q, 20000.0);
    reset_at = last_claim[2 * (q / 8) + 1] + 4.0 * core_ns + point * SWEEP_STEP_NS;
    if (reset_at > $realtime) #(reset_at - $realtime);
    left = f.resolved;
    sweep_points[g][kind][1]++;
    sweep_reset(g, kind);
  endtask

  task automatic test_resets();
    bit       set_core[7]   = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
    bit [1:0] set_groups[7] = '{2'b01, 2'b10, 2'b00, 2'b11, 2'b11, 2'b01, 2'b10};
    int       after;
    bit       left;

    traffic_mix(500);
    traffic_length = 0;
    length_low     = 20;
    length_high    = 300;
    scheduler(80, 2, 90);
    #(2000.0);

    // each reset alone and together at random points of random traffic
    offer_check = 1;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 7; s++) begin
        case_seed(100 + 10 * round + s);
        #(random_range(300, 2500));
        reset_min(set_core[s], set_groups[s]);
        random_resets++;
      end
    end
    offer_check = 0;
    #(1000.0);

    // a long reset of group A, with a dequeue for it that is freed
    prepare_silent_queue();
    clear_of_edges();
    rst_pga_n = 1'b0;
    group_down_begin(0, $realtime, 1);
    #(500.0);
    free_silently(silent_queue);
    #(1000.0);
    offer_frame(0);
    clear_of_edges();
    rst_pga_n = 1'b1;
    group_down_end(0);
    #(2000.0);

    // resets in every cycle of a crossing in each direction
    // All three together are swept on the crossings of group A only, to
    // keep the run short.
    traffic_on = 0;
    drain(60000.0);
    for (int g = 0; g < 2; g++) begin
      for (int kind = 0; kind < 3 - g; kind++) begin
        for (int point = 0; point < 12; point++) begin
          case_seed(1000 + 100 * (3 * g + kind) + point);
          sweep_in(g, kind, point);
        end
        after = 0;
        for (int point = 0; after < 5 && point < 30; point++) begin
          case_seed(1050 + 100 * (3 * g + kind) + point);
          sweep_out(g, kind, point, left);
          if (left) after++;
        end
      end
    end
    traffic_on = 1;
    #(3000.0);
    drain(60000.0);
    $display("dequeues in the first core cycle after a group reset: %0d", release_dequeues);
    $display("resets summary: seed %0d, %0d resets at random points (case seeds 100 to 106 and 110 to 116), %0d beats offered in the first cycle after a release; sweep points into the core and out, group A reset %0d and %0d, core reset on group A %0d and %0d, all three on group A %0d and %0d, group B reset %0d and %0d, core reset on group B %0d and %0d",
             seed, random_resets, first_offers, sweep_points[0][0][0], sweep_points[0][0][1], sweep_points[0][1][0],
             sweep_points[0][1][1], sweep_points[0][2][0], sweep_points[0][2][1], sweep_points[1][0][0],
             sweep_points[1][0][1], sweep_points[1][1][0], sweep_points[1][1][1]);
  endtask

  // ---------------------------------------------------------------- core_hold
  // The MAC row holds both tready inputs low from before a core reset of the
  // minimum length until long after its release, while both group resets
  // stay released. In the first round each group has a data beat on offer
  // when the reset asserts, so its abort beats come up after the release.
  // In the second each group has an express frame open and waiting for its
  // next cell, so the abort beat is the first beat offered and must be held
  // through the release.
  localparam int HOLD_READY_CYCLES = 200;

  int          hold_rounds      = 0;
  int          hold_aborts      = 0;

  function automatic int beat_context(int g, logic [40:0] beat);
    return 2 * (4 * g + int'(beat[1:0])) + int'(beat[2]);
  endfunction

  function automatic bit is_close_beat(logic [40:0] beat);
    return beat[4] && beat[3] && beat[8:5] == 4'b0001;
  endfunction

  // Takes the beats logged since tready rose. The first beat of each group
  // is the one offered at the assertion (offered[g] set), and then every
  // frame open on the group's stream gets one abort beat and nothing else.
  task automatic hold_round_check(int round, bit [1:0] offered, logic [40:0] offer_beat[2],
                                  bit [NUM_EGRESS-1:0] open_at_reset);
    for (int g = 0; g < 2; g++) begin
      string               name     = g == 0 ? "pga" : "pgb";
      bit [NUM_EGRESS-1:0] expected = open_at_reset;
      bit [NUM_EGRESS-1:0] closed   = '0;
      int                  first    = 0;

      if (offered[g]) begin
        if (closing_log[g].size() == 0 || closing_log[g][0] != offer_beat[g]) begin
          fail($sformatf("core_hold round %0d: the first beat taken on %s_out is not the beat %h on offer when rst_core_n asserted",
                         round, name, offer_beat[g]));
          return;
        end
        expected[beat_context(g, offer_beat[g])] = 1'b1;
        first = 1;
      end
      for (int i = first; i < closing_log[g].size(); i++) begin
        logic [40:0] beat = closing_log[g][i];
        int          e    = beat_context(g, beat);
        if (!is_close_beat(beat)) begin
          fail($sformatf("core_hold round %0d: %s_out sent beat %h for %s after the core reset, where only abort beats may follow",
                         round, name, beat, context_name(e)));
          return;
        end
        if (!expected[e] || closed[e]) begin
          fail($sformatf("core_hold round %0d: abort beat for %s on %s_out, which had no open frame left to close",
                         round, context_name(e), name));
          return;
        end
        closed[e] = 1'b1;
        hold_aborts++;
      end
      for (int e = 8 * g; e < 8 * g + 8; e++) begin
        if (expected[e] && !closed[e])
          fail($sformatf("core_hold round %0d: the open frame of %s got no abort beat after the core reset", round,
                         context_name(e)));
      end
    end
  endtask

  // The core reset of the round, held for the minimum length, with the beats
  // on offer at the assertion noted. tready stays low for HOLD_READY_CYCLES
  // core cycles after the release, and the beats taken after that are
  // logged until the closing window of the reset ends. Traffic and the
  // scheduler are stopped by the caller, so no new frame can leave.
  task automatic hold_round_reset(int round, output bit [1:0] offered);
    bit [NUM_EGRESS-1:0] open_at_reset;
    logic [40:0]         offer_beat[2];

    // The caller returns on a clock edge, which clear_of_edges cannot see.
    #(0.5);
    clear_of_edges();
    for (int e = 0; e < NUM_EGRESS; e++) open_at_reset[e] = mon_open[e];
    offered       = {pgb_out_tvalid, pga_out_tvalid};
    offer_beat[0] = {pga_out_tdata, pga_out_tkeep, pga_out_tlast, pga_out_tuser};
    offer_beat[1] = {pgb_out_tdata, pgb_out_tkeep, pgb_out_tlast, pgb_out_tuser};
    core_reset_min();

    wait_core(HOLD_READY_CYCLES);
    closing_log[0].delete();
    closing_log[1].delete();
    closing_log_on = 1;
    ready_hold_low = '{1'b0, 1'b0};
    while (core_closing[0] || core_closing[1]) @(posedge clk_core);
    closing_log_on = 0;
    hold_round_check(round, offered, offer_beat, open_at_reset);
    sched_on   = 1;
    traffic_on = 1;
    hold_rounds++;
  endtask

  // Round 1: open frames on both streams and a data beat on offer in each
  task automatic hold_offered_round();
    bit [1:0] offered;
    bit       found = 0;

    for (int attempt = 0; attempt < 20 && !found; attempt++) begin
      bit open_a = 0;
      bit open_b = 0;
      #(random_range(300, 1500));
      for (int e = 0; e < 8; e++) open_a = open_a || mon_open[e];
      for (int e = 8; e < 16; e++) open_b = open_b || mon_open[e];
      if (!(open_a && open_b)) continue;
      traffic_on     = 0;
      sched_on       = 0;
      ready_hold_low = '{1'b1, 1'b1};
      wait_core(4);
      #(0.5);
      found = pga_out_tvalid && pgb_out_tvalid && !pga_out_tlast && !pgb_out_tlast;
      if (!found) begin
        ready_hold_low = '{1'b0, 1'b0};
        sched_on       = 1;
        traffic_on     = 1;
      end
    end
    if (!found) begin
      fail("bench error: core_hold round 1 found no moment with a data beat on offer on both egress streams");
      return;
    end
    hold_round_reset(1, offered);
    if (offered != 2'b11) fail("core_hold round 1: a beat on offer was withdrawn before rst_core_n asserted");
  endtask

  // Round 2: an express frame of each group cut through to the other, with
  // both streams idle between its cells at the assertion
  task automatic hold_waiting_round();
    bit [1:0] offered;
    sbm_frame frames[2];
    real      start;

    traffic_on = 0;
    drain(60000.0);
    frames[0] = new_frame(1, 1, 6, 7, 20 * 32);
    frames[1] = new_frame(5, 1, 2, 7, 20 * 32);
    foreach (frames[i]) begin
      frames[i].beat_gap = 3;
      send(frames[i]);
    end
    start = $realtime;
    while (!(mon_open[13] && mon_beats[13] >= 12 && mon_open[5] && mon_beats[5] >= 12
             && !pga_out_tvalid && !pgb_out_tvalid)) begin
      @(posedge clk_core);
      if ($realtime - start > 20000.0) begin
        fail("bench error: core_hold round 2 found no moment with both express frames open and both streams idle");
        return;
      end
    end
    sched_on       = 0;
    ready_hold_low = '{1'b1, 1'b1};
    out_tready     = '{1'b0, 1'b0};
    hold_round_reset(2, offered);
    if (offered != 2'b00) $display("core_hold round 2: a data beat came up before the assertion on %b", offered);
  endtask

  task automatic test_core_hold();
    hold_rounds = 0;
    hold_aborts = 0;
    traffic_mix(400);
    traffic_length = 0;
    length_low     = 200;
    length_high    = 900;
    scheduler(90, 2, 50);
    #(2000.0);
    case_seed(2000);
    hold_offered_round();
    if (model.failures != 0) return;
    #(1000.0);
    case_seed(2001);
    hold_waiting_round();
    if (model.failures != 0) return;
    #(2000.0);
    drain(60000.0);
    $display("core_hold summary: seed %0d, %0d rounds, %0d abort beats checked, rst_core_n low %0.2f ns, tready low %0d core cycles after the release",
             seed, hold_rounds, hold_aborts, min_reset_ns(), HOLD_READY_CYCLES);
  endtask

  // ---------------------------------------------------------------- ordering
  task automatic test_ordering();
    sbm_frame f;
    sbm_frame g;
    sbm_frame last_frame;
    sbm_frame slow[2];

    scheduler(100, 2, 100);

    // two groups cut through to one queue at once
    for (int i = 0; i < 12; i++) begin
      void'(send_new(1, 1, 3, 7, random_range(64, 400)));
      void'(send_new(6, 1, 3, 7, random_range(64, 400)));
    end
    wait_ingress_idle(40000.0);
    drain(40000.0);

    // express mask changes while frames are arriving
    f = new_frame(0, 1, 2, 5, 12 * 32);
    f.beat_gap = 3;
    send(f);
    while (!(f.cells_in >= 2)) @(posedge clk_core);
    write_register(16'h0002, 32'h0000_00A0);
    g = send_new(5, 1, 2, 5, 300);
    while (!(f.complete && g.complete)) @(posedge clk_core);
    if (f.cut != CUT_NO) fail("bench error: frame to class 5 was not stored and forwarded");
    f = new_frame(2, 1, 6, 7, 14 * 32);
    f.beat_gap = 3;
    send(f);
    while (!(f.cells_in >= 2)) @(posedge clk_core);
    sched_hold[55] = 1;
    write_register(16'h0002, 32'h0000_0020);
    sched_hold[55] = 0;
    g = send_new(4, 1, 6, 7, 200);
    wait_resolved(f, 40000.0);
    wait_resolved(g, 40000.0);
    write_register(16'h0002, 32'h0000_0080);

    // Slow cut-through frames, dequeued after class 7 has become
    // preemptable, so that preemptable contexts wait at open tails. One
    // frame goes to each group at a time, so the reader catches up with it,
    // and port 7 stays free for the configuration frames.
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 2; k++) begin
        int dest = 4 * (1 - k) + round;
        sched_hold[8 * dest + 7] = 1;
        slow[k] = new_frame(4 * k + round % 3, 1, dest, 7, 32 * random_range(16, 22) + random_range(1, 31));
        slow[k].beat_gap = 3;
        send(slow[k]);
      end
      for (int k = 0; k < 2; k++) begin
        while (!(slow[k].cells_in >= 1)) @(posedge clk_core);
      end
      write_register(16'h0002, 32'h0000_0000);
      sched_hold = '0;
      for (int k = 0; k < 2; k++) begin
        wait_resolved(slow[k], 40000.0);
        if (slow[k].cut != CUT_YES)
          fail($sformatf("bench error: %s was not sure to cut through", slow[k].describe()));
      end
      write_register(16'h0002, 32'h0000_0080);
    end

    // a slow cut-through frame read as it arrives, while the buffer fills
    sched_hold = '0;
    for (int q = 0; q < 16; q++) sched_hold[q] = 1;
    traffic_mix(985);
    traffic_dests    = 8'b0000_0011;
    traffic_classes  = 8'h7F;
    traffic_contexts = 16'hFF3F;
    traffic_length   = 0;
    length_low       = 32;
    length_high      = 400;
    traffic_depth    = 2;
    f = new_frame(4, 1, 7, 7, 19 * 32 + 7);
    f.beat_gap = 4;
    send(f);
    for (int i = 0; i < 4; i++) last_frame = send_new(random_range(0, 2), chance(50), 7, 7, random_range(40, 300));
    wait_resolved(f, 60000.0);
    wait_resolved(last_frame, 60000.0);
    traffic_on = 0;
    wait_ingress_idle(40000.0);
    sched_hold = '0;
    drain(60000.0);

    // many contexts into few queues
    traffic_mix(600);
    traffic_dests   = 8'b1000_0010;
    traffic_classes = 8'b1000_0001;
    traffic_length  = 0;
    length_low      = 4;
    length_high     = 300;
    gap_high        = 1;
    traffic_depth   = 3;
    scheduler(50, 2, 80);
    #(10000.0);

    // short frames into two queues that are read as soon as they are ready,
    // so that frames join a queue whose last cell is being read
    traffic_dests   = 8'b0010_0000;
    traffic_classes = 8'b0000_0110;
    length_low      = 1;
    length_high     = 70;
    gap_high        = 0;
    scheduler(100, 2, 100);
    #(10000.0);
    drain(60000.0);
  endtask

  // ---------------------------------------------------------------- scan_clock
  task automatic test_scan_clock();
    traffic_mix(300);
    traffic_length = 0;
    length_low     = 1;
    length_high    = 300;
    err_percent    = 5;
    scheduler(80, 2, 90);
    #(40000.0);
    drain(80000.0);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  string       test_list[$];

  function automatic void split_tests();
    int from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin : main
    string period_text;
    real   limit_ns = 400000.0;
    bit    random_start;

    void'($value$plusargs("test=%s", test_name));
    split_tests();
    void'($value$plusargs("seed=%d", seed));
    // +limit_skew=N raises the model's limit of the held ports of the limits
    // run by N, so that the check must flag legal drops. No run sets it.
    void'($value$plusargs("limit_skew=%d", limit_skew));
    void'($value$plusargs("idle_in_cell=%d", idle_in_cell));
    // +room_cells=N and +mac_room_cells=N set the cells allowed after a fall
    // and the free space at which the MAC row model keeps room, so that
    // either check can be made to fail. No run sets them.
    void'($value$plusargs("room_cells=%d", room_cells));
    void'($value$plusargs("mac_room_cells=%d", mac_room_cells));
    if ($value$plusargs("period_ns=%s", period_text)) core_ns = period_text.atoreal();
    rng_state = rng_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    repeat (4) void'(random32());
    foreach (test_list[i]) begin
      if (test_list[i] == "saturate" || test_list[i] == "saturate_cells") group_ns = '{4.0, 4.0};
    end
    if (test_name == "limits") limit_ns = 700000.0;
    if (test_list[0] == "resets") limit_ns = 500000.0;
    if (test_name == "egress_room") limit_ns = 600000.0;
    if (test_list[0] == "group_stop") limit_ns = 700000.0;
    if (test_name == "scan_clock") begin
      single_clock = 1;
      scan_mode    = 1'b1;
      core_ns      = scan_ns;
      group_ns     = '{scan_ns, scan_ns};
    end
    core_phase     = single_clock ? 0.0 : random_range(0, 999) * core_ns / 1000.0;
    group_phase[0] = random_range(0, 999) * group_ns[0] / 1000.0;
    group_phase[1] = random_range(0, 999) * group_ns[1] / 1000.0;
    model.settle_ns = 100.0 * core_ns;
    model.config_ns = 150.0 * core_ns;
    // A discard follows the chain with a link read and a free for each cell,
    // as the reclaim does, so it is given the reclaim's slowest rate of one
    // cell every 7 core cycles. The slot frees and sch_q_ready rises within 8
    // more cycles.
    model.walk_cell_ns = 7.0 * core_ns;
    model.walk_base_ns = 8.0 * core_ns;
    foreach (deq_class[q]) deq_class[q] = 0;
    foreach (stored_cycle[q]) stored_cycle[q] = -1;
    random_start = test_list[0] == "resets";

    // power-on reset
    // The clocks run a few cycles with the resets released, so that every
    // reset synchronizer output is high before the resets assert. Registers
    // on gated clocks are then reset by a falling edge whatever the start state.
    options_ready = 1;
    #(6.0 * core_ns);
    clear_of_edges();
    rst_core_n = 1'b0;
    rst_pga_n  = 1'b0;
    rst_pgb_n  = 1'b0;
    #(2.0 * core_ns);
    checks_on = 1;
    if (random_start) begin
      #(min_reset_ns() - 2.0 * core_ns);
      clear_of_edges();
      rst_pga_n = 1'b1;
      #(random_range(0, 20));
      clear_of_edges();
      rst_core_n = 1'b1;
      #(random_range(0, 20));
      clear_of_edges();
      rst_pgb_n = 1'b1;
    end else begin
      #(20.0 * core_ns);
      clear_of_edges();
      rst_core_n = 1'b1;
      rst_pga_n  = 1'b1;
      rst_pgb_n  = 1'b1;
    end
    bounds_from = $realtime + 8.0 * core_ns;
    wait_core(10);

    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s did not finish in %0.0f ns", test_name, limit_ns));
      end
    join_none

    // A run can chain tests, separated by commas, each ending in a drain.
    foreach (test_list[i]) begin
      if (model.failures != 0) break;
      case (test_list[i])
        "workload":       test_workload();
        "saturate":       test_saturate();
        "latency":        test_latency();
        "saturate_cells": test_saturate_cells();
        "latency_spaced": test_latency_spaced();
        "latency_cells":  test_latency_cells();
        "latency_gate":   test_latency_gate();
        "egress_room":    test_egress_room();
        "preempt":        test_preempt();
        "limits":         test_limits();
        "config":         test_config();
        "mask_swap":      test_mask_swap();
        "mask_room":      test_mask_room();
        "config_short":   test_config_short();
        "express_cells":  test_express_cells();
        "errors":         test_errors();
        "group_stop":     test_group_stop();
        "stop_restart":   test_stop_restart();
        "stop_short":     test_stop_short();
        "resets":         test_resets();
        "core_hold":      test_core_hold();
        "ordering":       test_ordering();
        "scan_clock":     test_scan_clock();
        default:          fail($sformatf("unknown test %s", test_list[i]));
      endcase
    end
    if (model.failures == 0) final_checks();

    $display("FIGURE cycles %0d", core_cycles);
    $display("test %s seed %0d: %0d frames in, %0d out, %0d of them aborted or cut", test_name, seed, frames_in,
             frames_out, frames_aborted);
    if (model.failures == 0) $display("BENCH PASS");
    $finish;
  end

  always @(posedge clk_core) begin
    if (model.failures > 0 && !finishing) begin
      finishing = 1;
      $display("test %s seed %0d stopped at the first failure", test_name, seed);
      $finish;
    end
  end

endmodule
