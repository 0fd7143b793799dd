// ============================================================================
// ormara_slice_pkg.sv
// Slice operation codes, stage records and buffer states
// ============================================================================

package ormara_slice_pkg;

  import ormara_pkg::*;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int QUEUE_INDEX_W       = $clog2(INPUT_QUEUE_DEPTH);
  localparam int LOCK_RECORDS        = 4;
  localparam int RECORD_INDEX_W      = 2;
  localparam int RESP_QUEUE_DEPTH    = 8;
  localparam int ENTRY_INDEX_W       = (BUFFER_DEPTH > 1) ? $clog2(BUFFER_DEPTH) : 1;
  localparam int OP_INDEX_W          = (ENTRY_INDEX_W > QUEUE_INDEX_W) ? ENTRY_INDEX_W : QUEUE_INDEX_W;
  localparam int COUNT_W             = 4;
  localparam int WAY_BITS            = LINE_W / WAYS;

  // ==========================================================================
  // Operation kinds
  // ==========================================================================

  typedef enum logic [2:0] {
    KIND_REQUEST = 3'd0,
    KIND_WRITE   = 3'd1,
    KIND_INSTALL = 3'd2,
    KIND_WALK    = 3'd3,
    KIND_MOVE    = 3'd4,
    KIND_TABLE   = 3'd5,
    KIND_CLEAR   = 3'd6
  } op_kind_t;

  // ==========================================================================
  // Buffer entry states
  // ==========================================================================

  typedef enum logic [3:0] {
    ENTRY_FREE       = 4'd0,
    ENTRY_RESERVED   = 4'd1,
    ENTRY_FILL_SEND  = 4'd2,
    ENTRY_FILL_WAIT  = 4'd3,
    ENTRY_FILL_READY = 4'd4,
    ENTRY_FILL_ERROR = 4'd5,
    ENTRY_WB_DATA    = 4'd6,
    ENTRY_WB_SEND    = 4'd7,
    ENTRY_WB_WAIT    = 4'd8,
    ENTRY_WB_DONE    = 4'd9,
    ENTRY_WB_ERROR   = 4'd10,
    ENTRY_MOVE_DATA  = 4'd11,
    ENTRY_MOVE_READY = 4'd12,
    ENTRY_WRITING    = 4'd13
  } entry_state_t;

  // ==========================================================================
  // Stage records
  // ==========================================================================

  // Issue stage
  typedef struct packed {
    op_kind_t               kind;
    logic [FUNC_W-1:0]      function_id;
    logic [LA_W-1:0]        la;
    logic [1:0]             op;
    logic [1:0]             word;
    logic                   dual;
    logic                   half;
    logic [SET_W-1:0]       set_field;
    logic [OP_INDEX_W-1:0]  index;
  } issue_t;

  // Remap stage
  typedef struct packed {
    issue_t                 issue;
    logic [SET_W-1:0]       set;
    logic [SET_W-1:0]       new_set;
    logic                   tag_read;
    logic                   cur_valid;
    logic                   prev_valid;
    logic [3:0]             prev_size;
  } remap_t;

  // Compare stage
  typedef struct packed {
    op_kind_t               kind;
    logic                   squash;
    logic                   answer;
    logic [TAG_W-1:0]       tag;
    logic [1:0]             outcome;
    logic                   flag;
    logic [WAY_W-1:0]       way;
    logic [ENTRY_W-1:0]     value;
    logic                   from_line;
    logic [1:0]             word;
    logic                   data_read;
    logic                   data_write;
    logic [SET_W-1:0]       data_set;
    logic [WAY_W-1:0]       data_way;
    logic                   merge;
    logic [RECORD_INDEX_W-1:0] record;
    logic                   capture;
    logic [ENTRY_INDEX_W-1:0] capture_entry;
    logic                   pair_done;
    logic                   pass;
    logic [SET_W-1:0]       pass_set;
    logic                   victim_found;
    logic [WAY_W-1:0]       victim_way;
    logic                   victim_valid;
    logic                   victim_dirty;
    logic [LA_W-1:0]        victim_la;
    logic                   tentative;
  } compare_t;

  // Data stage
  typedef struct packed {
    logic                   answer;
    logic [TAG_W-1:0]       tag;
    logic [1:0]             outcome;
    logic                   flag;
    logic [WAY_W-1:0]       way;
    logic [ENTRY_W-1:0]     value;
    logic                   from_line;
    logic [1:0]             word;
    logic [WAY_W-1:0]       data_way;
    logic                   merge;
    logic [RECORD_INDEX_W-1:0] record;
    logic                   capture;
    logic [ENTRY_INDEX_W-1:0] capture_entry;
  } data_t;

  // ==========================================================================
  // Buffer commands and views
  // ==========================================================================

  // Entry allocation or rewrite at the compare edge
  typedef struct packed {
    logic                   valid;
    logic [ENTRY_INDEX_W-1:0] index;
    entry_state_t           state;
    logic                   requested;
    logic                   from_release;
    logic                   engine;
    logic [FUNC_W-1:0]      function_id;
    logic [LA_W-1:0]        la;
    logic [SET_W-1:0]       set;
    logic [WAY_W-1:0]       way;
    logic [1:0]             op;
    logic [TAG_W-1:0]       tag;
    logic [ENTRY_W-1:0]     value;
    logic [1:0]             word;
    logic [1:0]             outcome;
    logic                   dirty;
  } entry_alloc_t;

  // Entry fields kept from allocation
  typedef struct packed {
    logic                   requested;
    logic                   from_release;
    logic [FUNC_W-1:0]      function_id;
    logic [LA_W-1:0]        la;
    logic [SET_W-1:0]       set;
    logic [WAY_W-1:0]       way;
    logic [1:0]             op;
    logic [TAG_W-1:0]       tag;
    logic [1:0]             word;
    logic [1:0]             outcome;
    logic                   dirty;
  } entry_info_t;

  // Entry fields seen by an install at compare
  typedef struct packed {
    entry_state_t           state;
    logic [FUNC_W-1:0]      function_id;
    logic [LA_W-1:0]        la;
    logic [WAY_W-1:0]       way;
    logic [1:0]             op;
    logic [TAG_W-1:0]       tag;
    logic [ENTRY_W-1:0]     value;
    logic [1:0]             outcome;
    logic                   dirty;
    logic [ENTRY_W-1:0]     data_word;
  } entry_view_t;

  // Lock record allocation at the compare edge
  typedef struct packed {
    logic                   valid;
    logic                   tentative;
    logic [SET_W-1:0]       set;
    logic [WAY_W-1:0]       way;
    logic [LINE_W-1:0]      row;
    logic                   line_write;
    logic                   line_from_entry;
    logic [ENTRY_INDEX_W-1:0] entry;
  } record_alloc_t;

  // Slice response without the slice number
  typedef struct packed {
    logic [TAG_W-1:0]       tag;
    logic [1:0]             outcome;
    logic                   flag;
    logic [WAY_W-1:0]       way;
    logic [ENTRY_W-1:0]     entry;
  } response_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Index of the lowest set bit
  function automatic logic [3:0] lowest_index(input logic [15:0] bits);
    logic [3:0] result;
    result = '0;
    for (int position = 15; position >= 0; position--) begin
      if (bits[position]) begin
        result = 4'(position);
      end
    end
    return result;
  endfunction

  // Tag way word
  function automatic logic [WAY_BITS-1:0] way_word(input logic valid, input logic dirty,
                                                    input logic [LA_W-1:0] la);
    return {valid, dirty, la};
  endfunction

endpackage
