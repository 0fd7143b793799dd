// ============================================================================
// map_data.sv
// Four data ways, entry select and update merge
// ============================================================================

module map_data
  import ormara_pkg::*;
  import ormara_slice_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,

  input  logic                      compare_valid,
  input  compare_t                  compare_q,
  input  logic [LINE_W-1:0]         write_line,

  output logic                      data_valid,
  output data_t                     data_q,

  output logic                      response_valid,
  output response_t                 response,
  output logic                      merge,
  output logic [RECORD_INDEX_W-1:0] merge_index,
  output logic [LINE_W-1:0]         merge_line,
  output logic                      capture,
  output logic [ENTRY_INDEX_W-1:0]  capture_index,
  output logic [LINE_W-1:0]         capture_line
);

  // ==========================================================================
  // Data SRAMs, one per way, addressed from the way register
  // ==========================================================================

  logic [LINE_W-1:0] way_lines [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic enable;

    assign enable = compare_valid & (compare_q.data_read | compare_q.data_write) &
                    (compare_q.data_way == WAY_W'(way));

    sram_256x128 u_data (
      .clk       (core_clk),
      .test_mode (test_mode),
      .enable    (enable),
      .write     (compare_q.data_write),
      .addr      (compare_q.data_set),
      .write_data(write_line),
      .read_data (way_lines[way])
    );
  end

  // ==========================================================================
  // Data register
  // ==========================================================================

  logic  data_clk;
  data_t data_next;

  always_comb begin
    data_next.answer        = compare_q.answer;
    data_next.tag           = compare_q.tag;
    data_next.outcome       = compare_q.outcome;
    data_next.flag          = compare_q.flag;
    data_next.way           = compare_q.way;
    data_next.value         = compare_q.value;
    data_next.from_line     = compare_q.from_line;
    data_next.word          = compare_q.word;
    data_next.data_way      = compare_q.data_way;
    data_next.merge         = compare_q.merge;
    data_next.record        = compare_q.record;
    data_next.capture       = compare_q.capture;
    data_next.capture_entry = compare_q.capture_entry;
  end

  clock_gate u_data_gate (
    .clk        (core_clk),
    .enable     (compare_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data_next;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= compare_valid;
    end
  end

  // ==========================================================================
  // Entry select and update merge
  // ==========================================================================

  logic [LINE_W-1:0]  line;
  logic [ENTRY_W-1:0] line_entry;

  assign line       = way_lines[data_q.data_way];
  assign line_entry = line[data_q.word*ENTRY_W +: ENTRY_W];

  always_comb begin
    response.tag     = data_q.tag;
    response.outcome = data_q.outcome;
    response.flag    = data_q.flag;
    response.way     = data_q.way;
    response.entry   = data_q.from_line ? line_entry : data_q.value;
  end

  // Word merge, one select per word
  always_comb begin
    for (int word = 0; word < LINE_W / ENTRY_W; word++) begin
      if (data_q.word == 2'(word)) begin
        merge_line[word*ENTRY_W +: ENTRY_W] = data_q.value;
      end else begin
        merge_line[word*ENTRY_W +: ENTRY_W] = line[word*ENTRY_W +: ENTRY_W];
      end
    end
  end

  assign response_valid = data_valid & data_q.answer;
  assign merge          = data_valid & data_q.merge;
  assign merge_index    = data_q.record;
  assign capture        = data_valid & data_q.capture;
  assign capture_index  = data_q.capture_entry;
  assign capture_line   = line;

endmodule
