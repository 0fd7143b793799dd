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
  input  logic                      check_valid,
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

  // Memory requests
  output logic                      mem_rd_valid,
  input  logic                      mem_rd_ready,
  output logic [ENTRY_ID_W-1:0]     mem_rd_id,
  output logic [LINE_ADDR_W-1:0]    mem_rd_addr,
  output logic                      mem_wb_valid,
  input  logic                      mem_wb_ready,
  output logic [ENTRY_ID_W-1:0]     mem_wb_id,
  output logic [LINE_ADDR_W-1:0]    mem_wb_addr,
  output logic [LINE_W-1:0]         mem_wb_data,

  // Fill data and write responses, registered at the slice pins
  input  logic                      fill_valid,
  input  logic [ENTRY_ID_W-1:0]     fill_id,
  input  logic                      fill_error,
  input  logic [LINE_W-1:0]         fill_data,
  input  logic                      bresp_valid,
  input  logic [ENTRY_ID_W-1:0]     bresp_id,
  input  logic                      bresp_error,

  output logic                      wberr_valid,
  output logic [LINE_ADDR_W-1:0]    wberr_addr,
  output logic                      release_error
);

  // The arrays read by entry index cover every value of an index. Slots
  // past the depth read as free and zero, so no index can fall off the end
  // at any depth. The flags read only inside the entries are held at the
  // depth, with no padded slots.
  localparam int DEPTH = BUFFER_DEPTH;
  localparam int SLOTS = 2 ** ENTRY_INDEX_W;

  entry_state_t           state        [SLOTS];
  logic                   in_flight    [DEPTH];
  logic                   waiting      [DEPTH];
  logic                   engine       [DEPTH];
  logic                   requested    [SLOTS];
  logic                   from_release [SLOTS];
  logic [FUNC_W-1:0]      functions    [SLOTS];
  logic [LA_W-1:0]        addresses    [SLOTS];
  logic [SET_W-1:0]       sets         [SLOTS];
  logic [WAY_W-1:0]       ways         [SLOTS];
  logic [1:0]             ops          [SLOTS];
  logic [TAG_W-1:0]       tags         [SLOTS];
  logic [ENTRY_W-1:0]     values       [SLOTS];
  logic [1:0]             words        [SLOTS];
  logic [1:0]             outcomes     [SLOTS];
  logic                   dirty        [SLOTS];
  logic [LINE_W-1:0]      lines        [SLOTS];

  // ==========================================================================
  // Entry classes
  // ==========================================================================

  logic                     rd_sent;
  logic [ENTRY_INDEX_W-1:0] rd_entry;
  logic                     wb_sent;
  logic [ENTRY_INDEX_W-1:0] wb_entry;

  logic [15:0] live;
  logic [15:0] holds;
  logic [15:0] free;
  logic [15:0] reserved;
  logic [15:0] wants_install;
  logic [15:0] answers;
  logic [15:0] fill_send;
  logic [15:0] wb_send;

  // An entry moved to a request register last cycle still reads as waiting
  // to send until its state follows, so it is masked here
  always_comb begin
    live          = '0;
    holds         = '0;
    free          = '0;
    reserved      = '0;
    wants_install = '0;
    answers       = '0;
    fill_send     = '0;
    wb_send       = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      free[entry]      = state[entry] == ENTRY_FREE;
      reserved[entry]  = state[entry] == ENTRY_RESERVED;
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
      fill_send[entry] = (state[entry] == ENTRY_FILL_SEND) &
                         ~(rd_sent & (rd_entry == ENTRY_INDEX_W'(entry)));
      wb_send[entry]   = (state[entry] == ENTRY_WB_SEND) &
                         ~(wb_sent & (wb_entry == ENTRY_INDEX_W'(entry)));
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

  // Every move holds one reserved entry, and any of them serves its victim
  assign reserved_index = ENTRY_INDEX_W'(lowest_index(reserved));

  logic [15:0] free_rest;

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
  logic [15:0]              upper_wants;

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

  // A ready from the pins only moves the request registers. The entry that
  // was loaded changes state on the next edge, so the ready never reaches
  // the entry states.
  logic                     rd_load;
  logic [ENTRY_INDEX_W-1:0] rd_pick;
  logic                     wb_waiting;
  logic                     wb_load;
  logic [ENTRY_INDEX_W-1:0] wb_pick;

  assign rd_pick    = ENTRY_INDEX_W'(lowest_index(fill_send));
  assign rd_load    = (|fill_send) & (~mem_rd_valid | mem_rd_ready);
  assign wb_pick    = ENTRY_INDEX_W'(lowest_index(wb_send));
  assign wb_waiting = |wb_send;
  assign wb_load    = wb_waiting & (~mem_wb_valid | mem_wb_ready);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mem_rd_valid <= 1'b0;
      rd_sent      <= 1'b0;
      rd_entry     <= '0;
      mem_rd_addr  <= '0;
      mem_wb_valid <= 1'b0;
      wb_sent      <= 1'b0;
      wb_entry     <= '0;
      mem_wb_addr  <= '0;
    end else begin
      rd_sent <= rd_load;
      wb_sent <= wb_load;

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

  // The gate opens while an entry waits to send, and the ready picks load
  // or hold in the data path
  logic wb_data_clk;

  clock_gate u_wb_data_gate (
    .clk        (core_clk),
    .enable     (wb_waiting),
    .test_enable(scan_en),
    .gated_clk  (wb_data_clk)
  );

  always_ff @(posedge wb_data_clk) begin
    if (wb_load) begin
      mem_wb_data <= lines[wb_pick];
    end
  end

  assign line_data = lines[line_index];

  // ==========================================================================
  // Write responses and errors
  // ==========================================================================

  logic [15:0] bresp_hits;
  logic        bresp_requested;
  logic        bresp_release;
  logic        bresp_drop;

  always_comb begin
    bresp_hits      = '0;
    bresp_requested = 1'b0;
    bresp_release   = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      bresp_hits[entry] = bresp_valid & (bresp_id == ENTRY_ID_W'(entry)) &
                          (state[entry] == ENTRY_WB_WAIT);
      bresp_requested   = bresp_requested | (bresp_hits[entry] & requested[entry]);
      bresp_release     = bresp_release | (bresp_hits[entry] & from_release[entry]);
    end
  end

  assign bresp_drop = (|bresp_hits) & bresp_error & ~bresp_requested;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wberr_valid   <= 1'b0;
      wberr_addr    <= '0;
      release_error <= 1'b0;
    end else begin
      wberr_valid   <= bresp_drop;
      release_error <= bresp_release & bresp_error;
      if (bresp_drop) begin
        wberr_addr <= {functions[ENTRY_INDEX_W'(bresp_id)], addresses[ENTRY_INDEX_W'(bresp_id)]};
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
    logic         open;
    logic         first_pick;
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
    assign first_pick  = free[entry] & (alloc_a.index == ENTRY_INDEX_W'(entry));
    assign fields      = first_pick ? alloc_a : alloc_b;
    assign fill_hit    = fill_valid & (fill_id == ENTRY_ID_W'(entry)) &
                         (state[entry] == ENTRY_FILL_WAIT);
    assign capture_hit = capture & (capture_index == ENTRY_INDEX_W'(entry));

    // Every free or reserved entry is written at each compare, taken or
    // not, which keeps the tag SRAM and the free-entry search off the gate
    // enables. Nothing reads the fields of a free or reserved entry. The
    // fields are chosen by index for the same reason. Allocation A always
    // takes the first free entry, and B never takes that one.
    assign open = check_valid & (free[entry] | reserved[entry]);

    // State
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        state[entry]     <= ENTRY_FREE;
        in_flight[entry] <= 1'b0;
        waiting[entry]   <= 1'b0;
        engine[entry]    <= 1'b0;
      end else begin
        if (take) begin
          state[entry]  <= fields.state;
          engine[entry] <= fields.engine;
        end else if (install_done && view_index == ENTRY_INDEX_W'(entry)) begin
          state[entry] <= install_next;
        end else if (capture_hit) begin
          state[entry] <= (state[entry] == ENTRY_MOVE_DATA) ? ENTRY_MOVE_READY : ENTRY_WB_SEND;
        end else if (line_done && line_index == ENTRY_INDEX_W'(entry)) begin
          state[entry] <= ENTRY_FREE;
        end else if (fill_hit) begin
          state[entry] <= fill_error ? ENTRY_FILL_ERROR : ENTRY_FILL_READY;
        end else if (bresp_hits[entry]) begin
          if (!requested[entry]) begin
            state[entry] <= ENTRY_FREE;
          end else begin
            state[entry] <= bresp_error ? ENTRY_WB_ERROR : ENTRY_WB_DONE;
          end
        end else if (rd_sent && rd_entry == ENTRY_INDEX_W'(entry)) begin
          state[entry] <= ENTRY_FILL_WAIT;
        end else if (wb_sent && wb_entry == ENTRY_INDEX_W'(entry)) begin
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
    entry_info_t        info;
    entry_info_t        fields_info;
    logic [ENTRY_W-1:0] value;
    logic [LINE_W-1:0]  line;

    clock_gate u_info_gate (
      .clk        (core_clk),
      .enable     (open),
      .test_enable(scan_en),
      .gated_clk  (info_clk)
    );

    always_comb begin
      fields_info.requested    = fields.requested;
      fields_info.from_release = fields.from_release;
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
      .enable     (open | fill_hit),
      .test_enable(scan_en),
      .gated_clk  (value_clk)
    );

    always_ff @(posedge value_clk) begin
      value <= fill_hit ? fill_data[info.word*ENTRY_W +: ENTRY_W] : fields.value;
    end

    assign values[entry] = value;

    // Line data
    always_comb begin
      for (int word = 0; word < LINE_W / ENTRY_W; word++) begin
        if (info.op == OP_UPDATE && info.word == 2'(word)) begin
          fill_line[word*ENTRY_W +: ENTRY_W] = value;
        end else begin
          fill_line[word*ENTRY_W +: ENTRY_W] = fill_data[word*ENTRY_W +: ENTRY_W];
        end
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

  // Slots past the depth
  for (genvar entry = DEPTH; entry < SLOTS; entry++) begin : g_slot
    assign state[entry]        = ENTRY_FREE;
    assign requested[entry]    = 1'b0;
    assign from_release[entry] = 1'b0;
    assign functions[entry]    = '0;
    assign addresses[entry]    = '0;
    assign sets[entry]         = '0;
    assign ways[entry]         = '0;
    assign ops[entry]          = '0;
    assign tags[entry]         = '0;
    assign values[entry]       = '0;
    assign words[entry]        = '0;
    assign outcomes[entry]     = '0;
    assign dirty[entry]        = '0;
    assign lines[entry]        = '0;
  end

  for (genvar entry = DEPTH; entry < 16; entry++) begin : g_unused
    assign engine_entries[entry]  = 1'b0;
    assign waiting_entries[entry] = 1'b0;
  end

  assign engine_busy = |engine_entries;
  assign wait_clear  = ~|waiting_entries;

endmodule
