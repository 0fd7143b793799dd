// ============================================================================
// slice_response_queue.sv
// Response queue and credits toward the top
// ============================================================================

module slice_response_queue
  import ormara_pkg::*;
  import ormara_slice_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    push,
  input  response_t               push_data,
  output logic [COUNT_W-1:0]      count,

  output logic                    resp_valid,
  output logic [SLICE_RESP_W-1:0] resp_data,
  input  logic                    resp_credit
);

  localparam int POINTER_W = $clog2(RESP_QUEUE_DEPTH);
  localparam int CREDIT_W  = $clog2(TOP_RESP_DEPTH + 1);

  response_t             entries [RESP_QUEUE_DEPTH];
  logic [POINTER_W-1:0]  read_pointer;
  logic [POINTER_W-1:0]  write_pointer;
  logic [CREDIT_W-1:0]   credits;

  // ==========================================================================
  // Send choice
  // ==========================================================================

  logic      queued;
  logic      send;
  logic      bypass;
  logic      enqueue;
  response_t send_data;

  assign queued    = count != '0;
  assign send      = (credits != '0) & (queued | push);
  assign bypass    = send & ~queued;
  assign enqueue   = push & ~bypass;
  assign send_data = queued ? entries[read_pointer] : push_data;

  // ==========================================================================
  // Storage
  // ==========================================================================

  for (genvar slot = 0; slot < RESP_QUEUE_DEPTH; slot++) begin : g_entry
    logic      entry_clk;
    response_t stored;

    clock_gate u_gate (
      .clk        (core_clk),
      .enable     (enqueue & (write_pointer == POINTER_W'(slot))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[slot] = stored;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      credits       <= CREDIT_W'(TOP_RESP_DEPTH);
    end else begin
      if (enqueue) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send && queued) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count   <= count + COUNT_W'(enqueue) - COUNT_W'(send & queued);
      credits <= credits + CREDIT_W'(resp_credit) - CREDIT_W'(send);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_clk;

  clock_gate u_output_gate (
    .clk        (core_clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    resp_data <= send_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= send;
    end
  end

endmodule
