// ============================================================================
// context_modeler.sv : Scan front, pass membership and contexts
// ============================================================================

module context_modeler #(
  parameter int SP_WIDTH = 41,
  parameter int MR_WIDTH = 17,
  parameter int CU_WIDTH = 42
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                start,
  input  logic [3:0]          top_plane,
  input  logic [1:0]          band,
  input  logic                bypass,
  output logic                busy,

  output logic                coef_read,
  output logic [7:0]          coef_addr,
  input  logic [127:0]        coef_rdata,

  output logic                flag_read,
  output logic [6:0]          flag_raddr,
  input  logic [63:0]         flag_rdata,
  input  logic [15:0]         next_sig,
  output logic                flag_write,
  output logic [6:0]          flag_waddr,
  output logic [63:0]         flag_wdata,
  output logic [63:0]         flag_wmask,

  output logic                queue_write,
  output logic                sp_push,
  output logic [SP_WIDTH-1:0] sp_entry,
  input  logic                sp_full,
  output logic                mr_push,
  output logic [MR_WIDTH-1:0] mr_entry,
  input  logic                mr_full,
  output logic                cu_push,
  output logic [CU_WIDTH-1:0] cu_entry,
  input  logic                cu_full,

  output logic                dist_valid,
  output logic                dist_last,
  output logic                dist_top,
  output logic [23:0]         dist_window,
  output logic [3:0]          dist_bit,
  output logic [3:0]          dist_sp,
  output logic [3:0]          dist_mr,
  output logic [3:0]          dist_cu,
  input  logic                dist_busy
);

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  // Stage  Column  Registers  Work
  // -----  ------  ---------  ----------------------------------------------
  // F      k + 1   front_*    buffer word, bit-plane fields, flag row taps
  //                next_*     result of F
  // S      k       cur_*      SP membership ripple, SP contexts, SP queue
  // M      k - 1   mid_*      distortion report
  // R      k - 2   late_*     MRP and CUP contexts, run-length test, queues
  // W      k - 3   final_*    left neighbor of R, row above, flag write-back
  //
  // Every stage moves on one shared advance. Stage R thus sees the SP result
  // of column k - 1 one column ahead of its own, which the MRP and the CUP
  // need for their view of the neighbors after the current coefficient.

  localparam logic [1:0] BAND_HL     = 2'd1;
  localparam logic [1:0] BAND_HH     = 2'd3;
  localparam logic [8:0] LAST_COLUMN = 9'd511;

  // ==========================================================================
  // Context tables
  // ==========================================================================

  function automatic logic [1:0] pair_count(input logic a, input logic b);
    return {a & b, a ^ b};
  endfunction

  function automatic logic [3:0] zero_context(
    input logic [1:0] band_sel,
    input logic [1:0] horizontal,
    input logic [1:0] vertical,
    input logic [5:0] diagonal
  );
    logic [2:0] d;
    logic [1:0] h;
    logic [1:0] v;
    logic [2:0] hv;
    logic [3:0] result;
    d  = 3'(diagonal[0]) + 3'(diagonal[1]) + 3'(diagonal[2]) + 3'(diagonal[3]) + 3'(diagonal[4]) + 3'(diagonal[5]);
    h  = (band_sel == BAND_HL) ? vertical : horizontal;
    v  = (band_sel == BAND_HL) ? horizontal : vertical;
    hv = 3'(horizontal) + 3'(vertical);
    if (band_sel == BAND_HH) begin
      if (d >= 3'd3) begin
        result = 4'd8;
      end else if (d == 3'd2) begin
        result = (hv != 3'd0) ? 4'd7 : 4'd6;
      end else if (d == 3'd1) begin
        result = (hv >= 3'd2) ? 4'd5 : ((hv == 3'd1) ? 4'd4 : 4'd3);
      end else begin
        result = (hv >= 3'd2) ? 4'd2 : ((hv == 3'd1) ? 4'd1 : 4'd0);
      end
    end else begin
      if (h == 2'd2) begin
        result = 4'd8;
      end else if (h == 2'd1) begin
        result = (v != 2'd0) ? 4'd7 : ((d != 3'd0) ? 4'd6 : 4'd5);
      end else if (v == 2'd2) begin
        result = 4'd4;
      end else if (v == 2'd1) begin
        result = 4'd3;
      end else begin
        result = (d >= 3'd2) ? 4'd2 : ((d == 3'd1) ? 4'd1 : 4'd0);
      end
    end
    return result;
  endfunction

  // Clipped sign sum of two neighbors as {negative, positive}
  function automatic logic [1:0] sign_sum(
    input logic sig_a,
    input logic neg_a,
    input logic sig_b,
    input logic neg_b
  );
    logic positive;
    logic negative;
    positive = (sig_a & ~neg_a) | (sig_b & ~neg_b);
    negative = (sig_a & neg_a) | (sig_b & neg_b);
    return {negative & ~positive, positive & ~negative};
  endfunction

  // {flip, context - 9}
  function automatic logic [3:0] sign_context(input logic [1:0] hc, input logic [1:0] vc);
    logic       flip;
    logic       same;
    logic       opposite;
    logic [2:0] code;
    flip     = hc[1] | (~hc[0] & vc[1]);
    same     = (hc[0] & vc[0]) | (hc[1] & vc[1]);
    opposite = (hc[0] & vc[1]) | (hc[1] & vc[0]);
    if (hc == 2'b00) begin
      code = (vc != 2'b00) ? 3'd1 : 3'd0;
    end else if (same) begin
      code = 3'd4;
    end else if (opposite) begin
      code = 3'd2;
    end else begin
      code = 3'd3;
    end
    return {flip, code};
  endfunction

  // ==========================================================================
  // Advance
  // ==========================================================================

  logic advance;

  logic       mid_valid;
  logic [8:0] mid_pos;
  logic       mid_top;

  // A finished pass sum must have left the distortion estimator before the
  // next one is closed, so the last column of a plane waits for it at M.
  assign advance = ~(sp_full | mr_full | cu_full | (mid_valid & (mid_pos == LAST_COLUMN) & dist_busy));

  // ==========================================================================
  // Fetch
  // ==========================================================================

  logic       front_on;
  logic [8:0] front_pos;
  logic [3:0] front_plane;
  logic       front_top;
  logic       front_raw;
  logic       front_last;
  logic [4:0] plane_gap;

  assign plane_gap  = {1'b0, top_plane} - {1'b0, front_plane};
  assign front_top  = (front_plane == top_plane);
  assign front_raw  = bypass & (plane_gap >= 5'd4);
  assign front_last = (front_pos == LAST_COLUMN) & (front_plane == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      front_on    <= 1'b0;
      front_pos   <= 9'd0;
      front_plane <= 4'd0;
    end else if (start) begin
      front_on    <= 1'b1;
      front_pos   <= 9'd0;
      front_plane <= top_plane;
    end else if (advance & front_on) begin
      front_pos <= front_pos + 9'd1;
      if (front_pos == LAST_COLUMN) begin
        front_plane <= front_plane - 4'd1;
        front_on    <= ~front_last;
      end
    end
  end

  // One word holds two columns and stays on the read port until the next read
  assign coef_read = start | (advance & front_on & front_pos[0] & ~front_last);
  assign coef_addr = start ? 8'd0 : (front_pos[8:1] + 8'd1);

  // Bit-plane fields. S0 and an earlier refinement of the current slice
  // follow from the magnitude above bit p and above bit p + 1, so the flag
  // rows of the current slice are never read back.
  logic [63:0] fetch_column;
  logic [14:0] above_plane;
  logic [14:0] above_next;
  logic [3:0]  fetch_bit;
  logic [3:0]  fetch_s0;
  logic [3:0]  fetch_refined;
  logic [3:0]  fetch_sign;
  logic [5:0]  fetch_window [4];

  assign fetch_column = front_pos[0] ? coef_rdata[127:64] : coef_rdata[63:0];
  assign above_plane  = 15'h7FFE << front_plane;
  assign above_next   = 15'h7FFC << front_plane;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [15:0] magnitude;
      magnitude        = {1'b0, fetch_column[16*j +: 15]};
      fetch_bit[j]     = magnitude[front_plane];
      fetch_s0[j]      = |(magnitude[14:0] & above_plane);
      fetch_refined[j] = |(magnitude[14:0] & above_next);
      fetch_sign[j]    = fetch_column[16*j + 15];
      fetch_window[j]  = 6'({magnitude[14:0], 6'd0} >> front_plane);
    end
  end

  // ==========================================================================
  // Neighbor-slice flag rows
  // ==========================================================================

  // The flag rows of stripe s + 1 are read while the front is in columns 0
  // to 7 of stripe s and copied to the working rows after column 15. Rows of
  // slice z + 1 come through one more register in the lane, so they go first.
  logic [15:0] stage_ps_sp [4];
  logic [15:0] stage_ps_cu [4];
  logic [15:0] stage_ns    [4];
  logic [15:0] row_ps_sp   [4];
  logic [15:0] row_ps_cu   [4];
  logic [15:0] row_ns      [4];

  logic [2:0] target_slice;
  logic [1:0] target_stripe;
  logic [2:0] read_slot;
  logic [2:0] read_slice;
  logic       ps_land_q;
  logic [1:0] ps_land_row_q;
  logic       ns_read_q;
  logic [1:0] ns_read_row_q;
  logic       ns_land_q;
  logic [1:0] ns_land_row_q;

  assign target_slice  = front_pos[8:6] + {2'd0, front_pos[5:4] == 2'd3};
  assign target_stripe = front_pos[5:4] + 2'd1;
  assign read_slot     = front_pos[2:0];
  assign read_slice    = read_slot[2] ? (target_slice - 3'd1) : (target_slice + 3'd1);
  assign flag_read     = advance & front_on & ~front_pos[3];
  assign flag_raddr    = {read_slice, target_stripe, read_slot[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      ps_land_q     <= 1'b0;
      ps_land_row_q <= 2'd0;
      ns_read_q     <= 1'b0;
      ns_read_row_q <= 2'd0;
      ns_land_q     <= 1'b0;
      ns_land_row_q <= 2'd0;
    end else begin
      ps_land_q     <= flag_read & read_slot[2];
      ps_land_row_q <= read_slot[1:0];
      ns_read_q     <= flag_read & ~read_slot[2];
      ns_read_row_q <= read_slot[1:0];
      ns_land_q     <= ns_read_q;
      ns_land_row_q <= ns_read_row_q;
    end
  end

  // Previous slice: S0 or SPN is sig and (refined or visited), and every sig
  // is visible to the CUP
  logic [15:0] decoded_sp;
  logic [15:0] decoded_cu;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      decoded_cu[x] = flag_rdata[4*x];
      decoded_sp[x] = flag_rdata[4*x] & (flag_rdata[4*x + 1] | flag_rdata[4*x + 2]);
    end
  end

  // Staging rows
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (ps_land_q & (ps_land_row_q == 2'(r))) begin
        stage_ps_sp[r] <= decoded_sp;
        stage_ps_cu[r] <= decoded_cu;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (ns_land_q & (ns_land_row_q == 2'(r))) begin
        stage_ns[r] <= next_sig;
      end
    end
  end

  // Working rows. The first stripe of a block is fetched before the first
  // copy, and the taps below mask the rows there (z = 0, top bit-plane).
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (advance & front_on & (front_pos[3:0] == 4'd15)) begin
        row_ps_sp[r] <= stage_ps_sp[r];
        row_ps_cu[r] <= stage_ps_cu[r];
        row_ns[r]    <= stage_ns[r];
      end
    end
  end

  // Taps for the fetched column. No previous slice at z = 0; the next slice
  // is out of the block at z = 7 and reads as zero in the top bit-plane.
  logic       ps_present;
  logic       ns_present;
  logic [3:0] fetch_ps_sp;
  logic [3:0] fetch_ps_cu;
  logic [3:0] fetch_ns;

  assign ps_present = (front_pos[8:6] != 3'd0);
  assign ns_present = (front_pos[8:6] != 3'd7) & ~front_top;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      fetch_ps_sp[j] = row_ps_sp[j][front_pos[3:0]] & ps_present;
      fetch_ps_cu[j] = row_ps_cu[j][front_pos[3:0]] & ps_present;
      fetch_ns[j]    = row_ns[j][front_pos[3:0]] & ns_present;
    end
  end

  // ==========================================================================
  // Column registers
  // ==========================================================================

  logic       next_valid;
  logic [8:0] next_pos;
  logic       next_top;
  logic       next_raw;
  logic [3:0] next_bit;
  logic [3:0] next_s0;
  logic [3:0] next_refined;
  logic [3:0] next_sign;
  logic [5:0] next_window [4];
  logic [3:0] next_ps_sp;
  logic [3:0] next_ps_cu;
  logic [3:0] next_ns;

  logic       cur_valid;
  logic [8:0] cur_pos;
  logic       cur_top;
  logic       cur_raw;
  logic [3:0] cur_bit;
  logic [3:0] cur_s0;
  logic [3:0] cur_refined;
  logic [3:0] cur_sign;
  logic [5:0] cur_window [4];
  logic [3:0] cur_ps_sp;
  logic [3:0] cur_ps_cu;
  logic [3:0] cur_ns;

  logic [3:0] mid_bit;
  logic [3:0] mid_s0;
  logic [3:0] mid_refined;
  logic [3:0] mid_sign;
  logic [3:0] mid_member;
  logic [5:0] mid_window [4];
  logic [3:0] mid_ps_sp;
  logic [3:0] mid_ps_cu;
  logic [3:0] mid_ns;

  logic       late_valid;
  logic [8:0] late_pos;
  logic       late_top;
  logic [3:0] late_bit;
  logic [3:0] late_s0;
  logic [3:0] late_refined;
  logic [3:0] late_sign;
  logic [3:0] late_member;
  logic [3:0] late_ps_sp;
  logic [3:0] late_ps_cu;
  logic [3:0] late_ns;

  logic [3:0] final_sp;
  logic [3:0] final_cu;
  logic [3:0] final_sign;

  logic [3:0] sp_member;
  logic [3:0] sp_view;
  logic [3:0] mid_view;
  logic [3:0] late_view;
  logic [2:0] cur_edge;
  logic [2:0] late_edge;
  logic [3:0] cu_view;

  // Column edges {first stripe, last column, first column} for S and R
  function automatic logic [2:0] edges(input logic [5:0] pos);
    return {pos[5:4] == 2'd0, pos[3:0] == 4'd15, pos[3:0] == 4'd0};
  endfunction

  // Stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_pos   <= 9'd0;
      cur_valid  <= 1'b0;
      cur_pos    <= 9'd0;
      mid_valid  <= 1'b0;
      mid_pos    <= 9'd0;
      late_valid <= 1'b0;
      late_pos   <= 9'd0;
    end else if (advance) begin
      next_valid <= front_on;
      next_pos   <= front_pos;
      cur_valid  <= next_valid;
      cur_pos    <= next_pos;
      mid_valid  <= cur_valid;
      mid_pos    <= cur_pos;
      late_valid <= mid_valid;
      late_pos   <= mid_pos;
    end
  end

  // Column data loads only with a valid column, so an empty stage keeps the
  // last one. A stage that reads a neighbor in the next or previous stage
  // masks it with the column edges wherever that stage can be empty.
  always_ff @(posedge clk) begin
    if (advance & front_on) begin
      next_top     <= front_top;
      next_raw     <= front_raw;
      next_bit     <= fetch_bit;
      next_s0      <= fetch_s0;
      next_refined <= fetch_refined;
      next_sign    <= fetch_sign;
      next_window  <= fetch_window;
      next_ps_sp   <= fetch_ps_sp;
      next_ps_cu   <= fetch_ps_cu;
      next_ns      <= fetch_ns;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & next_valid) begin
      cur_top     <= next_top;
      cur_raw     <= next_raw;
      cur_bit     <= next_bit;
      cur_s0      <= next_s0;
      cur_refined <= next_refined;
      cur_sign    <= next_sign;
      cur_window  <= next_window;
      cur_ps_sp   <= next_ps_sp;
      cur_ps_cu   <= next_ps_cu;
      cur_ns      <= next_ns;
      cur_edge    <= edges(next_pos[5:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance & cur_valid) begin
      mid_top     <= cur_top;
      mid_bit     <= cur_bit;
      mid_s0      <= cur_s0;
      mid_refined <= cur_refined;
      mid_sign    <= cur_sign;
      mid_member  <= sp_member;
      mid_view    <= sp_view;
      mid_window  <= cur_window;
      mid_ps_sp   <= cur_ps_sp;
      mid_ps_cu   <= cur_ps_cu;
      mid_ns      <= cur_ns;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & mid_valid) begin
      late_top     <= mid_top;
      late_bit     <= mid_bit;
      late_s0      <= mid_s0;
      late_refined <= mid_refined;
      late_sign    <= mid_sign;
      late_member  <= mid_member;
      late_view    <= mid_view;
      late_ps_sp   <= mid_ps_sp;
      late_ps_cu   <= mid_ps_cu;
      late_ns      <= mid_ns;
      late_edge    <= edges(mid_pos[5:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance & late_valid) begin
      final_sp   <= late_view;
      final_cu   <= cu_view;
      final_sign <= late_sign;
    end
  end

  // ==========================================================================
  // Row above the stripe
  // ==========================================================================

  // Sixteen entries that turn by one whenever a valid column leaves stage R.
  // With stage S at column k, entry i holds column k - 3 + i (mod 16) of the
  // last row of the stripe above. Each turn retires column k - 3 and puts the
  // final state of the same column of this stripe in its place. Entries from
  // before a block are read only in its first stripe, where the first-stripe
  // edge masks them.
  logic [15:0] above_sp;
  logic [15:0] above_cu;
  logic [15:0] above_sign;

  always_ff @(posedge clk) begin
    if (advance & late_valid) begin
      above_sp   <= {final_sp[3], above_sp[15:1]};
      above_cu   <= {final_cu[3], above_cu[15:1]};
      above_sign <= {final_sign[3], above_sign[15:1]};
    end
  end

  // ==========================================================================
  // Significance propagation at stage S
  // ==========================================================================

  // Neighbor columns as rows -1 to 4, where row 4 lies below the stripe
  logic       cur_first_x;
  logic       cur_last_x;
  logic       cur_first_s;
  logic [5:0] sp_left_sig;
  logic [5:0] sp_left_neg;
  logic [5:0] sp_right_sig;
  logic [5:0] sp_right_neg;
  logic       sp_up_sig;
  logic       sp_up_neg;

  assign cur_first_x  = cur_edge[0];
  assign cur_last_x   = cur_edge[1];
  assign cur_first_s  = cur_edge[2];

  assign sp_left_sig  = cur_first_x ? 6'd0 : {1'b0, mid_view, above_sp[2] & ~cur_first_s};
  assign sp_left_neg  = {1'b0, mid_sign, above_sign[2]};
  assign sp_right_sig = cur_last_x ? 6'd0 : {1'b0, next_s0, above_sp[4] & ~cur_first_s};
  assign sp_right_neg = {1'b0, next_sign, above_sign[4]};
  assign sp_up_sig    = above_sp[3] & ~cur_first_s;
  assign sp_up_neg    = above_sign[3];

  // Each row is worked out for both states of the row above it, and the
  // significance ripple down the column then picks one, to keep the ripple
  // off the context logic.
  logic [9:0] sp_row [4];
  logic [9:0] sp_row_up [4][2];
  logic [3:0] sp_open;
  logic [3:0] sp_near;

  always_comb begin
    logic       down_sig;
    logic       down_neg;
    logic       up_neg;
    logic [5:0] diagonal;
    logic [1:0] horizontal;
    logic [1:0] vertical;
    logic [3:0] zc;
    logic [3:0] sc;
    for (int j = 0; j < 4; j++) begin
      down_sig   = (j == 3) ? 1'b0 : cur_s0[(j + 1) % 4];
      down_neg   = cur_sign[(j + 1) % 4];
      up_neg     = (j == 0) ? sp_up_neg : cur_sign[(j + 3) % 4];
      diagonal   = {sp_left_sig[j], sp_left_sig[j + 2], sp_right_sig[j], sp_right_sig[j + 2], cur_ps_sp[j], cur_ns[j]};
      horizontal = pair_count(sp_left_sig[j + 1], sp_right_sig[j + 1]);
      sp_open[j] = ~cur_top & ~cur_s0[j];
      sp_near[j] = (|diagonal) | (|horizontal) | down_sig;
      for (int u = 0; u < 2; u++) begin
        vertical = pair_count(u[0], down_sig);
        zc       = zero_context(band, horizontal, vertical, diagonal);
        sc       = sign_context(sign_sum(sp_left_sig[j + 1], sp_left_neg[j + 1], sp_right_sig[j + 1], sp_right_neg[j + 1]),
                                sign_sum(u[0], up_neg, down_sig, down_neg));
        sp_row_up[j][u] = {sp_open[j] & (sp_near[j] | u[0]), cur_bit[j], zc, sc[2:0], cur_sign[j] ^ (sc[3] & ~cur_raw)};
      end
    end
  end

  always_comb begin
    logic up;
    up = sp_up_sig;
    for (int j = 0; j < 4; j++) begin
      sp_member[j] = sp_open[j] & (sp_near[j] | up);
      sp_view[j]   = cur_s0[j] | (sp_member[j] & cur_bit[j]);
      sp_row[j]    = sp_row_up[j][up];
      up           = sp_view[j];
    end
  end

  // Each queue writes its free slot on every advance and keeps it on push
  assign queue_write = advance;

  assign sp_push  = advance & cur_valid & ~cur_top & ((|sp_member) | (cur_pos == LAST_COLUMN));
  assign sp_entry = {cur_pos == LAST_COLUMN, sp_row[3], sp_row[2], sp_row[1], sp_row[0]};

  // ==========================================================================
  // Distortion report at stage M
  // ==========================================================================

  assign dist_valid  = advance & mid_valid;
  assign dist_last   = (mid_pos == LAST_COLUMN);
  assign dist_top    = mid_top;
  assign dist_window = {mid_window[3], mid_window[2], mid_window[1], mid_window[0]};
  assign dist_bit    = mid_bit;
  assign dist_sp     = mid_member;
  assign dist_mr     = mid_s0;
  assign dist_cu     = ~mid_s0 & ~mid_member;

  // ==========================================================================
  // Refinement and cleanup at stage R
  // ==========================================================================

  logic       late_first_x;
  logic       late_last_x;
  logic       late_first_s;
  logic [5:0] left_sp;
  logic [5:0] left_cu;
  logic [5:0] left_neg;
  logic [5:0] right_sp;
  logic [5:0] right_cu;
  logic [5:0] right_neg;
  logic       up_sp;
  logic       up_cu;
  logic       up_neg;

  assign late_first_x = late_edge[0];
  assign late_last_x  = late_edge[1];
  assign late_first_s = late_edge[2];

  assign left_sp   = late_first_x ? 6'd0 : {1'b0, final_sp, above_sp[0] & ~late_first_s};
  assign left_cu   = late_first_x ? 6'd0 : {1'b0, final_cu, above_cu[0] & ~late_first_s};
  assign left_neg  = {1'b0, final_sign, above_sign[0]};
  assign right_sp  = late_last_x ? 6'd0 : {1'b0, mid_view, above_sp[2] & ~late_first_s};
  assign right_cu  = late_last_x ? 6'd0 : {1'b0, mid_view, above_cu[2] & ~late_first_s};
  assign right_neg = {1'b0, mid_sign, above_sign[2]};
  assign up_sp     = above_sp[1] & ~late_first_s;
  assign up_cu     = above_cu[1] & ~late_first_s;
  assign up_neg    = above_sign[1];

  logic [3:0] mr_row [4];
  logic [3:0] cu_member;
  logic [9:0] cu_row [4];
  logic       run_mode;

  always_comb begin
    logic       above_mr;
    logic       below_mr;
    logic       busy_mr;
    logic       above_cu_sig;
    logic       above_cu_neg;
    logic       below_cu_sig;
    logic       below_neg;
    logic [5:0] diagonal;
    logic [1:0] horizontal;
    logic [1:0] vertical;
    logic [3:0] zc;
    logic [3:0] sc;
    above_cu_sig = up_cu;
    above_cu_neg = up_neg;
    for (int j = 0; j < 4; j++) begin
      // Refinement: context 16 after an earlier refinement, else 15 or 14
      above_mr  = (j == 0) ? up_sp : late_view[(j + 3) % 4];
      below_mr  = (j == 3) ? 1'b0 : late_view[(j + 1) % 4];
      busy_mr   = (|left_sp[j +: 3]) | (|right_sp[j +: 3]) | above_mr | below_mr | late_ps_sp[j] | late_ns[j];
      mr_row[j] = {late_s0[j], late_bit[j], late_refined[j], busy_mr & ~late_refined[j]};

      // Cleanup: every coefficient that neither S0 nor the SP took
      cu_member[j] = ~late_s0[j] & ~late_member[j];
      cu_view[j]   = late_view[j] | (cu_member[j] & late_bit[j]);

      below_cu_sig = (j == 3) ? 1'b0 : late_view[(j + 1) % 4];
      below_neg    = late_sign[(j + 1) % 4];
      diagonal     = {left_cu[j], left_cu[j + 2], right_cu[j], right_cu[j + 2], late_ps_cu[j], late_ns[j]};
      horizontal   = pair_count(left_cu[j + 1], right_cu[j + 1]);
      vertical     = pair_count(above_cu_sig, below_cu_sig);

      zc = zero_context(band, horizontal, vertical, diagonal);
      sc = sign_context(sign_sum(left_cu[j + 1], left_neg[j + 1], right_cu[j + 1], right_neg[j + 1]),
                        sign_sum(above_cu_sig, above_cu_neg, below_cu_sig, below_neg));
      cu_row[j] = {cu_member[j], late_bit[j], zc, sc[2:0], late_sign[j] ^ sc[3]};

      above_cu_sig = cu_view[j];
      above_cu_neg = late_sign[j];
    end
  end

  // Run-length mode needs four members with no significant neighbor at all
  assign run_mode = (&cu_member) & ~((|left_cu) | (|right_cu) | up_cu | (|late_ps_cu) | (|late_ns));

  assign mr_push  = advance & late_valid & ~late_top & ((|late_s0) | (late_pos == LAST_COLUMN));
  assign mr_entry = {late_pos == LAST_COLUMN, mr_row[3], mr_row[2], mr_row[1], mr_row[0]};
  assign cu_push  = advance & late_valid & ((|cu_member) | (late_pos == LAST_COLUMN));
  assign cu_entry = {late_pos == LAST_COLUMN, run_mode, cu_row[3], cu_row[2], cu_row[1], cu_row[0]};

  // ==========================================================================
  // Flag write-back
  // ==========================================================================

  // Four columns of four rows are turned into four row writes of 16 bits.
  // Column i of a group goes into the cells that row i of the group before
  // has just left, and the orientation flips with every group.
  logic [3:0] turn_cell [4][4];
  logic       turn_flip;
  logic [6:0] turn_group;
  logic [1:0] turn_step;
  logic [3:0] turn_in  [4];
  logic [3:0] turn_out [4];

  assign turn_step = late_pos[1:0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      turn_in[j]  = {late_sign[j] & cu_view[j], late_member[j], late_s0[j], cu_view[j]};
      turn_out[j] = turn_flip ? turn_cell[turn_step][j] : turn_cell[j][turn_step];
    end
  end

  // The first group after a reset writes stale cells to the flag rows of
  // group 0 in slice 0, stripe 0 (turn_group is reset). Group 1 writes the
  // same bits again before any read of them, so the cells need no reset.
  always_ff @(posedge clk) begin
    if (advance & late_valid) begin
      for (int j = 0; j < 4; j++) begin
        if (turn_flip) begin
          turn_cell[turn_step][j] <= turn_in[j];
        end else begin
          turn_cell[j][turn_step] <= turn_in[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_flip  <= 1'b0;
      turn_group <= 7'd0;
    end else if (advance & late_valid) begin
      if (turn_step == 2'd3) begin
        turn_flip  <= ~turn_flip;
        turn_group <= {late_pos[8:4], late_pos[3:2]};
      end
    end
  end

  assign flag_write = advance & late_valid;
  assign flag_waddr = {turn_group[6:2], turn_step};
  assign flag_wdata = {4{turn_out[3], turn_out[2], turn_out[1], turn_out[0]}};
  assign flag_wmask = 64'hFFFF << {turn_group[1:0], 4'd0};

  assign busy = front_on | next_valid | cur_valid | mid_valid | late_valid;

endmodule
