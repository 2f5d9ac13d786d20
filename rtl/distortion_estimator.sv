// ============================================================================
// distortion_estimator.sv : Per-pass distortion sums
// ============================================================================

module distortion_estimator (
  input  logic        clk,
  input  logic        rst,

  input  logic        column_valid,
  input  logic        column_last,
  input  logic        column_top,
  input  logic [23:0] window,
  input  logic [3:0]  plane_bit,
  input  logic [3:0]  sp_coded,
  input  logic [3:0]  mr_coded,
  input  logic [3:0]  cu_coded,

  input  logic        sp_take,
  input  logic        mr_take,
  input  logic        cu_take,
  output logic [25:0] sp_sum,
  output logic [25:0] mr_sum,
  output logic [25:0] cu_sum,
  output logic        sp_ready,
  output logic        mr_ready,
  output logic        cu_ready,
  output logic        busy
);

  // Every term is a multiple of 64, so the sums are kept in units of 64. A
  // significance term is then 48 to 237 and a refinement term -16 to 48.
  localparam int SIG_BITS = 19;
  localparam int REF_BITS = 18;

  // ==========================================================================
  // Column sums
  // ==========================================================================

  logic [9:0] sp_column;
  logic [9:0] cu_column;
  logic [8:0] mr_column;

  // With the window f = 64 + g when bit p is 1, the significance term is
  // 3g + 48 and the refinement term g - 16, or 48 - g when bit p is 0.
  always_comb begin
    logic [5:0] g;
    logic [7:0] sig_term;
    logic [6:0] ref_term;
    sp_column = 10'd0;
    cu_column = 10'd0;
    mr_column = 9'd0;
    for (int j = 0; j < 4; j++) begin
      g        = window[6*j +: 6];
      sig_term = {1'b0, g, 1'b0} + {2'd0, g} + 8'd48;
      ref_term = plane_bit[j] ? ({1'b0, g} - 7'd16) : (7'd48 - {1'b0, g});
      if (sp_coded[j] & plane_bit[j]) begin
        sp_column = sp_column + {2'd0, sig_term};
      end
      if (cu_coded[j] & plane_bit[j]) begin
        cu_column = cu_column + {2'd0, sig_term};
      end
      if (mr_coded[j]) begin
        mr_column = mr_column + {{2{ref_term[6]}}, ref_term};
      end
    end
  end

  logic       column_valid_q;
  logic       column_last_q;
  logic       column_top_q;
  logic [9:0] sp_column_q;
  logic [9:0] cu_column_q;
  logic [8:0] mr_column_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid_q <= 1'b0;
    end else begin
      column_valid_q <= column_valid;
    end
  end

  // Column stage, read only under column_valid_q
  // It loads every cycle instead of under column_valid. That signal carries
  // the modeler's advance, which arrives late, and as a gate enable it cost
  // the block more logic than the gate saved.
  always_ff @(posedge clk) begin
    column_last_q <= column_last;
    column_top_q  <= column_top;
    sp_column_q   <= sp_column;
    cu_column_q   <= cu_column;
    mr_column_q   <= mr_column;
  end

  // ==========================================================================
  // Pass sums
  // ==========================================================================

  logic [SIG_BITS-1:0] sp_total;
  logic [SIG_BITS-1:0] cu_total;
  logic [REF_BITS-1:0] mr_total;
  logic [SIG_BITS-1:0] sp_acc_q;
  logic [SIG_BITS-1:0] cu_acc_q;
  logic [REF_BITS-1:0] mr_acc_q;
  logic [SIG_BITS-1:0] sp_result_q;
  logic [SIG_BITS-1:0] cu_result_q;
  logic [REF_BITS-1:0] mr_result_q;
  logic                sp_pending_q;
  logic                cu_pending_q;
  logic                mr_pending_q;
  logic                close;

  assign sp_total = sp_acc_q + SIG_BITS'(sp_column_q);
  assign cu_total = cu_acc_q + SIG_BITS'(cu_column_q);
  assign mr_total = mr_acc_q + {{(REF_BITS-9){mr_column_q[8]}}, mr_column_q};
  assign close    = column_valid_q & column_last_q;

  // The first column of a pass adds to zero, left by the close of the last.
  // The reset stays, because no input marks the first column of a pass and
  // the first pass after a reset would otherwise add to a stale sum.
  always_ff @(posedge clk) begin
    if (rst) begin
      sp_acc_q <= '0;
      cu_acc_q <= '0;
      mr_acc_q <= '0;
    end else if (column_valid_q) begin
      sp_acc_q <= close ? '0 : sp_total;
      cu_acc_q <= close ? '0 : cu_total;
      mr_acc_q <= close ? '0 : mr_total;
    end
  end

  // Pass results, read only while pending
  // The top bit-plane has a cleanup pass only.
  always_ff @(posedge clk) begin
    if (close & ~column_top_q) begin
      sp_result_q <= sp_total;
      mr_result_q <= mr_total;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      cu_result_q <= cu_total;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_pending_q <= 1'b0;
      cu_pending_q <= 1'b0;
      mr_pending_q <= 1'b0;
    end else begin
      if (close & ~column_top_q) begin
        sp_pending_q <= 1'b1;
        mr_pending_q <= 1'b1;
      end else begin
        sp_pending_q <= sp_pending_q & ~sp_take;
        mr_pending_q <= mr_pending_q & ~mr_take;
      end
      if (close) begin
        cu_pending_q <= 1'b1;
      end else begin
        cu_pending_q <= cu_pending_q & ~cu_take;
      end
    end
  end

  assign sp_sum   = {{(26-SIG_BITS-6){1'b0}}, sp_result_q, 6'd0};
  assign cu_sum   = {{(26-SIG_BITS-6){1'b0}}, cu_result_q, 6'd0};
  assign mr_sum   = {{(26-REF_BITS-6){mr_result_q[REF_BITS-1]}}, mr_result_q, 6'd0};
  assign sp_ready = sp_pending_q;
  assign mr_ready = mr_pending_q;
  assign cu_ready = cu_pending_q;
  assign busy     = sp_pending_q | cu_pending_q | mr_pending_q;

endmodule
