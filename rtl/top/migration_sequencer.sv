// ============================================================================
// migration_sequencer.sv
// Range table, resize checks and slice migration control
// ============================================================================

module migration_sequencer
  import ormara_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Resize command
  input  logic                 command_start,
  input  logic [FUNC_W-1:0]    command_function,
  input  logic [SET_W-1:0]     command_base,
  input  logic [3:0]           command_size,
  input  logic                 command_release,
  output logic                 command_done,
  output logic                 command_refused,
  output logic                 idle,
  output logic                 resize_busy,
  output logic                 resize_error,

  // Range read port
  input  logic [FUNC_W-1:0]    read_function,
  output logic [12:0]          read_range,
  output logic                 read_port_busy,

  // Slice configuration
  output logic [SLICES-1:0]    cfg_ct_valid,
  input  logic [SLICES-1:0]    cfg_ct_ready,
  output logic [FUNC_W-1:0]    cfg_ct_function,
  output logic [CT_W-1:0]      cfg_ct_data,
  output logic                 cfg_mig_start,
  output logic [FUNC_W-1:0]    cfg_mig_function,
  input  logic [SLICES-1:0]    cfg_mig_done,
  input  logic [SLICES-1:0]    cfg_mig_error
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_VALIDATE,
    STATE_CHECK,
    STATE_DECIDE,
    STATE_REFUSE,
    STATE_ACCEPT,
    STATE_WRITE,
    STATE_MIGRATE,
    STATE_CLEAR,
    STATE_CLEAR_WRITE
  } state_t;

  state_t state;

  // One range: {valid, base, size}
  typedef struct packed {
    logic             valid;
    logic [SET_W-1:0] base;
    logic [3:0]       size;
  } range_t;

  function automatic logic [SET_W:0] range_end(input logic [SET_W-1:0] base, input logic [3:0] size);
    return {1'b0, base} + ((SET_W+1)'(1) << size);
  endfunction

  function automatic logic overlaps(input range_t other, input logic [SET_W-1:0] base, input logic [SET_W:0] last);
    return other.valid && ({1'b0, base} < range_end(other.base, other.size)) && ({1'b0, other.base} < last);
  endfunction

  // ==========================================================================
  // Command registers
  // ==========================================================================

  logic [FUNC_W-1:0] function_id;
  logic [SET_W-1:0]  new_base;
  logic [3:0]        new_size;
  logic              new_release;
  logic [SET_W:0]    new_end;
  logic [FUNC_W:0]   scan_index;
  range_t            scan_row;
  logic [FUNC_W-1:0] scan_row_function;
  logic              scan_row_valid;
  logic              conflict;
  logic              bounds_bad;
  logic              previous_conflict;

  // Reset keeps the slices' configuration inputs known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      function_id <= '0;
      new_base    <= '0;
      new_size    <= '0;
      new_release <= 1'b0;
    end else if (state == STATE_IDLE && command_start) begin
      function_id <= command_function;
      new_base    <= command_base;
      new_size    <= command_size;
      new_release <= command_release;
    end
  end

  assign new_end = range_end(new_base, new_size);

  // ==========================================================================
  // Range table, 64 current ranges
  // ==========================================================================

  range_t [FUNCS-1:0] range_table;
  logic [FUNC_W-1:0]  table_index;
  range_t             table_read;
  range_t             new_range;

  assign new_range.valid = ~new_release;
  assign new_range.base  = new_release ? '0 : new_base;
  assign new_range.size  = new_release ? '0 : new_size;

  // Rows reset through their own gate, which is open during reset
  for (genvar f = 0; f < FUNCS; f++) begin : gen_row
    logic   row_write;
    logic   row_clk;
    range_t stored;

    assign row_write = state == STATE_ACCEPT && function_id == FUNC_W'(f);

    clock_gate u_row_gate (
      .clk        (clk),
      .enable     (row_write | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= new_range;
      end
    end

    assign range_table[f] = stored;
  end

  // One read port serves the checks and the ring's RANGE reads. The index is
  // registered to keep the state decode off the table mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_index <= '0;
    end else begin
      case (state)
        STATE_IDLE:     table_index <= command_start ? command_function : read_function;
        STATE_VALIDATE: table_index <= '0;
        STATE_CHECK:    table_index <= scan_index[FUNC_W-1:0] + 1'b1;
        default:        table_index <= read_function;
      endcase
    end
  end

  assign table_read     = range_table[table_index];
  assign read_range     = table_read;
  assign read_port_busy = state == STATE_VALIDATE || state == STATE_CHECK || state == STATE_DECIDE;

  // ==========================================================================
  // Previous range of the function in flight
  // ==========================================================================

  range_t            own_range;
  range_t            previous_range;
  logic [FUNC_W-1:0] previous_function;

  always_ff @(posedge clk) begin
    if (state == STATE_VALIDATE) begin
      own_range <= table_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_range    <= '0;
      previous_function <= '0;
    end else if (state == STATE_ACCEPT) begin
      previous_range    <= own_range;
      previous_function <= function_id;
    end else if (state == STATE_CLEAR_WRITE && cfg_ct_valid == '0) begin
      previous_range.valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Range checks
  // ==========================================================================

  assign bounds_bad        = new_size > 4'd8 || new_end > (SET_W+1)'(SETS);
  assign previous_conflict = previous_function != function_id && overlaps(previous_range, new_base, new_end);

  // The scan reads one row a cycle and compares it in the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_index     <= '0;
      scan_row_valid <= 1'b0;
      conflict       <= 1'b0;
    end else if (state == STATE_VALIDATE) begin
      scan_index     <= '0;
      scan_row_valid <= 1'b0;
      conflict       <= previous_conflict;
    end else if (state == STATE_CHECK) begin
      scan_index        <= scan_index + 1'b1;
      scan_row          <= table_read;
      scan_row_function <= scan_index[FUNC_W-1:0];
      scan_row_valid    <= ~scan_index[FUNC_W];
      if (scan_row_valid && scan_row_function != function_id && overlaps(scan_row, new_base, new_end)) begin
        conflict <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Slice table writes and migration
  // ==========================================================================

  logic [SLICES-1:0] done_seen;
  logic [SLICES-1:0] done_next;
  logic [SLICES-1:0] done_pulse;
  logic [SLICES-1:0] error_pulse;
  logic              migration_error;

  // Done and error pulses cross the die and are registered on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pulse  <= '0;
      error_pulse <= '0;
    end else begin
      done_pulse  <= cfg_mig_done;
      error_pulse <= cfg_mig_done & cfg_mig_error;
    end
  end

  assign done_next = done_seen | done_pulse;

  // Each valid drops on its own ready, and the state moves on a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ct_valid <= '0;
    end else if (state == STATE_ACCEPT || state == STATE_CLEAR) begin
      cfg_ct_valid <= '1;
    end else begin
      cfg_ct_valid <= cfg_ct_valid & ~cfg_ct_ready;
    end
  end

  assign cfg_ct_function  = function_id;
  assign cfg_mig_function = function_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ct_data <= '0;
    end else if (state == STATE_ACCEPT) begin
      cfg_ct_data <= {own_range.valid, own_range.base, own_range.size,
                      new_range.valid, new_range.base, new_range.size};
    end else if (state == STATE_CLEAR) begin
      cfg_ct_data[CT_W-1:13] <= '0;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= STATE_IDLE;
      command_done    <= 1'b0;
      command_refused <= 1'b0;
      resize_busy     <= 1'b0;
      resize_error    <= 1'b0;
      cfg_mig_start   <= 1'b0;
      done_seen       <= '0;
      migration_error <= 1'b0;
    end else begin
      command_done    <= 1'b0;
      command_refused <= 1'b0;
      cfg_mig_start   <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (command_start) begin
            state <= STATE_VALIDATE;
          end
        end

        STATE_VALIDATE: begin
          if (new_release) begin
            state <= STATE_ACCEPT;
          end else if (bounds_bad) begin
            state <= STATE_REFUSE;
          end else begin
            state <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          if (scan_index[FUNC_W]) begin
            state <= STATE_DECIDE;
          end
        end

        STATE_DECIDE: begin
          state <= conflict ? STATE_REFUSE : STATE_ACCEPT;
        end

        STATE_REFUSE: begin
          command_done    <= 1'b1;
          command_refused <= 1'b1;
          state           <= STATE_IDLE;
        end

        STATE_ACCEPT: begin
          command_done <= 1'b1;
          resize_busy  <= 1'b1;
          resize_error <= 1'b0;
          state        <= STATE_WRITE;
        end

        STATE_WRITE: begin
          if (cfg_ct_valid == '0) begin
            cfg_mig_start   <= 1'b1;
            done_seen       <= '0;
            migration_error <= 1'b0;
            state           <= STATE_MIGRATE;
          end
        end

        STATE_MIGRATE: begin
          done_seen       <= done_next;
          migration_error <= migration_error | |error_pulse;
          if (done_next == '1) begin
            state <= STATE_CLEAR;
          end
        end

        STATE_CLEAR: begin
          state <= STATE_CLEAR_WRITE;
        end

        STATE_CLEAR_WRITE: begin
          if (cfg_ct_valid == '0) begin
            resize_busy  <= 1'b0;
            resize_error <= new_release & migration_error;
            state        <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign idle = state == STATE_IDLE;

endmodule
