// ============================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;
  logic func_mode;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode takes the reset straight from the pin. The bypass is a kit
  // AND-OR cell because a synthesized mux kept a consensus term that joined
  // the raw pin to the synchronized reset in functional mode.
  INVx1_ASAP7_75t_L u_mode_inv (
    .A(test_mode),
    .Y(func_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(func_mode),
    .B2(second_stage),
    .Y (rst_out_n)
  );

endmodule
