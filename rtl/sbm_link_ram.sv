// ============================================================================
// sbm_link_ram.sv  Link table, 512 x 16 two-port SRAM
// ============================================================================

module sbm_link_ram (
  input  logic        clk,

  // Write port (A)
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [15:0] write_mask,

  // Read port (B)
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [15:0] read_data
);

  // The macro has no collision logic. A read and a write of one address in
  // the same cycle return undefined data and must be forwarded around it.
  logic [15:0] unused_write_port_data;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_write_port_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (16'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

endmodule
