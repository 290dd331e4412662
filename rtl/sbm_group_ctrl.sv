// ============================================================================
// sbm_group_ctrl.sv  Port group resets, disable and clock stop
// ============================================================================

module sbm_group_ctrl
  import sbm_pkg::*;
#(
  parameter bit CAN_DISABLE = 1'b1
) (
  input  logic scan_mode,

  // Core side
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic rst_core_n,
  input  logic group_enable,
  output logic group_clear,

  // Group side
  input  logic clk_group,
  input  logic rst_group_n,
  input  logic frames_closed,
  output logic group_rst_n,
  output logic group_fifo_rst_n,
  output logic frame_rst_n,
  output logic group_hold
);

  typedef enum logic [1:0] {
    STATE_RUN   = 2'd0,
    STATE_DRAIN = 2'd1,
    STATE_OFF   = 2'd2
  } state_t;

  logic       group_allow;
  logic       drain_request;
  logic       drain_done;
  logic [2:0] clock_gray;

  // ==========================================================================
  // Group side resets
  // ==========================================================================

  // The port reset alone clears the open egress frame flags and the clock
  // counter, so neither is lost to a disable or a clock stop.
  sbm_reset_sync u_port_rst (
    .clk       (clk_group),
    .rst_in_n  (rst_group_n),
    .scan_mode (scan_mode),
    .rst_out_n (frame_rst_n)
  );

  // group_allow comes from the core, so a disable or a stopped clock asserts
  // this reset without a group clock edge. Scan mode masks it so that only
  // pins drive resets during shift.
  sbm_reset_sync u_group_rst (
    .clk       (clk_group),
    .rst_in_n  (rst_group_n & (group_allow | scan_mode)),
    .scan_mode (scan_mode),
    .rst_out_n (group_rst_n)
  );

  logic core_rst_group_n;

  sbm_reset_sync u_core_rst (
    .clk       (clk_group),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_group_n)
  );

  assign group_fifo_rst_n = group_rst_n & core_rst_group_n;

  // ==========================================================================
  // Group side hold and drain handshake
  // ==========================================================================

  logic core_running;
  logic drain_seen;

  sbm_sync u_core_state_sync (
    .clk      (clk_group),
    .rst_n    (group_rst_n),
    .async_in (core_rst_group_n),
    .sync_out (core_running)
  );

  sbm_sync u_drain_sync (
    .clk      (clk_group),
    .rst_n    (group_rst_n),
    .async_in (drain_request),
    .sync_out (drain_seen)
  );

  always_ff @(posedge clk_group or negedge group_rst_n) begin
    if (!group_rst_n) begin
      group_hold <= 1'b1;
      drain_done <= 1'b0;
    end else begin
      group_hold <= ~core_running | drain_seen;
      drain_done <= drain_seen & group_hold & frames_closed;
    end
  end

  // Clock activity counter
  // A 3-bit Gray count sampled by the core changes on every group edge, so
  // no legal pair of clock frequencies can alias it into looking stopped.
  logic [2:0] clock_count;

  always_ff @(posedge clk_group or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      clock_count <= '0;
      clock_gray  <= '0;
    end else begin
      clock_count <= clock_count + 3'd1;
      clock_gray  <= (clock_count + 3'd1) ^ ((clock_count + 3'd1) >> 1);
    end
  end

  // ==========================================================================
  // Core side clock stop detection
  // ==========================================================================

  logic [2:0] gray_seen;
  logic [2:0] gray_last;
  logic [4:0] idle_cycles;
  logic [4:0] idle_next;
  logic       running_next;

  sbm_sync #(
    .WIDTH (3)
  ) u_gray_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (clock_gray),
    .sync_out (gray_seen)
  );

  assign idle_next    = (gray_seen != gray_last)                     ? 5'd0 :
                        (idle_cycles == 5'(CLOCK_STOP_CYCLES))       ? idle_cycles :
                                                                       idle_cycles + 5'd1;
  assign running_next = idle_next != 5'(CLOCK_STOP_CYCLES);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gray_last   <= '0;
      idle_cycles <= '0;
    end else begin
      gray_last   <= gray_seen;
      idle_cycles <= idle_next;
    end
  end

  // ==========================================================================
  // Core side enable sequence
  // ==========================================================================

  // A disable first holds the group through its own clock (tready low, open
  // egress frames closed) and waits for the group to report it. The reset
  // follows the report, or the timeout if the clock is stopped or the MAC row
  // holds tready low. A re-enable waits until the reset has lasted 16 cycles.
  state_t     state;
  state_t     state_next;
  logic [5:0] timer;
  logic [5:0] timer_next;
  logic       drain_acked;
  logic       allow_next;

  sbm_sync u_done_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (drain_done),
    .sync_out (drain_acked)
  );

  always_comb begin
    state_next = state;
    timer_next = timer;
    case (state)
      STATE_RUN: begin
        if (CAN_DISABLE && !group_enable) begin
          state_next = STATE_DRAIN;
          timer_next = '0;
        end
      end
      STATE_DRAIN: begin
        if (drain_acked || timer == 6'(DISABLE_TIMEOUT_CYCLES - 1)) begin
          state_next = STATE_OFF;
          timer_next = '0;
        end else begin
          timer_next = timer + 6'd1;
        end
      end
      default: begin
        if (timer != 6'(MIN_RESET_CYCLES - 1)) begin
          timer_next = timer + 6'd1;
        end else if (group_enable) begin
          state_next = STATE_RUN;
        end
      end
    endcase
  end

  assign allow_next = (state_next != STATE_OFF) & running_next;

  // Port reset into the core
  // The pin is captured asynchronously so that a short pulse is not missed,
  // then synchronized, so the clear reaches core logic on a clock edge. The
  // ingress write pointer reaches the writer one core cycle after the clear.
  logic port_capture_n;
  logic port_released;

  sbm_reset_sync u_port_capture (
    .clk       (clk_core),
    .rst_in_n  (rst_group_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_capture_n)
  );

  sbm_sync u_port_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (port_capture_n),
    .sync_out (port_released)
  );

  // Clear length
  // A clock that restarts around its stop detection, or a short pulse on the
  // port reset, would otherwise give a clear of a few cycles, while a cell
  // read or write that started before it still has words in its pipeline.
  // Every clear, and the group reset with it, therefore lasts at least
  // MIN_RESET_CYCLES. A core reset empties the core's pipelines itself and is
  // no reset of the group, so the count leaves it at its end: the clear then
  // lasts only while the port reset synchronizer fills, and group_allow stays
  // high.
  logic [5:0] clear_cycles;
  logic       clear_short;

  assign clear_short = group_clear && clear_cycles != 6'(MIN_RESET_CYCLES - 1);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state         <= STATE_RUN;
      timer         <= '0;
      drain_request <= 1'b0;
      group_allow   <= 1'b1;
      group_clear   <= 1'b1;
      clear_cycles  <= 6'(MIN_RESET_CYCLES - 1);
    end else begin
      state         <= state_next;
      timer         <= timer_next;
      drain_request <= state_next != STATE_RUN;
      group_allow   <= allow_next & ~clear_short;
      group_clear   <= ~allow_next | ~port_released | clear_short;
      clear_cycles  <= group_clear ? clear_cycles + 6'(clear_short) : 6'd0;
    end
  end

endmodule
