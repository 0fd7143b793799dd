// ============================================================================
// ormara_pkg.sv
// Shared sizes, codes and address hash
// ============================================================================

package ormara_pkg;

  // Sizes
  localparam int SLICES      = 8;
  localparam int SLICE_W     = 3;
  localparam int FUNC_W      = 6;
  localparam int LA_W        = 30;
  localparam int LPN_W       = 32;
  localparam int TAG_W       = 24;
  localparam int ENTRY_W     = 32;
  localparam int LINE_W      = 128;
  localparam int SETS        = 256;
  localparam int SET_W       = 8;
  localparam int WAYS        = 4;
  localparam int WAY_W       = 2;
  localparam int FUNCS       = 64;
  localparam int REQ_W       = 96;
  localparam int RESP_W      = 64;
  localparam int SLICE_RESP_W = 61;
  localparam int LINE_ADDR_W = FUNC_W + LA_W;
  localparam int AXI_ADDR_W  = 48;
  localparam int AXI_ID_W    = 7;
  localparam int ENTRY_ID_W  = 4;
  localparam int CT_W        = 26;

  // Fill and flush buffer depth, set from trial synthesis (4 to 12)
  localparam int BUFFER_DEPTH = 12;

  // Queue depths
  localparam int INPUT_QUEUE_DEPTH = 8;
  localparam int TOP_RESP_DEPTH    = 4;

  // Request operations
  localparam logic [1:0] OP_LOOKUP     = 2'd0;
  localparam logic [1:0] OP_UPDATE     = 2'd1;
  localparam logic [1:0] OP_CLEAN      = 2'd2;
  localparam logic [1:0] OP_INVALIDATE = 2'd3;

  // Response outcomes
  localparam logic [1:0] OUT_HIT      = 2'd0;
  localparam logic [1:0] OUT_HIT_PREV = 2'd1;
  localparam logic [1:0] OUT_MISS     = 2'd2;
  localparam logic [1:0] OUT_ERROR    = 2'd3;

  // Ring commands
  localparam logic [1:0] RING_READ     = 2'd0;
  localparam logic [1:0] RING_WRITE    = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_ERROR    = 2'd3;

  // Slice select: XOR fold of the line address to three bits
  function automatic logic [SLICE_W-1:0] slice_hash(input logic [LA_W-1:0] la);
    logic [SLICE_W-1:0] fold;
    fold = '0;
    for (int group = 0; group < LA_W / SLICE_W; group++) begin
      fold = fold ^ la[group*SLICE_W +: SLICE_W];
    end
    return fold;
  endfunction

  // Set offset: fold of la[29:3], independent of the slice fold
  function automatic logic [SET_W-1:0] set_offset(input logic [LA_W-1:0] la);
    return la[10:3] ^ la[18:11] ^ la[26:19] ^ {5'b0, la[29:27]};
  endfunction

  // Range mask: low size bits set
  function automatic logic [SET_W-1:0] range_mask(input logic [3:0] size);
    logic [SET_W:0] span;
    span = 9'd1 << size;
    return span[SET_W-1:0] - 8'd1;
  endfunction

endpackage
