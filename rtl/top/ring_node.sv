// ============================================================================
// ring_node.sv
// Register ring node on ring_clk
// ============================================================================

module ring_node
  import ormara_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_cmd,
  input  logic [13:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_cmd,
  output logic [13:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  // Access to the core domain
  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_address,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_error,
  input  logic        clear_done
);

  localparam logic [5:0] NODE_WINDOW = 6'h04;

  // ==========================================================================
  // Synchronizers from the core domain
  // ==========================================================================

  // Both keep running through a ring reset and show the core's state as soon
  // as it ends
  logic acknowledge_seen;
  logic clear_seen;

  synchronizer u_acknowledge_sync (
    .clk     (ring_clk),
    .rst_n   (1'b1),
    .async_in(core_acknowledge),
    .sync_out(acknowledge_seen)
  );

  synchronizer u_clear_sync (
    .clk     (ring_clk),
    .rst_n   (1'b1),
    .async_in(clear_done),
    .sync_out(clear_seen)
  );

  // ==========================================================================
  // Flit decode
  // ==========================================================================

  logic addressed;
  logic busy;
  logic access_begin;
  logic access_refuse;
  logic response_pending;
  logic start_pending;

  assign addressed = ring_in_valid
                  && (ring_in_cmd == RING_READ || ring_in_cmd == RING_WRITE)
                  && ring_in_addr[13:8] == NODE_WINDOW;

  assign busy          = core_request || response_pending || start_pending;
  assign access_begin  = addressed && !busy && clear_seen;
  assign access_refuse = addressed && (busy || !clear_seen);

  // ==========================================================================
  // Access registers
  // ==========================================================================

  // Address and data have no reset. A ring reset must not change them under
  // a core access that is reading them.
  logic [13:0] access_address;
  logic [1:0]  response_cmd;
  logic [31:0] response_data;

  always_ff @(posedge ring_clk) begin
    if (access_begin) begin
      access_address  <= ring_in_addr;
      core_write      <= ring_in_cmd == RING_WRITE;
      core_write_data <= ring_in_data;
    end
  end

  assign core_address = access_address[7:0];

  // An access starts only after the previous acknowledge has fallen. A stale
  // acknowledge is then not taken for its answer.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      core_request     <= 1'b0;
      response_pending <= 1'b0;
      start_pending    <= 1'b0;
    end else begin
      if (core_request) begin
        if (acknowledge_seen) begin
          core_request     <= 1'b0;
          response_pending <= 1'b1;
        end
      end else if ((start_pending || access_begin) && !acknowledge_seen) begin
        core_request  <= 1'b1;
        start_pending <= 1'b0;
      end else if (access_begin) begin
        start_pending <= 1'b1;
      end

      if (response_pending && !(ring_in_valid && !addressed) && !access_refuse) begin
        response_pending <= 1'b0;
      end
    end
  end

  // Read data and error are held by the core from the acknowledge's rise
  // until its next access, through a core reset
  always_ff @(posedge ring_clk) begin
    if (core_request && acknowledge_seen) begin
      if (core_error) begin
        response_cmd  <= RING_ERROR;
        response_data <= '0;
      end else begin
        response_cmd  <= RING_RESPONSE;
        response_data <= core_write ? core_write_data : core_read_data;
      end
    end
  end

  // ==========================================================================
  // Ring output
  // ==========================================================================

  // Forwarding goes first, then an error answer in the slot of the flit it
  // answers, then the pending response in the next free slot
  logic out_valid;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      ring_out_cmd <= RING_READ;
    end else if (ring_in_valid && !addressed) begin
      out_valid    <= 1'b1;
      ring_out_cmd <= ring_in_cmd;
    end else if (access_refuse) begin
      out_valid    <= 1'b1;
      ring_out_cmd <= RING_ERROR;
    end else if (response_pending) begin
      out_valid    <= 1'b1;
      ring_out_cmd <= response_cmd;
    end else begin
      out_valid    <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && !addressed) begin
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end else if (access_refuse) begin
      ring_out_addr <= ring_in_addr;
      ring_out_data <= '0;
    end else if (response_pending) begin
      ring_out_addr <= access_address;
      ring_out_data <= response_data;
    end
  end

  // The synchronized ring reset asserts at once and blanks the output
  assign ring_out_valid = out_valid & rst_n;

endmodule
