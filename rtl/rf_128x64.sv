// ============================================================================
// rf_128x64.sv : 128 x 64 two-port register file wrapper
// ============================================================================

module rf_128x64 (
  input  logic        scan_en,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic read_clk;
  logic write_clk;

  // Each port is clocked only on an access, because each clock pin draws
  // power on every edge whether its port is enabled or not. Read data holds
  // between reads.
  clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (ren),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (wen),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
