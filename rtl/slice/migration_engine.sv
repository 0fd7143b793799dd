// ============================================================================
// migration_engine.sv
// Walk of a migrating function's previous range
// ============================================================================

module migration_engine
  import ormara_pkg::*;
  import ormara_slice_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cfg_mig_start,
  input  logic [FUNC_W-1:0] cfg_mig_function,
  output logic              cfg_mig_done,
  output logic              cfg_mig_error,

  input  logic              table_busy,
  input  logic              wait_clear,
  input  logic              engine_busy,
  input  logic              release_error,

  output logic              engine_valid,
  output issue_t            engine_op,
  input  logic              engine_grant,

  input  logic              walk_result,
  input  logic              move_result,
  input  logic              engine_refused,
  input  logic [LINE_W-1:0] walk_row,
  input  logic              walk_prev_valid,
  input  logic [3:0]        walk_prev_size,
  input  logic [WAY_W-1:0]  result_way
);

  typedef enum logic [2:0] {
    ENGINE_IDLE      = 3'd0,
    ENGINE_DRAIN     = 3'd1,
    ENGINE_WALK      = 3'd2,
    ENGINE_WALK_WAIT = 3'd3,
    ENGINE_MOVES     = 3'd4,
    ENGINE_FINISH    = 3'd5
  } engine_state_t;

  engine_state_t     state;
  logic [FUNC_W-1:0] function_id;
  logic [SET_W-1:0]  walk_index;
  logic              last_set;
  logic              error_seen;
  logic [WAYS-1:0]   pending;
  logic [WAYS-1:0]   in_flight;
  logic [LA_W-1:0]   line_addresses [WAYS];

  // ==========================================================================
  // Operation request
  // ==========================================================================

  logic [WAY_W-1:0] next_way;

  always_comb begin
    next_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (pending[way]) begin
        next_way = WAY_W'(way);
      end
    end
  end

  assign engine_valid = (state == ENGINE_WALK) | ((state == ENGINE_MOVES) & (|pending));

  always_comb begin
    engine_op             = '0;
    engine_op.kind        = (state == ENGINE_WALK) ? KIND_WALK : KIND_MOVE;
    engine_op.function_id = function_id;
    engine_op.la          = line_addresses[next_way];
    engine_op.set_field   = walk_index;
    engine_op.index       = OP_INDEX_W'(next_way);
  end

  // ==========================================================================
  // Walk capture
  // ==========================================================================

  // The row is taken on every walk result, refused or not, which keeps the
  // compare decision off the gate enable. A refused walk reads its set again
  // before any move uses the row.
  logic walk_taken;
  logic row_clk;

  assign walk_taken = walk_result & (state == ENGINE_WALK_WAIT);

  clock_gate u_row_gate (
    .clk        (core_clk),
    .enable     (walk_taken),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int way = 0; way < WAYS; way++) begin
      line_addresses[way] <= walk_row[way*WAY_BITS +: LA_W];
    end
  end

  // ==========================================================================
  // Walk state
  // ==========================================================================

  logic [WAYS-1:0] row_valid;
  logic [WAYS-1:0] granted;
  logic [WAYS-1:0] returned;
  logic [WAYS-1:0] retried;
  logic [WAYS-1:0] pending_next;
  logic [WAYS-1:0] in_flight_next;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      row_valid[way] = walk_row[way*WAY_BITS + 31];
      granted[way]   = engine_grant & (state == ENGINE_MOVES) & (next_way == WAY_W'(way));
      returned[way]  = move_result & (result_way == WAY_W'(way));
      retried[way]   = returned[way] & engine_refused;
    end
    pending_next   = (pending & ~granted) | retried;
    in_flight_next = (in_flight | granted) & ~returned;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state         <= ENGINE_IDLE;
      function_id   <= '0;
      walk_index    <= '0;
      last_set      <= 1'b0;
      error_seen    <= 1'b0;
      pending       <= '0;
      in_flight     <= '0;
      cfg_mig_done  <= 1'b0;
      cfg_mig_error <= 1'b0;
    end else begin
      cfg_mig_done  <= 1'b0;
      cfg_mig_error <= 1'b0;

      if (release_error) begin
        error_seen <= 1'b1;
      end

      case (state)
        ENGINE_IDLE: begin
          if (cfg_mig_start) begin
            state       <= ENGINE_DRAIN;
            function_id <= cfg_mig_function;
            error_seen  <= 1'b0;
          end
        end

        // Entries of the function allocated before its table write must
        // retire first, or a fill could land behind the walk
        ENGINE_DRAIN: begin
          if (!table_busy && wait_clear) begin
            state      <= ENGINE_WALK;
            walk_index <= '0;
          end
        end

        ENGINE_WALK: begin
          if (engine_grant) begin
            state <= ENGINE_WALK_WAIT;
          end
        end

        ENGINE_WALK_WAIT: begin
          if (walk_result) begin
            if (engine_refused) begin
              state <= ENGINE_WALK;
            end else if (!walk_prev_valid) begin
              state <= ENGINE_FINISH;
            end else begin
              state    <= ENGINE_MOVES;
              pending  <= row_valid;
              last_set <= walk_index == range_mask(walk_prev_size);
            end
          end
        end

        ENGINE_MOVES: begin
          pending   <= pending_next;
          in_flight <= in_flight_next;
          if (pending_next == '0 && in_flight_next == '0) begin
            if (last_set) begin
              state <= ENGINE_FINISH;
            end else begin
              state      <= ENGINE_WALK;
              walk_index <= walk_index + 1'b1;
            end
          end
        end

        ENGINE_FINISH: begin
          if (!engine_busy) begin
            state         <= ENGINE_IDLE;
            cfg_mig_done  <= 1'b1;
            cfg_mig_error <= error_seen | release_error;
          end
        end

        default: state <= ENGINE_IDLE;
      endcase
    end
  end

endmodule
