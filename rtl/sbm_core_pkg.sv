// ============================================================================
// sbm_core_pkg.sv  Core-side record types and link entry fields
// ============================================================================

package sbm_core_pkg;

  // --------------------------------------------------------------------------
  // Link entry {count[15:11], last[10], next[9:0]}
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [4:0] count;
    logic       last;
    logic [9:0] next;
  } sbm_link_entry_t;

  // A non-last cell has count 0, so a count on a non-last cell marks the end
  // of an aborted frame. The cell is then sent up to byte 31, and that beat
  // carries the abort.
  localparam logic [4:0] ABORT_MARK = 5'd31;

  // --------------------------------------------------------------------------
  // Queue events from the writers
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    EVENT_LINK     = 3'd0,
    EVENT_CT_FIRST = 3'd1,
    EVENT_CT_NEXT  = 3'd2,
    EVENT_CT_LAST  = 3'd3,
    EVENT_CT_ABORT = 3'd4,
    EVENT_SF_DONE  = 3'd5,
    EVENT_SF_DROP  = 3'd6
  } sbm_event_kind_t;

  // tail is the new cell (CT) or the chain tail (SF). previous, when
  // has_previous is set, is linked to tail inside a private chain.
  typedef struct packed {
    sbm_event_kind_t kind;
    logic [5:0]      queue_id;
    logic [3:0]      owner;
    logic [9:0]      tail;
    logic [9:0]      head;
    logic [9:0]      previous;
    logic            has_previous;
    logic [4:0]      count;
  } sbm_event_t;

  // --------------------------------------------------------------------------
  // Notices to the readers
  // --------------------------------------------------------------------------

  // after is the old queue tail. An append links next behind it; an abort
  // ends the open frame at it, and next is set only when a pending chain
  // follows.
  typedef struct packed {
    logic       valid;
    logic       aborted;
    logic [5:0] queue_id;
    logic [9:0] after;
    logic       has_next;
    logic [9:0] next;
  } sbm_notice_t;

endpackage
