// ============================================================================
// scan_shift_tb.sv : scan shift flush of the routed netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS      = 16;
  localparam int MIN_OVERLAP = 256;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        clk       = 1'b0;
  logic        pclk      = 1'b0;
  logic        scan_en   = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  slope_t1 dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .coef_valid (1'b0),
    .coef_ready (),
    .coef_sob   (1'b0),
    .coef_data  (64'd0),
    .strm_valid (),
    .strm_ready (1'b0),
    .strm_data  (),
    .strm_kind  (),
    .strm_lane  (),
    .strm_tag   (),
    .strm_pass  (),
    .strm_bytes (),
    .strm_len   (),
    .strm_dist  (),
    .pclk       (pclk),
    .presetn    (1'b1),
    .paddr      (12'd0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'd0),
    .pstrb      (4'd0),
    .pprot      (3'd0),
    .pready     (),
    .prdata     (),
    .pslverr    (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks run from their ports in phase, 10 ns.
  always #5 clk  = ~clk;
  always #5 pclk = ~pclk;

  // ==========================================================================
  // Shift
  // ==========================================================================
  int   cycles;
  logic pattern  [CHAINS][];
  logic observed [CHAINS][];

  // Inputs change and outputs are sampled on the falling edge, half a period
  // clear of the capture edge.
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain]         = pattern[chain][cycle];
      end
    end
  endtask

  // ==========================================================================
  // Echo search
  // ==========================================================================
  // scan_out reproduces scan_in after exactly the chain length, possibly
  // inverted. The first length at which the whole overlap agrees is taken.
  function automatic bit echoes(int chain, int length, logic invert);
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ invert)) return 0;
    end
    return 1;
  endfunction

  initial begin
    int   errors;
    int   seed;
    int   expected_length;
    int   expected_invert;
    int   length [CHAINS];
    logic invert [CHAINS];

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2048;
    if (!$value$plusargs("seed=%d", seed))     seed   = 1;
    void'($urandom(seed));
    errors = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain]  = new[cycles];
      observed[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) pattern[chain][cycle] = 1'($urandom);
    end

    shift();

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int candidate = 1; candidate <= cycles - MIN_OVERLAP && length[chain] == 0; candidate++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (echoes(chain, candidate, 1'(polarity))) begin
            length[chain] = candidate;
            invert[chain] = 1'(polarity);
            break;
          end
        end
      end

      // chain against the stitched netlist
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), expected_invert)) begin
        $display("SCAN FAIL chain %0d: no expected length and polarity given", chain);
        errors++;
      end else if (length[chain] == 0) begin
        $display("SCAN FAIL chain %0d: scan_out never reproduces scan_in (expected %0d, %s)",
                 chain, expected_length, expected_invert ? "inverting" : "true");
        errors++;
      end else if (length[chain] != expected_length || invert[chain] != 1'(expected_invert)) begin
        $display("SCAN FAIL chain %0d: %0d flip-flops %s, expected %0d %s", chain,
                 length[chain], invert[chain] ? "inverting" : "true",
                 expected_length, expected_invert ? "inverting" : "true");
        errors++;
      end else begin
        $display("scan chain %2d: %0d flip-flops, %s", chain, length[chain],
                 invert[chain] ? "inverting" : "true");
      end
    end

    if (errors == 0) $display("SCAN PASS: %0d chains flushed over %0d cycles", CHAINS, cycles);
    else             $display("SCAN FAIL: %0d of %0d chains wrong", errors, CHAINS);
    $finish;
  end

endmodule
