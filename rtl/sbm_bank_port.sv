// ============================================================================
// sbm_bank_port.sv  Pin registers and owner of one cell bank
// ============================================================================

module sbm_bank_port (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start_valid,
  input  logic [1:0]       start_owner,
  input  logic [6:0]       start_slot,
  input  logic [1:0]       start_last_word,
  input  logic             write_chosen,
  input  logic             write_source,

  input  logic [1:0][63:0] write_data,

  output logic [63:0]      read_data
);

  // --------------------------------------------------------------------------
  // Burst sequencing
  // --------------------------------------------------------------------------

  logic        pin_valid;
  logic [1:0]  pin_word;
  logic [1:0]  pin_last_word;
  logic [6:0]  pin_slot;
  logic [1:0]  pin_owner;
  logic [63:0] pin_data;
  logic        data_source;

  // The data source follows the writer choices only. A read start leaves
  // pin_data unused, so neither the read grant nor the commit reaches the
  // data path.
  assign data_source = write_chosen ? write_source : pin_owner[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid     <= 1'b0;
      pin_word      <= '0;
      pin_last_word <= '0;
      pin_slot      <= '0;
      pin_owner     <= '0;
    end else if (start_valid) begin
      pin_valid     <= 1'b1;
      pin_word      <= 2'd0;
      pin_last_word <= start_last_word;
      pin_slot      <= start_slot;
      pin_owner     <= start_owner;
    end else if (pin_valid) begin
      pin_valid <= pin_word != pin_last_word;
      pin_word  <= pin_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= write_data[data_source];
  end

  // --------------------------------------------------------------------------
  // SRAM and read register
  // --------------------------------------------------------------------------

  logic [63:0] ram_data;

  sbm_bank_ram ram (
    .clk           (clk),
    .memory_enable (pin_valid),
    .write_enable  (pin_valid && !pin_owner[1]),
    .read_enable   (pin_valid && pin_owner[1]),
    .address       ({pin_slot, pin_word}),
    .write_data    (pin_data),
    .read_data     (ram_data)
  );

  always_ff @(posedge clk) begin
    read_data <= ram_data;
  end

endmodule
