// ============================================================================
// reset_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    logic        clk;
    logic        rst_n;
    logic        pclk;
    logic        presetn;
    logic        coef_valid;
    logic        coef_ready;
    logic        coef_sob;
    logic [63:0] coef_data;
    logic        strm_valid;
    logic        strm_ready;
    logic [63:0] strm_data;
    logic [1:0]  strm_kind;
    logic [2:0]  strm_lane;
    logic [7:0]  strm_tag;
    logic [5:0]  strm_pass;
    logic [3:0]  strm_bytes;
    logic [14:0] strm_len;
    logic [25:0] strm_dist;
    logic [11:0] paddr;
    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [31:0] pwdata;
    logic [3:0]  pstrb;
    logic [2:0]  pprot;
    logic        pready;
    logic [31:0] prdata;
    logic        pslverr;
    logic        scan_en;
    logic        test_mode;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    int          skip_reset;
    int          netlist;
    logic [15:0] scan_seen;
    int          errors;
    int          cycle;

    slope_t1 dut (.*);

    // clocks
    initial begin
        clk = 1'b0;
        forever #0.5555 clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        forever #5.0 pclk = ~pclk;
    end

    // stimulus
    initial begin
        if (!$value$plusargs("skip_reset=%d", skip_reset)) skip_reset = 0;
        if (!$value$plusargs("netlist=%d", netlist)) netlist = 0;
        coef_valid = 1'b0;
        coef_sob   = 1'b0;
        coef_data  = 64'd0;
        strm_ready = 1'b1;
        paddr      = 12'd0;
        psel       = 1'b0;
        penable    = 1'b0;
        pwrite     = 1'b0;
        pwdata     = 32'd0;
        pstrb      = 4'd0;
        pprot      = 3'd0;
        scan_en    = 1'b0;
        test_mode  = 1'b0;
        scan_in    = 16'd0;
        rst_n      = 1'b1;
        presetn    = 1'b1;
        errors     = 0;

        if (skip_reset == 0) begin
            rst_n   = 1'b0;
            presetn = 1'b0;
        end
        repeat (8) @(posedge pclk);
        rst_n   = 1'b1;
        presetn = 1'b1;

        // outputs must be known from here on
        for (cycle = 0; cycle < 200; cycle++) begin
            @(negedge clk);
            // A routed netlist's scan outputs are the last flip-flops of the
            // chains, which need no reset, so only the RTL ties them low.
            scan_seen = netlist ? 16'd0 : scan_out;
            if ($isunknown({coef_ready, strm_valid, pready, pslverr, scan_seen})) begin
                errors++;
                if (errors < 5) $display("unknown control output at cycle %0d: coef_ready=%b strm_valid=%b pready=%b pslverr=%b",
                                         cycle, coef_ready, strm_valid, pready, pslverr);
            end
        end

        if (errors == 0) begin
            $display("XCHECK PASS");
            $finish;
        end
        $display("XCHECK FAIL: %0d cycles with unknown control outputs", errors);
        $fatal(1);
    end

endmodule
