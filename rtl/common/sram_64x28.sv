// ============================================================================
// sram_64x28.sv
// Single-port 64x28 SRAM wrapper
// ============================================================================

module sram_64x28 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  // Test mode keeps the array idle so scan shift cannot disturb it
  logic chip_enable;

  assign chip_enable = enable & ~test_mode;

  fakeram7_64x28 u_macro (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
