// ============================================================================
// slice_input_queue.sv
// Request queue, held until compare accepts
// ============================================================================

module slice_input_queue
  import ormara_pkg::*;
  import ormara_slice_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     req_valid,
  input  logic [REQ_W-1:0]         req_data,
  output logic                     req_credit,

  output logic                     issue_available,
  output logic [QUEUE_INDEX_W-1:0] issue_index,
  output logic [REQ_W-1:0]         issue_request,
  input  logic                     issue_advance,
  input  logic                     rewind,

  input  logic                     accept,
  input  logic [QUEUE_INDEX_W-1:0] compare_index,
  output logic [REQ_W-1:0]         compare_request
);

  localparam int POINTER_W = QUEUE_INDEX_W + 1;

  logic [POINTER_W-1:0] tail;
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] issue_pointer;
  logic                 full;
  logic [REQ_W-1:0]     entries [INPUT_QUEUE_DEPTH];

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  // The tail entry is written on every edge while the queue has room, with
  // or without a request, so req_valid stays off the gate enables. Nothing
  // reads the tail entry before a request lands in it.
  assign full = (tail[QUEUE_INDEX_W] != head[QUEUE_INDEX_W]) &
                (tail[QUEUE_INDEX_W-1:0] == head[QUEUE_INDEX_W-1:0]);

  for (genvar slot = 0; slot < INPUT_QUEUE_DEPTH; slot++) begin : g_entry
    logic             write_enable;
    logic             entry_clk;
    logic [REQ_W-1:0] stored;

    assign write_enable = ~full & (tail[QUEUE_INDEX_W-1:0] == QUEUE_INDEX_W'(slot));

    clock_gate u_gate (
      .clk        (core_clk),
      .enable     (write_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= req_data;
    end

    assign entries[slot] = stored;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tail          <= '0;
      head          <= '0;
      issue_pointer <= '0;
      req_credit    <= 1'b0;
    end else begin
      if (req_valid) begin
        tail <= tail + 1'b1;
      end

      if (accept) begin
        head <= head + 1'b1;
      end

      if (rewind) begin
        issue_pointer <= head;
      end else if (issue_advance) begin
        issue_pointer <= issue_pointer + 1'b1;
      end

      req_credit <= accept;
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  assign issue_available = issue_pointer != tail;
  assign issue_index     = issue_pointer[QUEUE_INDEX_W-1:0];
  assign issue_request   = entries[issue_index];
  assign compare_request = entries[compare_index];

endmodule
