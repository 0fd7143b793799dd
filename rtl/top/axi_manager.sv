// ============================================================================
// axi_manager.sv
// AXI4 manager, fill and write-back routing
// ============================================================================

module axi_manager
  import ormara_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 port_enable,
  input  logic [7:0]                           region,

  // Fill requests
  input  logic [SLICES-1:0]                    mem_rd_valid,
  output logic [SLICES-1:0]                    mem_rd_ready,
  input  logic [SLICES-1:0][ENTRY_ID_W-1:0]    mem_rd_id,
  input  logic [SLICES-1:0][LINE_ADDR_W-1:0]   mem_rd_addr,

  // Write-backs
  input  logic [SLICES-1:0]                    mem_wb_valid,
  output logic [SLICES-1:0]                    mem_wb_ready,
  input  logic [SLICES-1:0][ENTRY_ID_W-1:0]    mem_wb_id,
  input  logic [SLICES-1:0][LINE_ADDR_W-1:0]   mem_wb_addr,
  input  logic [SLICES-1:0][LINE_W-1:0]        mem_wb_data,

  // Fill data broadcast
  output logic [SLICES-1:0]                    mem_fill_valid,
  output logic [ENTRY_ID_W-1:0]                mem_fill_id,
  output logic                                 mem_fill_error,
  output logic [LINE_W-1:0]                    mem_fill_data,

  // Write responses
  output logic [SLICES-1:0]                    mem_bresp_valid,
  output logic [ENTRY_ID_W-1:0]                mem_bresp_id,
  output logic                                 mem_bresp_error,

  // Write-back errors
  input  logic [SLICES-1:0]                    wberr_valid,
  input  logic [SLICES-1:0][LINE_ADDR_W-1:0]   wberr_addr,
  input  logic                                 wberr_clear,
  output logic                                 wberr_flag,
  output logic [LINE_ADDR_W-1:0]               wberr_line,

  // AXI4 write address and data
  output logic                                 axi_awvalid,
  input  logic                                 axi_awready,
  output logic [AXI_ID_W-1:0]                  axi_awid,
  output logic [AXI_ADDR_W-1:0]                axi_awaddr,
  output logic                                 axi_wvalid,
  input  logic                                 axi_wready,
  output logic [LINE_W-1:0]                    axi_wdata,

  // AXI4 write response
  input  logic                                 axi_bvalid,
  output logic                                 axi_bready,
  input  logic [AXI_ID_W-1:0]                  axi_bid,
  input  logic [1:0]                           axi_bresp,

  // AXI4 read address
  output logic                                 axi_arvalid,
  input  logic                                 axi_arready,
  output logic [AXI_ID_W-1:0]                  axi_arid,
  output logic [AXI_ADDR_W-1:0]                axi_araddr,

  // AXI4 read data
  input  logic                                 axi_rvalid,
  output logic                                 axi_rready,
  input  logic [AXI_ID_W-1:0]                  axi_rid,
  input  logic [LINE_W-1:0]                    axi_rdata,
  input  logic [1:0]                           axi_rresp
);

  localparam int COLUMNS = SLICES / 2;
  localparam int READ_W  = ENTRY_ID_W + LINE_ADDR_W;
  localparam int WRITE_W = ENTRY_ID_W + LINE_ADDR_W + LINE_W;

  // ==========================================================================
  // Region copies
  // ==========================================================================

  // Each channel keeps its own copy of REGION for short address paths. A copy
  // follows REGION only while its channel holds no transfer, so an address
  // never changes between valid and its handshake.
  logic [7:0] read_region;
  logic [7:0] write_region;
  logic       read_hold;
  logic       write_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_region <= '0;
    end else if (!read_hold) begin
      read_region <= region;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_region <= '0;
    end else if (!write_hold) begin
      write_region <= region;
    end
  end

  // ==========================================================================
  // Fill request chain and read address channel
  // ==========================================================================

  logic [SLICES-1:0][READ_W-1:0] read_source;
  logic                          read_chain_valid;
  logic [SLICE_W-1:0]            read_chain_slice;
  logic [READ_W-1:0]             read_chain_data;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      read_source[s] = {mem_rd_id[s], mem_rd_addr[s]};
    end
  end

  // The last stage of the chain is the read address register
  merge_chain #(
    .WIDTH(READ_W)
  ) u_read_chain (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .source_valid(mem_rd_valid),
    .source_ready(mem_rd_ready),
    .source_data (read_source),
    .chain_valid (read_chain_valid),
    .chain_ready (axi_arready & port_enable),
    .chain_slice (read_chain_slice),
    .chain_data  (read_chain_data)
  );

  assign axi_arvalid = read_chain_valid & port_enable;
  assign axi_arid    = {read_chain_slice, read_chain_data[LINE_ADDR_W +: ENTRY_ID_W]};
  assign axi_araddr  = {read_region, read_chain_data[LINE_ADDR_W-1:0], 4'b0000};
  assign read_hold   = read_chain_valid & ~(axi_arready & port_enable);

  // ==========================================================================
  // Write-back chain and write address and data channels
  // ==========================================================================

  logic [SLICES-1:0][WRITE_W-1:0] write_source;
  logic                           write_chain_valid;
  logic [SLICE_W-1:0]             write_chain_slice;
  logic [WRITE_W-1:0]             write_chain_data;
  logic                           write_retire;
  logic                           address_done;
  logic                           data_done;
  logic                           address_fire;
  logic                           data_fire;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      write_source[s] = {mem_wb_id[s], mem_wb_addr[s], mem_wb_data[s]};
    end
  end

  merge_chain #(
    .WIDTH(WRITE_W)
  ) u_write_chain (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .source_valid(mem_wb_valid),
    .source_ready(mem_wb_ready),
    .source_data (write_source),
    .chain_valid (write_chain_valid),
    .chain_ready (write_retire),
    .chain_slice (write_chain_slice),
    .chain_data  (write_chain_data)
  );

  // AW and W rise together and each drops at its own handshake
  assign axi_awvalid  = write_chain_valid & ~address_done & port_enable;
  assign axi_wvalid   = write_chain_valid & ~data_done & port_enable;
  assign address_fire = axi_awvalid & axi_awready;
  assign data_fire    = axi_wvalid & axi_wready;
  assign write_retire = (address_done | address_fire) & (data_done | data_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_done <= 1'b0;
      data_done    <= 1'b0;
    end else if (write_retire) begin
      address_done <= 1'b0;
      data_done    <= 1'b0;
    end else begin
      address_done <= address_done | address_fire;
      data_done    <= data_done | data_fire;
    end
  end

  assign axi_awid   = {write_chain_slice, write_chain_data[LINE_W+LINE_ADDR_W +: ENTRY_ID_W]};
  assign axi_awaddr = {write_region, write_chain_data[LINE_W +: LINE_ADDR_W], 4'b0000};
  assign write_hold = write_chain_valid & ~write_retire;
  assign axi_wdata  = write_chain_data[LINE_W-1:0];

  // ==========================================================================
  // Read data broadcast
  // ==========================================================================

  logic read_fire;
  logic fill_clk;

  assign axi_rready = port_enable;
  assign read_fire  = axi_rvalid & port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_fill_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        mem_fill_valid[s] <= read_fire && axi_rid[AXI_ID_W-1 -: SLICE_W] == SLICE_W'(s);
      end
    end
  end

  clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (read_fire),
    .test_enable(scan_en),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    mem_fill_id    <= axi_rid[ENTRY_ID_W-1:0];
    mem_fill_error <= axi_rresp != 2'b00;
    mem_fill_data  <= axi_rdata;
  end

  // ==========================================================================
  // Write response routing
  // ==========================================================================

  logic response_fire;

  assign axi_bready    = port_enable;
  assign response_fire = axi_bvalid & port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_bresp_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        mem_bresp_valid[s] <= response_fire && axi_bid[AXI_ID_W-1 -: SLICE_W] == SLICE_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_fire) begin
      mem_bresp_id    <= axi_bid[ENTRY_ID_W-1:0];
      mem_bresp_error <= axi_bresp != 2'b00;
    end
  end

  // ==========================================================================
  // Write-back error chain and capture
  // ==========================================================================

  // Errors are rare and only the first is kept. Where two meet in one column
  // stage, the one from the west wins and the other is dropped.
  logic [COLUMNS-1:0]                  error_valid;
  logic [COLUMNS-1:0][LINE_ADDR_W-1:0] error_line;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_error
    localparam int SOUTH = c;
    localparam int NORTH = c + COLUMNS;

    logic                   upstream_valid;
    logic [LINE_ADDR_W-1:0] upstream_line;
    logic                   error_clk;

    if (c == 0) begin : gen_first
      assign upstream_valid = 1'b0;
      assign upstream_line  = '0;
    end else begin : gen_next
      assign upstream_valid = error_valid[c-1];
      assign upstream_line  = error_line[c-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        error_valid[c] <= 1'b0;
      end else begin
        error_valid[c] <= upstream_valid | wberr_valid[SOUTH] | wberr_valid[NORTH];
      end
    end

    clock_gate u_error_gate (
      .clk        (clk),
      .enable     (upstream_valid | wberr_valid[SOUTH] | wberr_valid[NORTH]),
      .test_enable(scan_en),
      .gated_clk  (error_clk)
    );

    always_ff @(posedge error_clk) begin
      if (upstream_valid) begin
        error_line[c] <= upstream_line;
      end else if (wberr_valid[SOUTH]) begin
        error_line[c] <= wberr_addr[SOUTH];
      end else begin
        error_line[c] <= wberr_addr[NORTH];
      end
    end
  end

  logic error_arrives;
  logic error_capture;

  assign error_arrives = error_valid[COLUMNS-1];
  assign error_capture = error_arrives & (~wberr_flag | wberr_clear);

  // A clear in the same cycle as a new error keeps the new error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wberr_flag <= 1'b0;
    end else if (wberr_clear) begin
      wberr_flag <= error_arrives;
    end else begin
      wberr_flag <= wberr_flag | error_arrives;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wberr_line <= '0;
    end else if (error_capture) begin
      wberr_line <= error_line[COLUMNS-1];
    end
  end

endmodule
