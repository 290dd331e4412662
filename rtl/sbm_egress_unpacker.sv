// ============================================================================
// sbm_egress_unpacker.sv  Egress words to 32-bit beats
// ============================================================================

module sbm_egress_unpacker
  import sbm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       frame_rst_n,
  input  logic                       close_request,

  // Egress FIFO read side
  input  logic                       word_valid,
  input  sbm_egress_word_t           word,
  output logic                       word_pop,

  // MAC row stream
  output logic [31:0]                out_tdata,
  output logic [3:0]                 out_tkeep,
  output logic                       out_tlast,
  output logic                       out_tvalid,
  output logic [OUT_TUSER_WIDTH-1:0] out_tuser,
  input  logic                       out_tready,

  output logic                       frames_closed
);

  function automatic logic [3:0] keep_for(logic [2:0] bytes);
    case (bytes)
      3'd1:    return 4'b0001;
      3'd2:    return 4'b0011;
      3'd3:    return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  // ==========================================================================
  // Open frames on the wire
  // ==========================================================================

  // One flag per (port, express), set by a beat without tlast and cleared by
  // a tlast beat. Only the port reset clears them, so frames cut off by a
  // stopped clock or a disable are still closed once the group runs again.
  logic [NUM_CONTEXTS-1:0] open_flags;
  logic [NUM_CONTEXTS-1:0] flags_after;
  logic [2:0]              out_context;
  logic                    accept;
  logic                    advance;

  assign accept      = out_tvalid & out_tready;
  assign advance     = ~out_tvalid | out_tready;
  assign out_context = {out_tuser[OUT_TUSER_PORT_LSB +: 2], out_tuser[OUT_TUSER_EXPRESS]};

  always_comb begin
    flags_after = open_flags;
    if (accept) begin
      flags_after[out_context] = ~out_tlast;
    end
  end

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      open_flags <= '0;
    end else begin
      open_flags <= flags_after;
    end
  end

  // ==========================================================================
  // Closing
  // ==========================================================================

  // Closing starts out of reset and on request, and lasts until every open
  // frame has had its abort beat and no beat is left waiting for tready.
  logic       closing;
  logic       closing_now;
  logic       closing_next;
  logic [2:0] close_context;

  assign closing_now  = closing | close_request;
  assign closing_next = close_request | (closing & ((|flags_after) | (out_tvalid & ~out_tready)));

  always_comb begin
    close_context = '0;
    for (int c = NUM_CONTEXTS - 1; c >= 0; c--) begin
      if (flags_after[c]) begin
        close_context = 3'(c);
      end
    end
  end

  // ==========================================================================
  // Beat selection
  // ==========================================================================

  logic       upper_half;
  logic [2:0] beat_bytes;
  logic       word_last_beat;
  logic       beat_last;

  assign beat_bytes     = upper_half ? 3'(word.bytes - 4'd4) :
                          (word.bytes > 4'd4) ? 3'd4 : 3'(word.bytes);
  assign word_last_beat = upper_half | (word.bytes <= 4'd4);
  assign beat_last      = word.frame_end & word_last_beat;
  assign word_pop       = advance & ~closing_now & word_valid & word_last_beat;

  // cell_end only matters to the reader, which keeps cells whole
  logic unused_cell_end;

  assign unused_cell_end = word.cell_end;

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing    <= 1'b1;
      upper_half <= 1'b0;
      out_tvalid <= 1'b0;
      out_tdata  <= '0;
      out_tkeep  <= '0;
      out_tlast  <= 1'b0;
      out_tuser  <= '0;
    end else begin
      closing <= closing_next;

      if (advance) begin
        if (closing_now) begin
          upper_half <= 1'b0;
          out_tvalid <= |flags_after;
          out_tdata  <= '0;
          out_tkeep  <= 4'b0001;
          out_tlast  <= 1'b1;
          out_tuser  <= {1'b1, close_context[0], close_context[2:1]};
        end else if (word_valid) begin
          upper_half <= ~word_last_beat;
          out_tvalid <= 1'b1;
          out_tdata  <= upper_half ? word.data[63:32] : word.data[31:0];
          out_tkeep  <= beat_last ? keep_for(beat_bytes) : 4'b1111;
          out_tlast  <= beat_last;
          out_tuser  <= {beat_last & word.aborted, word.express, word.port};
        end else begin
          out_tvalid <= 1'b0;
        end
      end
    end
  end

  // Closed status, for the disable handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_closed <= 1'b0;
    end else begin
      frames_closed <= closing & ~(|flags_after) & ~(out_tvalid & ~out_tready);
    end
  end

endmodule
