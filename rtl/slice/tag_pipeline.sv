// ============================================================================
// tag_pipeline.sv
// Tag array, four-way compare and hazard checks
// ============================================================================

module tag_pipeline
  import ormara_pkg::*;
  import ormara_slice_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,

  // Tag array access from the remap stage
  input  logic                      tag_enable,
  input  logic                      tag_write,
  input  logic [SET_W-1:0]          tag_address,
  input  logic [LINE_W-1:0]         tag_write_data,

  input  logic                      remap_valid,
  input  remap_t                    remap_q,
  output logic                      kill,

  // Request fields at compare
  input  logic [TAG_W-1:0]          request_tag,
  input  logic [ENTRY_W-1:0]        request_value,

  // Buffer
  input  logic                      match,
  input  logic [WAYS-1:0]           held_ways,
  input  logic                      free_one,
  input  logic                      free_two,
  input  logic [ENTRY_INDEX_W-1:0]  first_free,
  input  logic [ENTRY_INDEX_W-1:0]  second_free,
  input  logic [ENTRY_INDEX_W-1:0]  reserved_index,
  input  entry_view_t               view,
  output entry_alloc_t              alloc_a,
  output entry_alloc_t              alloc_b,
  output logic                      install_done,
  output logic                      install_refused,
  output entry_state_t              install_next,
  output logic                      snapshot,
  output logic [1:0]                entries_taken,

  // Lock table
  input  logic                      locked,
  input  logic                      record_available,
  input  logic [RECORD_INDEX_W-1:0] record_free_index,
  input  logic                      record_line_write,
  input  logic [SET_W-1:0]          record_set,
  input  logic [WAY_W-1:0]          record_way,
  output record_alloc_t             record_alloc,
  output logic                      confirm,
  output logic                      cancel,
  output logic [RECORD_INDEX_W-1:0] tentative_index,

  // Input queue
  output logic                      queue_accept,

  // Migration engine
  output logic                      walk_result,
  output logic                      move_result,
  output logic                      engine_refused,
  output logic [LINE_W-1:0]         walk_row,

  output logic                      compare_valid,
  output compare_t                  compare_q
);

  // ==========================================================================
  // Tag SRAM
  // ==========================================================================

  logic [LINE_W-1:0] tag_row;

  sram_256x128 u_tags (
    .clk       (core_clk),
    .test_mode (test_mode),
    .enable    (tag_enable),
    .write     (tag_write),
    .addr      (tag_address),
    .write_data(tag_write_data),
    .read_data (tag_row)
  );

  assign walk_row = tag_row;

  // ==========================================================================
  // Victim randomizer
  // ==========================================================================

  logic [15:0] lfsr;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // ==========================================================================
  // Four-way compare
  // ==========================================================================

  issue_t              op;
  logic                live;
  logic [WAYS-1:0]     way_valid;
  logic [WAYS-1:0]     way_dirty;
  logic [LA_W-1:0]     way_la [WAYS];
  logic [WAYS-1:0]     hit_ways;
  logic                hit;
  logic [WAY_W-1:0]    hit_way;

  assign op   = remap_q.issue;
  assign kill = compare_valid & compare_q.squash;
  assign live = remap_valid & ~(kill & (op.kind == KIND_REQUEST));

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_valid[way] = remap_q.tag_read & tag_row[way*WAY_BITS + 31];
      way_dirty[way] = tag_row[way*WAY_BITS + 30];
      way_la[way]    = tag_row[way*WAY_BITS +: LA_W];
      hit_ways[way]  = way_valid[way] & (way_la[way] == op.la);
    end
  end

  assign hit = |hit_ways;

  always_comb begin
    hit_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (hit_ways[way]) begin
        hit_way = WAY_W'(way);
      end
    end
  end

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  // An invalid way goes first, else the first way from a random start. A way
  // that a buffer entry holds is never taken.

  logic [WAYS-1:0]  candidates;
  logic [WAYS-1:0]  empty_ways;
  logic [WAYS-1:0]  rotated;
  logic             victim_found;
  logic [WAY_W-1:0] victim_way;
  logic [WAY_W-1:0] empty_way;
  logic [WAY_W-1:0] random_way;
  logic             victim_valid;
  logic             victim_dirty;
  logic [LA_W-1:0]  victim_la;

  assign candidates   = ~held_ways;
  assign empty_ways   = candidates & ~way_valid;
  assign victim_found = |candidates;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      rotated[way] = candidates[WAY_W'(WAY_W'(way) + lfsr[1:0])];
    end
    empty_way  = '0;
    random_way = lfsr[1:0];
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (empty_ways[way]) begin
        empty_way = WAY_W'(way);
      end
      if (rotated[way]) begin
        random_way = WAY_W'(way) + lfsr[1:0];
      end
    end
  end

  assign victim_way   = (|empty_ways) ? empty_way : random_way;
  assign victim_valid = way_valid[victim_way];
  assign victim_dirty = way_valid[victim_way] & way_dirty[victim_way];
  assign victim_la    = way_la[victim_way];

  // ==========================================================================
  // Hazard checks and decisions
  // ==========================================================================

  compare_t          compare_next;
  record_alloc_t     record_fields;
  logic              refuse;
  logic [WAY_W-1:0]  row_way;
  logic [31:0]       row_word;

  logic              no_range;
  logic              releasing;
  logic              final_half;
  logic              in_previous;
  logic              pair_dead;
  logic              pass_in;
  logic              fill_op;
  logic [1:0]        hit_outcome;
  logic [SET_W-1:0]  target_set;
  logic              target_found;
  logic [WAY_W-1:0]  target_way;
  logic              target_valid;
  logic              target_dirty;
  logic [LA_W-1:0]   target_la;
  logic              lock_ok;
  logic              entries_ok;

  assign no_range    = ~remap_q.cur_valid & ~remap_q.prev_valid;
  assign releasing   = ~remap_q.cur_valid & remap_q.prev_valid;
  assign final_half  = ~op.dual | op.half;
  assign in_previous = op.half | releasing;
  assign pair_dead   = op.half & compare_valid & compare_q.pair_done;
  assign pass_in     = op.half & compare_valid & compare_q.pass;
  assign fill_op     = (op.op == OP_LOOKUP) | (op.op == OP_UPDATE);
  assign hit_outcome = in_previous ? OUT_HIT_PREV : OUT_HIT;

  // The old-set half fills into the new set that its new-set half examined
  assign target_set   = pass_in ? compare_q.pass_set     : remap_q.set;
  assign target_found = pass_in ? compare_q.victim_found : victim_found;
  assign target_way   = pass_in ? compare_q.victim_way   : victim_way;
  assign target_valid = pass_in ? compare_q.victim_valid : victim_valid;
  assign target_dirty = pass_in ? compare_q.victim_dirty : victim_dirty;
  assign target_la    = pass_in ? compare_q.victim_la    : victim_la;
  assign lock_ok      = ~target_valid | (pass_in ? compare_q.tentative : record_available);
  assign entries_ok   = free_one & (~target_dirty | free_two);

  always_comb begin
    compare_next        = '0;
    compare_next.kind   = op.kind;
    compare_next.tag    = request_tag;
    compare_next.word   = op.word;
    compare_next.record = record_free_index;
    refuse              = 1'b0;
    queue_accept        = 1'b0;

    alloc_a             = '0;
    alloc_a.index       = first_free;
    alloc_a.function_id = op.function_id;
    alloc_a.la          = op.la;
    alloc_a.set         = remap_q.set;
    alloc_a.op          = op.op;
    alloc_a.tag         = request_tag;
    alloc_a.value       = request_value;
    alloc_a.word        = op.word;

    alloc_b             = '0;
    alloc_b.index       = second_free;
    alloc_b.function_id = op.function_id;
    alloc_b.la          = target_la;

    record_fields       = '0;
    record_fields.set   = remap_q.set;
    record_fields.entry = op.index[ENTRY_INDEX_W-1:0];
    row_way             = hit_way;
    row_word            = '0;

    install_done        = 1'b0;
    install_refused     = 1'b0;
    install_next        = ENTRY_FREE;
    confirm             = 1'b0;
    cancel              = 1'b0;
    tentative_index     = compare_q.record;
    snapshot            = 1'b0;
    walk_result         = 1'b0;
    move_result         = 1'b0;
    engine_refused      = 1'b0;

    if (live) begin
      case (op.kind)

        // --------------------------------------------------------------------
        // Lookup halves
        // --------------------------------------------------------------------
        KIND_REQUEST: begin
          if (pair_dead) begin
            // Old-set half of a request that its new-set half answered
          end else if (no_range) begin
            if (match) begin
              refuse = 1'b1;
            end else begin
              queue_accept         = 1'b1;
              compare_next.answer  = 1'b1;
              compare_next.outcome = OUT_ERROR;
            end
          end else if (locked || match) begin
            refuse = 1'b1;
          end else if (hit) begin
            compare_next.answer    = 1'b1;
            compare_next.outcome   = hit_outcome;
            compare_next.way       = hit_way;
            compare_next.from_line = 1'b1;
            compare_next.value     = request_value;
            compare_next.data_read = 1'b1;
            compare_next.data_set  = remap_q.set;
            compare_next.data_way  = hit_way;

            // An update sets the dirty bit and merges its entry under the lock
            if (op.op == OP_UPDATE) begin
              refuse                   = ~record_available;
              record_fields.valid      = 1'b1;
              record_fields.way        = hit_way;
              record_fields.line_write = 1'b1;
              row_word                 = way_word(1'b1, 1'b1, op.la);
              compare_next.merge       = 1'b1;
            end

            // Clean or invalidate of a dirty line answers after its write
            // response, and its entry holds the way until then
            if ((op.op == OP_CLEAN || op.op == OP_INVALIDATE) && way_dirty[hit_way]) begin
              refuse                     = ~free_one;
              alloc_a.valid              = 1'b1;
              alloc_a.state              = ENTRY_WB_DATA;
              alloc_a.requested          = 1'b1;
              alloc_a.way                = hit_way;
              alloc_a.outcome            = hit_outcome;
              compare_next.answer        = 1'b0;
              compare_next.capture       = 1'b1;
              compare_next.capture_entry = first_free;
            end

            // Invalidate of a clean line
            if (op.op == OP_INVALIDATE && !way_dirty[hit_way]) begin
              refuse              = ~record_available;
              record_fields.valid = 1'b1;
              record_fields.way   = hit_way;
            end

            queue_accept           = ~refuse;
            compare_next.pair_done = ~final_half;
          end else if (!final_half) begin
            // New-set miss, decided by the old-set half with this set's victim
            compare_next.pass         = 1'b1;
            compare_next.pass_set     = remap_q.set;
            compare_next.victim_found = victim_found;
            compare_next.victim_way   = victim_way;
            compare_next.victim_valid = victim_valid;
            compare_next.victim_dirty = victim_dirty;
            compare_next.victim_la    = victim_la;

            // The victim's invalidation is prepared now and kept only if the
            // old set misses too
            if (fill_op && victim_found && victim_valid && record_available) begin
              record_fields.valid     = 1'b1;
              record_fields.tentative = 1'b1;
              record_fields.way       = victim_way;
              row_way                 = victim_way;
              compare_next.tentative  = 1'b1;
            end
          end else if (releasing) begin
            queue_accept         = 1'b1;
            compare_next.answer  = 1'b1;
            compare_next.outcome = OUT_ERROR;
          end else if (!fill_op) begin
            queue_accept         = 1'b1;
            compare_next.answer  = 1'b1;
            compare_next.outcome = OUT_MISS;
          end else if (!target_found || !lock_ok || !entries_ok) begin
            refuse = 1'b1;
          end else begin
            queue_accept    = 1'b1;
            alloc_a.valid   = 1'b1;
            alloc_a.state   = ENTRY_FILL_SEND;
            alloc_a.set     = target_set;
            alloc_a.way     = target_way;
            alloc_a.outcome = OUT_MISS;
            alloc_a.dirty   = op.op == OP_UPDATE;

            // A valid victim is invalidated before the lock is released, so
            // that a later update of it misses instead of writing a way that
            // the fill will overwrite
            if (target_valid && pass_in) begin
              confirm = 1'b1;
            end else if (target_valid) begin
              record_fields.valid = 1'b1;
              record_fields.set   = target_set;
              record_fields.way   = target_way;
              row_way             = target_way;
            end

            // Dirty victim
            if (target_dirty) begin
              alloc_b.valid              = 1'b1;
              alloc_b.state              = ENTRY_WB_DATA;
              compare_next.data_read     = 1'b1;
              compare_next.data_set      = target_set;
              compare_next.data_way      = target_way;
              compare_next.capture       = 1'b1;
              compare_next.capture_entry = second_free;
            end
          end

          cancel              = pass_in & compare_q.tentative & ~confirm;
          compare_next.squash = refuse;
        end

        // --------------------------------------------------------------------
        // Buffer entries
        // --------------------------------------------------------------------
        KIND_INSTALL: begin
          compare_next.tag  = view.tag;
          compare_next.word = '0;

          case (view.state)
            // Fill install, which answers the miss
            ENTRY_FILL_READY: begin
              refuse                        = locked | ~record_available;
              record_fields.valid           = 1'b1;
              record_fields.way             = view.way;
              record_fields.line_write      = 1'b1;
              record_fields.line_from_entry = 1'b1;
              row_way                       = view.way;
              row_word                      = way_word(1'b1, view.op == OP_UPDATE, view.la);
              install_next                  = ENTRY_WRITING;
              compare_next.answer           = 1'b1;
              compare_next.outcome          = OUT_MISS;
              compare_next.way              = view.way;
              compare_next.value            = view.value;
            end

            // Clean or invalidate after a good write response
            ENTRY_WB_DONE: begin
              refuse               = locked | ~record_available;
              record_fields.valid  = 1'b1;
              record_fields.way    = view.way;
              row_way              = view.way;
              row_word             = (view.op == OP_INVALIDATE) ? '0 :
                                     way_word(1'b1, 1'b0, view.la);
              install_next         = ENTRY_FREE;
              compare_next.answer  = 1'b1;
              compare_next.outcome = view.outcome;
              compare_next.flag    = 1'b1;
              compare_next.way     = view.way;
              compare_next.value   = view.data_word;
            end

            // Failed fill or clean, answered only
            ENTRY_FILL_ERROR, ENTRY_WB_ERROR: begin
              install_next         = ENTRY_FREE;
              compare_next.answer  = 1'b1;
              compare_next.outcome = OUT_ERROR;
              compare_next.flag    = 1'b1;
            end

            // Move install into the new set, evicting as a miss does
            ENTRY_MOVE_READY: begin
              refuse                        = locked | ~victim_found | ~record_available;
              record_fields.valid           = 1'b1;
              record_fields.way             = victim_way;
              record_fields.line_write      = 1'b1;
              record_fields.line_from_entry = 1'b1;
              row_way                       = victim_way;
              row_word                      = way_word(1'b1, view.dirty, view.la);
              install_next                  = ENTRY_WRITING;

              // The move's reserved entry takes a dirty victim, else it goes
              // back to the free pool
              alloc_b.valid       = 1'b1;
              alloc_b.index       = reserved_index;
              alloc_b.state       = victim_dirty ? ENTRY_WB_DATA : ENTRY_FREE;
              alloc_b.engine      = 1'b1;
              alloc_b.function_id = view.function_id;
              alloc_b.la          = victim_la;
              if (victim_dirty) begin
                compare_next.data_read     = 1'b1;
                compare_next.data_set      = remap_q.set;
                compare_next.data_way      = victim_way;
                compare_next.capture       = 1'b1;
                compare_next.capture_entry = reserved_index;
              end
            end

            default: refuse = 1'b1;
          endcase

          install_done    = ~refuse;
          install_refused = refuse;
        end

        // --------------------------------------------------------------------
        // Lock record write, whose tag row went in at the remap edge
        // --------------------------------------------------------------------
        KIND_WRITE: begin
          compare_next.data_write = record_line_write;
          compare_next.data_set   = record_set;
          compare_next.data_way   = record_way;
          compare_next.record     = op.index[RECORD_INDEX_W-1:0];
        end

        // --------------------------------------------------------------------
        // Migration
        // --------------------------------------------------------------------
        KIND_WALK: begin
          walk_result    = 1'b1;
          engine_refused = locked;
        end

        // A line that has left the old set, or whose new set is the old one,
        // needs nothing
        KIND_MOVE: begin
          move_result = 1'b1;
          if (hit && !(remap_q.cur_valid && remap_q.new_set == remap_q.set)) begin
            refuse              = locked | match | ~record_available;
            record_fields.valid = 1'b1;
            record_fields.way   = hit_way;

            // A move takes the line and a reserved entry for its victim
            if (remap_q.cur_valid) begin
              refuse         = refuse | ~free_two;
              alloc_a.valid  = 1'b1;
              alloc_a.state  = ENTRY_MOVE_DATA;
              alloc_a.set    = remap_q.new_set;
              alloc_a.dirty  = way_dirty[hit_way];
              alloc_a.engine = 1'b1;
              alloc_b.valid  = 1'b1;
              alloc_b.state  = ENTRY_RESERVED;
              alloc_b.engine = 1'b1;
            end

            // A release writes back a dirty line and drops a clean one
            if (!remap_q.cur_valid && way_dirty[hit_way]) begin
              refuse               = refuse | ~free_one;
              alloc_a.valid        = 1'b1;
              alloc_a.state        = ENTRY_WB_DATA;
              alloc_a.from_release = 1'b1;
              alloc_a.engine       = 1'b1;
            end

            if (alloc_a.valid) begin
              compare_next.data_read     = 1'b1;
              compare_next.data_set      = remap_q.set;
              compare_next.data_way      = hit_way;
              compare_next.capture       = 1'b1;
              compare_next.capture_entry = first_free;
            end
          end
          engine_refused = refuse;
        end

        KIND_TABLE: snapshot = 1'b1;

        default: refuse = 1'b0;
      endcase

      // A refused operation leaves nothing behind but its squash
      if (refuse) begin
        queue_accept           = 1'b0;
        compare_next.answer    = 1'b0;
        compare_next.data_read = 1'b0;
        compare_next.merge     = 1'b0;
        compare_next.capture   = 1'b0;
        compare_next.pair_done = 1'b0;
        alloc_a.valid          = 1'b0;
        alloc_b.valid          = 1'b0;
        record_fields.valid    = 1'b0;
      end
    end
  end

  // A move install turns its own reserved entry into the victim, so only
  // other allocations take entries from the free pool
  assign entries_taken = 2'(alloc_a.valid) + 2'(alloc_b.valid & (op.kind != KIND_INSTALL));

  // ==========================================================================
  // Lock record row
  // ==========================================================================

  always_comb begin
    record_alloc = record_fields;
    for (int way = 0; way < WAYS; way++) begin
      record_alloc.row[way*WAY_BITS +: WAY_BITS] =
        (WAY_W'(way) == row_way) ? row_word : tag_row[way*WAY_BITS +: WAY_BITS];
    end
  end

  // ==========================================================================
  // Compare register
  // ==========================================================================

  logic compare_clk;

  clock_gate u_compare_gate (
    .clk        (core_clk),
    .enable     (live),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_q <= compare_next;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= live;
    end
  end

endmodule
