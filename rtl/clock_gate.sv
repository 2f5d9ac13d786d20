// ============================================================================
// clock_gate.sv : Integrated clock gate with scan override
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The kit cell is instantiated rather than inferred so that the enable
  // latch is kept and simulators see the same edge ordering as the netlist.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
