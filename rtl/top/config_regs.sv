// ============================================================================
// config_regs.sv
// Core-domain registers and ring access handshake
// ============================================================================

module config_regs
  import ormara_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_enable,
  input  logic                   clear_done,

  // Ring access, held in ring_clk registers while the request is high
  input  logic                   ring_request,
  input  logic                   ring_write,
  input  logic [7:0]             ring_address,
  input  logic [31:0]            ring_write_data,
  output logic                   ring_acknowledge,
  output logic [31:0]            ring_read_data,
  output logic                   ring_error,

  output logic [7:0]             region,

  // Sequencer
  output logic                   command_start,
  output logic [FUNC_W-1:0]      command_function,
  output logic [SET_W-1:0]       command_base,
  output logic [3:0]             command_size,
  output logic                   command_release,
  input  logic                   command_done,
  input  logic                   command_refused,
  input  logic                   sequencer_idle,
  input  logic                   resize_busy,
  input  logic                   resize_error,
  output logic [FUNC_W-1:0]      range_function,
  input  logic [12:0]            range_value,
  input  logic                   range_port_busy,

  // Write-back error record
  input  logic                   wberr_flag,
  input  logic [LINE_ADDR_W-1:0] wberr_line,
  output logic                   wberr_clear
);

  // ==========================================================================
  // Register addresses, low byte of the ring address
  // ==========================================================================

  localparam logic [7:0] ADDRESS_STATUS   = 8'h00;
  localparam logic [7:0] ADDRESS_REGION   = 8'h01;
  localparam logic [7:0] ADDRESS_RESIZE   = 8'h02;
  localparam logic [7:0] ADDRESS_WBERR_LO = 8'h03;
  localparam logic [7:0] ADDRESS_WBERR_HI = 8'h04;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SEQUENCER,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t state;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  logic request_seen;

  synchronizer u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(ring_request),
    .sync_out(request_seen)
  );

  // ==========================================================================
  // Address decode and read data
  // ==========================================================================

  logic        range_access;
  logic        access_start;
  logic        read_hit;
  logic [31:0] read_value;
  logic        write_region;
  logic        write_resize;
  logic        access_refused;

  assign range_access   = ring_address[7:6] == 2'b01;
  assign range_function = ring_address[FUNC_W-1:0];

  // A RANGE read waits while the sequencer scans the table through the same port
  assign access_start = state == STATE_IDLE && request_seen && !(range_access && range_port_busy);

  always_comb begin
    read_hit   = 1'b1;
    read_value = '0;
    if (range_access) begin
      read_value[12:0] = range_value;
    end else begin
      case (ring_address)
        ADDRESS_STATUS:   read_value[3:0] = {wberr_flag, resize_error, resize_busy, clear_done};
        ADDRESS_REGION:   read_value[7:0] = region;
        ADDRESS_WBERR_LO: read_value[LA_W-1:0] = wberr_line[LA_W-1:0];
        ADDRESS_WBERR_HI: read_value[FUNC_W-1:0] = wberr_line[LINE_ADDR_W-1 -: FUNC_W];
        default:          read_hit = 1'b0;
      endcase
    end
  end

  assign write_region = ring_write && ring_address == ADDRESS_REGION;
  assign write_resize = ring_write && ring_address == ADDRESS_RESIZE;

  // Reset, an unfinished clear, a missing register and a read-only target all refuse
  always_comb begin
    if (!port_enable) begin
      access_refused = 1'b1;
    end else if (ring_write) begin
      access_refused = !write_region && !(write_resize && sequencer_idle && !resize_busy);
    end else begin
      access_refused = !read_hit;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region <= '0;
    end else if (access_start && !access_refused && write_region) begin
      region <= ring_write_data[7:0];
    end
  end

  assign wberr_clear = access_start && !access_refused && !ring_write && ring_address == ADDRESS_WBERR_HI;

  // RESIZE: 5:0 function, 13:6 base, 17:14 size, 18 release
  assign command_start    = access_start && !access_refused && write_resize;
  assign command_function = ring_write_data[5:0];
  assign command_base     = ring_write_data[13:6];
  assign command_size     = ring_write_data[17:14];
  assign command_release  = ring_write_data[18];

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A request that drops while the sequencer checks was abandoned by a ring
  // reset. The command still finishes and its answer is dropped.
  //
  // Read data and error have no reset. The ring side still sees the
  // acknowledge for up to two ring_clk edges after a core reset clears it,
  // and then takes them as the answer, so they keep the answer of the access
  // that the core completed until the next access loads them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      ring_acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access_start) begin
            ring_read_data <= read_value;
            ring_error     <= access_refused;
            if (command_start) begin
              state <= STATE_SEQUENCER;
            end else begin
              ring_acknowledge <= 1'b1;
              state            <= STATE_ACKNOWLEDGE;
            end
          end
        end

        STATE_SEQUENCER: begin
          if (!request_seen) begin
            state <= STATE_IDLE;
          end else if (command_done) begin
            ring_error       <= command_refused;
            ring_acknowledge <= 1'b1;
            state            <= STATE_ACKNOWLEDGE;
          end
        end

        STATE_ACKNOWLEDGE: begin
          if (!request_seen) begin
            ring_acknowledge <= 1'b0;
            state            <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
