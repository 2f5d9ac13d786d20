// ============================================================================
// sync_2ff.sv : Two-flop single-bit synchronizer
// ============================================================================

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // No reset on the stages so that nothing but the data reaches the first flop.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
