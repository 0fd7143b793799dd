// ============================================================================
// workload_probe.sv
// SRAM accesses, issue slots and engine moves over the workload window
// ============================================================================

// Compiled only by make workload-activity and never by the sign-off,
// whose bench may not reach inside the design.

module slice_probe
  import ormara_pkg::*;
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
  input logic [2:0]   engine_state,
  input logic         engine_valid,
  input logic         move_result,
  input logic         move_taken,
  input logic         engine_refused,
  input logic         issue_next_valid,
  input logic         issue_valid,
  input op_kind_t     issue_kind,
  input logic         kill,
  input logic         queue_available,
  input logic         request_room,
  input logic         move_room,
  input logic [3:0]   free_count
);

  longint window_cycles;
  longint tag_reads;
  longint tag_writes;
  longint data_reads;
  longint data_writes;
  longint table_reads;
  longint moves;
  longint real_moves;
  longint walks;
  longint walking_cycles;
  longint refusals;
  longint slots [8];
  longint idle_slots;
  longint idle_for_entries;
  longint squashes;
  longint entries_busy;

  always @(posedge clk) begin
    if (window) begin
      window_cycles++;

      // SRAM accesses
      tag_reads   += longint'(tag_enable & ~tag_write);
      tag_writes  += longint'(tag_enable & tag_write);
      data_reads  += longint'($countones(data_enable & ~data_write));
      data_writes += longint'($countones(data_enable & data_write));
      table_reads += longint'(table_enable & ~table_write);

      // Engine
      if (engine_grant && engine_kind == KIND_MOVE) moves++;
      if (engine_grant && engine_kind == KIND_WALK) walks++;
      real_moves += longint'(move_result & move_taken & ~engine_refused);
      refusals   += longint'(engine_refused);

      // Walk, walk wait and moves; drain and finish are not counted
      if (engine_state inside {3'd2, 3'd3, 3'd4}) walking_cycles++;

      // Issue slots
      if (issue_valid) slots[issue_kind]++;
      else idle_slots++;
      if (!issue_next_valid && ((queue_available && !request_room) || (engine_valid && !move_room))) begin
        idle_for_entries++;
      end
      squashes     += longint'(kill);
      entries_busy += BUFFER_DEPTH - free_count;
    end
  end

endmodule

module workload_probe;

  import ormara_pkg::*;
  import ormara_slice_pkg::*;

  `define SLICE_PROBE(n) \
    slice_probe u_probe``n ( \
      .clk             (ormara_mc_tb.core_clk), \
      .window          (ormara_mc_tb.workload_window), \
      .tag_enable      (ormara_mc_tb.dut.u_slice``n.u_tag_pipeline.u_tags.u_macro.ce_in), \
      .tag_write       (ormara_mc_tb.dut.u_slice``n.u_tag_pipeline.u_tags.u_macro.we_in), \
      .data_enable     ({ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[3].u_data.u_macro.ce_in, \
                         ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[2].u_data.u_macro.ce_in, \
                         ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[1].u_data.u_macro.ce_in, \
                         ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[0].u_data.u_macro.ce_in}), \
      .data_write      ({ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[3].u_data.u_macro.we_in, \
                         ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[2].u_data.u_macro.we_in, \
                         ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[1].u_data.u_macro.we_in, \
                         ormara_mc_tb.dut.u_slice``n.u_map_data.g_way[0].u_data.u_macro.we_in}), \
      .table_enable    (ormara_mc_tb.dut.u_slice``n.u_color_remap.u_table.u_macro.ce_in), \
      .table_write     (ormara_mc_tb.dut.u_slice``n.u_color_remap.u_table.u_macro.we_in), \
      .engine_grant    (ormara_mc_tb.dut.u_slice``n.u_migration_engine.engine_grant), \
      .engine_kind     (ormara_mc_tb.dut.u_slice``n.u_migration_engine.engine_op.kind), \
      .engine_state    (ormara_mc_tb.dut.u_slice``n.u_migration_engine.state), \
      .engine_valid    (ormara_mc_tb.dut.u_slice``n.engine_valid), \
      .move_result     (ormara_mc_tb.dut.u_slice``n.move_result), \
      .move_taken      (ormara_mc_tb.dut.u_slice``n.u_tag_pipeline.alloc_a.valid), \
      .engine_refused  (ormara_mc_tb.dut.u_slice``n.engine_refused), \
      .issue_next_valid(ormara_mc_tb.dut.u_slice``n.issue_next_valid), \
      .issue_valid     (ormara_mc_tb.dut.u_slice``n.issue_valid), \
      .issue_kind      (ormara_mc_tb.dut.u_slice``n.issue_q.kind), \
      .kill            (ormara_mc_tb.dut.u_slice``n.kill), \
      .queue_available (ormara_mc_tb.dut.u_slice``n.queue_available), \
      .request_room    (ormara_mc_tb.dut.u_slice``n.u_scheduler.request_room), \
      .move_room       (ormara_mc_tb.dut.u_slice``n.u_scheduler.move_room), \
      .free_count      (ormara_mc_tb.dut.u_slice``n.free_count) \
    );

  `SLICE_PROBE(0)
  `SLICE_PROBE(1)
  `SLICE_PROBE(2)
  `SLICE_PROBE(3)
  `SLICE_PROBE(4)
  `SLICE_PROBE(5)
  `SLICE_PROBE(6)
  `SLICE_PROBE(7)

  `define EVERY_SLICE(field) '{u_probe0.field, u_probe1.field, u_probe2.field, u_probe3.field, \
                               u_probe4.field, u_probe5.field, u_probe6.field, u_probe7.field}

  // ==========================================================================
  // Figures
  // ==========================================================================

  typedef longint counts_t [SLICES];

  function automatic string ratio(longint count, longint base, int scale);
    longint value;
    value = count * scale * 1000 / base;
    return $sformatf("%0d.%03d", value / 1000, value % 1000);
  endfunction

  function automatic longint total(counts_t counts);
    longint sum = 0;
    foreach (counts[slice]) sum += counts[slice];
    return sum;
  endfunction

  string kind_names [6] = '{"request", "write", "install", "walk", "move", "table"};

  always @(negedge ormara_mc_tb.workload_window) begin
    longint  cycles;
    counts_t moves;
    counts_t walks;
    counts_t walking;

    cycles  = u_probe0.window_cycles;
    moves   = `EVERY_SLICE(moves);
    walks   = `EVERY_SLICE(walks);
    walking = `EVERY_SLICE(walking_cycles);

    // Accesses per cycle of one SRAM, averaged over the SRAMs of its kind
    $display("FIGURE tag_reads_per_cycle %s", ratio(total(`EVERY_SLICE(tag_reads)), SLICES * cycles, 1));
    $display("FIGURE tag_writes_per_cycle %s", ratio(total(`EVERY_SLICE(tag_writes)), SLICES * cycles, 1));
    $display("FIGURE data_reads_per_cycle %s", ratio(total(`EVERY_SLICE(data_reads)), SLICES * WAYS * cycles, 1));
    $display("FIGURE data_writes_per_cycle %s", ratio(total(`EVERY_SLICE(data_writes)), SLICES * WAYS * cycles, 1));
    $display("FIGURE table_reads_per_cycle %s", ratio(total(`EVERY_SLICE(table_reads)), SLICES * cycles, 1));

    // Issue slots of one slice per 1,000 cycles, averaged over the slices
    foreach (kind_names[kind]) begin
      longint count;
      count = u_probe0.slots[kind] + u_probe1.slots[kind] + u_probe2.slots[kind] + u_probe3.slots[kind] +
              u_probe4.slots[kind] + u_probe5.slots[kind] + u_probe6.slots[kind] + u_probe7.slots[kind];
      $display("FIGURE slots_%s_per_kcycle %s", kind_names[kind], ratio(count, SLICES * cycles, 1000));
    end
    $display("FIGURE slots_idle_per_kcycle %s", ratio(total(`EVERY_SLICE(idle_slots)), SLICES * cycles, 1000));
    $display("FIGURE slots_idle_for_entries_per_kcycle %s",
             ratio(total(`EVERY_SLICE(idle_for_entries)), SLICES * cycles, 1000));
    $display("FIGURE squashes_per_kcycle %s", ratio(total(`EVERY_SLICE(squashes)), SLICES * cycles, 1000));
    $display("FIGURE buffer_entries_busy %s", ratio(total(`EVERY_SLICE(entries_busy)), SLICES * cycles, 1));

    // Engines
    $display("FIGURE engine_real_moves_per_kcycle %s", ratio(total(`EVERY_SLICE(real_moves)), SLICES * cycles, 1000));
    $display("FIGURE engine_refusals_per_kcycle %s", ratio(total(`EVERY_SLICE(refusals)), SLICES * cycles, 1000));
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
