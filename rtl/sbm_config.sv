// ============================================================================
// sbm_config.sv  In-band configuration registers written from port 7
// ============================================================================

module sbm_config
  import sbm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Bytes 14 to 31 of a configuration frame, byte 14 in [7:0]
  input  logic             write_valid,
  input  logic [143:0]     write_bytes,
  input  logic [4:0]       write_count,

  output logic [1:0]       group_enable,
  output logic [7:0]       express_mask,
  output logic [15:0]      hash_seed,
  output logic [7:0][10:0] port_limit
);

  // ==========================================================================
  // Write decode
  // ==========================================================================

  // A write counts only when its six bytes lie inside the cell. A count of
  // 0 means a full cell of 32 bytes, which needs a sixth bit.
  logic [2:0]       write_present;
  logic [2:0][15:0] write_address;
  logic [2:0][31:0] write_data;
  logic [5:0]       cell_bytes;

  assign cell_bytes = (write_count == 5'd0) ? 6'd32 : {1'b0, write_count};

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      write_address[index] = {write_bytes[(6*index)*8 +: 8], write_bytes[(6*index+1)*8 +: 8]};
      write_data[index]    = {write_bytes[(6*index+2)*8 +: 8], write_bytes[(6*index+3)*8 +: 8],
                              write_bytes[(6*index+4)*8 +: 8], write_bytes[(6*index+5)*8 +: 8]};
      write_present[index] = write_valid && write_address[index] != 16'h0000
                          && cell_bytes >= 6'(20 + 6 * index);
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic config_clk;

  sbm_clock_gate config_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // Later writes in one cell win. Group B cannot be disabled in-band, so
  // port 7 can always reach the registers.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_enable <= RESET_GROUP_ENABLE;
      express_mask <= RESET_EXPRESS_MASK;
      hash_seed    <= RESET_HASH_SEED;
      port_limit   <= {8{RESET_PORT_LIMIT}};
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (write_present[index]) begin
          if (write_address[index] == ADDR_GROUP_ENABLE) begin
            group_enable <= {1'b1, write_data[index][0]};
          end
          if (write_address[index] == ADDR_EXPRESS_MASK) begin
            express_mask <= write_data[index][7:0];
          end
          if (write_address[index] == ADDR_HASH_SEED) begin
            hash_seed <= write_data[index][15:0];
          end
          for (int port = 0; port < 8; port++) begin
            if (write_address[index] == ADDR_PORT_LIMIT_BASE + 16'(port)) begin
              port_limit[port] <= write_data[index][10:0];
            end
          end
        end
      end
    end
  end

endmodule
