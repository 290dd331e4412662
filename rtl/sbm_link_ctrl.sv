// ============================================================================
// sbm_link_ctrl.sv  Link RAM ports, arbitration and forwarding
// ============================================================================

module sbm_link_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  // Writes, never two to one RAM in a cycle
  input  logic [1:0]       write_valid,
  input  logic [1:0][9:0]  write_address,
  input  logic [1:0][15:0] write_entry,

  // Reads from reader A, reader B and reclaim
  input  logic [2:0]       read_valid,
  input  logic [2:0][9:0]  read_address,
  output logic [2:0]       read_grant,

  // Read results, two cycles after the grant
  output logic [2:0]       result_valid,
  output logic [2:0][15:0] result_entry
);

  // ==========================================================================
  // Write pin registers
  // ==========================================================================

  logic [1:0]       pin_write;
  logic [1:0][8:0]  pin_write_address;
  logic [1:0][15:0] pin_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_write <= '0;
    end else begin
      for (int ram = 0; ram < 2; ram++) begin
        pin_write[ram] <= (write_valid[0] && write_address[0][9] == ram[0])
                       || (write_valid[1] && write_address[1][9] == ram[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 2; ram++) begin
      if (write_valid[1] && write_address[1][9] == ram[0]) begin
        pin_write_address[ram] <= write_address[1][8:0];
        pin_write_data[ram]    <= write_entry[1];
      end else begin
        pin_write_address[ram] <= write_address[0][8:0];
        pin_write_data[ram]    <= write_entry[0];
      end
    end
  end

  // ==========================================================================
  // Read arbitration
  // ==========================================================================

  // Priority rotates over the three requesters each cycle.
  logic [1:0] rotation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else begin
      rotation <= (rotation == 2'd2) ? 2'd0 : rotation + 2'd1;
    end
  end

  logic [1:0]      ram_read;
  logic [1:0][8:0] ram_read_address;
  logic [1:0][1:0] ram_reader;
  logic [1:0]      ram_written;

  // A requester wins its RAM unless a requester earlier in the rotation
  // wants the same RAM. Each address is compared with the pending write
  // before the arbitration picks one.
  logic [2:0] first_in_turn;

  always_comb begin
    for (int requester = 0; requester < 3; requester++) begin
      first_in_turn[requester] = 1'b1;
      for (int other = 0; other < 3; other++) begin
        if (other != requester && read_valid[other]
            && read_address[other][9] == read_address[requester][9]
            && ahead(rotation, other, requester)) begin
          first_in_turn[requester] = 1'b0;
        end
      end
      read_grant[requester] = read_valid[requester] && first_in_turn[requester];
    end
    for (int ram = 0; ram < 2; ram++) begin
      ram_read[ram]         = 1'b0;
      ram_read_address[ram] = read_address[0][8:0];
      ram_reader[ram]       = 2'd0;
      ram_written[ram]      = read_address[0][8:0] == pin_write_address[ram];
      for (int requester = 0; requester < 3; requester++) begin
        if (read_grant[requester] && read_address[requester][9] == ram[0]) begin
          ram_read[ram]         = 1'b1;
          ram_read_address[ram] = read_address[requester][8:0];
          ram_reader[ram]       = 2'(requester);
          ram_written[ram]      = read_address[requester][8:0] == pin_write_address[ram];
        end
      end
    end
  end

  // Order of the requesters in the rotation: rotation names the first.
  function automatic logic ahead(input logic [1:0] turn, input int first, input int second);
    int first_place;
    int second_place;
    first_place  = (first - int'(turn) + 3) % 3;
    second_place = (second - int'(turn) + 3) % 3;
    ahead        = first_place < second_place;
  endfunction

  // ==========================================================================
  // RAMs
  // ==========================================================================

  // The macro returns undefined data when a cell is read in the cycle its
  // entry is written, so the write data is kept and returned instead.
  logic [1:0]       forward;
  logic [1:0][15:0] forward_data;
  logic [1:0]       read_done;
  logic [1:0][1:0]  read_owner;
  logic [1:0][15:0] ram_data;

  for (genvar ram = 0; ram < 2; ram++) begin : g_ram
    sbm_link_ram link_ram (
      .clk           (clk),
      .write_enable  (pin_write[ram]),
      .write_address (pin_write_address[ram]),
      .write_data    (pin_write_data[ram]),
      .write_mask    (16'hffff),
      .read_enable   (ram_read[ram]),
      .read_address  (ram_read_address[ram]),
      .read_data     (ram_data[ram])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= ram_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 2; ram++) begin
      forward[ram]      <= pin_write[ram] && ram_written[ram];
      forward_data[ram] <= pin_write_data[ram];
      read_owner[ram]   <= ram_reader[ram];
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // The read data is registered at the macro pins without any logic before
  // it, because clock to DOUT takes most of the cycle. The forward select and
  // the requester select follow the register.
  logic [1:0][15:0] ram_capture;
  logic [1:0]       capture_forward;
  logic [1:0][15:0] capture_forward_data;
  logic [1:0]       capture_done;
  logic [1:0][1:0]  capture_owner;

  always_ff @(posedge clk) begin
    ram_capture          <= ram_data;
    capture_forward      <= forward;
    capture_forward_data <= forward_data;
    capture_owner        <= read_owner;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done <= '0;
    end else begin
      capture_done <= read_done;
    end
  end

  always_comb begin
    for (int requester = 0; requester < 3; requester++) begin
      result_valid[requester] = (capture_done[0] && capture_owner[0] == 2'(requester))
                             || (capture_done[1] && capture_owner[1] == 2'(requester));
      if (capture_done[1] && capture_owner[1] == 2'(requester)) begin
        result_entry[requester] = capture_forward[1] ? capture_forward_data[1] : ram_capture[1];
      end else begin
        result_entry[requester] = capture_forward[0] ? capture_forward_data[0] : ram_capture[0];
      end
    end
  end

endmodule
