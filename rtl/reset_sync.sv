// ============================================================================
// reset_sync.sv : Reset synchronizer with port and logic outputs
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_port,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Assertion and release are both synchronous. The port registers are reset
  // from stage2 and the logic one clock later from stage3, so a ready or valid
  // output falls on a clock edge before the state behind it is cleared.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Scan test drives the reset pin directly
  assign rst_port = test_mode ? ~rst_n : stage2;
  assign rst      = test_mode ? ~rst_n : stage3;

endmodule
