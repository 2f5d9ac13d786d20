// ============================================================================
// apb_regs.sv : APB4 registers, configuration transfer and status
// ============================================================================

module apb_regs #(
  parameter int NUM_LANES = 4
) (
  // APB domain
  input  logic                 pclk,
  input  logic                 prst_port,
  input  logic                 prst,
  input  logic [11:0]          paddr,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  // Only the CTRL bits of byte 0 are writable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          pwdata,
  input  logic [3:0]           pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 pready,
  output logic [31:0]          prdata,
  output logic                 pslverr,
  input  logic                 scan_en,

  // Core domain
  input  logic                 clk,
  input  logic                 rst,
  output logic                 cfg_enable,
  output logic                 cfg_bypass,
  output logic                 cfg_loaded,
  input  logic                 count_block_in,
  input  logic                 count_block_out,
  input  logic                 count_sync_error,
  input  logic [NUM_LANES-1:0] lane_busy
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS_IN   = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS_OUT  = 12'h010;
  localparam logic [11:0] ADDR_SYNC_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_LANES       = 12'h018;

  localparam logic [31:0] ID_VALUE         = 32'h534C_5431;
  localparam logic [1:0]  CTRL_RESET       = 2'b11;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    for (int i = 0; i < 16; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  function automatic logic [15:0] gray_increment(input logic [15:0] gray);
    logic [15:0] binary;
    binary = gray_to_binary(gray) + 16'd1;
    return binary ^ (binary >> 1);
  endfunction

  // ==========================================================================
  // APB access
  // ==========================================================================

  logic        pready_q;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        access_start;
  logic        ctrl_write;
  logic        addr_mapped;
  logic        addr_writable;
  logic [31:0] read_data;

  // The response is registered in the setup phase, so pready rises in the
  // access phase. An access whose setup phase fell inside the reset window
  // sees pready low for one cycle and completes one cycle later.
  assign access_start = psel & ~pready_q;
  assign ctrl_write   = psel & penable & pready_q & pwrite & (paddr == ADDR_CTRL) & pstrb[0];

  always_ff @(posedge pclk) begin
    if (prst_port) begin
      pready_q  <= 1'b0;
      prdata_q  <= 32'd0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= access_start;
      if (access_start) begin
        prdata_q  <= pwrite ? 32'd0 : read_data;
        pslverr_q <= ~addr_mapped | (pwrite & ~addr_writable);
      end
    end
  end

  assign pready  = pready_q;
  assign prdata  = prdata_q;
  assign pslverr = pslverr_q;

  // ==========================================================================
  // CTRL and transfer source (pclk)
  // ==========================================================================

  logic       ctrl_clk;
  logic [1:0] ctrl_q;
  logic [1:0] hold_q;
  logic       request_toggle_q;
  logic       hold_valid_q;
  logic       pending_q;
  logic       acknowledge_sync;
  logic       loaded_sync;
  logic       core_up_sync;
  logic       transfer_busy;
  logic       transfer_start;
  logic       reload_needed;

  clock_gate u_ctrl_gate (
    .clk         (pclk),
    .enable      (ctrl_write | prst),
    .test_enable (scan_en),
    .gclk        (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (prst) begin
      ctrl_q <= CTRL_RESET;
    end else if (ctrl_write) begin
      ctrl_q <= pwdata[1:0];
    end
  end

  // A transfer is in flight from the request toggle until its acknowledge
  // returns. A core that lost its configuration asks for another one through
  // its loaded level, which also covers a transfer dropped by a core reset.
  // A transfer starts only while the core is seen out of reset, so every
  // transfer started before a core reset's release lands inside that reset.
  assign transfer_busy  = request_toggle_q ^ acknowledge_sync;
  assign transfer_start = pending_q & ~transfer_busy & core_up_sync;
  assign reload_needed  = ~loaded_sync & ~transfer_busy & ~pending_q;

  // The toggle's own return to 0 under prst is no transfer, so hold_valid_q
  // stays low until the first transfer after an APB reset and the core
  // ignores that toggle.
  always_ff @(posedge pclk) begin
    if (prst) begin
      hold_q           <= CTRL_RESET;
      hold_valid_q     <= 1'b0;
      request_toggle_q <= 1'b0;
      pending_q        <= 1'b1;
    end else begin
      if (transfer_start) begin
        hold_q           <= ctrl_q;
        hold_valid_q     <= 1'b1;
        request_toggle_q <= ~request_toggle_q;
      end
      pending_q <= ctrl_write | reload_needed | (pending_q & ~transfer_start);
    end
  end

  // ==========================================================================
  // Shadow configuration (clk)
  // ==========================================================================

  logic       request_sync;
  logic       request_seen;
  logic       shadow_load;
  logic       shadow_clk;
  logic [1:0] shadow_q;
  logic       loaded_q;

  sync_2ff u_sync_request (
    .clk (clk),
    .d   (request_toggle_q),
    .q   (request_sync)
  );

  // Edge detect stage of the request synchronizer, left without reset so
  // that a toggle seen during a core reset is not taken after it. The
  // acknowledge is this stage, so a transfer in flight at a core reset
  // completes on the pclk side and the loaded level requests a new one.
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign shadow_load = (request_sync ^ request_seen) & hold_valid_q & ~rst;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load | rst),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  // hold_q is stable from the request toggle until the acknowledge returns
  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_q <= 2'b00;
    end else if (shadow_load) begin
      shadow_q <= hold_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_q <= 1'b0;
    end else if (shadow_load) begin
      loaded_q <= 1'b1;
    end
  end

  assign cfg_enable = shadow_q[0];
  assign cfg_bypass = shadow_q[1];
  assign cfg_loaded = loaded_q;

  sync_2ff u_sync_acknowledge (
    .clk (pclk),
    .d   (request_seen),
    .q   (acknowledge_sync)
  );

  sync_2ff u_sync_loaded (
    .clk (pclk),
    .d   (loaded_q),
    .q   (loaded_sync)
  );

  // Core out of reset
  logic core_up_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= 1'b1;
    end
  end

  sync_2ff u_sync_core_up (
    .clk (pclk),
    .d   (core_up_q),
    .q   (core_up_sync)
  );

  // ==========================================================================
  // Counters (clk, Gray coded)
  // ==========================================================================

  logic [15:0] blocks_in_gray_q;
  logic [15:0] blocks_out_gray_q;
  logic [15:0] sync_errors_gray_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_in_gray_q   <= 16'd0;
      blocks_out_gray_q  <= 16'd0;
      sync_errors_gray_q <= 16'd0;
    end else begin
      if (count_block_in) begin
        blocks_in_gray_q <= gray_increment(blocks_in_gray_q);
      end
      if (count_block_out) begin
        blocks_out_gray_q <= gray_increment(blocks_out_gray_q);
      end
      if (count_sync_error) begin
        sync_errors_gray_q <= gray_increment(sync_errors_gray_q);
      end
    end
  end

  // ==========================================================================
  // Status crossing into pclk
  // ==========================================================================

  logic [15:0]          blocks_in_sync;
  logic [15:0]          blocks_out_sync;
  logic [15:0]          sync_errors_sync;
  logic [NUM_LANES-1:0] lane_busy_sync;

  for (genvar i = 0; i < 16; i++) begin : g_count_sync
    sync_2ff u_sync_blocks_in (
      .clk (pclk),
      .d   (blocks_in_gray_q[i]),
      .q   (blocks_in_sync[i])
    );

    sync_2ff u_sync_blocks_out (
      .clk (pclk),
      .d   (blocks_out_gray_q[i]),
      .q   (blocks_out_sync[i])
    );

    sync_2ff u_sync_sync_errors (
      .clk (pclk),
      .d   (sync_errors_gray_q[i]),
      .q   (sync_errors_sync[i])
    );
  end

  // Lane busy levels are decoded from lane state, so they are registered in
  // the core domain before they cross
  logic [NUM_LANES-1:0] lane_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_busy_q <= '0;
    end else begin
      lane_busy_q <= lane_busy;
    end
  end

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane_sync
    sync_2ff u_sync_lane_busy (
      .clk (pclk),
      .d   (lane_busy_q[i]),
      .q   (lane_busy_sync[i])
    );
  end

  // ==========================================================================
  // Read data and decode
  // ==========================================================================

  logic [4:0] lane_busy_field;

  always_comb begin
    lane_busy_field = 5'd0;
    lane_busy_field[NUM_LANES-1:0] = lane_busy_sync;
  end

  always_comb begin
    read_data     = 32'd0;
    addr_mapped   = 1'b1;
    addr_writable = 1'b0;
    case (paddr)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_data[1:0] = ctrl_q;
        addr_writable  = 1'b1;
      end
      ADDR_STATUS: begin
        read_data[0]    = pending_q | transfer_busy;
        read_data[1]    = loaded_sync;
        read_data[12:8] = lane_busy_field;
      end
      ADDR_BLOCKS_IN: begin
        read_data[15:0] = gray_to_binary(blocks_in_sync);
      end
      ADDR_BLOCKS_OUT: begin
        read_data[15:0] = gray_to_binary(blocks_out_sync);
      end
      ADDR_SYNC_ERRORS: begin
        read_data[15:0] = gray_to_binary(sync_errors_sync);
      end
      ADDR_LANES: begin
        read_data = 32'(NUM_LANES);
      end
      default: begin
        addr_mapped = 1'b0;
      end
    endcase
  end

endmodule
