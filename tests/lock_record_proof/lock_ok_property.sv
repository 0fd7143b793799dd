// ============================================================================
// lock_ok_property.sv
// Lock record property behind tag_pipeline lock_ok
// ============================================================================

module lock_ok_property
  import ormara_pkg::*;
  import ormara_slice_pkg::*;
(
  input logic                      core_clk,
  input logic                      rst_n,
  input logic                      scan_en,
  input logic                      test_mode,
  input logic                      req_valid,

  // Input queue
  input logic [QUEUE_INDEX_W:0]    tail,
  input logic [QUEUE_INDEX_W:0]    head,
  input logic [QUEUE_INDEX_W:0]    issue_pointer,
  input logic                      queue_full,
  input logic [REQ_W-1:0]          queue_request,
  input logic [QUEUE_INDEX_W-1:0]  queue_index,

  // Issue stage
  input logic                      second_half_due,
  input logic                      issue_valid,
  input issue_t                    issue_q,
  input logic [27:0]               table_read_data,
  input logic [FUNCS-1:0]          dual_functions,
  input logic                      init_done,
  input logic [27:0]               table_rows [FUNCS],

  // Remap stage
  input logic                      remap_valid,
  input remap_t                    remap_q,

  // Compare stage
  input logic                      live,
  input logic                      kill,
  input logic                      pair_dead,
  input logic                      pass_in,
  input logic                      no_range,
  input logic                      locked,
  input logic                      match,
  input logic                      hit,
  input logic                      final_half,
  input logic                      releasing,
  input logic                      fill_op,
  input logic                      target_found,
  input logic                      target_valid,
  input logic                      entries_ok,
  input logic                      lock_ok,
  input logic                      record_available,
  input logic                      compare_valid,
  input compare_t                  compare_q,

  // Lock records
  input logic [LOCK_RECORDS-1:0]   valid,
  input logic [LOCK_RECORDS-1:0]   tentative,
  input logic [LOCK_RECORDS-1:0]   issued
);

  // ==========================================================================
  // Start from reset
  // ==========================================================================

  // rst_n is held low for the first two cycles, so the slice's own reset
  // register has reset every block before the first check
  logic [1:0] age = '0;
  logic       checking;

  always_ff @(posedge core_clk) begin
    if (age != 2'd3) begin
      age <= age + 1'b1;
    end
  end

  assign checking = age >= 2'd2;

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Mission mode, and the top's eight credits per slice, which never let a
  // request reach a full input queue
  always_comb begin
    if (age < 2'd2) begin
      assume (!rst_n);
    end
    assume (!scan_en);
    assume (!test_mode);
    assume (!(req_valid && queue_full));
  end

  // ==========================================================================
  // Property
  // ==========================================================================

  // The miss decision, the only reader of lock_ok
  logic decide;

  assign decide = live & (remap_q.issue.kind == KIND_REQUEST) & ~pair_dead & ~no_range &
                  ~(locked | match) & ~hit & final_half & ~releasing & fill_op;

  always_comb begin
    if (checking) begin
      lock_ok_held: assert (!(decide && target_found && entries_ok && !lock_ok));
    end
  end

`ifdef REACH
  // Expected to fail: a miss with a valid victim reaches the decision
  always_comb begin
    if (checking) begin
      decide_reached: assert (!(decide && target_valid && target_found && entries_ok));
    end
  end
`endif

  // ==========================================================================
  // Strengthening invariants
  // ==========================================================================

`ifdef STRENGTHEN

  logic [QUEUE_INDEX_W:0]   queue_used;
  logic [QUEUE_INDEX_W:0]   queue_issued;
  logic [QUEUE_INDEX_W-1:0] pointer_index;
  logic [QUEUE_INDEX_W-1:0] head_index;
  logic [QUEUE_INDEX_W-1:0] issue_index;
  logic [QUEUE_INDEX_W-1:0] remap_index;
  logic                     issue_first;
  logic                     issue_second;
  logic                     issue_single;
  logic                     remap_request;
  logic                     remap_first;
  logic                     remap_second;

  assign queue_used    = tail - head;
  assign queue_issued  = issue_pointer - head;
  assign pointer_index = issue_pointer[QUEUE_INDEX_W-1:0];
  assign head_index    = head[QUEUE_INDEX_W-1:0];
  assign issue_index   = issue_q.index[QUEUE_INDEX_W-1:0];
  assign remap_index   = remap_q.issue.index[QUEUE_INDEX_W-1:0];
  assign issue_first   = issue_valid & (issue_q.kind == KIND_REQUEST) & issue_q.dual & ~issue_q.half;
  assign issue_second  = issue_valid & (issue_q.kind == KIND_REQUEST) & issue_q.half;
  assign issue_single  = issue_valid & (issue_q.kind == KIND_REQUEST) & ~issue_q.dual;
  assign remap_request = remap_valid & (remap_q.issue.kind == KIND_REQUEST);
  assign remap_first   = remap_request & remap_q.issue.dual & ~remap_q.issue.half;
  assign remap_second  = remap_request & remap_q.issue.half;

  always_comb begin
    if (checking) begin
      // Queue pointers and the queue entries of the requests in flight
      queue_bound: assert (queue_used <= (QUEUE_INDEX_W+1)'(INPUT_QUEUE_DEPTH));
      queue_order: assert (queue_issued <= queue_used);
      issue_entry: assert ((!issue_first || issue_index == pointer_index) &&
                           (!(issue_second || issue_single) ||
                            issue_index == pointer_index - 1'b1));
      remap_entry: assert (!remap_request ||
                           remap_index == pointer_index - 1'b1 - QUEUE_INDEX_W'(issue_single));
      head_entry: assert (!(remap_request && !kill) || remap_index == head_index ||
                          (remap_q.issue.half && compare_valid && compare_q.pair_done &&
                           remap_index == head_index - 1'b1));
      queue_flight: assert (kill ||
                            queue_issued == (QUEUE_INDEX_W+1)'(issue_single) +
                                            (QUEUE_INDEX_W+1)'(issue_second) +
                                            (QUEUE_INDEX_W+1)'(remap_request && !remap_q.issue.dual) +
                                            (QUEUE_INDEX_W+1)'(remap_second &&
                                                               !(compare_valid && compare_q.pair_done)));
      half_flags: assert (!(issue_valid && issue_q.kind == KIND_REQUEST && issue_q.half &&
                            !issue_q.dual) &&
                          !(remap_request && remap_q.issue.half && !remap_q.issue.dual));

      // A dual function has both ranges in the colour table, which the
      // post-reset clear zeroes before any table write
      clear_dual: assert (init_done || dual_functions == '0);
      first_ranges: assert ((!issue_first || (table_read_data[12] && table_read_data[25])) &&
                            (!remap_first || (remap_q.cur_valid && remap_q.prev_valid)));

      // The second half is picked right behind its first half, from the
      // same queue entry
      second_due: assert (!second_half_due ||
                          (issue_first && issue_q.op == queue_request[95:94] &&
                           issue_q.function_id == queue_request[93:88] &&
                           issue_index == queue_index));
      second_issue: assert (issue_second == remap_first);
      second_fields: assert (!issue_second ||
                             (remap_q.issue.op == issue_q.op &&
                              remap_q.issue.function_id == issue_q.function_id &&
                              remap_index == issue_index &&
                              remap_q.cur_valid == table_read_data[12] &&
                              remap_q.prev_valid == table_read_data[25]));

      // A second half at compare follows the compare of its first half,
      // which took a tentative record for a valid victim
      second_compare: assert (!(live && remap_q.issue.kind == KIND_REQUEST && remap_q.issue.half &&
                                !no_range) || pair_dead || pass_in);
      second_record: assert (!(remap_second && compare_valid && compare_q.pass && fill_op &&
                               compare_q.victim_found && compare_q.victim_valid) ||
                             compare_q.tentative);

      // A non-half request finds a free record at its compare
      record_free: assert (!(live && remap_q.issue.kind == KIND_REQUEST && !remap_q.issue.half) ||
                           record_available);
    end
  end

  for (genvar function_id = 0; function_id < FUNCS; function_id++) begin : g_function
    always_comb begin
      if (checking) begin
        dual_table: assert (!dual_functions[function_id] ||
                            (table_rows[function_id][12] && table_rows[function_id][25]));
      end
    end
  end

  // A tentative record lives exactly one cycle, while its second half is at
  // compare, and an issued record waits for its own write in the pipeline
  for (genvar record = 0; record < LOCK_RECORDS; record++) begin : g_record
    always_comb begin
      if (checking) begin
        tentative_held: assert (!(valid[record] && tentative[record]) ||
                                (compare_valid && compare_q.kind == KIND_REQUEST && compare_q.pass &&
                                 compare_q.tentative && !compare_q.squash &&
                                 compare_q.record == RECORD_INDEX_W'(record) &&
                                 remap_request && remap_q.issue.half));
        issued_held: assert (!(valid[record] && issued[record]) ||
                             (issue_valid && issue_q.kind == KIND_WRITE &&
                              issue_q.index[RECORD_INDEX_W-1:0] == RECORD_INDEX_W'(record)) ||
                             (remap_valid && remap_q.issue.kind == KIND_WRITE &&
                              remap_q.issue.index[RECORD_INDEX_W-1:0] == RECORD_INDEX_W'(record)) ||
                             (compare_valid && compare_q.kind == KIND_WRITE && compare_q.data_write &&
                              compare_q.record == RECORD_INDEX_W'(record)));
      end
    end
  end
`endif

endmodule

bind ormara_slice lock_ok_property u_lock_ok_property (
  .core_clk        (core_clk),
  .rst_n           (rst_n),
  .scan_en         (scan_en),
  .test_mode       (test_mode),
  .req_valid       (req_valid),
  .tail            (u_input_queue.tail),
  .head            (u_input_queue.head),
  .issue_pointer   (u_input_queue.issue_pointer),
  .queue_full      (u_input_queue.full),
  .queue_request   (queue_request),
  .queue_index     (queue_index),
  .second_half_due (u_scheduler.second_half_due),
  .issue_valid     (issue_valid),
  .issue_q         (issue_q),
  .table_read_data (u_color_remap.table_read_data),
  .dual_functions  (u_color_remap.dual_functions),
  .init_done       (init_done),
  .table_rows      (u_color_remap.u_table.u_macro.mem),
  .remap_valid     (remap_valid),
  .remap_q         (remap_q),
  .live            (u_tag_pipeline.live),
  .kill            (kill),
  .pair_dead       (u_tag_pipeline.pair_dead),
  .pass_in         (u_tag_pipeline.pass_in),
  .no_range        (u_tag_pipeline.no_range),
  .locked          (u_tag_pipeline.locked),
  .match           (u_tag_pipeline.match),
  .hit             (u_tag_pipeline.hit),
  .final_half      (u_tag_pipeline.final_half),
  .releasing       (u_tag_pipeline.releasing),
  .fill_op         (u_tag_pipeline.fill_op),
  .target_found    (u_tag_pipeline.target_found),
  .target_valid    (u_tag_pipeline.target_valid),
  .entries_ok      (u_tag_pipeline.entries_ok),
  .lock_ok         (u_tag_pipeline.lock_ok),
  .record_available(u_tag_pipeline.record_available),
  .compare_valid   (compare_valid),
  .compare_q       (compare_q),
  .valid           (u_lock_table.valid),
  .tentative       (u_lock_table.tentative),
  .issued          (u_lock_table.issued)
);
