// ============================================================================
// xcheck_tb.sv  Control outputs known in and after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real RESET_LENGTH = 400.0;
  localparam real RUN_LENGTH   = 2000.0;
  localparam int  OUTPUTS      = 7;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  reg          clk_core = 1'b0;
  reg          clk_pga = 1'b0;
  reg          clk_pgb = 1'b0;
  reg          clk_scan = 1'b0;
  reg          rst_core_n = 1'b0;
  reg          rst_pga_n = 1'b0;
  reg          rst_pgb_n = 1'b0;
  reg          scan_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg   [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  reg   [31:0] pga_in_tdata = 32'd0;
  reg   [3:0]  pga_in_tkeep = 4'd0;
  reg          pga_in_tlast = 1'b0;
  reg          pga_in_tvalid = 1'b0;
  reg   [10:0] pga_in_tuser = 11'd0;
  reg          pga_out_tready = 1'b1;
  reg  [7:0]   pga_out_room   = 8'hff;
  reg   [31:0] pgb_in_tdata = 32'd0;
  reg   [3:0]  pgb_in_tkeep = 4'd0;
  reg          pgb_in_tlast = 1'b0;
  reg          pgb_in_tvalid = 1'b0;
  reg   [10:0] pgb_in_tuser = 11'd0;
  reg          pgb_out_tready = 1'b1;
  reg  [7:0]   pgb_out_room   = 8'hff;
  reg   [63:0] sch_gate_open = 64'd0;
  reg   [63:0] sch_gate_next = 64'd0;
  reg          sch_deq_valid = 1'b0;
  reg   [5:0]  sch_deq_queue = 6'd0;

  wire         pga_in_tready;
  wire  [31:0] pga_out_tdata;
  wire  [3:0]  pga_out_tkeep;
  wire         pga_out_tlast;
  wire         pga_out_tvalid;
  wire  [3:0]  pga_out_tuser;
  wire         pgb_in_tready;
  wire  [31:0] pgb_out_tdata;
  wire  [3:0]  pgb_out_tkeep;
  wire         pgb_out_tlast;
  wire         pgb_out_tvalid;
  wire  [3:0]  pgb_out_tuser;
  wire         sch_deq_ready;
  wire  [63:0] sch_q_ready;
  wire  [10:0] sch_free_cells;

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

  always #4.3475 clk_core = !clk_core;

  initial begin
    #1.3;
    forever #4.0 clk_pga = !clk_pga;
  end

  initial begin
    #2.9;
    forever #4.0 clk_pgb = !clk_pgb;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // Each output is sampled on the rising edge of its own clock, once the
  // reset has lasted its minimum of 16 cycles of every clock.
  reg          checking = 1'b0;
  reg          released = 1'b0;
  integer      samples [0:OUTPUTS-1];
  integer      unknown_in_reset [0:OUTPUTS-1];
  integer      unknown_after [0:OUTPUTS-1];
  real         first_unknown [0:OUTPUTS-1];

  task automatic sample(input integer index, input reg known);
    if (checking) begin
      samples[index] = samples[index] + 1;
      if (!known) begin
        if (released) begin
          unknown_after[index] = unknown_after[index] + 1;
        end else begin
          unknown_in_reset[index] = unknown_in_reset[index] + 1;
        end
        if (first_unknown[index] < 0.0) begin
          first_unknown[index] = $realtime;
        end
      end
    end
  endtask

  always @(posedge clk_pga) begin
    sample(0, ^pga_in_tready !== 1'bx);
    sample(1, ^pga_out_tvalid !== 1'bx);
  end

  always @(posedge clk_pgb) begin
    sample(2, ^pgb_in_tready !== 1'bx);
    sample(3, ^pgb_out_tvalid !== 1'bx);
  end

  always @(posedge clk_core) begin
    sample(4, ^sch_deq_ready !== 1'bx);
    sample(5, ^sch_q_ready !== 1'bx);
    sample(6, ^sch_free_cells !== 1'bx);
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  integer index;
  integer failed;

  task automatic report(input integer index, input [8*16-1:0] name, input [8*8-1:0] clock, input string final_value);
    if (unknown_in_reset[index] != 0 || unknown_after[index] != 0 || samples[index] == 0) begin
      failed = failed + 1;
      $write("FAIL ");
    end else begin
      $write("pass ");
    end
    $display("%0s  %0s  samples %0d  unknown in reset %0d  after release %0d%0s  final %0s",
             name, clock, samples[index], unknown_in_reset[index], unknown_after[index],
             first_unknown[index] < 0.0 ? "" : $sformatf("  first at %0.1f ns", first_unknown[index]), final_value);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Every reset is asserted from time zero and released together after
  // 400 ns, which is 46 core and 50 group cycles.
  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      samples[index] = 0;
      unknown_in_reset[index] = 0;
      unknown_after[index] = 0;
      first_unknown[index] = -1.0;
    end

    #(RESET_LENGTH / 2);
    checking = 1'b1;
    #(RESET_LENGTH / 2);
    rst_core_n = 1'b1;
    rst_pga_n = 1'b1;
    rst_pgb_n = 1'b1;
    released = 1'b1;
    #(RUN_LENGTH);
    checking = 1'b0;

    failed = 0;
    report(0, "pga_in_tready", "clk_pga", $sformatf("%b", pga_in_tready));
    report(1, "pga_out_tvalid", "clk_pga", $sformatf("%b", pga_out_tvalid));
    report(2, "pgb_in_tready", "clk_pgb", $sformatf("%b", pgb_in_tready));
    report(3, "pgb_out_tvalid", "clk_pgb", $sformatf("%b", pgb_out_tvalid));
    report(4, "sch_deq_ready", "clk_core", $sformatf("%b", sch_deq_ready));
    report(5, "sch_q_ready", "clk_core", $sformatf("%h", sch_q_ready));
    report(6, "sch_free_cells", "clk_core", $sformatf("%0d", sch_free_cells));
    if (failed != 0) begin
      $display("XCHECK FAILED: %0d outputs", failed);
    end else begin
      $display("XCHECK PASSED");
    end
    $finish;
  end

endmodule
