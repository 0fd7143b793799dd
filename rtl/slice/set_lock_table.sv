// ============================================================================
// set_lock_table.sv
// Set locks and their pending tag and line writes
// ============================================================================

module set_lock_table
  import ormara_pkg::*;
  import ormara_slice_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      check_valid,
  input  logic [SET_W-1:0]          check_set,
  output logic                      locked,
  output logic                      record_available,
  output logic [RECORD_INDEX_W-1:0] record_free_index,

  input  record_alloc_t             alloc,
  input  logic                      confirm,
  input  logic                      cancel,
  input  logic [RECORD_INDEX_W-1:0] tentative_index,

  input  logic                      merge,
  input  logic [RECORD_INDEX_W-1:0] merge_index,
  input  logic [LINE_W-1:0]         merge_line,

  output logic                      write_pending,
  output logic [RECORD_INDEX_W-1:0] write_index,
  output logic [SET_W-1:0]          write_set,
  input  logic                      write_grant,

  input  logic                      tag_done,
  input  logic [RECORD_INDEX_W-1:0] tag_index,
  output logic [LINE_W-1:0]         tag_row,

  input  logic [RECORD_INDEX_W-1:0] view_index,
  output logic                      view_line_write,
  output logic [SET_W-1:0]          view_set,
  output logic [WAY_W-1:0]          view_way,

  input  logic                      line_done,
  input  logic [RECORD_INDEX_W-1:0] line_index,
  output logic [LINE_W-1:0]         line_data,
  output logic                      line_from_entry,
  output logic [ENTRY_INDEX_W-1:0]  line_entry
);

  logic [LOCK_RECORDS-1:0] valid;
  logic [LOCK_RECORDS-1:0] lock;
  logic [LOCK_RECORDS-1:0] tentative;
  logic [LOCK_RECORDS-1:0] issued;
  logic [SET_W-1:0]        sets        [LOCK_RECORDS];
  logic [WAY_W-1:0]        ways        [LOCK_RECORDS];
  logic [LOCK_RECORDS-1:0] line_writes;
  logic [LOCK_RECORDS-1:0] from_entry;
  logic [ENTRY_INDEX_W-1:0] entries    [LOCK_RECORDS];
  logic [LINE_W-1:0]       rows        [LOCK_RECORDS];
  logic [LINE_W-1:0]       lines       [LOCK_RECORDS];

  // ==========================================================================
  // Lookups
  // ==========================================================================

  logic [LOCK_RECORDS-1:0] set_hits;
  logic [LOCK_RECORDS-1:0] pending;

  always_comb begin
    for (int record = 0; record < LOCK_RECORDS; record++) begin
      set_hits[record] = valid[record] & lock[record] & ~tentative[record] &
                         (sets[record] == check_set);
      pending[record]  = valid[record] & ~tentative[record] & ~issued[record];
    end
  end

  assign locked           = |set_hits;
  assign record_available = ~&valid;

  always_comb begin
    record_free_index = '0;
    write_index       = '0;
    for (int record = LOCK_RECORDS - 1; record >= 0; record--) begin
      if (!valid[record]) begin
        record_free_index = RECORD_INDEX_W'(record);
      end
      if (pending[record]) begin
        write_index = RECORD_INDEX_W'(record);
      end
    end
  end

  assign write_pending   = |pending;
  assign write_set       = sets[write_index];
  assign tag_row         = rows[tag_index];
  assign view_line_write = line_writes[view_index];
  assign view_set        = sets[view_index];
  assign view_way        = ways[view_index];
  assign line_data       = lines[line_index];
  assign line_from_entry = from_entry[line_index];
  assign line_entry      = entries[line_index];

  // ==========================================================================
  // Records
  // ==========================================================================

  for (genvar record = 0; record < LOCK_RECORDS; record++) begin : g_record
    logic                     take;
    logic                     open;
    logic                     row_clk;
    logic                     line_clk;
    logic                     line_enable;
    logic [SET_W-1:0]         stored_set;
    logic [WAY_W-1:0]         stored_way;
    logic                     stored_line_write;
    logic                     stored_from_entry;
    logic [ENTRY_INDEX_W-1:0] stored_entry;
    logic [LINE_W-1:0]        stored_row;
    logic [LINE_W-1:0]        stored_line;

    assign take        = alloc.valid & (record_free_index == RECORD_INDEX_W'(record));
    assign open        = check_valid & ~valid[record] &
                         (record_free_index == RECORD_INDEX_W'(record));
    assign line_enable = merge & (merge_index == RECORD_INDEX_W'(record));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        valid[record]     <= 1'b0;
        lock[record]      <= 1'b0;
        tentative[record] <= 1'b0;
        issued[record]    <= 1'b0;
      end else if (take) begin
        valid[record]     <= 1'b1;
        lock[record]      <= 1'b1;
        tentative[record] <= alloc.tentative;
        issued[record]    <= 1'b0;
      end else begin
        if (confirm && tentative_index == RECORD_INDEX_W'(record)) begin
          tentative[record] <= 1'b0;
        end
        if (cancel && tentative_index == RECORD_INDEX_W'(record)) begin
          valid[record]     <= 1'b0;
          lock[record]      <= 1'b0;
          tentative[record] <= 1'b0;
        end
        if (write_grant && write_index == RECORD_INDEX_W'(record)) begin
          issued[record] <= 1'b1;
        end

        // The lock ends on the tag write edge, so an operation that read the
        // row before that edge is still refused at its compare
        if (tag_done && tag_index == RECORD_INDEX_W'(record)) begin
          lock[record] <= 1'b0;
          if (!line_writes[record]) begin
            valid[record] <= 1'b0;
          end
        end
        if (line_done && line_index == RECORD_INDEX_W'(record)) begin
          valid[record] <= 1'b0;
        end
      end
    end

    // The free record that this compare could take is written whether or not
    // it is taken, which keeps the tag SRAM off the gate enable. Nothing
    // reads the fields of a free record.
    clock_gate u_row_gate (
      .clk        (core_clk),
      .enable     (open),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored_set        <= alloc.set;
      stored_way        <= alloc.way;
      stored_line_write <= alloc.line_write;
      stored_from_entry <= alloc.line_from_entry;
      stored_entry      <= alloc.entry;
      stored_row        <= alloc.row;
    end

    assign sets[record]        = stored_set;
    assign ways[record]        = stored_way;
    assign line_writes[record] = stored_line_write;
    assign from_entry[record]  = stored_from_entry;
    assign entries[record]     = stored_entry;
    assign rows[record]        = stored_row;

    clock_gate u_line_gate (
      .clk        (core_clk),
      .enable     (line_enable),
      .test_enable(scan_en),
      .gated_clk  (line_clk)
    );

    always_ff @(posedge line_clk) begin
      stored_line <= merge_line;
    end

    assign lines[record] = stored_line;
  end

endmodule
