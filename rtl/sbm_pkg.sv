// ============================================================================
// sbm_pkg.sv  Shared constants and group-to-core record types
// ============================================================================

// Constants here are shared by both sides of the block, so a file that
// compiles the package alone does not use all of them.
/* verilator lint_off UNUSEDPARAM */

package sbm_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int CELL_BYTES        = 32;
  localparam int BEAT_BYTES        = 4;
  localparam int WORD_BYTES        = 8;
  localparam int BEATS_PER_CELL    = CELL_BYTES / BEAT_BYTES;
  localparam int WORDS_PER_CELL    = CELL_BYTES / WORD_BYTES;
  localparam int BEATS_PER_WORD    = WORD_BYTES / BEAT_BYTES;

  localparam int NUM_PORTS         = 8;
  localparam int NUM_GROUPS        = 2;
  localparam int PORTS_PER_GROUP   = NUM_PORTS / NUM_GROUPS;
  localparam int NUM_CLASSES       = 8;
  localparam int NUM_QUEUES        = NUM_PORTS * NUM_CLASSES;
  localparam int NUM_CONTEXTS      = PORTS_PER_GROUP * 2;

  localparam int SLOTS_PER_BANK    = 128;
  localparam int CELL_ADDR_WIDTH   = 10;
  localparam int MAX_CELLS         = 1024;

  localparam int INGRESS_FIFO_DEPTH = 8;
  localparam int EGRESS_FIFO_DEPTH  = 16;

  // Cells of one egress context between the reader and the FIFO read side
  localparam int EGRESS_CONTEXT_CELLS = 4;

  // --------------------------------------------------------------------------
  // Stream fields
  // --------------------------------------------------------------------------

  localparam int IN_TUSER_WIDTH    = 11;
  localparam int IN_TUSER_FIRST    = 10;
  localparam int IN_TUSER_ERR      = 9;
  localparam int IN_TUSER_TC_LSB   = 6;
  localparam int IN_TUSER_DEST_LSB = 3;
  localparam int IN_TUSER_EXPRESS  = 2;
  localparam int IN_TUSER_PORT_LSB = 0;

  localparam int OUT_TUSER_WIDTH   = 4;
  localparam int OUT_TUSER_ABORT   = 3;
  localparam int OUT_TUSER_EXPRESS = 2;
  localparam int OUT_TUSER_PORT_LSB = 0;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  localparam logic [15:0] CONFIG_ETHERTYPE     = 16'h88B5;

  localparam logic [15:0] ADDR_GROUP_ENABLE    = 16'h0001;
  localparam logic [15:0] ADDR_EXPRESS_MASK    = 16'h0002;
  localparam logic [15:0] ADDR_HASH_SEED       = 16'h0003;
  localparam logic [15:0] ADDR_PORT_LIMIT_BASE = 16'h0010;

  localparam logic [1:0]  RESET_GROUP_ENABLE   = 2'b11;
  localparam logic [7:0]  RESET_EXPRESS_MASK   = 8'h80;
  localparam logic [15:0] RESET_HASH_SEED      = 16'h0000;
  localparam logic [10:0] RESET_PORT_LIMIT     = 11'd1024;

  // --------------------------------------------------------------------------
  // Group control timing, in core cycles
  // --------------------------------------------------------------------------

  localparam int CLOCK_STOP_CYCLES      = 16;
  localparam int DISABLE_TIMEOUT_CYCLES = 64;
  localparam int MIN_RESET_CYCLES       = 16;

  // --------------------------------------------------------------------------
  // Ingress cell record, packer to writer
  // --------------------------------------------------------------------------

  // context_id is {port[1:0], express}. count 0 means 32 bytes.
  typedef struct packed {
    logic [CELL_BYTES*8-1:0] data;
    logic [2:0]              context_id;
    logic [5:0]              dest_queue;
    logic                    first;
    logic                    last;
    logic [4:0]              count;
    logic                    err;
  } sbm_ingress_cell_t;

  localparam int INGRESS_CELL_WIDTH = $bits(sbm_ingress_cell_t);

  // --------------------------------------------------------------------------
  // Egress word record, reader to unpacker
  // --------------------------------------------------------------------------

  // bytes counts valid bytes from byte 0, 1 to 8. aborted is only read with frame_end.
  typedef struct packed {
    logic [WORD_BYTES*8-1:0] data;
    logic [3:0]              bytes;
    logic [1:0]              port;
    logic                    express;
    logic                    cell_end;
    logic                    frame_end;
    logic                    aborted;
  } sbm_egress_word_t;

  localparam int EGRESS_WORD_WIDTH = $bits(sbm_egress_word_t);

endpackage

/* verilator lint_on UNUSEDPARAM */
