// ============================================================================
// core_reset_tb.sv : configuration reload after a core reset
// ============================================================================

`timescale 1ns / 1ps

module core_reset_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int COEF_BEATS  = 512;
  localparam int MAX_ERRORS  = 20;
  localparam int CFG_POLLS   = 100;

  localparam logic [1:0]  KIND_BLOCK = 2'd3;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS_IN   = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS_OUT  = 12'h010;
  localparam logic [11:0] ADDR_SYNC_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_LANES       = 12'h018;

  localparam logic [31:0] ID_VALUE      = 32'h534C5431;
  localparam logic [31:0] CTRL_RESET    = 32'h00000003;
  localparam logic [31:0] STATUS_FIELDS = 32'h00001F03;

  // A reload asked for after the release crosses into pclk through one
  // synchronizer and comes back through another, so none can arrive this
  // soon after rst_n rises.
  localparam int  RELOAD_CYCLES = 12;

  // Waits for a header and a record
  localparam real TAKE_LIMIT_NS   = 3000.0;
  localparam real RECORD_LIMIT_NS = 3000.0;

  // Watchdog: longest try in simulated time
  localparam real TRY_LIMIT_NS = 50000.0;

  // Long core resets of the write run
  localparam int LONG_TRIES = 12;

  // Reset edges are kept this far from every clock edge, so that none of
  // them falls on the step of a clock edge.
  localparam real EDGE_CLEARANCE_NS = 0.08;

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
  // Run settings
  // ==========================================================================
  string       test_name  = "core_reset";
  string       level      = "";
  int          tries      = 0;
  int          seed       = 1;
  real         period_ns  = 1.111;
  logic        has_causal = 1'b0;
  logic [31:0] rng        = 32'h1;

  function automatic int unsigned rand_below(input int unsigned n);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return (n == 0) ? 0 : rng % n;
  endfunction

  // clk period by level
  function automatic int level_period_ps(input string name);
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = (name == "grade") ? 0.952 : 1.111;
    return int'(value * 1000.0);
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================
  string       phase          = "start";
  int          errors         = 0;
  int          tries_done     = 0;
  int          records_checked = 0;

  task automatic finish_run();
    $display("tries %0d, records checked %0d", tries_done, records_checked);
    if (errors == 0 && records_checked == 0) begin
      $display("ERROR: the run checked no record");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("test %s failed", test_name);
      $finish;
    end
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
    int    period_ps;
    string name;
    if (!$value$plusargs("level=%s", name)) name = "";
    period_ps   = level_period_ps(name);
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

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  real try_start_ns = 0.0;

  always @(negedge clk)
    if ($realtime - try_start_ns > TRY_LIMIT_NS) begin
      fail($sformatf("watchdog: no try ended in %0.0f ns", TRY_LIMIT_NS));
      finish_run();
    end

  // ==========================================================================
  // Edge clearance
  // ==========================================================================
  function automatic real edge_distance(input real at, input real first, input real step);
    real offset;
    offset = at - first - step * $floor((at - first) / step);
    return (offset < step - offset) ? offset : step - offset;
  endfunction

  function automatic logic near_edge(input real at);
    return edge_distance(at, clk_low_ns, period_ns) < EDGE_CLEARANCE_NS ||
           edge_distance(at, period_ns, period_ns) < EDGE_CLEARANCE_NS ||
           edge_distance(at, PCLK_START_NS, PCLK_HALF_NS) < EDGE_CLEARANCE_NS;
  endfunction

  task automatic clear_of_edges();
    while (near_edge($realtime)) #0.05;
  endtask

  // phase from a rising edge of pclk
  function automatic real pclk_phase(input real at);
    real first;
    first = PCLK_START_NS + PCLK_HALF_NS;
    return at - first - 2.0 * PCLK_HALF_NS * $floor((at - first) / (2.0 * PCLK_HALF_NS));
  endfunction

  // ==========================================================================
  // Reset watch
  // ==========================================================================
  int          core_low_edges = 0;
  real         release_ns     = 0.0;
  longint      release_cycle  = 0;
  logic        release_watch  = 1'b0;
  logic        early_reported = 1'b0;
  longint      open_cycles    = -1;   // clk cycles from rst_n's rise to coef_ready's

  always @(posedge clk) begin
    if (!rst_n) core_low_edges <= core_low_edges + 1;
    else        core_low_edges <= 0;
  end

  int apb_low_edges = 0;

  always @(posedge pclk) begin
    if (!presetn) apb_low_edges <= apb_low_edges + 1;
    else          apb_low_edges <= 0;
  end

  always @(negedge pclk)
    if (apb_low_edges >= 3 && pready !== 1'b0) fail($sformatf("pready %b while presetn is low", pready));

  always @(posedge rst_n) begin
    release_ns     = $realtime;
    release_cycle  = cycle;
    release_watch  = 1'b1;
    early_reported = 1'b0;
    open_cycles    = -1;
  end

  // The value seen on a negedge is the one that the next rising edge
  // samples, so a beat can't be taken within RELOAD_CYCLES of the rise.
  always @(negedge clk) begin
    if (core_low_edges >= 3 && (coef_ready !== 1'b0 || strm_valid !== 1'b0))
      fail($sformatf("coef_ready %b, strm_valid %b %0d edges into a core reset",
                     coef_ready, strm_valid, core_low_edges));
    if (rst_n && open_cycles < 0 && coef_ready === 1'b1) open_cycles = cycle - release_cycle;
    if (release_watch) begin
      if ($realtime - release_ns > RELOAD_CYCLES * period_ns) begin
        release_watch = 1'b0;
      end else if (coef_ready !== 1'b0 && !early_reported) begin
        early_reported = 1'b1;
        fail($sformatf("coef_ready %b %0d clk cycles after rst_n rose, before a reload asked for after the release could arrive",
                       coef_ready, cycle - release_cycle));
      end
    end
  end

  // ==========================================================================
  // Coefficient sender
  // ==========================================================================
  // Each block is a header and 512 zero beats, so that its only word is the
  // BLOCK record, which shows BYPASS and SLICE_CAUSAL as the loader sampled
  // them.
  logic        block_seen   [256];
  logic [1:0]  block_band   [256];
  real         header_ns    [256];
  real         second_ns    [256];
  logic [63:0] block_record [256];
  int          block_lane   [256];

  logic        send_active = 1'b0;
  int          send_beat   = 0;
  logic [7:0]  send_tag    = '0;
  logic        coef_fire   = 1'b0;
  int          headers_in  = 0;
  int          records_out = 0;

  task automatic offer_block(input logic [7:0] tag, input logic [1:0] band);
    if (send_active) fail($sformatf("block of tag %0d offered while tag %0d is still being sent", tag, send_tag));
    block_seen[tag]   = 1'b0;
    block_band[tag]   = band;
    header_ns[tag]    = -1.0;
    second_ns[tag]    = -1.0;
    block_record[tag] = '0;
    block_lane[tag]   = -1;
    send_tag          = tag;
    send_beat         = 0;
    send_active       = 1'b1;
  endtask

  always @(negedge clk) begin
    // next beat, or the one not yet taken
    if (!(coef_valid && !coef_fire)) begin
      if (send_active) begin
        coef_valid = 1'b1;
        coef_sob   = send_beat == 0;
        coef_data  = (send_beat == 0) ? {54'd0, block_band[send_tag], send_tag} : '0;
      end else begin
        coef_valid = 1'b0;
        coef_sob   = 1'b0;
        coef_data  = '0;
      end
    end

    // taken on the coming rising edge
    coef_fire = coef_valid && coef_ready === 1'b1;
    if (coef_fire) begin
      if (send_beat == 0) begin
        header_ns[send_tag] = $realtime + clk_low_ns;
        headers_in++;
      end
      if (send_beat == 2) second_ns[send_tag] = $realtime + clk_low_ns;
      if (send_beat == COEF_BEATS) begin
        send_active = 1'b0;
      end else begin
        send_beat++;
      end
    end
  end

  // ==========================================================================
  // Stream receiver
  // ==========================================================================
  always @(negedge clk) begin
    if (rst_n && core_low_edges == 0 && $isunknown(strm_valid))
      fail("strm_valid unknown out of reset");
    if (strm_valid === 1'b1 && strm_ready) take_word();
  end

  task automatic take_word();
    int tag;
    if ($isunknown({strm_data, strm_kind, strm_lane, strm_tag, strm_pass, strm_bytes, strm_len, strm_dist})) begin
      fail($sformatf("stream word with unknown bits: kind %b tag %b data %h", strm_kind, strm_tag, strm_data));
      return;
    end
    tag = int'(strm_tag);
    if (header_ns[tag] < 0.0 || block_seen[tag]) begin
      fail($sformatf("word of kind %0d for tag %0d, which no block in flight holds", strm_kind, tag));
      return;
    end
    if (strm_kind != KIND_BLOCK) begin
      fail($sformatf("tag %0d: word of kind %0d, where a block of zeros sends its BLOCK record alone", tag, strm_kind));
      return;
    end
    if (strm_data[63:14] != 0 || strm_pass != 0 || strm_bytes != 0 || strm_len != 0 || strm_dist != 0)
      fail($sformatf("tag %0d: block record with data %016h pass %0d bytes %0d len %0d dist %0h",
                     tag, strm_data, strm_pass, strm_bytes, strm_len, strm_dist));
    block_seen[tag]   = 1'b1;
    block_record[tag] = strm_data;
    block_lane[tag]   = int'(strm_lane);
    records_out++;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  real         apb_setup_ns = 0.0;
  real         apb_done_ns  = 0.0;
  int          apb_waits    = 1;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge pclk);
    apb_setup_ns = $realtime;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = write ? data : rng;
    pstrb   = write ? strb : 4'b0000;
    pprot   = 3'(rand_below(8));
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    while (pready !== 1'b1 && waits <= 64) begin
      if (pready !== 1'b0) fail($sformatf("pready %b in an access phase", pready));
      @(negedge pclk);
      waits++;
    end
    if (waits > apb_waits)
      fail($sformatf("APB access to %03h took %0d wait states", addr, waits));
    apb_waits = 1;
    rdata = prdata;
    error = pslverr;
    if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
      fail($sformatf("APB access to %03h: prdata %h pslverr %b", addr, prdata, pslverr));
    @(posedge pclk);
    apb_done_ns = $realtime;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_access(1'b0, addr, '0, 4'b0000, data, error);
    if (error) fail($sformatf("pslverr on a read of %03h", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, addr, data, 4'b1111, unused, error);
    if (error) fail($sformatf("pslverr on a write of %03h", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== value) fail($sformatf("%s reads %08h, expected %08h", name, data, value));
  endtask

  // STATUS until the transfer ends
  real cfg_done_ns = 0.0;

  task automatic wait_cfg_done();
    logic [31:0] status;
    for (int poll = 0; poll < CFG_POLLS; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[0] && status[1]) begin
        cfg_done_ns = apb_done_ns;
        return;
      end
    end
    fail($sformatf("CFG_BUSY did not clear or CFG_LOADED did not set in %0d reads of STATUS", CFG_POLLS));
  endtask

  // ==========================================================================
  // Configuration values
  // ==========================================================================
  // Every value keeps ENABLE at 1 and the reserved bits and LANE_FENCE at 0.
  // SLICE_CAUSAL is written only on the levels that have it.
  logic [31:0] ctrl_now = CTRL_RESET;

  function automatic logic [31:0] ctrl_choice(input int index);
    logic [31:0] values [4] = '{32'h3, 32'h5, 32'h1, 32'h7};
    return has_causal ? values[index % 4] : values[(index % 2) * 2];
  endfunction

  // value other than the reset value
  function automatic logic [31:0] ctrl_other();
    return has_causal ? 32'h5 : 32'h1;
  endfunction

  function automatic logic [13:0] record_for(input logic [31:0] ctrl, input logic [1:0] band);
    return {ctrl[2] & has_causal, ctrl[1], band, 6'd0, 4'd15};
  endfunction

  task automatic set_ctrl(input logic [31:0] value);
    if (value != ctrl_now) begin
      apb_write(ADDR_CTRL, value);
      ctrl_now = value;
    end
    expect_reg(ADDR_CTRL, value, "CTRL");
    wait_cfg_done();
  endtask

  // ==========================================================================
  // Reset and traffic sequences
  // ==========================================================================
  task automatic power_up();
    logic [31:0] value;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;

    // identity and first transfer
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    apb_read(ADDR_LANES, value);
    if (value < 2 || value > 5) begin
      fail($sformatf("LANES reads %0d", value));
      finish_run();
    end
    expect_reg(ADDR_CTRL, CTRL_RESET, "CTRL after power-up");
    wait_cfg_done();
    ctrl_now = CTRL_RESET;
  endtask

  // rst_n between clk edges
  task automatic core_reset_fall();
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_rise();
    clear_of_edges();
    rst_n = 1'b1;
    $display("%0.3f ns: rst_n rises, %0.3f ns after a rising edge of pclk", $realtime, pclk_phase($realtime));
  endtask

  task automatic apb_reset_fall();
    clear_of_edges();
    presetn = 1'b0;
  endtask

  task automatic apb_reset_rise();
    clear_of_edges();
    presetn   = 1'b1;
    apb_waits = 8;
    ctrl_now  = CTRL_RESET;
  endtask

  // one tag a try
  function automatic logic [7:0] try_tag(input int index);
    return 8'(index + 1);
  endfunction

  task automatic wait_taken(input logic [7:0] tag);
    real start;
    start = $realtime;
    while (header_ns[tag] < 0.0 && $realtime - start < TAKE_LIMIT_NS) @(negedge clk);
    if (header_ns[tag] < 0.0)
      fail($sformatf("header of tag %0d not taken in %0.0f ns after rst_n rose", tag, $realtime - release_ns));
  endtask

  task automatic wait_record(input logic [7:0] tag);
    real start;
    wait_taken(tag);
    start = $realtime;
    while (!block_seen[tag] && $realtime - start < RECORD_LIMIT_NS) @(negedge clk);
    if (!block_seen[tag]) fail($sformatf("no record of tag %0d within %0.0f ns", tag, RECORD_LIMIT_NS));
  endtask

  // record against the values allowed
  task automatic check_record(input logic [7:0] tag, input logic [31:0] first, input logic [31:0] second,
                              input string why);
    logic [13:0] got;
    string       allowed;
    if (!block_seen[tag]) return;
    got = block_record[tag][13:0];
    records_checked++;
    allowed = (first == second) ? $sformatf("CTRL %0h", first) : $sformatf("CTRL %0h or %0h", first, second);
    if (got != record_for(first, block_band[tag]) && got != record_for(second, block_band[tag]))
      fail($sformatf("tag %0d: BLOCK record %04h (BYPASS %b, SLICE_CAUSAL %b), expected %04h for %s, %s",
                     tag, got, got[12], got[13], record_for(first, block_band[tag]), allowed, why));
    $display("%0.3f ns: tag %0d taken %0d clk cycles after rst_n rose, port open after %0d, lane %0d, record %04h",
             $realtime, tag, int'((header_ns[tag] - release_ns) / period_ns), open_cycles, block_lane[tag], got);
  endtask

  // counters and STATUS when idle
  task automatic check_idle();
    logic [31:0] status;
    // counters lag the core by up to four pclk cycles
    repeat (10) @(negedge pclk);
    expect_reg(ADDR_BLOCKS_IN,   32'(headers_in[15:0]),  "BLOCKS_IN since the core reset");
    expect_reg(ADDR_BLOCKS_OUT,  32'(records_out[15:0]), "BLOCKS_OUT since the core reset");
    expect_reg(ADDR_SYNC_ERRORS, 32'h0,                  "SYNC_ERRORS since the core reset");
    apb_read(ADDR_STATUS, status);
    if ((status & ~STATUS_FIELDS) != 0 || status[0] || !status[1] || status[12:8] != 0)
      fail($sformatf("STATUS reads %08h when idle", status));
    tries_done++;
    try_start_ns = $realtime;
  endtask

  task automatic counters_cleared();
    headers_in  = 0;
    records_out = 0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // offset in [0, 10) ns, spread over the tries by a step of STEP ps
  function automatic real spread_ns(input int index, input int step);
    return real'((index * step + seed * 977) % 10000) / 1000.0;
  endfunction

  function automatic string offer_name(input int mode);
    case (mode)
      0:       return "during the reset";
      1:       return "on the release";
      default: return "after the release";
    endcase
  endfunction

  // The header is offered during the reset, on the release or 300 cycles
  // after it, and rst_n rises at phases spread over the pclk period.
  task automatic test_core_reset();
    logic [7:0]  tag;
    logic [31:0] value;
    int          low;
    int          mode;
    real         offset;
    if (tries == 0) tries = 48;
    for (int index = 0; index < tries; index++) begin
      tag    = try_tag(index);
      value  = (index % 2 == 0) ? CTRL_RESET : ctrl_other();
      mode   = index % 3;
      low    = 150 + (index * 17) % 51;
      offset = spread_ns(index, 4139);
      set_phase($sformatf("try %0d: CTRL %0h, core reset of %0d cycles, header %s", index, value, low,
                          offer_name(mode)));
      set_ctrl(value);
      repeat (20 + index % 7) @(negedge clk);

      // core reset
      core_reset_fall();
      counters_cleared();
      repeat (low / 2) @(negedge clk);
      if (mode == 0) offer_block(tag, 2'(index));
      repeat (low - low / 2) @(negedge clk);

      // release
      @(posedge pclk);
      #(offset);
      core_reset_rise();
      if (mode == 1) offer_block(tag, 2'(index));
      if (mode == 2) begin
        repeat (300) @(negedge clk);
        offer_block(tag, 2'(index));
      end

      // first block
      wait_record(tag);
      check_record(tag, value, value, "the value that stood throughout");
      check_idle();
    end
  endtask

  // Set inside the fork of each try
  real write_setup = 0.0;
  real write_done  = 0.0;
  real rise        = 0.0;

  // The write ends from about 35 ns before to 55 ns after the release. One
  // that ended before it is the value standing after it. For a later one, a
  // block whose second coefficient beat came before the access keeps the
  // old value, one taken after CFG_BUSY read 0 has the new one, and one
  // between may have either.
  task automatic test_ctrl_write();
    logic [7:0]  tag;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] status;
    int          step;
    int          low;
    int          first;
    longint      fall_cycle;
    real         offset;
    if (tries == 0) tries = 54;
    for (int index = 0; index < tries; index++) begin
      tag       = try_tag(index);
      old_value = ctrl_choice(index);
      new_value = ctrl_choice(index + 1);
      step      = index % 9;
      offset    = spread_ns(index, 3701);
      set_phase($sformatf("try %0d: CTRL %0h written to %0h about %0d ns from the release", index, old_value,
                          new_value, 10 * step - 30));
      set_ctrl(old_value);
      repeat (20 + index % 5) @(negedge clk);

      // core reset
      core_reset_fall();
      counters_cleared();
      repeat (150 + (index * 13) % 40) @(negedge clk);

      // write and release
      @(negedge pclk);
      fork
        begin
          repeat (step) @(negedge pclk);
          apb_write(ADDR_CTRL, new_value);
          ctrl_now    = new_value;
          write_setup = apb_setup_ns;
          write_done  = apb_done_ns;
        end
        begin
          #(50.0 + offset);
          core_reset_rise();
          rise = $realtime;
          offer_block(tag, 2'(index));
        end
      join
      wait_cfg_done();

      // first block
      wait_record(tag);
      $display("%0.3f ns: write ended %0.3f ns from the release", $realtime, write_done - rise);
      if (write_done < rise)
        check_record(tag, new_value, new_value, "the write ended before the release");
      else if (second_ns[tag] >= 0.0 && second_ns[tag] < write_setup)
        check_record(tag, old_value, old_value, "its second coefficient beat came before the write");
      else if (header_ns[tag] > cfg_done_ns)
        check_record(tag, new_value, new_value, "its header came after CFG_BUSY read 0");
      else
        check_record(tag, old_value, new_value, "its header came during the transfer");
      expect_reg(ADDR_CTRL, new_value, "CTRL after the write");
      check_idle();
    end

    for (int index = 0; index < LONG_TRIES; index++) begin
      tag       = try_tag(tries + index);
      old_value = ctrl_choice(index);
      new_value = ctrl_choice(index + 1);
      low       = 300 + 10 * index;
      first     = 10 + (index * 23) % (low - 100);
      offset    = spread_ns(index, 2731);
      set_phase($sformatf("long reset %0d: %0d cycles, CTRL %0h written to %0h after %0d of them", index, low,
                          old_value, new_value, first));
      set_ctrl(old_value);

      // core reset
      core_reset_fall();
      counters_cleared();
      fall_cycle = cycle;
      repeat (first) @(negedge clk);

      // one write, or two
      apb_write(ADDR_CTRL, new_value);
      if (index % 2 == 1) begin
        new_value = ctrl_choice(index + 2);
        apb_write(ADDR_CTRL, new_value);
        $display("%0.3f ns: CTRL written once more, to %0h", $realtime, new_value);
      end
      ctrl_now = new_value;

      // STATUS follows the core after the synchronizers' lag
      if (first >= 40) begin
        apb_read(ADDR_STATUS, status);
        if (status[1] || status[12:8] != 0) fail($sformatf("STATUS reads %08h during a core reset", status));
      end

      // release
      while (cycle - fall_cycle < low) @(negedge clk);
      @(posedge pclk);
      #(offset);
      core_reset_rise();
      offer_block(tag, 2'(index));

      // first block
      wait_record(tag);
      check_record(tag, new_value, new_value, "the value written during the core reset");
      expect_reg(ADDR_CTRL, new_value, "CTRL after the write");
      check_idle();
    end
  endtask

  // The APB reset ends 2 to 61 clk cycles before rst_n rises, and the
  // first block after the release carries CTRL's reset value.
  task automatic test_apb_reset();
    logic [7:0]  tag;
    logic [31:0] old_value;
    int          low;
    int          gap;
    real         offset;
    if (tries == 0) tries = 48;
    for (int index = 0; index < tries; index++) begin
      tag       = try_tag(index);
      old_value = (index % 3 == 2 && has_causal) ? 32'h7 : ctrl_other();
      low       = 4 + index % 3;
      gap       = 2 + (index * 37) % 60;
      offset    = spread_ns(index, 4139);
      set_phase($sformatf("try %0d: CTRL %0h, APB reset of %0d pclk cycles ending %0d clk cycles before the release",
                          index, old_value, low, gap));
      set_ctrl(old_value);
      repeat (20 + index % 7) @(negedge clk);

      // core reset
      core_reset_fall();
      counters_cleared();
      repeat (20) @(negedge clk);
      if (index % 2 == 0) offer_block(tag, 2'(index));

      // APB reset inside it
      @(negedge pclk);
      #(2.5);
      apb_reset_fall();
      #(low * 2.0 * PCLK_HALF_NS + offset / 2.0);
      apb_reset_rise();

      // release
      repeat (gap) @(negedge clk);
      #(period_ns * offset / 10.0);
      core_reset_rise();
      if (index % 2 == 1) offer_block(tag, 2'(index));

      // first block
      wait_record(tag);
      check_record(tag, CTRL_RESET, CTRL_RESET, "the reset value after the APB reset");
      expect_reg(ADDR_CTRL, CTRL_RESET, "CTRL after the APB reset");
      wait_cfg_done();
      check_idle();
    end
  endtask

  // presetn falls 16 to 20 clk cycles before rst_n rises and rises 40 ns
  // after it, with a header waiting since the middle of the core reset.
  task automatic test_apb_reset_race();
    logic [7:0]  tag;
    real         lead;
    real         offset;
    if (tries == 0) tries = 40;
    for (int index = 0; index < tries; index++) begin
      tag    = try_tag(index);
      lead   = 16.0 + 4.0 * index / (tries > 1 ? tries - 1 : 1);
      offset = spread_ns(index, 4139);
      set_phase($sformatf("try %0d: CTRL %0h, rst_n rises %0.2f clk cycles after presetn falls", index,
                          ctrl_other(), lead));
      set_ctrl(ctrl_other());
      repeat (20 + index % 7) @(negedge clk);

      // core reset, header waiting
      core_reset_fall();
      counters_cleared();
      repeat (50 + (index * 7) % 31) @(negedge clk);
      offer_block(tag, 2'(index));
      repeat (5 + index % 4) @(negedge clk);

      // APB reset across the release
      #(period_ns * offset / 10.0);
      apb_reset_fall();
      #(lead * period_ns);
      core_reset_rise();
      #(4.0 * 2.0 * PCLK_HALF_NS);
      apb_reset_rise();

      // first block
      wait_record(tag);
      check_record(tag, CTRL_RESET, CTRL_RESET, "the reset value after the APB reset");
      expect_reg(ADDR_CTRL, CTRL_RESET, "CTRL after the APB reset");
      wait_cfg_done();
      check_idle();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    for (int tag = 0; tag < 256; tag++) begin
      header_ns[tag]  = -1.0;
      second_ns[tag]  = -1.0;
      block_seen[tag] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tries=%d", tries));
    if (!$value$plusargs("level=%s", level)) level = "";
    rng = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (rng == 0) rng = 32'h1;
    period_ns = level_period_ps(level) / 1000.0;
    case (level)
      "base":                  has_causal = 1'b0;
      "eco", "metal", "grade": has_causal = 1'b1;
      default: begin
        fail($sformatf("+level=%s: base, eco, metal or grade expected", level));
        finish_run();
      end
    endcase
    $display("test %s, level %s, seed %0d, clk period %0.3f ns", test_name, level, seed, period_ns);

    power_up();
    case (test_name)
      "core_reset":     test_core_reset();
      "ctrl_write":     test_ctrl_write();
      "apb_reset":      test_apb_reset();
      "apb_reset_race": test_apb_reset_race();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
