// ============================================================================
// workload_probe.sv
// SRAM reads and engine slots over the workload window
// ============================================================================

// Compiled only by make workload-activity and never by the sign-off,
// whose bench may not reach inside the design.

module slice_probe
  import ormara_slice_pkg::*;
(
  input logic         clk,
  input logic         window,
  input logic         tag_enable,
  input logic         tag_write,
  input logic [3:0]   data_enable,
  input logic [3:0]   data_write,
  input logic         table_enable,
  input logic         table_write,
  input logic         engine_grant,
  input op_kind_t     engine_kind,
  input logic [2:0]   engine_state
);

  longint tag_reads;
  longint data_reads;
  longint table_reads;
  longint moves;
  longint walks;
  longint walking_cycles;
  longint window_cycles;

  always @(posedge clk) begin
    if (window) begin
      window_cycles++;
      tag_reads   += longint'(tag_enable & ~tag_write);
      data_reads  += longint'($countones(data_enable & ~data_write));
      table_reads += longint'(table_enable & ~table_write);
      if (engine_grant && engine_kind == KIND_MOVE) moves++;
      if (engine_grant && engine_kind == KIND_WALK) walks++;

      // Walk, walk wait and moves; drain and finish are not counted
      if (engine_state inside {3'd2, 3'd3, 3'd4}) walking_cycles++;
    end
  end

endmodule

module workload_probe;

  import ormara_pkg::*;

  `define SLICE_PROBE(n) \
    slice_probe u_probe``n ( \
      .clk         (ormara_mc_tb.core_clk), \
      .window      (ormara_mc_tb.workload_window), \
      .tag_enable  (ormara_mc_tb.dut.u_slice``n.u_tag_pipeline.u_tags.u_macro.ce_in), \
      .tag_write   (ormara_mc_tb.dut.u_slice``n.u_tag_pipeline.u_tags.u_macro.we_in), \
      .data_enable ({ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[3].u_data.u_macro.ce_in, \
                     ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[2].u_data.u_macro.ce_in, \
                     ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[1].u_data.u_macro.ce_in, \
                     ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[0].u_data.u_macro.ce_in}), \
      .data_write  ({ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[3].u_data.u_macro.we_in, \
                     ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[2].u_data.u_macro.we_in, \
                     ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[1].u_data.u_macro.we_in, \
                     ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[0].u_data.u_macro.we_in}), \
      .table_enable(ormara_mc_tb.dut.u_slice``n.u_color_remap.u_table.u_macro.ce_in), \
      .table_write (ormara_mc_tb.dut.u_slice``n.u_color_remap.u_table.u_macro.we_in), \
      .engine_grant(ormara_mc_tb.dut.u_slice``n.u_migration_engine.engine_grant), \
      .engine_kind (ormara_mc_tb.dut.u_slice``n.u_migration_engine.engine_op.kind), \
      .engine_state(ormara_mc_tb.dut.u_slice``n.u_migration_engine.state) \
    );

  `SLICE_PROBE(0)
  `SLICE_PROBE(1)
  `SLICE_PROBE(2)
  `SLICE_PROBE(3)
  `SLICE_PROBE(4)
  `SLICE_PROBE(5)
  `SLICE_PROBE(6)
  `SLICE_PROBE(7)

  // ==========================================================================
  // Figures
  // ==========================================================================

  function automatic string ratio(longint count, longint base, int scale);
    longint value;
    value = count * scale * 1000 / base;
    return $sformatf("%0d.%03d", value / 1000, value % 1000);
  endfunction

  longint tag_reads [SLICES];
  longint data_reads [SLICES];
  longint table_reads [SLICES];
  longint moves [SLICES];
  longint walks [SLICES];
  longint walking [SLICES];

  always @(negedge ormara_mc_tb.workload_window) begin
    longint tag_total;
    longint data_total;
    longint table_total;
    longint cycles;

    tag_total   = 0;
    data_total  = 0;
    table_total = 0;
    cycles      = u_probe0.window_cycles;

    tag_reads   = '{u_probe0.tag_reads, u_probe1.tag_reads, u_probe2.tag_reads, u_probe3.tag_reads,
                    u_probe4.tag_reads, u_probe5.tag_reads, u_probe6.tag_reads, u_probe7.tag_reads};
    data_reads  = '{u_probe0.data_reads, u_probe1.data_reads, u_probe2.data_reads, u_probe3.data_reads,
                    u_probe4.data_reads, u_probe5.data_reads, u_probe6.data_reads, u_probe7.data_reads};
    table_reads = '{u_probe0.table_reads, u_probe1.table_reads, u_probe2.table_reads, u_probe3.table_reads,
                    u_probe4.table_reads, u_probe5.table_reads, u_probe6.table_reads, u_probe7.table_reads};
    moves       = '{u_probe0.moves, u_probe1.moves, u_probe2.moves, u_probe3.moves,
                    u_probe4.moves, u_probe5.moves, u_probe6.moves, u_probe7.moves};
    walks       = '{u_probe0.walks, u_probe1.walks, u_probe2.walks, u_probe3.walks,
                    u_probe4.walks, u_probe5.walks, u_probe6.walks, u_probe7.walks};
    walking     = '{u_probe0.walking_cycles, u_probe1.walking_cycles, u_probe2.walking_cycles,
                    u_probe3.walking_cycles, u_probe4.walking_cycles, u_probe5.walking_cycles,
                    u_probe6.walking_cycles, u_probe7.walking_cycles};

    foreach (tag_reads[slice]) begin
      tag_total   += tag_reads[slice];
      data_total  += data_reads[slice];
      table_total += table_reads[slice];
    end

    // Reads per cycle of one SRAM, averaged over the SRAMs of its kind
    $display("FIGURE tag_reads_per_cycle %s", ratio(tag_total, SLICES * cycles, 1));
    $display("FIGURE data_reads_per_cycle %s", ratio(data_total, SLICES * WAYS * cycles, 1));
    $display("FIGURE table_reads_per_cycle %s", ratio(table_total, SLICES * cycles, 1));

    foreach (moves[slice]) begin
      $display("FIGURE engine_moves_per_kcycle_slice%0d %s", slice, ratio(moves[slice], cycles, 1000));
    end
    foreach (walks[slice]) begin
      $display("FIGURE engine_walks_per_kcycle_slice%0d %s", slice, ratio(walks[slice], cycles, 1000));
    end
    foreach (walking[slice]) begin
      $display("FIGURE engine_walking_cycles_slice%0d %0d", slice, walking[slice]);
    end

    // Every engine walks through the whole window
    foreach (walking[slice]) begin
      if (walking[slice] != cycles) begin
        $display("CHECK FAILED slice %0d engine walked %0d of %0d window cycles", slice, walking[slice], cycles);
        $error("engine of slice %0d idle in the workload window", slice);
      end
    end
  end

endmodule

bind ormara_mc_tb workload_probe u_workload_probe ();
