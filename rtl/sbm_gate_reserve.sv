// ============================================================================
// sbm_gate_reserve.sv  Banks of queues whose gates open next
// ============================================================================

module sbm_gate_reserve #(
  parameter int NUM_BANKS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [63:0]           sch_gate_open,
  input  logic [63:0]           sch_gate_next,

  input  logic [63:0]           queue_nonempty,
  input  logic [63:0][2:0]      queue_head_bank,

  output logic [NUM_BANKS-1:0]  reserve_mask
);

  // The queues are scanned eight at a time (one destination port a cycle),
  // so the mask is rebuilt every eight cycles. Gate states change far more
  // slowly, and the mask only steers the bank choice. The gate bits of the
  // port scanned next are registered first, to keep the gate ports off the
  // scan logic.
  logic [2:0]           scan_port;
  logic [2:0]           scan_next;
  logic [7:0]           port_gate_open;
  logic [7:0]           port_gate_next;
  logic [NUM_BANKS-1:0] scan_mask;
  logic [NUM_BANKS-1:0] scan_hits;

  assign scan_next = scan_port + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_gate_open <= '1;
      port_gate_next <= '0;
    end else begin
      port_gate_open <= sch_gate_open[8*scan_next +: 8];
      port_gate_next <= sch_gate_next[8*scan_next +: 8];
    end
  end

  always_comb begin
    scan_hits = '0;
    for (int class_index = 0; class_index < 8; class_index++) begin
      logic [5:0] queue_index;
      queue_index = {scan_port, 3'(class_index)};
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (!port_gate_open[class_index] && port_gate_next[class_index] && queue_nonempty[queue_index]
            && queue_head_bank[queue_index] == 3'(bank)) begin
          scan_hits[bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_port    <= '0;
      scan_mask    <= '0;
      reserve_mask <= '0;
    end else begin
      scan_port <= scan_next;
      if (scan_port == 3'd7) begin
        scan_mask    <= '0;
        reserve_mask <= scan_mask | scan_hits;
      end else begin
        scan_mask <= scan_mask | scan_hits;
      end
    end
  end

endmodule
