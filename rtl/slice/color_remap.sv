// ============================================================================
// color_remap.sv
// Colour table, set adds and tag address
// ============================================================================

module color_remap
  import ormara_pkg::*;
  import ormara_slice_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,

  input  logic               cfg_ct_valid,
  output logic               cfg_ct_ready,
  input  logic [FUNC_W-1:0]  cfg_ct_function,
  input  logic [CT_W-1:0]    cfg_ct_data,

  output logic               table_pending,
  output logic [FUNC_W-1:0]  table_function,

  input  logic [FUNC_W-1:0]  lookup_function,
  output logic               lookup_dual,

  input  logic               issue_next_valid,
  input  issue_t             issue_next,
  input  logic               issue_valid,
  input  issue_t             issue_q,
  input  logic               kill,

  output logic               tag_enable,
  output logic               tag_write,
  output logic [SET_W-1:0]   tag_address,

  output logic               remap_valid,
  output remap_t             remap_q
);

  // ==========================================================================
  // Table write holding register
  // ==========================================================================

  logic              table_valid;
  logic [CT_W-1:0]   table_data;
  logic              table_issue;
  logic [FUNCS-1:0]  dual_functions;

  assign table_issue  = issue_next_valid & (issue_next.kind == KIND_TABLE);
  assign cfg_ct_ready = ~table_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      table_valid    <= 1'b0;
      table_function <= '0;
      table_data     <= '0;
    end else if (cfg_ct_valid && !table_valid) begin
      table_valid    <= 1'b1;
      table_function <= cfg_ct_function;
      table_data     <= cfg_ct_data;
    end else if (table_issue) begin
      table_valid    <= 1'b0;
    end
  end

  assign table_pending = table_valid;

  // A function with both ranges valid takes two lookup slots. The scheduler
  // must know that at issue, before the table read returns, so the slice
  // keeps its own copy of the two valid bits from every table write.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dual_functions <= '0;
    end else if (table_issue) begin
      dual_functions[table_function] <= table_data[25] & table_data[12];
    end
  end

  assign lookup_dual = dual_functions[lookup_function];

  // ==========================================================================
  // Colour-table SRAM, read or written at issue
  // ==========================================================================

  logic        table_enable;
  logic        table_write;
  logic [27:0] table_write_data;
  logic [27:0] table_read_data;

  always_comb begin
    table_enable = 1'b0;
    table_write  = 1'b0;
    if (issue_next_valid) begin
      case (issue_next.kind)
        KIND_REQUEST, KIND_WALK, KIND_MOVE: table_enable = 1'b1;
        KIND_TABLE: begin
          table_enable = 1'b1;
          table_write  = 1'b1;
        end
        KIND_CLEAR: begin
          table_enable = issue_next.set_field < SET_W'(FUNCS);
          table_write  = 1'b1;
        end
        default: table_enable = 1'b0;
      endcase
    end
  end

  assign table_write_data = (issue_next.kind == KIND_TABLE) ? {2'b00, table_data} : '0;

  sram_64x28 u_table (
    .clk       (core_clk),
    .test_mode (test_mode),
    .enable    (table_enable),
    .write     (table_write),
    .addr      (issue_next.function_id),
    .write_data(table_write_data),
    .read_data (table_read_data)
  );

  // ==========================================================================
  // Set adds
  // ==========================================================================

  logic             table_read;
  logic             cur_valid;
  logic             prev_valid;
  logic [SET_W-1:0] offset;
  logic [SET_W-1:0] prev_index;
  logic [SET_W-1:0] cur_set;
  logic [SET_W-1:0] prev_set;
  logic             live;

  assign live       = issue_valid & ~(kill & (issue_q.kind == KIND_REQUEST));
  assign table_read = (issue_q.kind == KIND_REQUEST) | (issue_q.kind == KIND_WALK) |
                      (issue_q.kind == KIND_MOVE);
  assign cur_valid  = table_read & table_read_data[12];
  assign prev_valid = table_read & table_read_data[25];

  assign offset     = set_offset(issue_q.la);
  assign prev_index = (issue_q.kind == KIND_REQUEST) ? offset : issue_q.set_field;

  // Table data to tag address is one of the two critical SRAM paths
  assign cur_set  = table_read_data[11:4]  + (offset     & range_mask(table_read_data[3:0]));
  assign prev_set = table_read_data[24:17] + (prev_index & range_mask(table_read_data[16:13]));

  // ==========================================================================
  // Tag address and access
  // ==========================================================================

  logic use_prev;
  logic tag_read;

  assign use_prev = (issue_q.kind != KIND_REQUEST) | issue_q.half |
                    ~table_read_data[12];

  always_comb begin
    tag_read    = 1'b0;
    tag_write   = 1'b0;
    tag_address = issue_q.set_field;
    case (issue_q.kind)
      KIND_REQUEST: begin
        tag_read    = cur_valid | prev_valid;
        tag_address = use_prev ? prev_set : cur_set;
      end
      KIND_WALK, KIND_MOVE: begin
        tag_read    = 1'b1;
        tag_address = prev_set;
      end
      KIND_INSTALL: tag_read = 1'b1;
      KIND_WRITE, KIND_CLEAR: tag_write = 1'b1;
      default: tag_read = 1'b0;
    endcase
  end

  assign tag_enable = live & (tag_read | tag_write);

  // ==========================================================================
  // Remap register
  // ==========================================================================

  logic   remap_clk;
  remap_t remap_next;

  always_comb begin
    remap_next            = remap_q;
    remap_next.issue      = issue_q;
    remap_next.set        = tag_address;
    remap_next.new_set    = cur_set;
    remap_next.tag_read   = tag_read;
    remap_next.cur_valid  = cur_valid;
    remap_next.prev_valid = prev_valid;
    remap_next.prev_size  = table_read_data[16:13];
  end

  clock_gate u_remap_gate (
    .clk        (core_clk),
    .enable     (live),
    .test_enable(scan_en),
    .gated_clk  (remap_clk)
  );

  always_ff @(posedge remap_clk) begin
    remap_q <= remap_next;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      remap_valid <= 1'b0;
    end else begin
      remap_valid <= live;
    end
  end

endmodule
