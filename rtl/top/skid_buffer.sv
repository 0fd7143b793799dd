// ============================================================================
// skid_buffer.sv
// Two-entry valid/ready stage with registered ready
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready;
  logic             accept;
  logic             main_load;
  logic             main_enable;
  logic             skid_enable;
  logic             main_clk;
  logic             skid_clk;

  // Handshakes
  assign in_ready    = ready;
  assign accept      = in_valid & in_ready;
  assign main_load   = ~main_valid | out_ready;
  assign main_enable = main_load & (skid_valid | accept);
  assign skid_enable = accept & ~main_load;

  assign out_valid = main_valid;
  assign out_data  = main_data;

  // Occupancy
  // The ready has its own register, away from the wide fanout of the skid
  // valid, because it leaves the block or crosses a column.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready      <= 1'b1;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid | accept;
      end
      if (skid_valid) begin
        skid_valid <= ~main_load;
        ready      <= main_load;
      end else begin
        skid_valid <= skid_enable;
        ready      <= ~skid_enable;
      end
    end
  end

  // Payload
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
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
