// ============================================================================
// slice_scheduler.sv
// Issue slot choice and post-reset clear
// ============================================================================

module slice_scheduler
  import ormara_pkg::*;
  import ormara_slice_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      kill,
  output logic                      init_done,

  // Input queue
  input  logic                      queue_available,
  input  logic [QUEUE_INDEX_W-1:0]  queue_index,
  input  logic [REQ_W-1:0]          queue_request,
  input  logic                      queue_dual,
  output logic                      queue_advance,

  // Lock record writes
  input  logic                      write_pending,
  input  logic [RECORD_INDEX_W-1:0] write_index,
  input  logic [SET_W-1:0]          write_set,
  output logic                      write_grant,

  // Buffer installs
  input  logic                      install_valid,
  input  logic [ENTRY_INDEX_W-1:0]  install_index,
  input  logic [SET_W-1:0]          install_set,
  output logic                      install_grant,
  input  logic [COUNT_W-1:0]        free_count,
  input  logic [1:0]                entries_taken,

  // Colour-table writes
  input  logic                      table_pending,
  input  logic [FUNC_W-1:0]         table_function,

  // Migration engine
  input  logic                      engine_valid,
  input  issue_t                    engine_op,
  output logic                      engine_grant,

  // Stages ahead, for reservations
  input  logic                      remap_valid,
  input  op_kind_t                  remap_kind,
  input  logic                      compare_answer,
  input  logic                      data_answer,
  input  logic [COUNT_W-1:0]        response_count,
  output logic                      response_room,

  output logic                      issue_next_valid,
  output issue_t                    issue_next,
  output logic                      issue_valid,
  output issue_t                    issue_q
);

  // ==========================================================================
  // Post-reset clear
  // ==========================================================================

  logic [SET_W-1:0] clear_index;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_index <= '0;
      init_done   <= 1'b0;
    end else if (!init_done) begin
      clear_index <= clear_index + 1'b1;
      init_done   <= clear_index == SET_W'(SETS - 1);
    end
  end

  // ==========================================================================
  // Reservations
  // ==========================================================================

  // Buffer entries that operations before compare may still take
  function automatic logic [2:0] entry_weight(input logic valid, input op_kind_t kind);
    if (!valid) begin
      return 3'd0;
    end
    case (kind)
      KIND_REQUEST: return 3'd1;
      KIND_MOVE:    return 3'd2;
      default:      return 3'd0;
    endcase
  endfunction

  function automatic logic answer_weight(input logic valid, input op_kind_t kind);
    return valid & ((kind == KIND_REQUEST) | (kind == KIND_INSTALL));
  endfunction

  // The rooms are registered to keep the counts off the path from the pick
  // to the table SRAM, so each is worked out for the next cycle. Entries
  // taken at this compare come off the free count, and the operation picked
  // now joins the claims. Entries freed now are left out, which errs on the
  // safe side.
  logic [COUNT_W+1:0] entries_claimed;
  logic [COUNT_W+1:0] entries_left;
  logic [COUNT_W+1:0] responses_claimed;
  logic               request_room;
  logic               move_room;

  assign entries_claimed   = (COUNT_W+2)'(entry_weight(issue_valid, issue_q.kind)) +
                             (COUNT_W+2)'(entry_weight(issue_next_valid, issue_next.kind));
  assign entries_left      = (COUNT_W+2)'(free_count) - (COUNT_W+2)'(entries_taken);
  assign responses_claimed = (COUNT_W+2)'(response_count) +
                             (COUNT_W+2)'(answer_weight(issue_valid, issue_q.kind)) +
                             (COUNT_W+2)'(answer_weight(remap_valid, remap_kind)) +
                             (COUNT_W+2)'(compare_answer) + (COUNT_W+2)'(data_answer) +
                             (COUNT_W+2)'(answer_weight(issue_next_valid, issue_next.kind));

  // A move keeps a third entry free so lookups still find one
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      response_room <= 1'b0;
      request_room  <= 1'b0;
      move_room     <= 1'b0;
    end else begin
      response_room <= responses_claimed < (COUNT_W+2)'(RESP_QUEUE_DEPTH);
      request_room  <= entries_left > entries_claimed;
      move_room     <= entries_left > entries_claimed + (COUNT_W+2)'(2);
    end
  end

  // ==========================================================================
  // Slot choice
  // ==========================================================================

  logic       second_half_due;
  logic [1:0] install_wait;
  logic       install_urgent;
  logic       request_ready;
  logic       engine_ready;

  assign install_urgent = install_valid & (install_wait == 2'd3);
  assign request_ready  = init_done & queue_available & request_room & response_room;
  assign engine_ready   = engine_valid & ((engine_op.kind == KIND_WALK) | move_room);

  always_comb begin
    issue_next_valid = 1'b1;
    issue_next       = '0;
    queue_advance    = 1'b0;
    write_grant      = 1'b0;
    install_grant    = 1'b0;
    engine_grant     = 1'b0;

    if (!init_done) begin
      issue_next.kind        = KIND_CLEAR;
      issue_next.set_field   = clear_index;
      issue_next.function_id = clear_index[FUNC_W-1:0];
    end else if (second_half_due) begin
      issue_next.kind        = KIND_REQUEST;
      issue_next.function_id = queue_request[93:88];
      issue_next.la          = queue_request[63:34];
      issue_next.op          = queue_request[95:94];
      issue_next.word        = queue_request[33:32];
      issue_next.dual        = 1'b1;
      issue_next.half        = 1'b1;
      issue_next.index       = OP_INDEX_W'(queue_index);
      queue_advance          = 1'b1;
    end else if (install_urgent) begin
      issue_next.kind      = KIND_INSTALL;
      issue_next.set_field = install_set;
      issue_next.index     = OP_INDEX_W'(install_index);
      install_grant        = 1'b1;
    end else if (write_pending) begin
      issue_next.kind      = KIND_WRITE;
      issue_next.set_field = write_set;
      issue_next.index     = OP_INDEX_W'(write_index);
      write_grant          = 1'b1;
    end else if (install_valid) begin
      issue_next.kind      = KIND_INSTALL;
      issue_next.set_field = install_set;
      issue_next.index     = OP_INDEX_W'(install_index);
      install_grant        = 1'b1;
    end else if (table_pending) begin
      issue_next.kind        = KIND_TABLE;
      issue_next.function_id = table_function;
    end else if (request_ready) begin
      issue_next.kind        = KIND_REQUEST;
      issue_next.function_id = queue_request[93:88];
      issue_next.la          = queue_request[63:34];
      issue_next.op          = queue_request[95:94];
      issue_next.word        = queue_request[33:32];
      issue_next.dual        = queue_dual;
      issue_next.index       = OP_INDEX_W'(queue_index);
      queue_advance          = ~queue_dual;
    end else if (engine_ready) begin
      issue_next   = engine_op;
      engine_grant = 1'b1;
    end else begin
      issue_next_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================

  logic issue_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid     <= 1'b0;
      second_half_due <= 1'b0;
      install_wait    <= '0;
    end else begin
      // A request picked in the cycle of a squash is dropped here, and the
      // queue goes back to the squashed request
      issue_valid     <= issue_next_valid & ~(kill & (issue_next.kind == KIND_REQUEST));
      second_half_due <= issue_next_valid & (issue_next.kind == KIND_REQUEST) &
                         issue_next.dual & ~issue_next.half & ~kill;
      if (!install_valid || install_grant) begin
        install_wait <= '0;
      end else if (install_wait != 2'd3) begin
        install_wait <= install_wait + 1'b1;
      end
    end
  end

  clock_gate u_issue_gate (
    .clk        (core_clk),
    .enable     (issue_next_valid),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_q <= issue_next;
  end

endmodule
