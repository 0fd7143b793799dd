// ============================================================================
// ormara_mc.sv
// Map cache top level with eight slices
// ============================================================================

module ormara_mc
  import ormara_pkg::*;
(
  // Clocks, resets and test
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [18:0]           scan_in,
  output logic [18:0]           scan_out,

  // Request and response
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [REQ_W-1:0]      req_data,
  output logic                  resp_valid,
  input  logic                  resp_ready,
  output logic [RESP_W-1:0]     resp_data,

  // AXI4 manager
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [AXI_ID_W-1:0]   axi_awid,
  output logic [AXI_ADDR_W-1:0] axi_awaddr,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [LINE_W-1:0]     axi_wdata,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [AXI_ID_W-1:0]   axi_bid,
  input  logic [1:0]            axi_bresp,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [AXI_ID_W-1:0]   axi_arid,
  output logic [AXI_ADDR_W-1:0] axi_araddr,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [AXI_ID_W-1:0]   axi_rid,
  input  logic [LINE_W-1:0]     axi_rdata,
  input  logic [1:0]            axi_rresp,

  // Register ring
  input  logic                  ring_in_valid,
  input  logic [1:0]            ring_in_cmd,
  input  logic [13:0]           ring_in_addr,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [1:0]            ring_out_cmd,
  output logic [13:0]           ring_out_addr,
  output logic [31:0]           ring_out_data
);

  // ==========================================================================
  // Slice buses
  // ==========================================================================

  logic [SLICES-1:0]                    slice_rst_n;
  logic [SLICES-1:0]                    init_done;

  logic [SLICES-1:0]                    slice_req_valid;
  logic [REQ_W-1:0]                     slice_req_data;
  logic [SLICES-1:0]                    slice_req_credit;

  logic [SLICES-1:0]                    slice_resp_valid;
  logic [SLICES-1:0][SLICE_RESP_W-1:0]  slice_resp_data;
  logic [SLICES-1:0]                    slice_resp_credit;

  logic [SLICES-1:0]                    mem_rd_valid;
  logic [SLICES-1:0]                    mem_rd_ready;
  logic [SLICES-1:0][ENTRY_ID_W-1:0]    mem_rd_id;
  logic [SLICES-1:0][LINE_ADDR_W-1:0]   mem_rd_addr;

  logic [SLICES-1:0]                    mem_fill_valid;
  logic [ENTRY_ID_W-1:0]                mem_fill_id;
  logic                                 mem_fill_error;
  logic [LINE_W-1:0]                    mem_fill_data;

  logic [SLICES-1:0]                    mem_wb_valid;
  logic [SLICES-1:0]                    mem_wb_ready;
  logic [SLICES-1:0][ENTRY_ID_W-1:0]    mem_wb_id;
  logic [SLICES-1:0][LINE_ADDR_W-1:0]   mem_wb_addr;
  logic [SLICES-1:0][LINE_W-1:0]        mem_wb_data;

  logic [SLICES-1:0]                    mem_bresp_valid;
  logic [ENTRY_ID_W-1:0]                mem_bresp_id;
  logic                                 mem_bresp_error;

  logic [SLICES-1:0]                    cfg_ct_valid;
  logic [SLICES-1:0]                    cfg_ct_ready;
  logic [FUNC_W-1:0]                    cfg_ct_function;
  logic [CT_W-1:0]                      cfg_ct_data;
  logic                                 cfg_mig_start;
  logic [FUNC_W-1:0]                    cfg_mig_function;
  logic [SLICES-1:0]                    cfg_mig_done;
  logic [SLICES-1:0]                    cfg_mig_error;

  logic [SLICES-1:0]                    wberr_valid;
  logic [SLICES-1:0][LINE_ADDR_W-1:0]   wberr_addr;

  // ==========================================================================
  // Resets and port gating
  // ==========================================================================

  logic core_reset_n;
  logic ring_reset_n;
  logic west_rst_n;
  logic centre_rst_n;
  logic east_rst_n;
  logic clear_done;
  logic port_enable;

  reset_tree u_reset_tree (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .init_done   (init_done),
    .core_reset_n(core_reset_n),
    .slice_rst_n (slice_rst_n),
    .west_rst_n  (west_rst_n),
    .centre_rst_n(centre_rst_n),
    .east_rst_n  (east_rst_n),
    .ring_reset_n(ring_reset_n),
    .clear_done  (clear_done)
  );

  // The synchronizer output falls with the reset pin. The ports close at
  // once and stay closed until every slice has cleared.
  assign port_enable = core_reset_n & clear_done;

  // ==========================================================================
  // Request steering and response collection
  // ==========================================================================

  request_steer u_request_steer (
    .clk             (core_clk),
    .rst_n           (centre_rst_n),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .slice_req_valid (slice_req_valid),
    .slice_req_data  (slice_req_data),
    .slice_req_credit(slice_req_credit)
  );

  response_collect u_response_collect (
    .clk              (core_clk),
    .rst_n            (centre_rst_n),
    .scan_en          (scan_en),
    .port_enable      (port_enable),
    .slice_resp_valid (slice_resp_valid),
    .slice_resp_data  (slice_resp_data),
    .slice_resp_credit(slice_resp_credit),
    .resp_valid       (resp_valid),
    .resp_ready       (resp_ready),
    .resp_data        (resp_data)
  );

  // ==========================================================================
  // AXI4 manager
  // ==========================================================================

  logic [7:0]             region;
  logic                   wberr_clear;
  logic                   wberr_flag;
  logic [LINE_ADDR_W-1:0] wberr_line;

  axi_manager u_axi_manager (
    .clk            (core_clk),
    .rst_n          (east_rst_n),
    .scan_en        (scan_en),
    .port_enable    (port_enable),
    .region         (region),
    .mem_rd_valid   (mem_rd_valid),
    .mem_rd_ready   (mem_rd_ready),
    .mem_rd_id      (mem_rd_id),
    .mem_rd_addr    (mem_rd_addr),
    .mem_wb_valid   (mem_wb_valid),
    .mem_wb_ready   (mem_wb_ready),
    .mem_wb_id      (mem_wb_id),
    .mem_wb_addr    (mem_wb_addr),
    .mem_wb_data    (mem_wb_data),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_id    (mem_fill_id),
    .mem_fill_error (mem_fill_error),
    .mem_fill_data  (mem_fill_data),
    .mem_bresp_valid(mem_bresp_valid),
    .mem_bresp_id   (mem_bresp_id),
    .mem_bresp_error(mem_bresp_error),
    .wberr_valid    (wberr_valid),
    .wberr_addr     (wberr_addr),
    .wberr_clear    (wberr_clear),
    .wberr_flag     (wberr_flag),
    .wberr_line     (wberr_line),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  // ==========================================================================
  // Register ring and configuration
  // ==========================================================================

  logic                 core_request;
  logic                 core_write;
  logic [7:0]           core_address;
  logic [31:0]          core_write_data;
  logic                 core_acknowledge;
  logic [31:0]          core_read_data;
  logic                 core_error;

  logic                 command_start;
  logic [FUNC_W-1:0]    command_function;
  logic [SET_W-1:0]     command_base;
  logic [3:0]           command_size;
  logic                 command_release;
  logic                 command_done;
  logic                 command_refused;
  logic                 sequencer_idle;
  logic                 resize_busy;
  logic                 resize_error;
  logic [FUNC_W-1:0]    range_function;
  logic [12:0]          range_value;
  logic                 range_port_busy;

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .rst_n           (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_cmd     (ring_in_cmd),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_cmd    (ring_out_cmd),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_acknowledge(core_acknowledge),
    .core_read_data  (core_read_data),
    .core_error      (core_error),
    .clear_done      (clear_done)
  );

  config_regs u_config_regs (
    .clk             (core_clk),
    .rst_n           (west_rst_n),
    .port_enable     (port_enable),
    .clear_done      (clear_done),
    .ring_request    (core_request),
    .ring_write      (core_write),
    .ring_address    (core_address),
    .ring_write_data (core_write_data),
    .ring_acknowledge(core_acknowledge),
    .ring_read_data  (core_read_data),
    .ring_error      (core_error),
    .region          (region),
    .command_start   (command_start),
    .command_function(command_function),
    .command_base    (command_base),
    .command_size    (command_size),
    .command_release (command_release),
    .command_done    (command_done),
    .command_refused (command_refused),
    .sequencer_idle  (sequencer_idle),
    .resize_busy     (resize_busy),
    .resize_error    (resize_error),
    .range_function  (range_function),
    .range_value     (range_value),
    .range_port_busy (range_port_busy),
    .wberr_flag      (wberr_flag),
    .wberr_line      (wberr_line),
    .wberr_clear     (wberr_clear)
  );

  migration_sequencer u_migration_sequencer (
    .clk             (core_clk),
    .rst_n           (west_rst_n),
    .scan_en         (scan_en),
    .command_start   (command_start),
    .command_function(command_function),
    .command_base    (command_base),
    .command_size    (command_size),
    .command_release (command_release),
    .command_done    (command_done),
    .command_refused (command_refused),
    .idle            (sequencer_idle),
    .resize_busy     (resize_busy),
    .resize_error    (resize_error),
    .read_function   (range_function),
    .read_range      (range_value),
    .read_port_busy  (range_port_busy),
    .cfg_ct_valid    (cfg_ct_valid),
    .cfg_ct_ready    (cfg_ct_ready),
    .cfg_ct_function (cfg_ct_function),
    .cfg_ct_data     (cfg_ct_data),
    .cfg_mig_start   (cfg_mig_start),
    .cfg_mig_function(cfg_mig_function),
    .cfg_mig_done    (cfg_mig_done),
    .cfg_mig_error   (cfg_mig_error)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Slices 0 to 3 form the south row and 4 to 7 the north row, west to east.
  // The top's own chains are stitched in layout.
  assign scan_out[18:16] = '0;

  ormara_slice u_slice0 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .init_done       (init_done[0]),
    .req_valid       (slice_req_valid[0]),
    .req_data        (slice_req_data),
    .req_credit      (slice_req_credit[0]),
    .resp_valid      (slice_resp_valid[0]),
    .resp_data       (slice_resp_data[0]),
    .resp_credit     (slice_resp_credit[0]),
    .mem_rd_valid    (mem_rd_valid[0]),
    .mem_rd_ready    (mem_rd_ready[0]),
    .mem_rd_id       (mem_rd_id[0]),
    .mem_rd_addr     (mem_rd_addr[0]),
    .mem_fill_valid  (mem_fill_valid[0]),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_error  (mem_fill_error),
    .mem_fill_data   (mem_fill_data),
    .mem_wb_valid    (mem_wb_valid[0]),
    .mem_wb_ready    (mem_wb_ready[0]),
    .mem_wb_id       (mem_wb_id[0]),
    .mem_wb_addr     (mem_wb_addr[0]),
    .mem_wb_data     (mem_wb_data[0]),
    .mem_bresp_valid (mem_bresp_valid[0]),
    .mem_bresp_id    (mem_bresp_id),
    .mem_bresp_error (mem_bresp_error),
    .cfg_ct_valid    (cfg_ct_valid[0]),
    .cfg_ct_ready    (cfg_ct_ready[0]),
    .cfg_ct_function (cfg_ct_function),
    .cfg_ct_data     (cfg_ct_data),
    .cfg_mig_start   (cfg_mig_start),
    .cfg_mig_function(cfg_mig_function),
    .cfg_mig_done    (cfg_mig_done[0]),
    .cfg_mig_error   (cfg_mig_error[0]),
    .wberr_valid     (wberr_valid[0]),
    .wberr_addr      (wberr_addr[0])
  );

  ormara_slice u_slice1 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .init_done       (init_done[1]),
    .req_valid       (slice_req_valid[1]),
    .req_data        (slice_req_data),
    .req_credit      (slice_req_credit[1]),
    .resp_valid      (slice_resp_valid[1]),
    .resp_data       (slice_resp_data[1]),
    .resp_credit     (slice_resp_credit[1]),
    .mem_rd_valid    (mem_rd_valid[1]),
    .mem_rd_ready    (mem_rd_ready[1]),
    .mem_rd_id       (mem_rd_id[1]),
    .mem_rd_addr     (mem_rd_addr[1]),
    .mem_fill_valid  (mem_fill_valid[1]),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_error  (mem_fill_error),
    .mem_fill_data   (mem_fill_data),
    .mem_wb_valid    (mem_wb_valid[1]),
    .mem_wb_ready    (mem_wb_ready[1]),
    .mem_wb_id       (mem_wb_id[1]),
    .mem_wb_addr     (mem_wb_addr[1]),
    .mem_wb_data     (mem_wb_data[1]),
    .mem_bresp_valid (mem_bresp_valid[1]),
    .mem_bresp_id    (mem_bresp_id),
    .mem_bresp_error (mem_bresp_error),
    .cfg_ct_valid    (cfg_ct_valid[1]),
    .cfg_ct_ready    (cfg_ct_ready[1]),
    .cfg_ct_function (cfg_ct_function),
    .cfg_ct_data     (cfg_ct_data),
    .cfg_mig_start   (cfg_mig_start),
    .cfg_mig_function(cfg_mig_function),
    .cfg_mig_done    (cfg_mig_done[1]),
    .cfg_mig_error   (cfg_mig_error[1]),
    .wberr_valid     (wberr_valid[1]),
    .wberr_addr      (wberr_addr[1])
  );

  ormara_slice u_slice2 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .init_done       (init_done[2]),
    .req_valid       (slice_req_valid[2]),
    .req_data        (slice_req_data),
    .req_credit      (slice_req_credit[2]),
    .resp_valid      (slice_resp_valid[2]),
    .resp_data       (slice_resp_data[2]),
    .resp_credit     (slice_resp_credit[2]),
    .mem_rd_valid    (mem_rd_valid[2]),
    .mem_rd_ready    (mem_rd_ready[2]),
    .mem_rd_id       (mem_rd_id[2]),
    .mem_rd_addr     (mem_rd_addr[2]),
    .mem_fill_valid  (mem_fill_valid[2]),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_error  (mem_fill_error),
    .mem_fill_data   (mem_fill_data),
    .mem_wb_valid    (mem_wb_valid[2]),
    .mem_wb_ready    (mem_wb_ready[2]),
    .mem_wb_id       (mem_wb_id[2]),
    .mem_wb_addr     (mem_wb_addr[2]),
    .mem_wb_data     (mem_wb_data[2]),
    .mem_bresp_valid (mem_bresp_valid[2]),
    .mem_bresp_id    (mem_bresp_id),
    .mem_bresp_error (mem_bresp_error),
    .cfg_ct_valid    (cfg_ct_valid[2]),
    .cfg_ct_ready    (cfg_ct_ready[2]),
    .cfg_ct_function (cfg_ct_function),
    .cfg_ct_data     (cfg_ct_data),
    .cfg_mig_start   (cfg_mig_start),
    .cfg_mig_function(cfg_mig_function),
    .cfg_mig_done    (cfg_mig_done[2]),
    .cfg_mig_error   (cfg_mig_error[2]),
    .wberr_valid     (wberr_valid[2]),
    .wberr_addr      (wberr_addr[2])
  );

  ormara_slice u_slice3 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .init_done       (init_done[3]),
    .req_valid       (slice_req_valid[3]),
    .req_data        (slice_req_data),
    .req_credit      (slice_req_credit[3]),
    .resp_valid      (slice_resp_valid[3]),
    .resp_data       (slice_resp_data[3]),
    .resp_credit     (slice_resp_credit[3]),
    .mem_rd_valid    (mem_rd_valid[3]),
    .mem_rd_ready    (mem_rd_ready[3]),
    .mem_rd_id       (mem_rd_id[3]),
    .mem_rd_addr     (mem_rd_addr[3]),
    .mem_fill_valid  (mem_fill_valid[3]),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_error  (mem_fill_error),
    .mem_fill_data   (mem_fill_data),
    .mem_wb_valid    (mem_wb_valid[3]),
    .mem_wb_ready    (mem_wb_ready[3]),
    .mem_wb_id       (mem_wb_id[3]),
    .mem_wb_addr     (mem_wb_addr[3]),
    .mem_wb_data     (mem_wb_data[3]),
    .mem_bresp_valid (mem_bresp_valid[3]),
    .mem_bresp_id    (mem_bresp_id),
    .mem_bresp_error (mem_bresp_error),
    .cfg_ct_valid    (cfg_ct_valid[3]),
    .cfg_ct_ready    (cfg_ct_ready[3]),
    .cfg_ct_function (cfg_ct_function),
    .cfg_ct_data     (cfg_ct_data),
    .cfg_mig_start   (cfg_mig_start),
    .cfg_mig_function(cfg_mig_function),
    .cfg_mig_done    (cfg_mig_done[3]),
    .cfg_mig_error   (cfg_mig_error[3]),
    .wberr_valid     (wberr_valid[3]),
    .wberr_addr      (wberr_addr[3])
  );

  ormara_slice u_slice4 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .init_done       (init_done[4]),
    .req_valid       (slice_req_valid[4]),
    .req_data        (slice_req_data),
    .req_credit      (slice_req_credit[4]),
    .resp_valid      (slice_resp_valid[4]),
    .resp_data       (slice_resp_data[4]),
    .resp_credit     (slice_resp_credit[4]),
    .mem_rd_valid    (mem_rd_valid[4]),
    .mem_rd_ready    (mem_rd_ready[4]),
    .mem_rd_id       (mem_rd_id[4]),
    .mem_rd_addr     (mem_rd_addr[4]),
    .mem_fill_valid  (mem_fill_valid[4]),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_error  (mem_fill_error),
    .mem_fill_data   (mem_fill_data),
    .mem_wb_valid    (mem_wb_valid[4]),
    .mem_wb_ready    (mem_wb_ready[4]),
    .mem_wb_id       (mem_wb_id[4]),
    .mem_wb_addr     (mem_wb_addr[4]),
    .mem_wb_data     (mem_wb_data[4]),
    .mem_bresp_valid (mem_bresp_valid[4]),
    .mem_bresp_id    (mem_bresp_id),
    .mem_bresp_error (mem_bresp_error),
    .cfg_ct_valid    (cfg_ct_valid[4]),
    .cfg_ct_ready    (cfg_ct_ready[4]),
    .cfg_ct_function (cfg_ct_function),
    .cfg_ct_data     (cfg_ct_data),
    .cfg_mig_start   (cfg_mig_start),
    .cfg_mig_function(cfg_mig_function),
    .cfg_mig_done    (cfg_mig_done[4]),
    .cfg_mig_error   (cfg_mig_error[4]),
    .wberr_valid     (wberr_valid[4]),
    .wberr_addr      (wberr_addr[4])
  );

  ormara_slice u_slice5 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .init_done       (init_done[5]),
    .req_valid       (slice_req_valid[5]),
    .req_data        (slice_req_data),
    .req_credit      (slice_req_credit[5]),
    .resp_valid      (slice_resp_valid[5]),
    .resp_data       (slice_resp_data[5]),
    .resp_credit     (slice_resp_credit[5]),
    .mem_rd_valid    (mem_rd_valid[5]),
    .mem_rd_ready    (mem_rd_ready[5]),
    .mem_rd_id       (mem_rd_id[5]),
    .mem_rd_addr     (mem_rd_addr[5]),
    .mem_fill_valid  (mem_fill_valid[5]),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_error  (mem_fill_error),
    .mem_fill_data   (mem_fill_data),
    .mem_wb_valid    (mem_wb_valid[5]),
    .mem_wb_ready    (mem_wb_ready[5]),
    .mem_wb_id       (mem_wb_id[5]),
    .mem_wb_addr     (mem_wb_addr[5]),
    .mem_wb_data     (mem_wb_data[5]),
    .mem_bresp_valid (mem_bresp_valid[5]),
    .mem_bresp_id    (mem_bresp_id),
    .mem_bresp_error (mem_bresp_error),
    .cfg_ct_valid    (cfg_ct_valid[5]),
    .cfg_ct_ready    (cfg_ct_ready[5]),
    .cfg_ct_function (cfg_ct_function),
    .cfg_ct_data     (cfg_ct_data),
    .cfg_mig_start   (cfg_mig_start),
    .cfg_mig_function(cfg_mig_function),
    .cfg_mig_done    (cfg_mig_done[5]),
    .cfg_mig_error   (cfg_mig_error[5]),
    .wberr_valid     (wberr_valid[5]),
    .wberr_addr      (wberr_addr[5])
  );

  ormara_slice u_slice6 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .init_done       (init_done[6]),
    .req_valid       (slice_req_valid[6]),
    .req_data        (slice_req_data),
    .req_credit      (slice_req_credit[6]),
    .resp_valid      (slice_resp_valid[6]),
    .resp_data       (slice_resp_data[6]),
    .resp_credit     (slice_resp_credit[6]),
    .mem_rd_valid    (mem_rd_valid[6]),
    .mem_rd_ready    (mem_rd_ready[6]),
    .mem_rd_id       (mem_rd_id[6]),
    .mem_rd_addr     (mem_rd_addr[6]),
    .mem_fill_valid  (mem_fill_valid[6]),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_error  (mem_fill_error),
    .mem_fill_data   (mem_fill_data),
    .mem_wb_valid    (mem_wb_valid[6]),
    .mem_wb_ready    (mem_wb_ready[6]),
    .mem_wb_id       (mem_wb_id[6]),
    .mem_wb_addr     (mem_wb_addr[6]),
    .mem_wb_data     (mem_wb_data[6]),
    .mem_bresp_valid (mem_bresp_valid[6]),
    .mem_bresp_id    (mem_bresp_id),
    .mem_bresp_error (mem_bresp_error),
    .cfg_ct_valid    (cfg_ct_valid[6]),
    .cfg_ct_ready    (cfg_ct_ready[6]),
    .cfg_ct_function (cfg_ct_function),
    .cfg_ct_data     (cfg_ct_data),
    .cfg_mig_start   (cfg_mig_start),
    .cfg_mig_function(cfg_mig_function),
    .cfg_mig_done    (cfg_mig_done[6]),
    .cfg_mig_error   (cfg_mig_error[6]),
    .wberr_valid     (wberr_valid[6]),
    .wberr_addr      (wberr_addr[6])
  );

  ormara_slice u_slice7 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .init_done       (init_done[7]),
    .req_valid       (slice_req_valid[7]),
    .req_data        (slice_req_data),
    .req_credit      (slice_req_credit[7]),
    .resp_valid      (slice_resp_valid[7]),
    .resp_data       (slice_resp_data[7]),
    .resp_credit     (slice_resp_credit[7]),
    .mem_rd_valid    (mem_rd_valid[7]),
    .mem_rd_ready    (mem_rd_ready[7]),
    .mem_rd_id       (mem_rd_id[7]),
    .mem_rd_addr     (mem_rd_addr[7]),
    .mem_fill_valid  (mem_fill_valid[7]),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_error  (mem_fill_error),
    .mem_fill_data   (mem_fill_data),
    .mem_wb_valid    (mem_wb_valid[7]),
    .mem_wb_ready    (mem_wb_ready[7]),
    .mem_wb_id       (mem_wb_id[7]),
    .mem_wb_addr     (mem_wb_addr[7]),
    .mem_wb_data     (mem_wb_data[7]),
    .mem_bresp_valid (mem_bresp_valid[7]),
    .mem_bresp_id    (mem_bresp_id),
    .mem_bresp_error (mem_bresp_error),
    .cfg_ct_valid    (cfg_ct_valid[7]),
    .cfg_ct_ready    (cfg_ct_ready[7]),
    .cfg_ct_function (cfg_ct_function),
    .cfg_ct_data     (cfg_ct_data),
    .cfg_mig_start   (cfg_mig_start),
    .cfg_mig_function(cfg_mig_function),
    .cfg_mig_done    (cfg_mig_done[7]),
    .cfg_mig_error   (cfg_mig_error[7]),
    .wberr_valid     (wberr_valid[7]),
    .wberr_addr      (wberr_addr[7])
  );

endmodule
