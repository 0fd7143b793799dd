// ============================================================================
// reset_tree.sv
// Reset synchronizers, slice reset tree and clear-done
// ============================================================================

module reset_tree
  import ormara_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              test_mode,
  input  logic [SLICES-1:0] init_done,

  output logic              core_reset_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              west_rst_n,
  output logic              centre_rst_n,
  output logic              east_rst_n,
  output logic              ring_reset_n,
  output logic              clear_done
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  reset_sync u_core_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  reset_sync u_ring_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_reset_n)
  );

  // ==========================================================================
  // Two-stage tree
  // ==========================================================================

  // Every leaf is two registers from the synchronizer. The slices and the
  // top's own units then leave reset on the same edge.
  logic tree_root;

  always_ff @(posedge core_clk) begin
    tree_root    <= core_reset_n;
    slice_rst_n  <= {SLICES{tree_root}};
    west_rst_n   <= tree_root;
    centre_rst_n <= tree_root;
    east_rst_n   <= tree_root;
  end

  // ==========================================================================
  // Clear-done
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!centre_rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= &init_done;
    end
  end

endmodule
