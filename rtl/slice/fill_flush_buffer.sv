// ============================================================================
// fill_flush_buffer.sv
// Fill, write-back and move entries with memory requests
// ============================================================================

module fill_flush_buffer
  import ormara_pkg::*;
  import ormara_slice_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Compare-stage checks
  input  logic [FUNC_W-1:0]         check_function,
  input  logic [LA_W-1:0]           check_la,
  input  logic [SET_W-1:0]          check_set,
  output logic                      match,
  output logic [WAYS-1:0]           held_ways,
  output logic                      free_one,
  output logic                      free_two,
  output logic [ENTRY_INDEX_W-1:0]  first_free,
  output logic [ENTRY_INDEX_W-1:0]  second_free,
  output logic [COUNT_W-1:0]        free_count,
  output logic [ENTRY_INDEX_W-1:0]  reserved_index,

  // Compare-stage updates
  input  entry_alloc_t              alloc_a,
  input  entry_alloc_t              alloc_b,
  input  logic                      stage_load,
  input  logic [ENTRY_INDEX_W-1:0]  stage_index,
  input  logic [ENTRY_INDEX_W-1:0]  view_index,
  output entry_view_t               view,
  input  logic                      install_done,
  input  logic                      install_refused,
  input  entry_state_t              install_next,
  input  logic                      snapshot,
  input  logic [FUNC_W-1:0]         snapshot_function,
  output logic                      wait_clear,
  output logic                      engine_busy,

  // Install selection
  input  logic                      response_room,
  output logic                      install_valid,
  output logic [ENTRY_INDEX_W-1:0]  install_index,
  output logic [SET_W-1:0]          install_set,
  input  logic                      install_grant,

  // Line capture and line writes
  input  logic                      capture,
  input  logic [ENTRY_INDEX_W-1:0]  capture_index,
  input  logic [LINE_W-1:0]         capture_line,
  input  logic                      line_done,
  input  logic [ENTRY_INDEX_W-1:0]  line_index,
  output logic [LINE_W-1:0]         line_data,

  // Memory side
  output logic                      mem_rd_valid,
  input  logic                      mem_rd_ready,
  output logic [ENTRY_ID_W-1:0]     mem_rd_id,
  output logic [LINE_ADDR_W-1:0]    mem_rd_addr,
  input  logic                      mem_fill_valid,
  input  logic [ENTRY_ID_W-1:0]     mem_fill_id,
  input  logic                      mem_fill_error,
  input  logic [LINE_W-1:0]         mem_fill_data,
  output logic                      mem_wb_valid,
  input  logic                      mem_wb_ready,
  output logic [ENTRY_ID_W-1:0]     mem_wb_id,
  output logic [LINE_ADDR_W-1:0]    mem_wb_addr,
  output logic [LINE_W-1:0]         mem_wb_data,
  input  logic                      mem_bresp_valid,
  input  logic [ENTRY_ID_W-1:0]     mem_bresp_id,
  input  logic                      mem_bresp_error,

  output logic                      wberr_valid,
  output logic [LINE_ADDR_W-1:0]    wberr_addr,
  output logic                      release_error
);

  localparam int DEPTH = BUFFER_DEPTH;

  entry_state_t           state        [DEPTH];
  logic                   in_flight    [DEPTH];
  logic                   waiting      [DEPTH];
  logic                   requested    [DEPTH];
  logic                   from_release [DEPTH];
  logic                   engine       [DEPTH];
  logic [FUNC_W-1:0]      functions    [DEPTH];
  logic [LA_W-1:0]        addresses    [DEPTH];
  logic [SET_W-1:0]       sets         [DEPTH];
  logic [WAY_W-1:0]       ways         [DEPTH];
  logic [1:0]             ops          [DEPTH];
  logic [TAG_W-1:0]       tags         [DEPTH];
  logic [ENTRY_W-1:0]     values       [DEPTH];
  logic [1:0]             words        [DEPTH];
  logic [1:0]             outcomes     [DEPTH];
  logic                   dirty        [DEPTH];
  logic [LINE_W-1:0]      lines        [DEPTH];

  // ==========================================================================
  // Entry classes
  // ==========================================================================

  logic [15:0] live;
  logic [15:0] holds;
  logic [15:0] free;
  logic [15:0] wants_install;
  logic [15:0] answers;
  logic [15:0] fill_send;
  logic [15:0] wb_send;

  always_comb begin
    live          = '0;
    holds         = '0;
    free          = '0;
    wants_install = '0;
    answers       = '0;
    fill_send     = '0;
    wb_send       = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      free[entry]      = state[entry] == ENTRY_FREE;
      live[entry]      = (state[entry] != ENTRY_FREE) & (state[entry] != ENTRY_RESERVED) &
                         (state[entry] != ENTRY_WRITING);
      holds[entry]     = (state[entry] inside {ENTRY_FILL_SEND, ENTRY_FILL_WAIT,
                                               ENTRY_FILL_READY, ENTRY_FILL_ERROR}) |
                         (requested[entry] &
                          (state[entry] inside {ENTRY_WB_DATA, ENTRY_WB_SEND, ENTRY_WB_WAIT,
                                                ENTRY_WB_DONE, ENTRY_WB_ERROR}));
      answers[entry]   = state[entry] inside {ENTRY_FILL_READY, ENTRY_FILL_ERROR,
                                              ENTRY_WB_DONE, ENTRY_WB_ERROR};
      wants_install[entry] = ~in_flight[entry] &
                             ((answers[entry] & response_room) |
                              (state[entry] == ENTRY_MOVE_READY));
      fill_send[entry] = state[entry] == ENTRY_FILL_SEND;
      wb_send[entry]   = state[entry] == ENTRY_WB_SEND;
    end
  end

  // ==========================================================================
  // Compare-stage checks
  // ==========================================================================

  always_comb begin
    match     = 1'b0;
    held_ways = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (live[entry] && functions[entry] == check_function && addresses[entry] == check_la) begin
        match = 1'b1;
      end
      if (holds[entry] && sets[entry] == check_set) begin
        held_ways[ways[entry]] = 1'b1;
      end
    end
  end

  logic [15:0] free_rest;
  logic [15:0] reserved;

  // Every move holds one reserved entry, and any of them serves its victim
  always_comb begin
    reserved = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      reserved[entry] = state[entry] == ENTRY_RESERVED;
    end
  end

  assign reserved_index = ENTRY_INDEX_W'(lowest_index(reserved));

  assign first_free  = ENTRY_INDEX_W'(lowest_index(free));
  assign free_rest   = free & ~(16'd1 << first_free);
  assign second_free = ENTRY_INDEX_W'(lowest_index(free_rest));
  assign free_one    = |free;
  assign free_two    = |free_rest;

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      free_count = free_count + COUNT_W'(free[entry]);
    end
  end

  // Install view. The fields that steer the compare decision are taken a
  // stage early from the issue register, which keeps the entry mux off that
  // path. An entry does not change state while its install is in flight.
  entry_state_t     stage_state;
  logic [1:0]       stage_op;
  logic [WAY_W-1:0] stage_way;
  logic             stage_dirty;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_state <= ENTRY_FREE;
      stage_op    <= '0;
      stage_way   <= '0;
      stage_dirty <= 1'b0;
    end else if (stage_load) begin
      stage_state <= state[stage_index];
      stage_op    <= ops[stage_index];
      stage_way   <= ways[stage_index];
      stage_dirty <= dirty[stage_index];
    end
  end

  always_comb begin
    view.state       = stage_state;
    view.function_id = functions[view_index];
    view.la          = addresses[view_index];
    view.way         = stage_way;
    view.op          = stage_op;
    view.tag         = tags[view_index];
    view.value       = values[view_index];
    view.outcome     = outcomes[view_index];
    view.dirty       = stage_dirty;
    view.data_word   = lines[view_index][words[view_index]*ENTRY_W +: ENTRY_W];
  end

  // ==========================================================================
  // Install selection, rotating from the last grant
  // ==========================================================================

  logic [ENTRY_INDEX_W-1:0] install_pointer;
  logic [15:0]        upper_wants;

  always_comb begin
    upper_wants = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      upper_wants[entry] = wants_install[entry] & (ENTRY_INDEX_W'(entry) >= install_pointer);
    end
  end

  assign install_valid = |wants_install;
  assign install_index = ENTRY_INDEX_W'((|upper_wants) ? lowest_index(upper_wants) :
                                                        lowest_index(wants_install));
  assign install_set   = sets[install_index];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      install_pointer <= '0;
    end else if (install_grant) begin
      install_pointer <= (install_index == ENTRY_INDEX_W'(DEPTH - 1)) ? '0 : install_index + 1'b1;
    end
  end

  // ==========================================================================
  // Memory request registers
  // ==========================================================================

  logic                     rd_load;
  logic [ENTRY_INDEX_W-1:0] rd_pick;
  logic [ENTRY_INDEX_W-1:0] rd_entry;
  logic                     wb_load;
  logic [ENTRY_INDEX_W-1:0] wb_pick;
  logic [ENTRY_INDEX_W-1:0] wb_entry;

  assign rd_pick = ENTRY_INDEX_W'(lowest_index(fill_send));
  assign rd_load = (|fill_send) & (~mem_rd_valid | mem_rd_ready);
  assign wb_pick = ENTRY_INDEX_W'(lowest_index(wb_send));
  assign wb_load = (|wb_send) & (~mem_wb_valid | mem_wb_ready);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mem_rd_valid <= 1'b0;
      rd_entry     <= '0;
      mem_rd_addr  <= '0;
      mem_wb_valid <= 1'b0;
      wb_entry     <= '0;
      mem_wb_addr  <= '0;
    end else begin
      if (rd_load) begin
        mem_rd_valid <= 1'b1;
        rd_entry     <= rd_pick;
        mem_rd_addr  <= {functions[rd_pick], addresses[rd_pick]};
      end else if (mem_rd_ready) begin
        mem_rd_valid <= 1'b0;
      end

      if (wb_load) begin
        mem_wb_valid <= 1'b1;
        wb_entry     <= wb_pick;
        mem_wb_addr  <= {functions[wb_pick], addresses[wb_pick]};
      end else if (mem_wb_ready) begin
        mem_wb_valid <= 1'b0;
      end
    end
  end

  assign mem_rd_id = ENTRY_ID_W'(rd_entry);
  assign mem_wb_id = ENTRY_ID_W'(wb_entry);

  logic wb_data_clk;

  clock_gate u_wb_data_gate (
    .clk        (core_clk),
    .enable     (wb_load),
    .test_enable(scan_en),
    .gated_clk  (wb_data_clk)
  );

  always_ff @(posedge wb_data_clk) begin
    mem_wb_data <= lines[wb_pick];
  end

  assign line_data = lines[line_index];

  // ==========================================================================
  // Write-back errors
  // ==========================================================================

  logic               bresp_hit;
  logic [ENTRY_INDEX_W-1:0] bresp_entry;

  assign bresp_entry = ENTRY_INDEX_W'(mem_bresp_id);
  assign bresp_hit   = mem_bresp_valid & (state[bresp_entry] == ENTRY_WB_WAIT);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wberr_valid   <= 1'b0;
      wberr_addr    <= '0;
      release_error <= 1'b0;
    end else begin
      wberr_valid   <= bresp_hit & mem_bresp_error & ~requested[bresp_entry];
      release_error <= bresp_hit & mem_bresp_error & from_release[bresp_entry];
      if (bresp_hit && mem_bresp_error && !requested[bresp_entry]) begin
        wberr_addr <= {functions[bresp_entry], addresses[bresp_entry]};
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [15:0] engine_entries;
  logic [15:0] waiting_entries;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         take_a;
    logic         take_b;
    logic         take;
    entry_alloc_t fields;
    logic         fill_hit;
    logic         capture_hit;
    logic         info_clk;
    logic         value_clk;
    logic         line_clk;
    logic [LINE_W-1:0] fill_line;

    assign take_a      = alloc_a.valid & (alloc_a.index == ENTRY_INDEX_W'(entry));
    assign take_b      = alloc_b.valid & (alloc_b.index == ENTRY_INDEX_W'(entry));
    assign take        = take_a | take_b;
    assign fields      = take_a ? alloc_a : alloc_b;
    assign fill_hit    = mem_fill_valid & (mem_fill_id == ENTRY_ID_W'(entry)) &
                         (state[entry] == ENTRY_FILL_WAIT);
    assign capture_hit = capture & (capture_index == ENTRY_INDEX_W'(entry));

    // State
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        state[entry]     <= ENTRY_FREE;
        in_flight[entry] <= 1'b0;
        waiting[entry]   <= 1'b0;
      end else begin
        if (take) begin
          state[entry] <= fields.state;
        end else if (install_done && view_index == ENTRY_INDEX_W'(entry)) begin
          state[entry] <= install_next;
        end else if (capture_hit) begin
          state[entry] <= (state[entry] == ENTRY_MOVE_DATA) ? ENTRY_MOVE_READY : ENTRY_WB_SEND;
        end else if (line_done && line_index == ENTRY_INDEX_W'(entry)) begin
          state[entry] <= ENTRY_FREE;
        end else if (fill_hit) begin
          state[entry] <= mem_fill_error ? ENTRY_FILL_ERROR : ENTRY_FILL_READY;
        end else if (bresp_hit && bresp_entry == ENTRY_INDEX_W'(entry)) begin
          if (!requested[entry]) begin
            state[entry] <= ENTRY_FREE;
          end else begin
            state[entry] <= mem_bresp_error ? ENTRY_WB_ERROR : ENTRY_WB_DONE;
          end
        end else if (rd_load && rd_pick == ENTRY_INDEX_W'(entry)) begin
          state[entry] <= ENTRY_FILL_WAIT;
        end else if (wb_load && wb_pick == ENTRY_INDEX_W'(entry)) begin
          state[entry] <= ENTRY_WB_WAIT;
        end

        if (install_grant && install_index == ENTRY_INDEX_W'(entry)) begin
          in_flight[entry] <= 1'b1;
        end else if ((install_done || install_refused) && view_index == ENTRY_INDEX_W'(entry)) begin
          in_flight[entry] <= 1'b0;
        end

        if (snapshot) begin
          waiting[entry] <= live[entry] & (functions[entry] == snapshot_function);
        end else begin
          waiting[entry] <= waiting[entry] & live[entry];
        end
      end
    end

    // Address and request fields
    entry_info_t       info;
    entry_info_t       fields_info;
    logic [ENTRY_W-1:0] value;
    logic [LINE_W-1:0] line;

    clock_gate u_info_gate (
      .clk        (core_clk),
      .enable     (take),
      .test_enable(scan_en),
      .gated_clk  (info_clk)
    );

    always_comb begin
      fields_info.requested    = fields.requested;
      fields_info.from_release = fields.from_release;
      fields_info.engine       = fields.engine;
      fields_info.function_id  = fields.function_id;
      fields_info.la           = fields.la;
      fields_info.set          = fields.set;
      fields_info.way          = fields.way;
      fields_info.op           = fields.op;
      fields_info.tag          = fields.tag;
      fields_info.word         = fields.word;
      fields_info.outcome      = fields.outcome;
      fields_info.dirty        = fields.dirty;
    end

    always_ff @(posedge info_clk) begin
      info <= fields_info;
    end

    assign requested[entry]    = info.requested;
    assign from_release[entry] = info.from_release;
    assign engine[entry]       = info.engine;
    assign functions[entry]    = info.function_id;
    assign addresses[entry]    = info.la;
    assign sets[entry]         = info.set;
    assign ways[entry]         = info.way;
    assign ops[entry]          = info.op;
    assign tags[entry]         = info.tag;
    assign words[entry]        = info.word;
    assign outcomes[entry]     = info.outcome;
    assign dirty[entry]        = info.dirty;

    // An update's new entry waits here for the fill, then trades places with
    // the entry from memory, which its response returns
    clock_gate u_value_gate (
      .clk        (core_clk),
      .enable     (take | fill_hit),
      .test_enable(scan_en),
      .gated_clk  (value_clk)
    );

    always_ff @(posedge value_clk) begin
      value <= take ? fields.value : mem_fill_data[info.word*ENTRY_W +: ENTRY_W];
    end

    assign values[entry] = value;

    // Line data
    always_comb begin
      fill_line = mem_fill_data;
      if (info.op == OP_UPDATE) begin
        fill_line[info.word*ENTRY_W +: ENTRY_W] = value;
      end
    end

    clock_gate u_line_gate (
      .clk        (core_clk),
      .enable     (fill_hit | capture_hit),
      .test_enable(scan_en),
      .gated_clk  (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= fill_hit ? fill_line : capture_line;
    end

    assign lines[entry] = line;

    assign engine_entries[entry]  = engine[entry] & (state[entry] != ENTRY_FREE);
    assign waiting_entries[entry] = waiting[entry];
  end

  for (genvar entry = DEPTH; entry < 16; entry++) begin : g_unused
    assign engine_entries[entry]  = 1'b0;
    assign waiting_entries[entry] = 1'b0;
  end

  assign engine_busy = |engine_entries;
  assign wait_clear  = ~|waiting_entries;

endmodule
