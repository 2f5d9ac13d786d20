// ============================================================================
// coding_lane.sv : One coding lane with buffers, coders and output
// ============================================================================

module coding_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  output logic         load_free,
  input  logic         load_claim,
  input  logic         load_we,
  input  logic [7:0]   load_addr,
  input  logic [127:0] load_data,
  input  logic         load_done,
  input  logic [16:0]  load_info,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic [1:0]   out_kind,
  output logic [7:0]   out_tag,
  output logic [5:0]   out_pass,
  output logic [3:0]   out_bytes,
  output logic [14:0]  out_len,
  output logic [25:0]  out_dist,

  output logic         lane_busy
);

  localparam int SP_WIDTH = 41;
  localparam int MR_WIDTH = 17;
  localparam int CU_WIDTH = 42;

  // ==========================================================================
  // Lane clock
  // ==========================================================================

  logic gclk;
  logic clock_on;

  // Reset opens the gate so that a synchronous reset reaches every register
  assign clock_on = lane_busy | load_claim | rst;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Buffer states
  // ==========================================================================

  typedef enum logic [1:0] {
    BUFFER_FREE    = 2'd0,
    BUFFER_LOADING = 2'd1,
    BUFFER_FULL    = 2'd2,
    BUFFER_CODING  = 2'd3
  } buffer_t;

  // load_info fields
  typedef struct packed {
    logic       slice_causal;
    logic       bypass;
    logic [1:0] band;
    logic [7:0] tag;
    logic       all_zero;
    logic [3:0] top_plane;
  } info_t;

  buffer_t buffer_state [2];
  logic    fill_buf;
  logic    code_buf;
  logic    claim_buf;
  logic    block_finished;
  info_t   info;
  info_t   info_wait;

  assign claim_buf = (buffer_state[0] != BUFFER_FREE);
  assign load_free = (buffer_state[0] == BUFFER_FREE) | (buffer_state[1] == BUFFER_FREE);
  assign lane_busy = (buffer_state[0] != BUFFER_FREE) | (buffer_state[1] != BUFFER_FREE) | out_valid;

  typedef enum logic [2:0] {
    LANE_IDLE   = 3'd0,
    LANE_START  = 3'd1,
    LANE_RUN    = 3'd2,
    LANE_FINISH = 3'd3,
    LANE_SEND   = 3'd4
  } lane_t;

  lane_t lane_state;
  logic  pick_full;
  logic  pick_buf;
  logic  block_pick;
  logic  block_sent;

  assign pick_full  = (buffer_state[0] == BUFFER_FULL) | (buffer_state[1] == BUFFER_FULL);
  assign pick_buf   = (buffer_state[1] == BUFFER_FULL);
  assign block_pick = (lane_state == LANE_IDLE) & pick_full;

  always_ff @(posedge gclk) begin
    if (rst) begin
      buffer_state <= '{BUFFER_FREE, BUFFER_FREE};
      fill_buf     <= 1'b0;
      code_buf     <= 1'b0;
      lane_state   <= LANE_IDLE;
    end else begin
      if (load_claim) begin
        buffer_state[claim_buf] <= BUFFER_LOADING;
        fill_buf                <= claim_buf;
      end
      if (load_done) begin
        buffer_state[fill_buf] <= BUFFER_FULL;
      end
      case (lane_state)
        LANE_IDLE: begin
          if (block_pick) begin
            buffer_state[pick_buf] <= BUFFER_CODING;
            code_buf               <= pick_buf;
            lane_state             <= LANE_START;
          end
        end
        LANE_START: begin
          lane_state <= info.all_zero ? LANE_FINISH : LANE_RUN;
        end
        LANE_RUN: begin
          if (block_finished) begin
            lane_state <= LANE_FINISH;
          end
        end
        LANE_FINISH: begin
          lane_state <= LANE_SEND;
        end
        default: begin
          if (block_sent) begin
            buffer_state[code_buf] <= BUFFER_FREE;
            lane_state             <= LANE_IDLE;
          end
        end
      endcase
    end
  end

  // Block header fields
  // At most one loaded block waits, so its header needs one register and the
  // coding block's fields are never chosen by buffer. Neither register is
  // reset: info_wait is read only while a buffer is full, which the same
  // load_done sets, and info only after the pick that loads it.
  always_ff @(posedge gclk) begin
    if (load_done) begin
      info_wait <= load_info;
    end
  end

  always_ff @(posedge gclk) begin
    if (block_pick) begin
      info <= info_wait;
    end
  end

  // ==========================================================================
  // Coefficient buffers
  // ==========================================================================

  logic         coef_read;
  logic [7:0]   coef_addr;
  logic [127:0] coef_rdata;
  logic [1:0]   buffer_write;
  logic [1:0]   buffer_read;
  logic [127:0] buffer0_rdata;
  logic [127:0] buffer1_rdata;

  // A buffer is either being loaded or being coded, never both
  assign buffer_write = {load_we & fill_buf, load_we & ~fill_buf};
  assign buffer_read  = {coef_read & code_buf, coef_read & ~code_buf};

  sram_256x128 u_coef_buf0 (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce      (buffer_write[0] | buffer_read[0]),
    .we      (buffer_write[0]),
    .addr    (buffer_write[0] ? load_addr : coef_addr),
    .wdata   (load_data),
    .rdata   (buffer0_rdata)
  );

  sram_256x128 u_coef_buf1 (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce      (buffer_write[1] | buffer_read[1]),
    .we      (buffer_write[1]),
    .addr    (buffer_write[1] ? load_addr : coef_addr),
    .wdata   (load_data),
    .rdata   (buffer1_rdata)
  );

  assign coef_rdata = code_buf ? buffer1_rdata : buffer0_rdata;

  // ==========================================================================
  // Flag array
  // ==========================================================================

  logic        flag_read;
  logic [6:0]  flag_raddr;
  logic [63:0] flag_rdata;
  logic        flag_write;
  logic [6:0]  flag_waddr;
  logic [63:0] flag_wdata;
  logic [63:0] flag_wmask;
  logic [15:0] next_slice_sig_q;

  rf_128x64 u_flags (
    .scan_en (scan_en),
    .rclk    (gclk),
    .ren     (flag_read),
    .raddr   (flag_raddr),
    .rdata   (flag_rdata),
    .wclk    (gclk),
    .wen     (flag_write),
    .waddr   (flag_waddr),
    .wdata   (flag_wdata),
    .wmask   (flag_wmask)
  );

  // Next-slice significance, one register after the array
  // It loads every cycle without reset, because the modeler takes it only
  // two cycles after its own next-slice read.
  always_ff @(posedge gclk) begin
    for (int x = 0; x < 16; x++) begin
      next_slice_sig_q[x] <= flag_rdata[4*x];
    end
  end

  // ==========================================================================
  // Context modeler
  // ==========================================================================

  logic                modeler_start;
  logic                modeler_busy;
  logic                queue_write;
  logic                sp_push;
  logic [SP_WIDTH-1:0] sp_entry;
  logic                sp_full;
  logic                mr_push;
  logic [MR_WIDTH-1:0] mr_entry;
  logic                mr_full;
  logic                cu_push;
  logic [CU_WIDTH-1:0] cu_entry;
  logic                cu_full;
  logic                dist_valid;
  logic                dist_last;
  logic                dist_top;
  logic [23:0]         dist_window;
  logic [3:0]          dist_bit;
  logic [3:0]          dist_sp;
  logic [3:0]          dist_mr;
  logic [3:0]          dist_cu;
  logic                dist_busy;

  assign modeler_start = (lane_state == LANE_START) & ~info.all_zero;

  context_modeler #(
    .SP_WIDTH (SP_WIDTH),
    .MR_WIDTH (MR_WIDTH),
    .CU_WIDTH (CU_WIDTH)
  ) u_modeler (
    .clk         (gclk),
    .rst         (rst),
    .start       (modeler_start),
    .top_plane   (info.top_plane),
    .band        (info.band),
    .bypass      (info.bypass),
    .busy        (modeler_busy),
    .coef_read   (coef_read),
    .coef_addr   (coef_addr),
    .coef_rdata  (coef_rdata),
    .flag_read   (flag_read),
    .flag_raddr  (flag_raddr),
    .flag_rdata  (flag_rdata),
    .next_sig    (next_slice_sig_q),
    .flag_write  (flag_write),
    .flag_waddr  (flag_waddr),
    .flag_wdata  (flag_wdata),
    .flag_wmask  (flag_wmask),
    .queue_write (queue_write),
    .sp_push     (sp_push),
    .sp_entry    (sp_entry),
    .sp_full     (sp_full),
    .mr_push     (mr_push),
    .mr_entry    (mr_entry),
    .mr_full     (mr_full),
    .cu_push     (cu_push),
    .cu_entry    (cu_entry),
    .cu_full     (cu_full),
    .dist_valid  (dist_valid),
    .dist_last   (dist_last),
    .dist_top    (dist_top),
    .dist_window (dist_window),
    .dist_bit    (dist_bit),
    .dist_sp     (dist_sp),
    .dist_mr     (dist_mr),
    .dist_cu     (dist_cu),
    .dist_busy   (dist_busy)
  );

  // ==========================================================================
  // Distortion estimator
  // ==========================================================================

  logic [25:0] sp_sum;
  logic [25:0] mr_sum;
  logic [25:0] cu_sum;
  logic        sp_sum_ready;
  logic        mr_sum_ready;
  logic        cu_sum_ready;
  logic        sp_pass_end;
  logic        mr_pass_end;
  logic        cu_pass_end;

  distortion_estimator u_distortion (
    .clk          (gclk),
    .rst          (rst),
    .column_valid (dist_valid),
    .column_last  (dist_last),
    .column_top   (dist_top),
    .window       (dist_window),
    .plane_bit    (dist_bit),
    .sp_coded     (dist_sp),
    .mr_coded     (dist_mr),
    .cu_coded     (dist_cu),
    .sp_take      (sp_pass_end),
    .mr_take      (mr_pass_end),
    .cu_take      (cu_pass_end),
    .sp_sum       (sp_sum),
    .mr_sum       (mr_sum),
    .cu_sum       (cu_sum),
    .sp_ready     (sp_sum_ready),
    .mr_ready     (mr_sum_ready),
    .cu_ready     (cu_sum_ready),
    .busy         (dist_busy)
  );

  // ==========================================================================
  // Decision queues and coders
  // ==========================================================================

  logic       queue_start;
  logic [2:0] queue_idle;

  // Coder ports, index 0 SP, 1 MRP, 2 CUP
  logic        coder_start     [3];
  logic        coder_raw       [3];
  logic        coder_dec_valid [3];
  logic [4:0]  coder_dec_ctx   [3];
  logic        coder_dec_bit   [3];
  logic        coder_raw_valid [3];
  logic [3:0]  coder_raw_count [3];
  logic [7:0]  coder_raw_bits  [3];
  logic        coder_flush     [3];
  logic        coder_in_ready  [3];
  logic [1:0]  coder_out_count [3];
  logic [7:0]  coder_out_byte0 [3];
  logic [7:0]  coder_out_byte1 [3];
  logic        coder_out_ready [3];
  logic        coder_done      [3];
  logic [14:0] coder_length    [3];
  logic        pass_begin      [3];
  logic [5:0]  pass_index      [3];

  assign queue_start = modeler_start;

  decision_queue #(
    .KIND  (0),
    .DEPTH (3),
    .WIDTH (SP_WIDTH)
  ) u_queue_sp (
    .clk         (gclk),
    .rst         (rst),
    .block_start (queue_start),
    .bypass      (info.bypass),
    .write       (queue_write),
    .push        (sp_push),
    .entry       (sp_entry),
    .full        (sp_full),
    .idle        (queue_idle[0]),
    .start       (coder_start[0]),
    .raw         (coder_raw[0]),
    .dec_valid   (coder_dec_valid[0]),
    .dec_ctx     (coder_dec_ctx[0]),
    .dec_bit     (coder_dec_bit[0]),
    .raw_valid   (coder_raw_valid[0]),
    .raw_count   (coder_raw_count[0]),
    .raw_bits    (coder_raw_bits[0]),
    .flush       (coder_flush[0]),
    .in_ready    (coder_in_ready[0]),
    .done        (coder_done[0]),
    .sum_ready   (sp_sum_ready),
    .pass_begin  (pass_begin[0]),
    .pass_end    (sp_pass_end),
    .pass_index  (pass_index[0])
  );

  decision_queue #(
    .KIND  (1),
    .DEPTH (2),
    .WIDTH (MR_WIDTH)
  ) u_queue_mr (
    .clk         (gclk),
    .rst         (rst),
    .block_start (queue_start),
    .bypass      (info.bypass),
    .write       (queue_write),
    .push        (mr_push),
    .entry       (mr_entry),
    .full        (mr_full),
    .idle        (queue_idle[1]),
    .start       (coder_start[1]),
    .raw         (coder_raw[1]),
    .dec_valid   (coder_dec_valid[1]),
    .dec_ctx     (coder_dec_ctx[1]),
    .dec_bit     (coder_dec_bit[1]),
    .raw_valid   (coder_raw_valid[1]),
    .raw_count   (coder_raw_count[1]),
    .raw_bits    (coder_raw_bits[1]),
    .flush       (coder_flush[1]),
    .in_ready    (coder_in_ready[1]),
    .done        (coder_done[1]),
    .sum_ready   (mr_sum_ready),
    .pass_begin  (pass_begin[1]),
    .pass_end    (mr_pass_end),
    .pass_index  (pass_index[1])
  );

  decision_queue #(
    .KIND  (2),
    .DEPTH (4),
    .WIDTH (CU_WIDTH)
  ) u_queue_cu (
    .clk         (gclk),
    .rst         (rst),
    .block_start (queue_start),
    .bypass      (info.bypass),
    .write       (queue_write),
    .push        (cu_push),
    .entry       (cu_entry),
    .full        (cu_full),
    .idle        (queue_idle[2]),
    .start       (coder_start[2]),
    .raw         (coder_raw[2]),
    .dec_valid   (coder_dec_valid[2]),
    .dec_ctx     (coder_dec_ctx[2]),
    .dec_bit     (coder_dec_bit[2]),
    .raw_valid   (coder_raw_valid[2]),
    .raw_count   (coder_raw_count[2]),
    .raw_bits    (coder_raw_bits[2]),
    .flush       (coder_flush[2]),
    .in_ready    (coder_in_ready[2]),
    .done        (coder_done[2]),
    .sum_ready   (cu_sum_ready),
    .pass_begin  (pass_begin[2]),
    .pass_end    (cu_pass_end),
    .pass_index  (pass_index[2])
  );

  assign block_finished = ~modeler_busy & (&queue_idle);

  mq_coder u_coder_sp (
    .clk       (gclk),
    .rst       (rst),
    .start     (coder_start[0]),
    .raw       (coder_raw[0]),
    .dec_valid (coder_dec_valid[0]),
    .dec_ctx   (coder_dec_ctx[0]),
    .dec_bit   (coder_dec_bit[0]),
    .raw_valid (coder_raw_valid[0]),
    .raw_count (coder_raw_count[0]),
    .raw_bits  (coder_raw_bits[0]),
    .flush     (coder_flush[0]),
    .in_ready  (coder_in_ready[0]),
    .out_count (coder_out_count[0]),
    .out_byte0 (coder_out_byte0[0]),
    .out_byte1 (coder_out_byte1[0]),
    .out_ready (coder_out_ready[0]),
    .done      (coder_done[0]),
    .length    (coder_length[0])
  );

  mq_coder u_coder_mr (
    .clk       (gclk),
    .rst       (rst),
    .start     (coder_start[1]),
    .raw       (coder_raw[1]),
    .dec_valid (coder_dec_valid[1]),
    .dec_ctx   (coder_dec_ctx[1]),
    .dec_bit   (coder_dec_bit[1]),
    .raw_valid (coder_raw_valid[1]),
    .raw_count (coder_raw_count[1]),
    .raw_bits  (coder_raw_bits[1]),
    .flush     (coder_flush[1]),
    .in_ready  (coder_in_ready[1]),
    .out_count (coder_out_count[1]),
    .out_byte0 (coder_out_byte0[1]),
    .out_byte1 (coder_out_byte1[1]),
    .out_ready (coder_out_ready[1]),
    .done      (coder_done[1]),
    .length    (coder_length[1])
  );

  mq_coder u_coder_cu (
    .clk       (gclk),
    .rst       (rst),
    .start     (coder_start[2]),
    .raw       (coder_raw[2]),
    .dec_valid (coder_dec_valid[2]),
    .dec_ctx   (coder_dec_ctx[2]),
    .dec_bit   (coder_dec_bit[2]),
    .raw_valid (coder_raw_valid[2]),
    .raw_count (coder_raw_count[2]),
    .raw_bits  (coder_raw_bits[2]),
    .flush     (coder_flush[2]),
    .in_ready  (coder_in_ready[2]),
    .out_count (coder_out_count[2]),
    .out_byte0 (coder_out_byte0[2]),
    .out_byte1 (coder_out_byte1[2]),
    .out_ready (coder_out_ready[2]),
    .done      (coder_done[2]),
    .length    (coder_length[2])
  );

  // ==========================================================================
  // Segment writer
  // ==========================================================================

  logic        block_end;
  logic [3:0]  zero_planes;
  logic [5:0]  pass_count;

  assign block_end   = (lane_state == LANE_FINISH);
  assign zero_planes = info.all_zero ? 4'd15 : (4'd14 - info.top_plane);
  assign pass_count  = info.all_zero ? 6'd0 : (6'd1 + 6'(3 * info.top_plane));

  segment_writer u_segment_writer (
    .clk                (gclk),
    .scan_en            (scan_en),
    .rst                (rst),
    .sp_count           (coder_out_count[0]),
    .sp_byte0           (coder_out_byte0[0]),
    .sp_byte1           (coder_out_byte1[0]),
    .sp_ready           (coder_out_ready[0]),
    .mr_count           (coder_out_count[1]),
    .mr_byte0           (coder_out_byte0[1]),
    .mr_byte1           (coder_out_byte1[1]),
    .mr_ready           (coder_out_ready[1]),
    .cu_count           (coder_out_count[2]),
    .cu_byte0           (coder_out_byte0[2]),
    .cu_byte1           (coder_out_byte1[2]),
    .cu_ready           (coder_out_ready[2]),
    .sp_begin           (pass_begin[0]),
    .sp_pass            (pass_index[0]),
    .sp_done            (coder_done[0]),
    .sp_length          (coder_length[0]),
    .sp_end             (sp_pass_end),
    .sp_dist            (sp_sum),
    .mr_begin           (pass_begin[1]),
    .mr_pass            (pass_index[1]),
    .mr_done            (coder_done[1]),
    .mr_length          (coder_length[1]),
    .mr_end             (mr_pass_end),
    .mr_dist            (mr_sum),
    .cu_begin           (pass_begin[2]),
    .cu_pass            (pass_index[2]),
    .cu_done            (coder_done[2]),
    .cu_length          (coder_length[2]),
    .cu_end             (cu_pass_end),
    .cu_dist            (cu_sum),
    .block_tag          (info.tag),
    .block_end          (block_end),
    .block_zero_planes  (zero_planes),
    .block_pass_count   (pass_count),
    .block_band         (info.band),
    .block_bypass       (info.bypass),
    .block_slice_causal (info.slice_causal),
    .block_sent         (block_sent),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_kind           (out_kind),
    .out_tag            (out_tag),
    .out_pass           (out_pass),
    .out_bytes          (out_bytes),
    .out_len            (out_len),
    .out_dist           (out_dist)
  );

endmodule
