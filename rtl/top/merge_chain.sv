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

  // A slice sees its ready straight from a register and transfers at most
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

  // Each stage arbitrates by slice number, and the item from the west counts
  // as its own slice. Every slice then gets an equal share at the chain end.
  // A stage holds two items and takes a new one only while its ready
  // register is high, which keeps the next stage's decision off this path.
  localparam int ITEM_W = SLICE_W + WIDTH;

  logic [COLUMNS-1:0]              stage_valid;
  logic [COLUMNS-1:0]              stage_ready;
  logic [COLUMNS-1:0]              stage_pop;
  logic [COLUMNS-1:0][ITEM_W-1:0]  stage_item;
  logic [COLUMNS-1:0]              upstream_grant;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_stage
    localparam int SOUTH = c;
    localparam int NORTH = c + COLUMNS;

    logic [SLICES-1:0] upstream_request;
    logic [SLICES-1:0] request;
    logic [SLICES-1:0] grant;
    logic [ITEM_W-1:0] upstream_item;
    logic [ITEM_W-1:0] south_item;
    logic [ITEM_W-1:0] north_item;
    logic [ITEM_W-1:0] incoming_item;
    logic [ITEM_W-1:0] main_next;
    logic [ITEM_W-1:0] main_item;
    logic [ITEM_W-1:0] skid_item;
    logic              skid_valid;
    logic              accept;
    logic              main_load;
    logic              main_enable;
    logic              skid_enable;
    logic              main_clk;
    logic              skid_clk;

    if (c == 0) begin : gen_first
      assign upstream_request = '0;
      assign upstream_item    = '0;
    end else begin : gen_next
      always_comb begin
        upstream_request = '0;
        upstream_request[stage_item[c-1][ITEM_W-1 -: SLICE_W]] = stage_valid[c-1];
      end
      assign upstream_item = stage_item[c-1];
    end

    always_comb begin
      request        = upstream_request;
      request[SOUTH] = hold_valid[SOUTH];
      request[NORTH] = hold_valid[NORTH];
    end

    round_robin_arbiter #(
      .WIDTH(SLICES)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(request),
      .advance(stage_ready[c]),
      .grant  (grant)
    );

    assign upstream_grant[c] = |(grant & upstream_request);
    assign hold_pop[SOUTH]   = grant[SOUTH] & stage_ready[c];
    assign hold_pop[NORTH]   = grant[NORTH] & stage_ready[c];

    if (c == COLUMNS - 1) begin : gen_last
      assign stage_pop[c] = chain_ready;
    end else begin : gen_inner
      assign stage_pop[c] = upstream_grant[c+1] & stage_ready[c+1];
    end

    // Handshakes
    assign accept      = (|request) & stage_ready[c];
    assign main_load   = ~stage_valid[c] | stage_pop[c];
    assign main_enable = main_load & (skid_valid | accept);
    assign skid_enable = accept & ~main_load;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[c] <= 1'b0;
        skid_valid     <= 1'b0;
        stage_ready[c] <= 1'b1;
      end else begin
        if (main_load) begin
          stage_valid[c] <= skid_valid | accept;
        end
        if (skid_valid) begin
          skid_valid     <= ~main_load;
          stage_ready[c] <= main_load;
        end else begin
          skid_valid     <= skid_enable;
          stage_ready[c] <= ~skid_enable;
        end
      end
    end

    // One level of one-hot selects feeds both entries to keep the wide data
    // path short
    assign south_item = {SLICE_W'(SOUTH), hold_data[SOUTH]};
    assign north_item = {SLICE_W'(NORTH), hold_data[NORTH]};

    assign incoming_item = ({ITEM_W{upstream_grant[c]}} & upstream_item)
                         | ({ITEM_W{grant[SOUTH]}} & south_item)
                         | ({ITEM_W{grant[NORTH]}} & north_item);

    assign main_next = ({ITEM_W{skid_valid}} & skid_item)
                     | ({ITEM_W{~skid_valid & upstream_grant[c]}} & upstream_item)
                     | ({ITEM_W{~skid_valid & grant[SOUTH]}} & south_item)
                     | ({ITEM_W{~skid_valid & grant[NORTH]}} & north_item);

    clock_gate u_main_gate (
      .clk        (clk),
      .enable     (main_enable),
      .test_enable(scan_en),
      .gated_clk  (main_clk)
    );

    clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (skid_enable),
      .test_enable(scan_en),
      .gated_clk  (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main_item <= main_next;
    end

    assign stage_item[c] = main_item;

    always_ff @(posedge skid_clk) begin
      skid_item <= incoming_item;
    end
  end

  assign chain_valid = stage_valid[COLUMNS-1];
  assign chain_slice = stage_item[COLUMNS-1][ITEM_W-1 -: SLICE_W];
  assign chain_data  = stage_item[COLUMNS-1][WIDTH-1:0];

endmodule
