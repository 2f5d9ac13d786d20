// ============================================================================
// apb_regs_tb.sv : Unit testbench of the APB register block
// ============================================================================

`timescale 1ns / 1ps

module apb_regs_tb;

  localparam int NUM_LANES = 4;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS_IN   = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS_OUT  = 12'h010;
  localparam logic [11:0] ADDR_SYNC_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_LANES       = 12'h018;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic                 clk = 1'b0;
  logic                 pclk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 presetn = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic                 rst_port;
  logic                 rst;
  logic                 prst_port;
  logic                 prst;
  logic [11:0]          paddr = '0;
  logic                 psel = 1'b0;
  logic                 penable = 1'b0;
  logic                 pwrite = 1'b0;
  logic [31:0]          pwdata = '0;
  logic [3:0]           pstrb = '0;
  logic                 pready;
  logic [31:0]          prdata;
  logic                 pslverr;
  logic                 cfg_enable;
  logic                 cfg_bypass;
  logic                 cfg_loaded;
  logic                 count_block_in = 1'b0;
  logic                 count_block_out = 1'b0;
  logic                 count_sync_error = 1'b0;
  logic [NUM_LANES-1:0] lane_busy = '0;

  int errors = 0;
  int checks = 0;

  // pclk at 10 ns against clk at 1.111 ns, a ratio of about 9
  always #0.5555 clk = ~clk;
  always #5.0 pclk = ~pclk;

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

  apb_regs #(
    .NUM_LANES (NUM_LANES)
  ) dut (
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
  // Access tasks and checks
  // ==========================================================================

  int last_waits;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $error("%s: got 0x%08h, expected 0x%08h", what, got, want);
    end
  endtask

  // Called just after a pclk rising edge, ends just after the edge that
  // completes the access. Inputs change 1 ns after the edge to stay clear of
  // the simulator's ordering of bench and design at the edge.
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     input logic [3:0] strb, output logic [31:0] rdata, output logic err);
    int waits;
    waits = 0;
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    pstrb   = write ? strb : 4'b0000;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(negedge pclk);
    while (!pready) begin
      waits++;
      @(negedge pclk);
    end
    rdata = prdata;
    err   = pslverr;
    @(posedge pclk);
    #1;
    psel       = 1'b0;
    penable    = 1'b0;
    last_waits = waits;
  endtask

  task automatic read_check(input string what, input logic [11:0] addr, input logic [31:0] want,
                            input logic want_err);
    logic [31:0] rdata;
    logic        err;
    apb(1'b0, addr, 32'd0, 4'b0000, rdata, err);
    check({what, " data"}, rdata, want);
    check({what, " pslverr"}, {31'd0, err}, {31'd0, want_err});
    check({what, " wait states"}, last_waits, 0);
  endtask

  task automatic write_check(input string what, input logic [11:0] addr, input logic [31:0] wdata,
                             input logic [3:0] strb, input logic want_err);
    logic [31:0] rdata;
    logic        err;
    apb(1'b1, addr, wdata, strb, rdata, err);
    check({what, " pslverr"}, {31'd0, err}, {31'd0, want_err});
    check({what, " wait states"}, last_waits, 0);
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] value);
    logic err;
    apb(1'b0, addr, 32'd0, 4'b0000, value, err);
  endtask

  // Waits for CFG_BUSY to clear and checks the core's copy
  task automatic wait_transfer(input string what, input logic [1:0] want);
    logic [31:0] status;
    int          polls;
    polls = 0;
    read_value(ADDR_STATUS, status);
    while (status[0] || !status[1]) begin
      polls++;
      if (polls > 50) begin
        errors++;
        $error("%s: transfer did not complete, STATUS 0x%08h", what, status);
        return;
      end
      read_value(ADDR_STATUS, status);
    end
    @(posedge clk);
    check({what, " cfg_loaded"}, {31'd0, cfg_loaded}, 32'd1);
    check({what, " shadow"}, {30'd0, cfg_bypass, cfg_enable}, {30'd0, want});
  endtask

  task automatic pulse(ref logic event_signal, input int count, input int gap);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #0.1;
      event_signal = 1'b1;
      @(posedge clk);
      #0.1;
      event_signal = 1'b0;
      repeat (gap) @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Port reset behavior
  // ==========================================================================

  // pready must be low from the third pclk edge after presetn falls
  int apb_low_edges = 0;
  always @(posedge pclk) begin
    apb_low_edges <= presetn ? 0 : apb_low_edges + 1;
    if (!presetn && apb_low_edges >= 2 && pready !== 1'b0) begin
      errors++;
      $error("pready high while presetn is low");
    end
  end

  // Every core output is a flop, so nothing may be X once reset has acted
  always @(posedge clk) begin
    if (!rst && $isunknown({cfg_enable, cfg_bypass, cfg_loaded})) begin
      errors++;
      $error("core outputs unknown out of reset");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] value;
  logic [31:0] previous;
  logic        err;

  initial begin
    // Power-on reset of both domains
    repeat (6) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);

    // Reset values and access types
    read_check("ID", ADDR_ID, 32'h534C_5431, 1'b0);
    read_check("CTRL", ADDR_CTRL, 32'h0000_0003, 1'b0);
    read_check("BLOCKS_IN", ADDR_BLOCKS_IN, 32'd0, 1'b0);
    read_check("BLOCKS_OUT", ADDR_BLOCKS_OUT, 32'd0, 1'b0);
    read_check("SYNC_ERRORS", ADDR_SYNC_ERRORS, 32'd0, 1'b0);
    read_check("LANES", ADDR_LANES, NUM_LANES, 1'b0);
    wait_transfer("power-on transfer", 2'b11);
    read_check("STATUS idle", ADDR_STATUS, 32'h0000_0002, 1'b0);

    // Unmapped and unaligned addresses
    read_check("unmapped 0x01C", 12'h01C, 32'd0, 1'b1);
    read_check("unmapped 0xFFC", 12'hFFC, 32'd0, 1'b1);
    read_check("unaligned 0x005", 12'h005, 32'd0, 1'b1);
    write_check("write unmapped", 12'h020, 32'hFFFF_FFFF, 4'hF, 1'b1);

    // Writes to read-only registers change nothing
    write_check("write ID", ADDR_ID, 32'h0, 4'hF, 1'b1);
    write_check("write STATUS", ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b1);
    write_check("write BLOCKS_IN", ADDR_BLOCKS_IN, 32'hFFFF_FFFF, 4'hF, 1'b1);
    write_check("write BLOCKS_OUT", ADDR_BLOCKS_OUT, 32'hFFFF_FFFF, 4'hF, 1'b1);
    write_check("write SYNC_ERRORS", ADDR_SYNC_ERRORS, 32'hFFFF_FFFF, 4'hF, 1'b1);
    write_check("write LANES", ADDR_LANES, 32'hFFFF_FFFF, 4'hF, 1'b1);
    read_check("ID after write", ADDR_ID, 32'h534C_5431, 1'b0);
    read_check("LANES after write", ADDR_LANES, NUM_LANES, 1'b0);
    read_check("BLOCKS_IN after write", ADDR_BLOCKS_IN, 32'd0, 1'b0);

    // Byte strobes and reserved bits, SLICE_CAUSAL included
    write_check("CTRL strobe 1110", ADDR_CTRL, 32'hFFFF_FFFC, 4'b1110, 1'b0);
    read_check("CTRL after strobe 1110", ADDR_CTRL, 32'h0000_0003, 1'b0);
    write_check("CTRL strobe 0000", ADDR_CTRL, 32'h0000_0000, 4'b0000, 1'b0);
    read_check("CTRL after strobe 0000", ADDR_CTRL, 32'h0000_0003, 1'b0);
    write_check("CTRL all ones", ADDR_CTRL, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    read_check("CTRL reserved bits", ADDR_CTRL, 32'h0000_0003, 1'b0);
    write_check("CTRL enable only", ADDR_CTRL, 32'h0000_0001, 4'b0001, 1'b0);
    read_check("CTRL enable only", ADDR_CTRL, 32'h0000_0001, 1'b0);
    wait_transfer("transfer 01", 2'b01);

    // Back-to-back writes: the last one reaches the core
    write_check("CTRL 10", ADDR_CTRL, 32'h0000_0002, 4'b0001, 1'b0);
    read_value(ADDR_STATUS, value);
    check("CFG_BUSY after write", {31'd0, value[0]}, 32'd1);
    write_check("CTRL 00", ADDR_CTRL, 32'h0000_0000, 4'b0001, 1'b0);
    write_check("CTRL 11", ADDR_CTRL, 32'h0000_0003, 4'b0001, 1'b0);
    write_check("CTRL 10 again", ADDR_CTRL, 32'h0000_0002, 4'b0001, 1'b0);
    wait_transfer("transfer after writes in flight", 2'b10);
    write_check("CTRL 11 restore", ADDR_CTRL, 32'h0000_0003, 4'b0001, 1'b0);
    wait_transfer("transfer 11", 2'b11);

    // Lane busy bits
    lane_busy = 4'b1010;
    repeat (4) @(posedge pclk);
    read_check("STATUS lanes 1010", ADDR_STATUS, 32'h0000_0A02, 1'b0);
    lane_busy = 4'b0101;
    repeat (4) @(posedge pclk);
    read_check("STATUS lanes 0101", ADDR_STATUS, 32'h0000_0502, 1'b0);
    lane_busy = 4'b0000;
    repeat (4) @(posedge pclk);

    // Counters, read while they count: every read is a value held
    fork
      pulse(count_block_in, 300, 0);
      pulse(count_block_out, 200, 1);
      pulse(count_sync_error, 37, 5);
      begin
        previous = 0;
        repeat (40) begin
          read_value(ADDR_BLOCKS_IN, value);
          if (value < previous || value > 300) begin
            errors++;
            $error("BLOCKS_IN read %0d after %0d while counting", value, previous);
          end
          previous = value;
        end
      end
    join
    repeat (4) @(posedge pclk);
    read_check("BLOCKS_IN count", ADDR_BLOCKS_IN, 32'd300, 1'b0);
    read_check("BLOCKS_OUT count", ADDR_BLOCKS_OUT, 32'd200, 1'b0);
    read_check("SYNC_ERRORS count", ADDR_SYNC_ERRORS, 32'd37, 1'b0);

    // Wrap modulo 2^16
    pulse(count_sync_error, 65536 - 37 + 5, 0);
    repeat (4) @(posedge pclk);
    read_check("SYNC_ERRORS wrap", ADDR_SYNC_ERRORS, 32'd5, 1'b0);

    // Core reset alone: shadow and counters clear, APB side unchanged, and
    // the configuration is reloaded without an APB access
    write_check("CTRL 10 before core reset", ADDR_CTRL, 32'h0000_0002, 4'b0001, 1'b0);
    wait_transfer("transfer before core reset", 2'b10);
    @(posedge clk);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    check("cfg_loaded in core reset", {31'd0, cfg_loaded}, 32'd0);
    check("shadow in core reset", {30'd0, cfg_bypass, cfg_enable}, 32'd0);
    rst_n = 1'b1;
    read_check("CTRL after core reset", ADDR_CTRL, 32'h0000_0002, 1'b0);
    wait_transfer("reload after core reset", 2'b10);
    read_check("BLOCKS_IN after core reset", ADDR_BLOCKS_IN, 32'd0, 1'b0);
    read_check("BLOCKS_OUT after core reset", ADDR_BLOCKS_OUT, 32'd0, 1'b0);
    read_check("SYNC_ERRORS after core reset", ADDR_SYNC_ERRORS, 32'd0, 1'b0);

    // Core reset while a transfer is in flight
    write_check("CTRL 01 into core reset", ADDR_CTRL, 32'h0000_0001, 4'b0001, 1'b0);
    repeat (2) @(posedge clk);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    @(posedge pclk);
    wait_transfer("transfer across core reset", 2'b01);

    // APB reset alone: CTRL returns to its reset value and reaches the core,
    // the core counters keep counting
    pulse(count_block_in, 7, 0);
    @(posedge pclk);
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    // The reset of the request toggle may deliver the reset value early
    check("shadow in APB reset", {31'd0, cfg_enable}, 32'd1);
    presetn = 1'b1;
    // An access in the first pclk cycle after the release
    apb(1'b0, ADDR_CTRL, 32'd0, 4'b0000, value, err);
    check("CTRL first access after APB reset", value, 32'h0000_0003);
    check("pslverr first access after APB reset", {31'd0, err}, 32'd0);
    // The access waits for the synchronized reset to release
    check("wait states first access after APB reset", {31'd0, last_waits <= 2}, 32'd1);
    wait_transfer("transfer after APB reset", 2'b11);
    read_check("BLOCKS_IN after APB reset", ADDR_BLOCKS_IN, 32'd7, 1'b0);

    // A write in the first cycle after an APB reset
    @(posedge pclk);
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    presetn = 1'b1;
    apb(1'b1, ADDR_CTRL, 32'h0000_0000, 4'b0001, value, err);
    check("pslverr first write after APB reset", {31'd0, err}, 32'd0);
    check("wait states first write after APB reset", {31'd0, last_waits <= 2}, 32'd1);
    read_check("CTRL after first write", ADDR_CTRL, 32'h0000_0000, 1'b0);
    wait_transfer("transfer of first write", 2'b00);

    // Both domains in reset together
    @(posedge pclk);
    presetn = 1'b0;
    rst_n   = 1'b0;
    repeat (5) @(posedge pclk);
    presetn = 1'b1;
    rst_n   = 1'b1;
    repeat (2) @(posedge pclk);
    read_check("CTRL after both resets", ADDR_CTRL, 32'h0000_0003, 1'b0);
    wait_transfer("transfer after both resets", 2'b11);

    repeat (4) @(posedge pclk);
    $display("apb_regs_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
