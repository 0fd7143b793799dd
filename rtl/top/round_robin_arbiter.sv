// ============================================================================
// round_robin_arbiter.sv
// Rotating-priority arbiter with one-hot grant
// ============================================================================

module round_robin_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] last_grant;
  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // Lowest request wins
  function automatic logic [WIDTH-1:0] lowest_set(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] lower_seen;
    lowest_set = '0;
    lower_seen = '0;
    for (int i = 0; i < WIDTH; i++) begin
      lowest_set[i] = bits[i] & ~lower_seen[i];
      if (i < WIDTH - 1) begin
        lower_seen[i+1] = lower_seen[i] | bits[i];
      end
    end
  endfunction

  // Requests above the last grant go first
  function automatic logic [WIDTH-1:0] bits_above(input logic [WIDTH-1:0] one_hot);
    bits_above = '0;
    for (int i = 1; i < WIDTH; i++) begin
      bits_above[i] = bits_above[i-1] | one_hot[i-1];
    end
  endfunction

  assign above_last     = bits_above(last_grant);
  assign masked_request = request & above_last;
  assign masked_grant   = lowest_set(masked_request);
  assign plain_grant    = lowest_set(request);
  assign grant          = (|masked_request) ? masked_grant : plain_grant;

  // Pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
      last_grant[WIDTH-1] <= 1'b1;
    end else if (advance && |request) begin
      last_grant <= grant;
    end
  end

endmodule
