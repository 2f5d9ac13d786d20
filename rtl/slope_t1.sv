// ============================================================================
// slope_t1.sv : SLOPE-T1 tier-1 block coder top level
// ============================================================================

module slope_t1 #(
  parameter int NUM_LANES = 4
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Coefficient port
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic        coef_sob,
  input  logic [63:0] coef_data,

  // Coded stream
  output logic        strm_valid,
  input  logic        strm_ready,
  output logic [63:0] strm_data,
  output logic [1:0]  strm_kind,
  output logic [2:0]  strm_lane,
  output logic [7:0]  strm_tag,
  output logic [5:0]  strm_pass,
  output logic [3:0]  strm_bytes,
  output logic [14:0] strm_len,
  output logic [25:0] strm_dist,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  // pprot is accepted and ignored, scan_in is stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_port;
  logic rst;
  logic prst_port;
  logic prst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_port  (rst_port),
    .rst       (rst)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_port  (prst_port),
    .rst       (prst)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                 cfg_enable;
  logic                 cfg_bypass;
  logic                 cfg_loaded;
  logic                 count_block_in;
  logic                 count_block_out;
  logic                 count_sync_error;
  logic [NUM_LANES-1:0] lane_busy;

  apb_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_regs (
    .pclk             (pclk),
    .prst_port        (prst_port),
    .prst             (prst),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .pstrb            (pstrb),
    .pready           (pready),
    .prdata           (prdata),
    .pslverr          (pslverr),
    .scan_en          (scan_en),
    .clk              (clk),
    .rst              (rst),
    .cfg_enable       (cfg_enable),
    .cfg_bypass       (cfg_bypass),
    .cfg_loaded       (cfg_loaded),
    .count_block_in   (count_block_in),
    .count_block_out  (count_block_out),
    .count_sync_error (count_sync_error),
    .lane_busy        (lane_busy)
  );

  // ==========================================================================
  // Loader
  // ==========================================================================

  logic [NUM_LANES-1:0] load_free;
  logic [NUM_LANES-1:0] load_claim;
  logic [NUM_LANES-1:0] load_we;
  logic [7:0]           load_addr;
  logic [127:0]         load_data;
  logic [NUM_LANES-1:0] load_done;
  logic [16:0]          load_info;

  coef_loader #(
    .NUM_LANES (NUM_LANES)
  ) u_loader (
    .clk              (clk),
    .rst_port         (rst_port),
    .rst              (rst),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_sob         (coef_sob),
    .coef_data        (coef_data),
    .cfg_enable       (cfg_enable),
    .cfg_bypass       (cfg_bypass),
    .cfg_loaded       (cfg_loaded),
    .load_free        (load_free),
    .load_claim       (load_claim),
    .load_we          (load_we),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .load_done        (load_done),
    .load_info        (load_info),
    .count_block_in   (count_block_in),
    .count_sync_error (count_sync_error)
  );

  // ==========================================================================
  // Coding lanes
  // ==========================================================================

  logic [NUM_LANES-1:0]       out_valid;
  logic [NUM_LANES-1:0]       out_ready;
  logic [NUM_LANES-1:0][63:0] out_data;
  logic [NUM_LANES-1:0][1:0]  out_kind;
  logic [NUM_LANES-1:0][7:0]  out_tag;
  logic [NUM_LANES-1:0][5:0]  out_pass;
  logic [NUM_LANES-1:0][3:0]  out_bytes;
  logic [NUM_LANES-1:0][14:0] out_len;
  logic [NUM_LANES-1:0][25:0] out_dist;

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    coding_lane u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .load_free  (load_free[i]),
      .load_claim (load_claim[i]),
      .load_we    (load_we[i]),
      .load_addr  (load_addr),
      .load_data  (load_data),
      .load_done  (load_done[i]),
      .load_info  (load_info),
      .out_valid  (out_valid[i]),
      .out_ready  (out_ready[i]),
      .out_data   (out_data[i]),
      .out_kind   (out_kind[i]),
      .out_tag    (out_tag[i]),
      .out_pass   (out_pass[i]),
      .out_bytes  (out_bytes[i]),
      .out_len    (out_len[i]),
      .out_dist   (out_dist[i]),
      .lane_busy  (lane_busy[i])
    );
  end

  // ==========================================================================
  // Packer
  // ==========================================================================

  output_packer #(
    .NUM_LANES (NUM_LANES)
  ) u_packer (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_port        (rst_port),
    .rst             (rst),
    .lane_valid      (out_valid),
    .lane_ready      (out_ready),
    .lane_data       (out_data),
    .lane_kind       (out_kind),
    .lane_tag        (out_tag),
    .lane_pass       (out_pass),
    .lane_bytes      (out_bytes),
    .lane_len        (out_len),
    .lane_dist       (out_dist),
    .strm_valid      (strm_valid),
    .strm_ready      (strm_ready),
    .strm_data       (strm_data),
    .strm_kind       (strm_kind),
    .strm_lane       (strm_lane),
    .strm_tag        (strm_tag),
    .strm_pass       (strm_pass),
    .strm_bytes      (strm_bytes),
    .strm_len        (strm_len),
    .strm_dist       (strm_dist),
    .count_block_out (count_block_out)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = 16'd0;

endmodule
