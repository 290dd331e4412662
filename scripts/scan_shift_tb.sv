// ============================================================================
// scan_shift_tb.sv  Shift test of every scan chain in the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real SCAN_PERIOD = 40.0;
  localparam int  EXTRA_BITS  = 64;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_pga = 1'b0;
  logic        clk_pgb = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_pga_n = 1'b1;
  logic        rst_pgb_n = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic [31:0] pga_in_tdata = '0;
  logic [3:0]  pga_in_tkeep = '0;
  logic        pga_in_tlast = 1'b0;
  logic        pga_in_tvalid = 1'b0;
  logic [10:0] pga_in_tuser = '0;
  logic        pga_out_tready = 1'b0;
  logic [7:0]  pga_out_room   = '0;
  logic [31:0] pgb_in_tdata = '0;
  logic [3:0]  pgb_in_tkeep = '0;
  logic        pgb_in_tlast = 1'b0;
  logic        pgb_in_tvalid = 1'b0;
  logic [10:0] pgb_in_tuser = '0;
  logic        pgb_out_tready = 1'b0;
  logic [7:0]  pgb_out_room   = '0;
  logic [63:0] sch_gate_open = '0;
  logic [63:0] sch_gate_next = '0;
  logic        sch_deq_valid = 1'b0;
  logic [5:0]  sch_deq_queue = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        pga_in_tready;
  logic [31:0] pga_out_tdata;
  logic [3:0]  pga_out_tkeep;
  logic        pga_out_tlast;
  logic        pga_out_tvalid;
  logic [3:0]  pga_out_tuser;
  logic        pgb_in_tready;
  logic [31:0] pgb_out_tdata;
  logic [3:0]  pgb_out_tkeep;
  logic        pgb_out_tlast;
  logic        pgb_out_tvalid;
  logic [3:0]  pgb_out_tuser;
  logic        sch_deq_ready;
  logic [63:0] sch_q_ready;
  logic [10:0] sch_free_cells;
  /* verilator lint_on UNUSEDSIGNAL */

  kahayan_sbm dut (
    .clk_core       (clk_core),
    .clk_pga        (clk_pga),
    .clk_pgb        (clk_pgb),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_pga_n      (rst_pga_n),
    .rst_pgb_n      (rst_pgb_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pga_in_tdata   (pga_in_tdata),
    .pga_in_tkeep   (pga_in_tkeep),
    .pga_in_tlast   (pga_in_tlast),
    .pga_in_tvalid  (pga_in_tvalid),
    .pga_in_tuser   (pga_in_tuser),
    .pga_in_tready  (pga_in_tready),
    .pga_out_tdata  (pga_out_tdata),
    .pga_out_tkeep  (pga_out_tkeep),
    .pga_out_tlast  (pga_out_tlast),
    .pga_out_tvalid (pga_out_tvalid),
    .pga_out_tuser  (pga_out_tuser),
    .pga_out_tready (pga_out_tready),
    .pga_out_room   (pga_out_room),
    .pgb_in_tdata   (pgb_in_tdata),
    .pgb_in_tkeep   (pgb_in_tkeep),
    .pgb_in_tlast   (pgb_in_tlast),
    .pgb_in_tvalid  (pgb_in_tvalid),
    .pgb_in_tuser   (pgb_in_tuser),
    .pgb_in_tready  (pgb_in_tready),
    .pgb_out_tdata  (pgb_out_tdata),
    .pgb_out_tkeep  (pgb_out_tkeep),
    .pgb_out_tlast  (pgb_out_tlast),
    .pgb_out_tvalid (pgb_out_tvalid),
    .pgb_out_tuser  (pgb_out_tuser),
    .pgb_out_tready (pgb_out_tready),
    .pgb_out_room   (pgb_out_room),
    .sch_gate_open  (sch_gate_open),
    .sch_gate_next  (sch_gate_next),
    .sch_deq_valid  (sch_deq_valid),
    .sch_deq_queue  (sch_deq_queue),
    .sch_deq_ready  (sch_deq_ready),
    .sch_q_ready    (sch_q_ready),
    .sch_free_cells (sch_free_cells)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The functional clocks keep running, so that a clock mux that does not
  // select clk_scan corrupts the shift.
  always #4.3475 clk_core = !clk_core;
  always #4.0 clk_pga = !clk_pga;
  always #3.9 clk_pgb = !clk_pgb;

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int longest;
  int cycles;
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = 2 * longest + EXTRA_BITS + 1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SCAN_PERIOD / 4);

      // Output of the previous rising edge, which holds the bit sent
      // CHAIN_LENGTH cycles before it
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - CHAIN_LENGTH[chain];
        if (index >= 0 && index <= CHAIN_LENGTH[chain] + EXTRA_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][index] ^ CHAIN_INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end

      // Next bits, and noise on every functional input
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      pga_in_tdata = $urandom;
      pga_in_tkeep = 4'($urandom);
      pga_in_tlast = 1'($urandom);
      pga_in_tvalid = 1'($urandom);
      pga_in_tuser = 11'($urandom);
      pga_out_tready = 1'($urandom);
      pga_out_room   = 8'($urandom);
      pgb_in_tdata = $urandom;
      pgb_in_tkeep = 4'($urandom);
      pgb_in_tlast = 1'($urandom);
      pgb_in_tvalid = 1'($urandom);
      pgb_in_tuser = 11'($urandom);
      pgb_out_tready = 1'($urandom);
      pgb_out_room   = 8'($urandom);
      sch_gate_open = {$urandom, $urandom};
      sch_gate_next = {$urandom, $urandom};
      sch_deq_valid = 1'($urandom);
      sch_deq_queue = 6'($urandom);

      #(SCAN_PERIOD / 4);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2);
      clk_scan = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = (mismatches[chain] == 0 && compared[chain] > CHAIN_LENGTH[chain]) ? "pass" : "FAIL";
      if (verdict != "pass") begin
        failed++;
      end
      $display("%s chain %0d  length %0d  inverted %0d  shifted %0d  compared %0d  mismatches %0d%s",
               verdict, chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], cycles, compared[chain],
               mismatches[chain], mismatches[chain] == 0 ? "" : $sformatf("  first at cycle %0d", first_mismatch[chain]));
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAILED: %0d chains", failed);
    end else begin
      $display("SCAN SHIFT PASSED");
    end
    $finish;
  end

endmodule
