// ============================================================================
// response_collect.sv
// Landing buffers, eight-way arbiter and response port
// ============================================================================

module response_collect
  import ormara_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                port_enable,

  input  logic [SLICES-1:0]                   slice_resp_valid,
  input  logic [SLICES-1:0][SLICE_RESP_W-1:0] slice_resp_data,
  output logic [SLICES-1:0]                   slice_resp_credit,

  output logic                                resp_valid,
  input  logic                                resp_ready,
  output logic [RESP_W-1:0]                   resp_data
);

  localparam int POINTER_W = $clog2(TOP_RESP_DEPTH);

  // ==========================================================================
  // Landing buffers, four entries a slice
  // ==========================================================================

  logic [SLICES-1:0][SLICE_RESP_W-1:0] head_data;
  logic [SLICES-1:0]                   not_empty;
  logic [SLICES-1:0]                   slice_pop;

  for (genvar s = 0; s < SLICES; s++) begin : gen_landing
    logic [TOP_RESP_DEPTH-1:0][SLICE_RESP_W-1:0] entry_data;
    logic [POINTER_W-1:0]                        write_pointer;
    logic [POINTER_W-1:0]                        read_pointer;
    logic [POINTER_W:0]                          count;
    logic [POINTER_W:0]                          count_after_pop;

    // The slice's valid arrives late and only picks between results computed
    // ahead of it
    assign count_after_pop = count - (POINTER_W+1)'(slice_pop[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
        not_empty[s]  <= 1'b0;
      end else begin
        if (slice_resp_valid[s]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (slice_pop[s]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count        <= slice_resp_valid[s] ? count_after_pop + 1'b1 : count_after_pop;
        not_empty[s] <= slice_resp_valid[s] | (count_after_pop != '0);
      end
    end

    for (genvar e = 0; e < TOP_RESP_DEPTH; e++) begin : gen_entry
      logic                    entry_clk;
      logic [SLICE_RESP_W-1:0] stored;

      clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (slice_resp_valid[s] && write_pointer == POINTER_W'(e)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= slice_resp_data[s];
      end

      assign entry_data[e] = stored;
    end

    assign head_data[s] = entry_data[read_pointer];

    // Credit back to the slice, one pulse for each entry freed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_resp_credit[s] <= 1'b0;
      end else begin
        slice_resp_credit[s] <= slice_pop[s];
      end
    end
  end

  // ==========================================================================
  // Eight-way round-robin
  // ==========================================================================

  logic                port_valid;
  logic                port_load;
  logic [SLICES-1:0]   grant;
  logic [RESP_W-1:0]   grant_data;

  assign port_load = ~port_valid | (resp_ready & port_enable);
  assign slice_pop = grant & {SLICES{port_load}};

  round_robin_arbiter #(
    .WIDTH(SLICES)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(not_empty),
    .advance(port_load),
    .grant  (grant)
  );

  // The slice number goes into status bits 34:32
  always_comb begin
    grant_data  = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        grant_data  = grant_data | {head_data[s][60:32], SLICE_W'(s), head_data[s][31:0]};
      end
    end
  end

  // ==========================================================================
  // Response port register
  // ==========================================================================

  logic port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= |not_empty;
    end
  end

  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (port_load & |not_empty),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    resp_data <= grant_data;
  end

  // Reset blanks the valid at once, before the synchronous reset reaches the register
  assign resp_valid = port_valid & port_enable;

endmodule
