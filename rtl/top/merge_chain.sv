// ============================================================================
// merge_chain.sv
// Registered per-column merges along the spine
// ============================================================================

module merge_chain
  import ormara_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [SLICES-1:0]            source_valid,
  output logic [SLICES-1:0]            source_ready,
  input  logic [SLICES-1:0][WIDTH-1:0] source_data,

  output logic                         chain_valid,
  input  logic                         chain_ready,
  output logic [SLICE_W-1:0]           chain_slice,
  output logic [WIDTH-1:0]             chain_data
);

  localparam int COLUMNS = SLICES / 2;

  // ==========================================================================
  // Holding registers at the slice pins
  // ==========================================================================

  // The ready to a slice is a register output, so a slice transfers at most
  // every second cycle. Eight slices still more than fill one AXI channel.
  logic [SLICES-1:0]            hold_valid;
  logic [SLICES-1:0][WIDTH-1:0] hold_data;
  logic [SLICES-1:0]            hold_pop;

  assign source_ready = ~hold_valid;

  for (genvar s = 0; s < SLICES; s++) begin : gen_hold
    logic hold_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[s] <= 1'b0;
      end else if (hold_valid[s]) begin
        hold_valid[s] <= ~hold_pop[s];
      end else begin
        hold_valid[s] <= source_valid[s];
      end
    end

    clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (source_valid[s] & ~hold_valid[s]),
      .test_enable(scan_en),
      .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data[s] <= source_data[s];
    end
  end

  // ==========================================================================
  // Column stages, west to east
  // ==========================================================================

  // Every stage arbitrates by slice number, with the item from the west
  // standing for its own slice, so each slice gets an equal share at the end.
  logic [COLUMNS-1:0]                stage_valid;
  logic [COLUMNS-1:0][SLICE_W-1:0]   stage_slice;
  logic [COLUMNS-1:0][WIDTH-1:0]     stage_data;
  logic [COLUMNS-1:0]                stage_load;
  logic [COLUMNS-1:0]                stage_take;
  logic [COLUMNS-1:0]                upstream_grant;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_stage
    localparam int SOUTH = c;
    localparam int NORTH = c + COLUMNS;

    logic [SLICES-1:0]  upstream_request;
    logic [SLICES-1:0]  request;
    logic [SLICES-1:0]  grant;
    logic               any_request;
    logic [SLICE_W-1:0] next_slice;
    logic [WIDTH-1:0]   next_data;
    logic               stage_clk;

    if (c == 0) begin : gen_first
      assign upstream_request = '0;
    end else begin : gen_next
      always_comb begin
        upstream_request = '0;
        upstream_request[stage_slice[c-1]] = stage_valid[c-1];
      end
    end

    always_comb begin
      request        = upstream_request;
      request[SOUTH] = hold_valid[SOUTH];
      request[NORTH] = hold_valid[NORTH];
    end

    assign any_request       = |request;
    assign upstream_grant[c] = |(grant & upstream_request);
    assign stage_load[c]     = ~stage_valid[c] | stage_take[c];

    round_robin_arbiter #(
      .WIDTH(SLICES)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(request),
      .advance(stage_load[c]),
      .grant  (grant)
    );

    assign hold_pop[SOUTH] = grant[SOUTH] & stage_load[c];
    assign hold_pop[NORTH] = grant[NORTH] & stage_load[c];

    if (c == 0) begin : gen_first_select
      assign next_slice = grant[NORTH] ? SLICE_W'(NORTH) : SLICE_W'(SOUTH);
      assign next_data  = grant[NORTH] ? hold_data[NORTH] : hold_data[SOUTH];
    end else begin : gen_next_select
      always_comb begin
        if (upstream_grant[c]) begin
          next_slice = stage_slice[c-1];
          next_data  = stage_data[c-1];
        end else if (grant[NORTH]) begin
          next_slice = SLICE_W'(NORTH);
          next_data  = hold_data[NORTH];
        end else begin
          next_slice = SLICE_W'(SOUTH);
          next_data  = hold_data[SOUTH];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[c] <= 1'b0;
      end else if (stage_load[c]) begin
        stage_valid[c] <= any_request;
      end
    end

    clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_load[c] & any_request),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_slice[c] <= next_slice;
      stage_data[c]  <= next_data;
    end
  end

  // ==========================================================================
  // Take signals, east to west
  // ==========================================================================

  // A stage empties when the next stage takes its item. This chain of takes
  // runs through one gate pair a column.
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_take
    if (c == COLUMNS - 1) begin : gen_last
      assign stage_take[c] = chain_ready;
    end else begin : gen_inner
      assign stage_take[c] = upstream_grant[c+1] & stage_load[c+1];
    end
  end

  assign chain_valid = stage_valid[COLUMNS-1];
  assign chain_slice = stage_slice[COLUMNS-1];
  assign chain_data  = stage_data[COLUMNS-1];

endmodule
