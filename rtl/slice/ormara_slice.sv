// ============================================================================
// ormara_slice.sv
// Map cache slice partition
// ============================================================================

module ormara_slice
  import ormara_pkg::*;
  import ormara_slice_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,
  output logic                    init_done,

  input  logic                    req_valid,
  input  logic [REQ_W-1:0]        req_data,
  output logic                    req_credit,
  output logic                    resp_valid,
  output logic [SLICE_RESP_W-1:0] resp_data,
  input  logic                    resp_credit,

  output logic                    mem_rd_valid,
  input  logic                    mem_rd_ready,
  output logic [ENTRY_ID_W-1:0]   mem_rd_id,
  output logic [LINE_ADDR_W-1:0]  mem_rd_addr,
  input  logic                    mem_fill_valid,
  input  logic [ENTRY_ID_W-1:0]   mem_fill_id,
  input  logic                    mem_fill_error,
  input  logic [LINE_W-1:0]       mem_fill_data,
  output logic                    mem_wb_valid,
  input  logic                    mem_wb_ready,
  output logic [ENTRY_ID_W-1:0]   mem_wb_id,
  output logic [LINE_ADDR_W-1:0]  mem_wb_addr,
  output logic [LINE_W-1:0]       mem_wb_data,
  input  logic                    mem_bresp_valid,
  input  logic [ENTRY_ID_W-1:0]   mem_bresp_id,
  input  logic                    mem_bresp_error,

  input  logic                    cfg_ct_valid,
  output logic                    cfg_ct_ready,
  input  logic [FUNC_W-1:0]       cfg_ct_function,
  input  logic [CT_W-1:0]         cfg_ct_data,
  input  logic                    cfg_mig_start,
  input  logic [FUNC_W-1:0]       cfg_mig_function,
  output logic                    cfg_mig_done,
  output logic                    cfg_mig_error,

  output logic                    wberr_valid,
  output logic [LINE_ADDR_W-1:0]  wberr_addr
);

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // ==========================================================================
  // Stage signals
  // ==========================================================================

  logic          issue_next_valid;
  issue_t        issue_next;
  logic          issue_valid;
  issue_t        issue_q;
  logic          remap_valid;
  remap_t        remap_q;
  logic          compare_valid;
  compare_t      compare_q;
  logic          data_valid;
  data_t         data_q;
  logic          kill;

  // Input queue
  logic                     queue_available;
  logic [QUEUE_INDEX_W-1:0] queue_index;
  logic [REQ_W-1:0]         queue_request;
  logic                     queue_advance;
  logic                     queue_accept;
  logic [REQ_W-1:0]         compare_request;
  logic                     queue_dual;

  // Colour table
  logic                     table_pending;
  logic [FUNC_W-1:0]        table_function;
  logic                     table_busy;
  logic                     tag_enable;
  logic                     tag_write;
  logic [SET_W-1:0]         tag_address;
  logic [LINE_W-1:0]        tag_write_data;

  // Lock table
  logic                      locked;
  logic                      record_available;
  logic [RECORD_INDEX_W-1:0] record_free_index;
  record_alloc_t             record_alloc;
  logic                      confirm;
  logic                      cancel;
  logic [RECORD_INDEX_W-1:0] tentative_index;
  logic                      write_pending;
  logic [RECORD_INDEX_W-1:0] write_index;
  logic [SET_W-1:0]          write_set;
  logic                      write_grant;
  logic                      tag_done;
  logic [LINE_W-1:0]         record_row;
  logic                      record_line_write;
  logic [SET_W-1:0]          record_set;
  logic [WAY_W-1:0]          record_way;
  logic                      line_done;
  logic [LINE_W-1:0]         record_line;
  logic                      record_from_entry;
  logic [ENTRY_INDEX_W-1:0]  record_entry;
  logic [LINE_W-1:0]         write_line;

  // Buffer
  logic                      match;
  logic [WAYS-1:0]           held_ways;
  logic                      free_one;
  logic                      free_two;
  logic [ENTRY_INDEX_W-1:0]  first_free;
  logic [ENTRY_INDEX_W-1:0]  second_free;
  logic [COUNT_W-1:0]        free_count;
  logic [ENTRY_INDEX_W-1:0]  reserved_index;
  entry_alloc_t              alloc_a;
  entry_alloc_t              alloc_b;
  entry_view_t               view;
  logic                      install_done;
  logic                      install_refused;
  entry_state_t              install_next;
  logic                      snapshot;
  logic [1:0]                entries_taken;
  logic                      wait_clear;
  logic                      engine_busy;
  logic                      install_valid;
  logic [ENTRY_INDEX_W-1:0]  install_index;
  logic [SET_W-1:0]          install_set;
  logic                      install_grant;
  logic                      entry_line_done;
  logic [LINE_W-1:0]         entry_line;
  logic                      release_error;

  // Data and response
  logic                      response_valid;
  response_t                 response;
  logic                      merge;
  logic [RECORD_INDEX_W-1:0] merge_index;
  logic [LINE_W-1:0]         merge_line;
  logic                      capture;
  logic [ENTRY_INDEX_W-1:0]  capture_index;
  logic [LINE_W-1:0]         capture_line;
  logic [COUNT_W-1:0]        response_count;
  logic                      response_room;

  // Memory inputs
  logic                      fill_valid;
  logic [ENTRY_ID_W-1:0]     fill_id;
  logic                      fill_error;
  logic [LINE_W-1:0]         fill_data;
  logic                      bresp_valid;
  logic [ENTRY_ID_W-1:0]     bresp_id;
  logic                      bresp_error;

  // Migration engine
  logic                      engine_valid;
  issue_t                    engine_op;
  logic                      engine_grant;
  logic                      walk_result;
  logic                      move_result;
  logic                      engine_refused;
  logic [LINE_W-1:0]         walk_row;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  // The reset tree's last stage is registered once more here, so the reset's
  // fan-out to every register starts inside the slice and the pin sees one
  // load. Every slice adds the same stage, so all slices still leave reset
  // on one edge.
  logic local_rst_n;

  always_ff @(posedge core_clk) begin
    local_rst_n <= rst_n;
  end

  // ==========================================================================
  // Memory input registers
  // ==========================================================================

  // Fills and write responses are registered at the pins before any use.
  // The fill data register runs free, which keeps the pins off every gate
  // enable and costs no mux.
  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      fill_valid  <= 1'b0;
      bresp_valid <= 1'b0;
    end else begin
      fill_valid  <= mem_fill_valid;
      bresp_valid <= mem_bresp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fill_id     <= mem_fill_id;
    fill_error  <= mem_fill_error;
    fill_data   <= mem_fill_data;
    bresp_id    <= mem_bresp_id;
    bresp_error <= mem_bresp_error;
  end

  // ==========================================================================
  // Input queue and scheduler
  // ==========================================================================

  slice_input_queue u_input_queue (
    .core_clk       (core_clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .issue_available(queue_available),
    .issue_index    (queue_index),
    .issue_request  (queue_request),
    .issue_advance  (queue_advance),
    .rewind         (kill),
    .accept         (queue_accept),
    .compare_index  (remap_q.issue.index[QUEUE_INDEX_W-1:0]),
    .compare_request(compare_request)
  );

  slice_scheduler u_scheduler (
    .core_clk        (core_clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .kill            (kill),
    .init_done       (init_done),
    .queue_available (queue_available),
    .queue_index     (queue_index),
    .queue_request   (queue_request),
    .queue_dual      (queue_dual),
    .queue_advance   (queue_advance),
    .write_pending   (write_pending),
    .write_index     (write_index),
    .write_set       (write_set),
    .write_grant     (write_grant),
    .install_valid   (install_valid),
    .install_index   (install_index),
    .install_set     (install_set),
    .install_grant   (install_grant),
    .free_count      (free_count),
    .entries_taken   (entries_taken),
    .table_pending   (table_pending),
    .table_function  (table_function),
    .engine_valid    (engine_valid),
    .engine_op       (engine_op),
    .engine_grant    (engine_grant),
    .remap_valid     (remap_valid),
    .remap_kind      (remap_q.issue.kind),
    .compare_answer  (compare_valid & compare_q.answer),
    .data_answer     (data_valid & data_q.answer),
    .response_count  (response_count),
    .response_room   (response_room),
    .issue_next_valid(issue_next_valid),
    .issue_next      (issue_next),
    .issue_valid     (issue_valid),
    .issue_q         (issue_q)
  );

  // ==========================================================================
  // Colour table and remap
  // ==========================================================================

  color_remap u_color_remap (
    .core_clk        (core_clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .cfg_ct_valid    (cfg_ct_valid),
    .cfg_ct_ready    (cfg_ct_ready),
    .cfg_ct_function (cfg_ct_function),
    .cfg_ct_data     (cfg_ct_data),
    .table_pending   (table_pending),
    .table_function  (table_function),
    .lookup_function (queue_request[93:88]),
    .lookup_dual     (queue_dual),
    .issue_next_valid(issue_next_valid),
    .issue_next      (issue_next),
    .issue_valid     (issue_valid),
    .issue_q         (issue_q),
    .kill            (kill),
    .tag_enable      (tag_enable),
    .tag_write       (tag_write),
    .tag_address     (tag_address),
    .remap_valid     (remap_valid),
    .remap_q         (remap_q)
  );

  assign table_busy = table_pending |
                      (issue_valid & (issue_q.kind == KIND_TABLE)) |
                      (remap_valid & (remap_q.issue.kind == KIND_TABLE));

  // ==========================================================================
  // Tag pipeline and lock table
  // ==========================================================================

  assign tag_done       = issue_valid & (issue_q.kind == KIND_WRITE);
  assign tag_write_data = tag_done ? record_row : '0;

  tag_pipeline u_tag_pipeline (
    .core_clk         (core_clk),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .tag_enable       (tag_enable),
    .tag_write        (tag_write),
    .tag_address      (tag_address),
    .tag_write_data   (tag_write_data),
    .remap_valid      (remap_valid),
    .remap_q          (remap_q),
    .kill             (kill),
    .request_tag      (compare_request[87:64]),
    .request_value    (compare_request[31:0]),
    .match            (match),
    .held_ways        (held_ways),
    .free_one         (free_one),
    .free_two         (free_two),
    .first_free       (first_free),
    .second_free      (second_free),
    .reserved_index   (reserved_index),
    .view             (view),
    .alloc_a          (alloc_a),
    .alloc_b          (alloc_b),
    .install_done     (install_done),
    .install_refused  (install_refused),
    .install_next     (install_next),
    .snapshot         (snapshot),
    .entries_taken    (entries_taken),
    .locked           (locked),
    .record_available (record_available),
    .record_free_index(record_free_index),
    .record_line_write(record_line_write),
    .record_set       (record_set),
    .record_way       (record_way),
    .record_alloc     (record_alloc),
    .confirm          (confirm),
    .cancel           (cancel),
    .tentative_index  (tentative_index),
    .queue_accept     (queue_accept),
    .walk_result      (walk_result),
    .move_result      (move_result),
    .engine_refused   (engine_refused),
    .walk_row         (walk_row),
    .compare_valid    (compare_valid),
    .compare_q        (compare_q)
  );

  // A record without a line write was freed at its tag write and may
  // already belong to a newer operation, so only a line write frees it here
  assign line_done = compare_valid & (compare_q.kind == KIND_WRITE) & compare_q.data_write;

  set_lock_table u_lock_table (
    .core_clk         (core_clk),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .check_valid      (remap_valid),
    .check_set        (remap_q.set),
    .locked           (locked),
    .record_available (record_available),
    .record_free_index(record_free_index),
    .alloc            (record_alloc),
    .confirm          (confirm),
    .cancel           (cancel),
    .tentative_index  (tentative_index),
    .merge            (merge),
    .merge_index      (merge_index),
    .merge_line       (merge_line),
    .write_pending    (write_pending),
    .write_index      (write_index),
    .write_set        (write_set),
    .write_grant      (write_grant),
    .tag_done         (tag_done),
    .tag_index        (issue_q.index[RECORD_INDEX_W-1:0]),
    .tag_row          (record_row),
    .view_index       (remap_q.issue.index[RECORD_INDEX_W-1:0]),
    .view_line_write  (record_line_write),
    .view_set         (record_set),
    .view_way         (record_way),
    .line_done        (line_done),
    .line_index       (compare_q.record),
    .line_data        (record_line),
    .line_from_entry  (record_from_entry),
    .line_entry       (record_entry)
  );

  assign write_line      = record_from_entry ? entry_line : record_line;
  assign entry_line_done = line_done & record_from_entry;

  // ==========================================================================
  // Map data and responses
  // ==========================================================================

  map_data u_map_data (
    .core_clk      (core_clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .compare_valid (compare_valid),
    .compare_q     (compare_q),
    .write_line    (write_line),
    .data_valid    (data_valid),
    .data_q        (data_q),
    .response_valid(response_valid),
    .response      (response),
    .merge         (merge),
    .merge_index   (merge_index),
    .merge_line    (merge_line),
    .capture       (capture),
    .capture_index (capture_index),
    .capture_line  (capture_line)
  );

  slice_response_queue u_response_queue (
    .core_clk   (core_clk),
    .rst_n      (local_rst_n),
    .scan_en    (scan_en),
    .push       (response_valid),
    .push_data  (response),
    .count      (response_count),
    .resp_valid (resp_valid),
    .resp_data  (resp_data),
    .resp_credit(resp_credit)
  );

  // ==========================================================================
  // Fill and flush buffer
  // ==========================================================================

  fill_flush_buffer u_buffer (
    .core_clk         (core_clk),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .check_valid      (remap_valid),
    .check_function   (remap_q.issue.function_id),
    .check_la         (remap_q.issue.la),
    .check_set        (remap_q.set),
    .match            (match),
    .held_ways        (held_ways),
    .free_one         (free_one),
    .free_two         (free_two),
    .first_free       (first_free),
    .second_free      (second_free),
    .free_count       (free_count),
    .reserved_index   (reserved_index),
    .alloc_a          (alloc_a),
    .alloc_b          (alloc_b),
    .stage_load       (issue_valid & (issue_q.kind == KIND_INSTALL)),
    .stage_index      (issue_q.index[ENTRY_INDEX_W-1:0]),
    .view_index       (remap_q.issue.index[ENTRY_INDEX_W-1:0]),
    .view             (view),
    .install_done     (install_done),
    .install_refused  (install_refused),
    .install_next     (install_next),
    .snapshot         (snapshot),
    .snapshot_function(remap_q.issue.function_id),
    .wait_clear       (wait_clear),
    .engine_busy      (engine_busy),
    .response_room    (response_room),
    .install_valid    (install_valid),
    .install_index    (install_index),
    .install_set      (install_set),
    .install_grant    (install_grant),
    .capture          (capture),
    .capture_index    (capture_index),
    .capture_line     (capture_line),
    .line_done        (entry_line_done),
    .line_index       (record_entry),
    .line_data        (entry_line),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_ready     (mem_rd_ready),
    .mem_rd_id        (mem_rd_id),
    .mem_rd_addr      (mem_rd_addr),
    .mem_wb_valid     (mem_wb_valid),
    .mem_wb_ready     (mem_wb_ready),
    .mem_wb_id        (mem_wb_id),
    .mem_wb_addr      (mem_wb_addr),
    .mem_wb_data      (mem_wb_data),
    .fill_valid       (fill_valid),
    .fill_id          (fill_id),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .bresp_valid      (bresp_valid),
    .bresp_id         (bresp_id),
    .bresp_error      (bresp_error),
    .wberr_valid      (wberr_valid),
    .wberr_addr       (wberr_addr),
    .release_error    (release_error)
  );

  // ==========================================================================
  // Migration engine
  // ==========================================================================

  migration_engine u_migration_engine (
    .core_clk        (core_clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .cfg_mig_start   (cfg_mig_start),
    .cfg_mig_function(cfg_mig_function),
    .cfg_mig_done    (cfg_mig_done),
    .cfg_mig_error   (cfg_mig_error),
    .table_busy      (table_busy),
    .wait_clear      (wait_clear),
    .engine_busy     (engine_busy),
    .release_error   (release_error),
    .engine_valid    (engine_valid),
    .engine_op       (engine_op),
    .engine_grant    (engine_grant),
    .walk_result     (walk_result),
    .move_result     (move_result),
    .engine_refused  (engine_refused),
    .walk_row        (walk_row),
    .walk_prev_valid (remap_q.prev_valid),
    .walk_prev_size  (remap_q.prev_size),
    .result_way      (remap_q.issue.index[WAY_W-1:0])
  );

endmodule
