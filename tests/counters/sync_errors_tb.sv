// ============================================================================
// sync_errors_tb.sv : SYNC_ERRORS over its whole range, at the block's ports
// ============================================================================
// Written from the interface specification, sections 1.1 and 2. A beat with
// coef_sob low that arrives where a header is expected is accepted,
// discarded and counted once in SYNC_ERRORS, which counts modulo 2^16 and
// reads as a 32-bit register. The run sends stray beats only, stops at
// counts that set and clear each of the register's bits in turn (bit 15 first
// at 32768) and at the wrap, and reads SYNC_ERRORS, BLOCKS_IN and BLOCKS_OUT
// each time the traffic has stopped.

`timescale 1ns / 1ps

module sync_errors_tb;

  // ==========================================================================
  // Codes
  // ==========================================================================
  localparam int MAX_ERRORS = 20;
  localparam int CFG_POLLS  = 100;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS_IN   = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS_OUT  = 12'h010;
  localparam logic [11:0] ADDR_SYNC_ERRORS = 12'h014;

  localparam logic [31:0] ID_VALUE   = 32'h534C5431;
  localparam logic [31:0] CTRL_RESET = 32'h00000003;

  // A stray beat that is not taken within this many clk cycles stops the run:
  // with ENABLE at 1, every lane free and the configuration loaded, none of
  // the reasons for coef_ready to be low holds.
  localparam int STALL_LIMIT = 1000;

  // pclk periods between the last beat taken and the read: the count passes
  // two registers in clk and a two-stage synchronizer in pclk
  localparam int SETTLE_PCLKS = 6;

  localparam real PCLK_START_NS = 3.217;
  localparam real PCLK_HALF_NS  = 5.0;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        coef_valid  = 1'b0;
  logic        coef_ready;
  logic        coef_sob    = 1'b0;
  logic [63:0] coef_data   = '0;
  logic        strm_valid;
  logic        strm_ready  = 1'b1;
  logic [63:0] strm_data;
  logic [1:0]  strm_kind;
  logic [2:0]  strm_lane;
  logic [7:0]  strm_tag;
  logic [5:0]  strm_pass;
  logic [3:0]  strm_bytes;
  logic [14:0] strm_len;
  logic [25:0] strm_dist;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b0;
  logic [11:0] paddr       = '0;
  logic        psel        = 1'b0;
  logic        penable     = 1'b0;
  logic        pwrite      = 1'b0;
  logic [31:0] pwdata      = '0;
  logic [3:0]  pstrb       = '0;
  logic [2:0]  pprot       = '0;
  logic        pready;
  logic [31:0] prdata;
  logic        pslverr;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [15:0] scan_in     = '0;
  logic [15:0] scan_out;

  slope_t1 dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_sob   (coef_sob),
    .coef_data  (coef_data),
    .strm_valid (strm_valid),
    .strm_ready (strm_ready),
    .strm_data  (strm_data),
    .strm_kind  (strm_kind),
    .strm_lane  (strm_lane),
    .strm_tag   (strm_tag),
    .strm_pass  (strm_pass),
    .strm_bytes (strm_bytes),
    .strm_len   (strm_len),
    .strm_dist  (strm_dist),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .pprot      (pprot),
    .pready     (pready),
    .prdata     (prdata),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings and reporting
  // ==========================================================================
  real         period_ns = 1.111;
  logic [31:0] rng       = 32'h1;

  function automatic logic [31:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  string phase      = "start";
  int    errors     = 0;
  int    reads_done = 0;

  task automatic finish_run();
    $display("stops checked %0d", reads_done);
    if (errors == 0 && reads_done == 0) begin
      $display("ERROR: the run checked no count");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("sync_errors run failed");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s: %s", $realtime, phase, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  task automatic set_phase(input string name);
    phase = name;
    $display("%0.3f ns: %s", $realtime, name);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real clk_high_ns = 0.555;
  real clk_low_ns  = 0.556;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps   = int'(period_ns * 1000.0);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns  = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns)  clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_START_NS);
    forever begin
      #(PCLK_HALF_NS) pclk = 1'b1;
      #(PCLK_HALF_NS) pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Stray beat sender
  // ==========================================================================
  // The values on a falling edge of clk are those that the next rising edge
  // samples. A beat stays, with its data, until it is taken.
  int   strays_left  = 0;
  int   strays_taken = 0;
  int   stall_cycles = 0;
  logic coef_fire    = 1'b0;

  always @(negedge clk) begin
    if (!(coef_valid && !coef_fire)) begin
      if (strays_left > 0) begin
        coef_valid = 1'b1;
        coef_sob   = 1'b0;
        coef_data  = {next_random(), next_random()};
      end else begin
        coef_valid = 1'b0;
        coef_sob   = 1'b0;
        coef_data  = '0;
      end
    end
    coef_fire = coef_valid && coef_ready === 1'b1;
    if (coef_fire) begin
      strays_left--;
      strays_taken++;
      stall_cycles = 0;
    end else if (coef_valid) begin
      stall_cycles++;
      if (stall_cycles == STALL_LIMIT) begin
        fail($sformatf("a stray beat waited %0d clk cycles with coef_ready %b", STALL_LIMIT, coef_ready));
        finish_run();
      end
    end
  end

  // The stray beats carry no header, so nothing may come out
  always @(negedge clk)
    if (rst_n && strm_valid !== 1'b0) fail($sformatf("strm_valid %b with stray beats only", strm_valid));

  // ==========================================================================
  // APB master
  // ==========================================================================
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = write ? data : next_random();
    pstrb   = write ? 4'b1111 : 4'b0000;
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    while (pready !== 1'b1 && waits <= 64) begin
      if (pready !== 1'b0) fail($sformatf("pready %b in an access phase", pready));
      @(negedge pclk);
      waits++;
    end
    if (waits > 1) fail($sformatf("APB access to %03h took %0d wait states", addr, waits));
    rdata = prdata;
    error = pslverr;
    if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
      fail($sformatf("APB access to %03h: prdata %h pslverr %b", addr, prdata, pslverr));
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_access(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("pslverr on a read of %03h", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== value) fail($sformatf("%s reads %08h, expected %08h", name, data, value));
  endtask

  task automatic wait_cfg_done();
    logic [31:0] status;
    for (int poll = 0; poll < CFG_POLLS; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[0] && status[1]) return;
    end
    fail($sformatf("CFG_BUSY did not clear or CFG_LOADED did not set in %0d reads of STATUS", CFG_POLLS));
    finish_run();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Sends stray beats until TOTAL have been taken since the reset, lets the
  // count settle and reads the three counters.
  task automatic send_to(input int total);
    logic [31:0] expected;
    set_phase($sformatf("%0d stray beats taken", total));
    strays_left = total - strays_taken;
    while (strays_left > 0) @(negedge clk);
    if (strays_taken != total) fail($sformatf("%0d stray beats taken, %0d asked for", strays_taken, total));
    repeat (SETTLE_PCLKS) @(negedge pclk);
    expected = 32'(total) & 32'h0000FFFF;
    expect_reg(ADDR_SYNC_ERRORS, expected, $sformatf("SYNC_ERRORS after %0d stray beats", total));
    expect_reg(ADDR_BLOCKS_IN,   32'h0,    $sformatf("BLOCKS_IN after %0d stray beats", total));
    expect_reg(ADDR_BLOCKS_OUT,  32'h0,    $sformatf("BLOCKS_OUT after %0d stray beats", total));
    reads_done++;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;

    // Both resets low for six pclk periods, more than the least lengths of
    // the interface specification (section 4), rst_n released between clk
    // edges
    set_phase("reset");
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;

    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_CTRL, CTRL_RESET, "CTRL after reset");
    wait_cfg_done();
    send_to(0);

    // For each bit from 1 to 15, the count with every bit below it set, then
    // the carry that sets it alone; then every bit set, the wrap to zero,
    // and a count past the wrap
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      send_to((1 << bit_index) - 1);
      send_to(1 << bit_index);
    end
    send_to(65535);
    send_to(65536);
    send_to(65536 + 5);
    finish_run();
  end

endmodule
