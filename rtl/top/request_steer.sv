// ============================================================================
// request_steer.sv
// Request port, slice hash, credits and spine broadcast
// ============================================================================

module request_steer
  import ormara_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     port_enable,

  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [REQ_W-1:0]         req_data,

  output logic [SLICES-1:0]        slice_req_valid,
  output logic [REQ_W-1:0]         slice_req_data,
  input  logic [SLICES-1:0]        slice_req_credit
);

  localparam logic [3:0] CREDITS = 4'(INPUT_QUEUE_DEPTH);

  // ==========================================================================
  // Port skid buffer
  // ==========================================================================

  logic               port_ready;
  logic               head_valid;
  logic               head_ready;
  logic [REQ_W-1:0]   head_data;
  logic [SLICE_W-1:0] head_slice;
  logic [SLICE_W-1:0] port_slice;

  // Hash on the way in to start the credit check from a register
  assign port_slice = slice_hash(req_data[63:34]);

  // The port ready is a register output, gated only by reset and clear-done
  assign req_ready = port_ready & port_enable;

  skid_buffer #(
    .WIDTH(SLICE_W + REQ_W)
  ) u_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (req_valid & port_enable),
    .in_ready (port_ready),
    .in_data  ({port_slice, req_data}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data ({head_slice, head_data})
  );

  // ==========================================================================
  // Slice select and credit check
  // ==========================================================================

  logic [SLICES-1:0]  has_credit;
  logic [SLICES-1:0]  slice_take;
  logic               head_pop;

  assign head_ready = has_credit[head_slice];
  assign head_pop   = head_valid & head_ready;

  always_comb begin
    slice_take = '0;
    slice_take[head_slice] = head_pop;
  end

  // ==========================================================================
  // Credits, eight a slice
  // ==========================================================================

  logic [SLICES-1:0][3:0] credit_count;
  logic [SLICES-1:0][3:0] credit_after_take;

  // A returned credit arrives late from the slice and only picks between two
  // results computed ahead of it. A return always leaves a credit.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_after_take[s] = credit_count[s] - 4'(slice_take[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= CREDITS;
      end
      has_credit <= '1;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= slice_req_credit[s] ? credit_after_take[s] + 4'd1 : credit_after_take[s];
        has_credit[s]   <= slice_req_credit[s] | (credit_after_take[s] != 4'd0);
      end
    end
  end

  // ==========================================================================
  // Spine broadcast register
  // ==========================================================================

  logic broadcast_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_req_valid <= '0;
    end else begin
      slice_req_valid <= slice_take;
    end
  end

  clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (head_pop),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    slice_req_data <= head_data;
  end

endmodule
