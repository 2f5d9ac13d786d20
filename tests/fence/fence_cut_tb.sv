// ============================================================================
// fence_cut_tb.sv : headers that cut a block in a fenced lane
// ============================================================================

`timescale 1ns / 1ps

module fence_cut_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int BEATS       = 513;
  localparam int MAX_BLOCKS  = 64;
  localparam int IN_DEPTH    = MAX_BLOCKS * BEATS;
  localparam int EXP_DEPTH   = 1 << 15;
  localparam int PLAN_DEPTH  = 512;
  localparam int MAX_PASSES  = 64;
  localparam int MAX_LANES   = 5;
  localparam int WATCHDOG    = 100000;
  localparam int MAX_ERRORS  = 20;
  localparam int CASE_LIMIT  = 2000000;

  localparam logic [1:0]  KIND_DATA   = 2'd0;
  localparam logic [1:0]  KIND_END    = 2'd1;
  localparam logic [1:0]  KIND_EMPTY  = 2'd2;
  localparam logic [1:0]  KIND_BLOCK  = 2'd3;

  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS_IN   = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS_OUT  = 12'h010;
  localparam logic [11:0] ADDR_SYNC_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_LANES       = 12'h018;

  // Every block is coded with ENABLE and BYPASS at 1 and SLICE_CAUSAL at 0,
  // the configuration of the expected file NAME.exp.hex.
  localparam logic [31:0] CTRL_CODING      = 32'h00000003;
  localparam logic [31:0] STATUS_FIELDS    = 32'h00001F03;
  localparam int          FENCE_SHIFT      = 4;

  // LANE_BUSY lags the core by up to four pclk cycles, and a read takes two
  localparam real         STATUS_LAG_NS    = 60.0;

  // A lane may take some time to let go of a block cut by a header, so its
  // LANE_BUSY bit must read 0 within this time of the cut, beside the lag.
  localparam real         DROP_NS          = 1000.0;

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
  logic        strm_ready  = 1'b0;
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
  string       test_name   = "";
  string       case_name   = "short";
  int          seed        = 1;
  real         period_ns   = 1.111;
  logic [31:0] rng         = 32'h1;

  // input gaps: chance in percent before a beat, longest gap in cycles
  int          gap_percent     = 0;
  int          gap_max         = 0;
  // output stalls: chance in per mille a cycle, longest stall in cycles
  int          stall_permille  = 0;
  int          stall_max       = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  string       phase           = "start";
  int          errors          = 0;
  int          blocks_checked  = 0;
  int          blocks_lost     = 0;
  longint      cycle           = 0;
  longint      last_progress   = 0;

  function automatic int unsigned rand_below(input int unsigned n);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return (n == 0) ? 0 : rng % n;
  endfunction

  task automatic finish_run();
    $display("blocks checked %0d, lost to core resets %0d", blocks_checked, blocks_lost);
    if (errors == 0 && blocks_checked == 0) begin
      $display("ERROR: the run checked no block");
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
    $display("ERROR at %0.3f ns: %s", $realtime, message);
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

  // pclk is started off a clk multiple so that the two edges rarely meet
  initial begin
    #3.217;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [67:0] in_mem      [IN_DEPTH];
  logic [63:0] exp_mem     [EXP_DEPTH];
  int          block_addr  [MAX_BLOCKS];
  logic [7:0]  block_tag   [MAX_BLOCKS];
  int          num_blocks  = 0;
  int          max_blocks  = MAX_BLOCKS;
  int          max_passes  = MAX_PASSES;

  function automatic logic [63:0] exp_word(input int addr);
    if (addr < 0 || addr >= EXP_DEPTH) return 64'hFFFF_FFFF_FFFF_FFFF;
    return exp_mem[addr];
  endfunction

  // Walk the expected file by its structure, since segment words can hold
  // any byte, and record where each block starts.
  task automatic index_expected(output int count);
    int          addr;
    int          passes;
    logic [63:0] word;
    addr  = 0;
    count = -1;
    // a variable bound keeps the simulator from unrolling this loop
    for (int block = 0; block <= max_blocks; block++) begin
      word = exp_word(addr);
      if ($isunknown(word)) begin
        fail("expected file ends before its end word");
        return;
      end
      if (word[63:56] == 8'hEE) begin
        if (word[31:0] != block) fail("end word of the expected file disagrees on the block count");
        count = block;
        return;
      end
      if (word[63:56] != 8'hB1 || block == MAX_BLOCKS) begin
        fail($sformatf("expected file: no block word at %0d (or over %0d blocks)", addr, MAX_BLOCKS));
        return;
      end
      block_addr[block] = addr;
      passes = word[15:8];
      addr++;
      for (int pass = 0; pass < passes; pass++) begin
        word = exp_word(addr);
        if (word[63:56] != 8'hA5 || word[5:0] != pass) begin
          fail($sformatf("expected file: no pass word at %0d", addr));
          return;
        end
        addr += 1 + (int'(word[22:8]) + 7) / 8;
      end
    end
  endtask

  task automatic load_case(input string name);
    int count;
    case_name = name;
    $readmemh({"tests/cases/", name, ".in.hex"},  in_mem);
    $readmemh({"tests/cases/", name, ".exp.hex"}, exp_mem);
    index_expected(count);
    num_blocks = (count < 0) ? 0 : count;
    for (int block = 0; block < num_blocks; block++) begin
      logic [63:0] word;
      for (int beat = 0; beat < BEATS; beat++)
        if (in_mem[block * BEATS + beat][64] !== (beat == 0))
          fail($sformatf("input file: block %0d beat %0d has a wrong start flag", block, beat));
      block_tag[block] = in_mem[block * BEATS][7:0];
      word = exp_word(block_addr[block]);
      if (word[7:0] != block_tag[block])
        fail($sformatf("block %0d: tags of the input and expected files differ", block));
    end
    $display("case %s: %0d blocks", name, num_blocks);
    if (num_blocks == 0) finish_run();
  endtask

  // ==========================================================================
  // Checker state, by tag and by tag and pass
  // ==========================================================================
  logic        tag_active    [256];
  int          tag_block     [256];
  logic        tag_match     [256];
  logic        tag_reported  [256];
  string       tag_reason    [256];
  int          tag_passes    [256];
  int          tag_lane      [256];
  int          tag_want_lane [256];   // lane the block must come out of, or -1
  logic [7:0]  tag_barred    [256];   // lanes the block may not go to
  int          pass_words    [256 * MAX_PASSES];
  logic        pass_done     [256 * MAX_PASSES];
  int          pass_addr     [256 * MAX_PASSES];

  // fence_sure holds the lanes that are fenced in the core for any header
  // accepted from now on. While a new value travels it is the AND of the
  // old and new values, because a header may be taken under either.
  logic [7:0]  fence_sure      = 8'h00;
  logic [7:0]  fence_request   = 8'h00;
  logic        fence_narrowing = 1'b0;
  int          fence_sequence  = 0;
  int          fence_seen      = 0;

  // A lane is quiet while no block in flight is or may be in it; quiet_since
  // is the time it last became so, negative while it is not.
  real         quiet_since     [MAX_LANES];

  int          lanes           = 4;
  logic [7:0]  all_lanes       = 8'hF;
  int          active_blocks   = 0;
  int          out_count       = 0;    // block records since the last core reset

  task automatic open_block(input int block);
    int          tag;
    int          addr;
    logic [63:0] word;
    tag = block_tag[block];
    if (tag_active[tag]) fail($sformatf("tag %0d reused while a block holds it", tag));
    tag_active[tag]    = 1'b1;
    tag_block[tag]     = block;
    tag_match[tag]     = 1'b1;
    tag_reported[tag]  = 1'b0;
    tag_reason[tag]    = "";
    tag_passes[tag]    = 0;
    tag_lane[tag]      = -1;
    tag_want_lane[tag] = -1;
    tag_barred[tag]    = fence_sure;
    active_blocks++;
    for (int pass = 0; pass < max_passes; pass++) begin
      pass_words[tag * MAX_PASSES + pass] = 0;
      pass_done[tag * MAX_PASSES + pass]  = 1'b0;
    end
    addr = block_addr[block];
    word = exp_word(addr);
    addr++;
    for (int pass = 0; pass < int'(word[15:8]); pass++) begin
      pass_addr[tag * MAX_PASSES + pass] = addr;
      addr += 1 + (int'(exp_word(addr) >> 8 & 64'h7FFF) + 7) / 8;
    end
    lanes_changed();
  endtask

  task automatic close_tag(input int tag);
    tag_active[tag] = 1'b0;
    active_blocks--;
    lanes_changed();
  endtask

  // Compare one pass word with the expected file; empty string when it agrees.
  function automatic string pass_word_error(input int tag, input int index);
    int          key;
    int          addr;
    int          length;
    int          words;
    logic [63:0] block_word;
    logic [63:0] pass_word;
    logic [63:0] want;
    logic [63:0] mask;
    key        = tag * MAX_PASSES + strm_pass;
    block_word = exp_word(block_addr[tag_block[tag]]);
    if (strm_pass >= block_word[15:8])
      return $sformatf("pass %0d beyond the %0d passes of the block", strm_pass, block_word[15:8]);
    addr      = pass_addr[key];
    pass_word = exp_word(addr);
    length    = pass_word[22:8];
    words     = (length + 7) / 8;
    mask      = (strm_bytes >= 8) ? '1 : ((64'd1 << (8 * strm_bytes)) - 1);
    if (length == 0) begin
      if (strm_kind != KIND_EMPTY || index != 0)
        return $sformatf("pass %0d: word %0d kind %0d, an EMPTY word expected", strm_pass, index, strm_kind);
      if (strm_dist != pass_word[48:23])
        return $sformatf("pass %0d: distortion %0h, expected %0h", strm_pass, strm_dist, pass_word[48:23]);
      return "";
    end
    if (index >= words)
      return $sformatf("pass %0d: word %0d beyond the %0d bytes of the segment", strm_pass, index, length);
    want = exp_word(addr + 1 + index);
    if (index < words - 1) begin
      if (strm_kind != KIND_DATA)
        return $sformatf("pass %0d: word %0d kind %0d, a DATA word expected", strm_pass, index, strm_kind);
      if (strm_data != want)
        return $sformatf("pass %0d: word %0d data %016h, expected %016h", strm_pass, index, strm_data, want);
      return "";
    end
    if (strm_kind != KIND_END)
      return $sformatf("pass %0d: word %0d kind %0d, an END word expected", strm_pass, index, strm_kind);
    if (strm_bytes != length - 8 * index)
      return $sformatf("pass %0d: last word holds %0d bytes, expected %0d", strm_pass, strm_bytes, length - 8 * index);
    if ((strm_data & mask) != (want & mask))
      return $sformatf("pass %0d: last word data %016h, expected %016h", strm_pass, strm_data & mask, want & mask);
    if (strm_len != length)
      return $sformatf("pass %0d: length %0d, expected %0d", strm_pass, strm_len, length);
    if (strm_dist != pass_word[48:23])
      return $sformatf("pass %0d: distortion %0h, expected %0h", strm_pass, strm_dist, pass_word[48:23]);
    return "";
  endfunction

  function automatic string lane_list(input logic [7:0] mask);
    string text;
    text = "";
    for (int lane = 0; lane < lanes; lane++)
      if (mask[lane]) text = (text == "") ? $sformatf("%0d", lane) : $sformatf("%s,%0d", text, lane);
    return (text == "") ? "none" : text;
  endfunction

  task automatic report_block(input int tag);
    fail($sformatf("block %0d (tag %0d) of case %s: %s", tag_block[tag], tag, case_name, tag_reason[tag]));
    tag_reported[tag] = 1'b1;
  endtask

  task automatic take_pass_word(input int tag);
    int          key;
    string       reason;
    logic [63:0] mask;
    key  = tag * MAX_PASSES + strm_pass;
    mask = (strm_bytes >= 8) ? '1 : ((64'd1 << (8 * strm_bytes)) - 1);

    // fields that the kind fixes
    case (strm_kind)
      KIND_DATA:
        if (strm_bytes != 8 || strm_len != 0 || strm_dist != 0)
          fail($sformatf("tag %0d pass %0d: DATA word with bytes %0d len %0d dist %0h",
                         tag, strm_pass, strm_bytes, strm_len, strm_dist));
      KIND_END:
        if (strm_bytes == 0 || strm_bytes > 8 || (strm_data & ~mask) != 0)
          fail($sformatf("tag %0d pass %0d: END word with bytes %0d data %016h",
                         tag, strm_pass, strm_bytes, strm_data));
      default:
        if (strm_bytes != 0 || strm_data != 0)
          fail($sformatf("tag %0d pass %0d: EMPTY word with bytes %0d data %016h",
                         tag, strm_pass, strm_bytes, strm_data));
    endcase

    if (pass_done[key]) begin
      fail($sformatf("tag %0d pass %0d: word after the end of the pass", tag, strm_pass));
      return;
    end

    if (tag_match[tag]) begin
      reason = pass_word_error(tag, pass_words[key]);
      if (reason != "") begin
        tag_match[tag]  = 1'b0;
        tag_reason[tag] = reason;
        if (!tag_reported[tag]) report_block(tag);
      end
    end
    pass_words[key]++;

    if (strm_kind != KIND_DATA) begin
      pass_done[key] = 1'b1;
      tag_passes[tag]++;
    end
  endtask

  task automatic take_block_word(input int tag);
    logic [63:0] word;
    if (strm_data[63:14] != 0 || strm_pass != 0 || strm_bytes != 0 || strm_len != 0 || strm_dist != 0)
      fail($sformatf("tag %0d: block record with data %016h pass %0d bytes %0d len %0d dist %0h",
                     tag, strm_data, strm_pass, strm_bytes, strm_len, strm_dist));
    word = exp_word(block_addr[tag_block[tag]]);
    if (strm_data[13:0] != word[29:16])
      fail($sformatf("block %0d (tag %0d): record %04h, expected %04h",
                     tag_block[tag], tag, strm_data[13:0], word[29:16]));
    if (tag_passes[tag] != word[15:8])
      fail($sformatf("block %0d (tag %0d): record after %0d of %0d passes",
                     tag_block[tag], tag, tag_passes[tag], word[15:8]));
    blocks_checked++;
    out_count++;
    close_tag(tag);
  endtask

  // The lane of a block is seen on its first word, since strm_lane is valid
  // on every word. It must be one that the fences in force allowed.
  task automatic lane_seen(input int tag);
    int lane;
    lane          = strm_lane;
    tag_lane[tag] = lane;
    if (tag_barred[tag][lane])
      fail($sformatf("block %0d (tag %0d) went to lane %0d, which was fenced for it (lanes %s)",
                     tag_block[tag], tag, lane, lane_list(tag_barred[tag])));
    if (tag_want_lane[tag] >= 0 && lane != tag_want_lane[tag])
      fail($sformatf("block %0d (tag %0d) came out of lane %0d, LANE_BUSY showed it in lane %0d",
                     tag_block[tag], tag, lane, tag_want_lane[tag]));
    lanes_changed();
  endtask

  task automatic take_word();
    int tag;
    if ($isunknown({strm_data, strm_kind, strm_lane, strm_tag, strm_pass, strm_bytes, strm_len, strm_dist})) begin
      fail($sformatf("stream word with unknown bits: kind %b tag %b pass %b bytes %b data %h",
                     strm_kind, strm_tag, strm_pass, strm_bytes, strm_data));
      return;
    end
    tag = strm_tag;
    if (strm_lane >= lanes) begin
      fail($sformatf("tag %0d: lane %0d, the design has %0d", tag, strm_lane, lanes));
      return;
    end
    if (!tag_active[tag]) begin
      fail($sformatf("word of kind %0d for tag %0d, which no block in flight holds", strm_kind, tag));
      return;
    end
    if (tag_lane[tag] < 0) lane_seen(tag);
    else if (tag_lane[tag] != strm_lane)
      fail($sformatf("tag %0d: word from lane %0d, earlier words from lane %0d", tag, strm_lane, tag_lane[tag]));
    if (strm_kind == KIND_BLOCK) take_block_word(tag);
    else                         take_pass_word(tag);
  endtask

  // ==========================================================================
  // Reset tracking
  // ==========================================================================
  // A reset is judged from the negedge after its third rising edge: by then
  // the synchronizer has passed it and the port registers have cleared.
  int          core_low_edges   = 0;
  int          apb_low_edges    = 0;
  logic        core_judge       = 1'b0;
  logic        apb_judge        = 1'b0;
  logic        core_in_reset    = 1'b0;
  logic        core_releasing   = 1'b0;
  longint      release_mark     = 0;
  logic        release_request  = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) core_low_edges <= core_low_edges + 1;
    else        core_low_edges <= 0;
  end

  always @(posedge pclk) begin
    if (!presetn) apb_low_edges <= apb_low_edges + 1;
    else          apb_low_edges <= 0;
  end

  // ==========================================================================
  // Coefficient sender and loader model
  // ==========================================================================
  int          plan_block [PLAN_DEPTH];
  int          plan_first [PLAN_DEPTH];
  int          plan_last  [PLAN_DEPTH];
  int          plan_count   = 0;
  int          blocks_planned = 0;
  int          send_item    = 0;
  int          send_beat    = 0;
  logic        send_go      = 1'b0;
  int          gap_left     = 0;
  logic        coef_fire    = 1'b0;

  // loader model: what the design should expect next
  logic        expect_header   = 1'b1;
  int          current_tag     = -1;   // block being loaded, -1 when none
  int          current_beats   = 0;
  int          headers_in      = 0;    // headers since the last core reset
  int          sync_expected   = 0;    // dropped beats since the last core reset
  longint      beats_total     = 0;

  // headers in mid-block
  int          blocks_cut      = 0;
  int          cut_tag         = -1;
  real         cut_ns          = 0.0;

  task automatic plan_add(input int block, input int first, input int last);
    if (plan_count >= PLAN_DEPTH || block >= num_blocks) begin
      fail("send plan overflow or block beyond the case");
      return;
    end
    if (first == 0) blocks_planned++;
    if (send_item == plan_count) send_beat = first;
    plan_block[plan_count] = block;
    plan_first[plan_count] = first;
    plan_last[plan_count]  = last;
    plan_count++;
  endtask

  task automatic plan_blocks(input int first, input int count);
    for (int block = first; block < first + count && block < num_blocks; block++)
      plan_add(block, 0, BEATS - 1);
  endtask

  function automatic logic sender_done();
    return send_item >= plan_count && !coef_valid;
  endfunction

  task automatic loader_take_beat();
    int block;
    block = plan_block[send_item];
    last_progress = cycle;
    beats_total++;
    if (coef_sob) begin
      if (!expect_header) cut_block();
      open_block(block);
      headers_in++;
      expect_header = 1'b0;
      current_tag   = block_tag[block];
      current_beats = 1;
    end else if (expect_header) begin
      sync_expected++;
    end else begin
      current_beats++;
      if (current_beats == BEATS) begin
        expect_header = 1'b1;
        current_tag   = -1;
      end
    end
  endtask

  // The partial block is dropped without output and SYNC_ERRORS counts the
  // cut. The lanes that may hold it turn quiet DROP_NS after the cut.
  task automatic cut_block();
    int         tag;
    logic [7:0] may_hold;
    tag = current_tag;
    sync_expected++;
    blocks_cut++;
    cut_tag = tag;
    cut_ns  = $realtime;
    $display("%0d: header cuts block %0d (tag %0d) after %0d beats", cycle, tag_block[tag], tag, current_beats);
    if (tag < 0 || !tag_active[tag]) return;
    may_hold = (tag_lane[tag] >= 0) ? 8'h1 << tag_lane[tag] : ~tag_barred[tag];
    close_tag(tag);
    for (int lane = 0; lane < MAX_LANES; lane++)
      if (may_hold[lane] && quiet_since[lane] >= 0) quiet_since[lane] = $realtime + DROP_NS;
  endtask

  task automatic loader_reset();
    expect_header = 1'b1;
    current_tag   = -1;
    current_beats = 0;
    headers_in    = 0;
    sync_expected = 0;
  endtask

  task automatic present_beat();
    int index;
    index      = plan_block[send_item] * BEATS + send_beat;
    coef_valid = 1'b1;
    coef_sob   = in_mem[index][64];
    coef_data  = in_mem[index][63:0];
  endtask

  task automatic withdraw_beat();
    coef_valid = 1'b0;
    coef_sob   = rand_below(2) != 0;
    coef_data  = {32'(rand_below(32'hFFFF_FFFF)), 32'(rand_below(32'hFFFF_FFFF))};
  endtask

  always @(negedge clk) begin
    if (fence_seen != fence_sequence) serve_fence_note();

    // core reset seen through the synchronizer
    if (core_low_edges >= 3 && !core_in_reset) begin
      core_in_reset = 1'b1;
      loader_reset();
    end

    // release on this edge, next header offered at once if asked
    if (release_request) begin
      release_request    = 1'b0;
      rst_n              = 1'b1;
      core_in_reset      = 1'b0;
      core_releasing     = 1'b1;
      release_mark       = cycle;
      gap_left           = 0;
      if (coef_valid || (send_go && send_item < plan_count)) present_beat();
    end else if (coef_valid && !coef_fire) begin
      // beat held until taken
    end else if (!send_go || send_item >= plan_count) begin
      withdraw_beat();
    end else if (gap_left > 0) begin
      gap_left--;
      withdraw_beat();
    end else if (rand_below(100) < gap_percent) begin
      gap_left = rand_below(gap_max);
      withdraw_beat();
    end else begin
      present_beat();
    end

    coef_fire = coef_valid && coef_ready === 1'b1 && core_judge;
    if (coef_fire) begin
      loader_take_beat();
      if (send_beat >= plan_last[send_item]) begin
        send_item++;
        if (send_item < plan_count) send_beat = plan_first[send_item];
      end else begin
        send_beat++;
      end
    end
  end

  // ==========================================================================
  // Fences as the bench knows them
  // ==========================================================================
  // Only the ports show where a block went: strm_lane on each of its words,
  // and LANE_BUSY in STATUS, which lags the core. When the loader takes a
  // header out of its input buffer is not visible, so a block whose header
  // was accepted while a fence value travelled is only barred from the lanes
  // fenced both before and after.
  function automatic logic lane_may_hold(input int lane);
    for (int tag = 0; tag < 256; tag++)
      if (tag_active[tag] && (tag_lane[tag] == lane || (tag_lane[tag] < 0 && !tag_barred[tag][lane])))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic lanes_changed();
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      if (lane_may_hold(lane))        quiet_since[lane] = -1.0;
      else if (quiet_since[lane] < 0) quiet_since[lane] = $realtime;
    end
  endtask

  function automatic logic [7:0] quiet_lanes(input real before_ns);
    logic [7:0] quiet;
    quiet = '0;
    for (int lane = 0; lane < MAX_LANES; lane++)
      if (quiet_since[lane] >= 0 && quiet_since[lane] <= before_ns) quiet[lane] = 1'b1;
    return quiet;
  endfunction

  // Requests from the test script are served on the negedge of clk, ahead of
  // the beat that the sender offers there.
  task automatic fence_note(input logic [7:0] mask, input logic narrowing);
    fence_request   = mask;
    fence_narrowing = narrowing;
    fence_sequence++;
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic serve_fence_note();
    logic pending;
    fence_seen = fence_sequence;
    if (fence_narrowing) begin
      // A block whose second coefficient beat came before the write keeps
      // the old value. One with its header still in the input buffer may
      // take either.
      pending    = !expect_header && current_tag >= 0 && current_beats < 3 && tag_active[current_tag];
      fence_sure = fence_sure & fence_request;
      if (pending) tag_barred[current_tag] = tag_barred[current_tag] & fence_request;
    end else begin
      fence_sure = fence_request;
    end
    lanes_changed();
  endtask

  // ==========================================================================
  // Stream receiver and port checks
  // ==========================================================================
  int          stall_left   = 0;
  logic        held_valid   = 1'b0;
  logic        rst_seen_low = 1'b1;
  logic [63:0] held_data;
  logic [1:0]  held_kind;
  logic [2:0]  held_lane;
  logic [7:0]  held_tag;
  logic [5:0]  held_pass;
  logic [3:0]  held_bytes;
  logic [14:0] held_len;
  logic [25:0] held_dist;

  always @(negedge clk) begin
    if (core_low_edges >= 3) begin
      if (!core_judge) core_judge = 1'b1;
      if (coef_ready !== 1'b0 || strm_valid !== 1'b0)
        fail($sformatf("coef_ready %b, strm_valid %b %0d edges into a core reset",
                       coef_ready, strm_valid, core_low_edges));
      if (core_low_edges == 3 && active_blocks > 0) begin
        // every block in the design is lost
        for (int tag = 0; tag < 256; tag++)
          if (tag_active[tag]) begin
            blocks_lost++;
            close_tag(tag);
          end
      end
      if (core_low_edges == 3) out_count = 0;
    end

    if (core_judge) begin
      if ($isunknown(coef_ready) || $isunknown(strm_valid))
        fail($sformatf("coef_ready %b, strm_valid %b after reset", coef_ready, strm_valid));
      // A reload may already be on its way when rst_n rises, so the port can
      // open soon after. It can't open while the reset synchronizer still
      // holds the core, and the fence checks cover the value reloaded.
      if (core_releasing) begin
        if (cycle - release_mark > 2) core_releasing = 1'b0;
        else if (coef_ready === 1'b1) fail("coef_ready rose while the reset synchronizer still held the core");
      end

      // word held until taken, except across a core reset
      if (held_valid && rst_n && !rst_seen_low) begin
        if (strm_valid !== 1'b1)
          fail("strm_valid fell before the word was taken");
        else if ({strm_data, strm_kind, strm_lane, strm_tag, strm_pass, strm_bytes, strm_len, strm_dist} !==
                 {held_data, held_kind, held_lane, held_tag, held_pass, held_bytes, held_len, held_dist})
          fail("the stream word changed before it was taken");
      end
      rst_seen_low = !rst_n;

      // output stalls
      if (stall_left > 0) begin
        stall_left--;
        strm_ready = 1'b0;
      end else if (rand_below(1000) < stall_permille) begin
        stall_left = rand_below(stall_max);
        strm_ready = 1'b0;
      end else begin
        strm_ready = 1'b1;
      end

      if (strm_valid === 1'b1 && strm_ready) begin
        last_progress = cycle;
        take_word();
      end
      held_valid = strm_valid === 1'b1 && !strm_ready;
      {held_data, held_kind, held_lane, held_tag, held_pass, held_bytes, held_len, held_dist} =
        {strm_data, strm_kind, strm_lane, strm_tag, strm_pass, strm_bytes, strm_len, strm_dist};
    end

    if (errors >= MAX_ERRORS) finish_run();
    if (cycle - last_progress > WATCHDOG || cycle > CASE_LIMIT) begin
      fail($sformatf("watchdog: no progress since cycle %0d, in phase %s", last_progress, phase));
      finish_run();
    end
  end

  always @(negedge pclk) begin
    if (apb_low_edges >= 3) begin
      apb_judge = 1'b1;
      if (pready !== 1'b0) fail($sformatf("pready %b while presetn is low", pready));
    end
    if (apb_judge && $isunknown(pready)) fail("pready unknown after reset");
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  // The bus is driven by one process that serves requests, so that each call
  // site stays small once the simulator has inlined it.
  int          apb_issued   = 0;
  int          apb_served   = 0;
  logic        apb_is_write = 1'b0;
  logic [11:0] apb_addr     = '0;
  logic [31:0] apb_wdata    = '0;
  logic [3:0]  apb_strb     = '0;
  logic [31:0] apb_rdata    = '0;
  logic        apb_error    = 1'b0;

  // one transfer, from the setup phase on the current negedge
  task automatic apb_transfer();
    int waits;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = apb_is_write;
    paddr   = apb_addr;
    pwdata  = apb_is_write ? apb_wdata : rng;
    pstrb   = apb_is_write ? apb_strb : 4'b0000;
    pprot   = 3'(rand_below(8));
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    while (pready !== 1'b1 && waits <= 64) begin
      if (pready !== 1'b0) fail($sformatf("pready %b in an access phase", pready));
      @(negedge pclk);
      waits++;
    end
    if (waits > 1)
      fail($sformatf("APB access to %03h took %0d wait states", apb_addr, waits));
    apb_rdata = prdata;
    apb_error = pslverr;
    if ($isunknown(pslverr) || (!apb_is_write && $isunknown(prdata)))
      fail($sformatf("APB access to %03h: prdata %h pslverr %b", apb_addr, prdata, pslverr));
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    last_progress = cycle;
  endtask

  initial begin
    forever begin
      @(negedge pclk);
      if (apb_issued != apb_served) begin
        apb_transfer();
        apb_served++;
      end
    end
  end

  task automatic apb_call(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strb, output logic [31:0] rdata, output logic error);
    apb_is_write = write;
    apb_addr     = addr;
    apb_wdata    = wdata;
    apb_strb     = strb;
    apb_issued++;
    while (apb_served != apb_issued) @(negedge pclk);
    rdata = apb_rdata;
    error = apb_error;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_call(1'b0, addr, '0, 4'b0000, data, error);
    if (error) fail($sformatf("pslverr on a read of %03h", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] unused;
    logic        error;
    apb_call(1'b1, addr, data, strb, unused, error);
    if (error) fail($sformatf("pslverr on a write of %03h", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== value) fail($sformatf("%s reads %08h, expected %08h", name, data, value));
  endtask

  // Read STATUS until CFG_BUSY is 0; the value then holds in the core.
  task automatic wait_cfg_done();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[0] && status[1]) return;
    end
    fail("CFG_BUSY did not clear or CFG_LOADED did not set");
  endtask

  // ==========================================================================
  // Fence writes and LANE_BUSY
  // ==========================================================================
  function automatic logic [31:0] ctrl_value(input logic [7:0] fence);
    return CTRL_CODING | (32'(fence & all_lanes) << FENCE_SHIFT);
  endfunction

  task automatic write_fence(input logic [7:0] fence);
    fence_note(fence, 1'b1);
    apb_write(ADDR_CTRL, ctrl_value(fence), 4'b1111);
    wait_cfg_done();
    fence_note(fence, 1'b0);
    $display("%0d: fence on lanes %s in force", cycle, lane_list(fence));
  endtask

  // Read STATUS. A lane quiet for longer than the lag must read 0.
  task automatic check_lane_busy(output logic [7:0] busy);
    logic [31:0] status;
    logic [7:0]  quiet;
    quiet = quiet_lanes($realtime - STATUS_LAG_NS);
    apb_read(ADDR_STATUS, status);
    busy = 8'(status[12:8]);
    if ((status & ~STATUS_FIELDS) != 0 || status[12:8] >> lanes != 0)
      fail($sformatf("STATUS reads %08h with %0d lanes", status, lanes));
    if ((busy & quiet) != 0)
      fail($sformatf("LANE_BUSY shows lanes %s, but lanes %s hold no block",
                     lane_list(busy), lane_list(busy & quiet)));
  endtask

  // LANE_BUSY read every few pclk cycles until the traffic planned so far
  // has drained
  task automatic poll_until_drained();
    logic [7:0] busy;
    while (!(sender_done() && active_blocks == 0)) begin
      check_lane_busy(busy);
      repeat (4 + rand_below(12)) @(negedge pclk);
    end
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================
  task automatic set_phase(input string name);
    phase = name;
    $display("%0d: %s", cycle, name);
  endtask

  task automatic set_stalls(input int gap_pct, input int gap_len, input int stall_pm, input int stall_len);
    gap_percent    = gap_pct;
    gap_max        = gap_len;
    stall_permille = stall_pm;
    stall_max      = stall_len;
  endtask

  task automatic power_up();
    logic [31:0] value;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    release_request = 1'b1;
    while (rst_n !== 1'b1) @(negedge clk);
    apb_read(ADDR_LANES, value);
    if (value < 2 || value > MAX_LANES) begin
      fail($sformatf("LANES reads %0d", value));
      finish_run();
    end
    lanes     = value;
    all_lanes = 8'((1 << lanes) - 1);
    wait_cfg_done();
    send_go = 1'b1;
  endtask

  task automatic wait_records(input int count);
    int target;
    target = blocks_checked + count;
    while (blocks_checked < target) @(negedge clk);
  endtask

  task automatic check_counters();
    logic [31:0] status;
    repeat (10) @(negedge pclk);
    expect_reg(ADDR_BLOCKS_IN,    32'(headers_in[15:0]),    "BLOCKS_IN");
    expect_reg(ADDR_BLOCKS_OUT,   32'(out_count[15:0]),     "BLOCKS_OUT");
    expect_reg(ADDR_SYNC_ERRORS,  32'(sync_expected[15:0]), "SYNC_ERRORS");
    apb_read(ADDR_STATUS, status);
    if ((status & ~STATUS_FIELDS) != 0 || status[0] || !status[1] || status[12:8] != 0)
      fail($sformatf("STATUS reads %08h when idle", status));
  endtask

  // Every block sent must come out unless a header cut it or a core reset
  // dropped it.
  task automatic finish_traffic();
    poll_until_drained();
    repeat (200) @(negedge clk);
    check_counters();
    if (blocks_checked + blocks_lost + blocks_cut != blocks_planned)
      fail($sformatf("%0d blocks sent, %0d checked, %0d lost to core resets and %0d cut by a header",
                     blocks_planned, blocks_checked, blocks_lost, blocks_cut));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // Block 0 is coded, then block 1 stops after its header and ten
  // coefficient beats. LANE_BUSY names the lane that holds it.
  task automatic partial_block(output int lane);
    logic [7:0] busy;
    set_phase("block 0 coded");
    plan_blocks(0, 1);
    wait_records(1);

    set_phase("block 1 stopped after ten coefficient beats");
    plan_add(1, 0, 10);
    while (!sender_done()) @(negedge clk);
    repeat (8) @(negedge pclk);
    check_lane_busy(busy);
    lane = -1;
    for (int index = 0; index < lanes; index++)
      if (busy[index]) lane = (lane == -1) ? index : -2;
    if (lane < 0) begin
      fail($sformatf("LANE_BUSY shows lanes %s with one block in the loader", lane_list(busy)));
      finish_run();
    end
    $display("%0d: block 1 holds lane %0d", cycle, lane);
  endtask

  // Once the header of block 2 is taken, the lane of the cut block 1 must
  // read free in time.
  task automatic wait_cut_drained(input int lane);
    logic [31:0] status;
    real         limit;
    for (int wait_cycle = 0; wait_cycle < 20000 && cut_tag != block_tag[1]; wait_cycle++) @(negedge clk);
    if (cut_tag != block_tag[1]) begin
      fail("the header of block 2 was not taken, so it cut nothing");
      finish_run();
    end
    limit = cut_ns + DROP_NS + STATUS_LAG_NS;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (!status[8 + lane]) begin
        $display("%0d: lane %0d reads free %0.0f ns after the cut", cycle, lane, $realtime - cut_ns);
        return;
      end
      if ($realtime > limit) begin
        fail($sformatf("LANE_BUSY still shows lane %0d %0.0f ns after the header cut its block", lane,
                       $realtime - cut_ns));
        return;
      end
      repeat (2) @(negedge pclk);
    end
  endtask

  // The header of block 2 cuts block 1 in the fenced lane. Block 2 must
  // go to another lane and be coded, and block 1 must send nothing.
  task automatic test_cut_fenced();
    int lane;
    load_case("short");
    set_stalls(0, 0, 0, 0);
    power_up();
    partial_block(lane);

    set_phase($sformatf("lane %0d fenced while it holds block 1", lane));
    write_fence(8'h1 << lane);

    set_phase("header of block 2 cuts block 1");
    plan_blocks(2, 1);
    wait_cut_drained(lane);
    while (tag_active[block_tag[2]]) @(negedge clk);

    set_phase("fence lifted");
    write_fence(8'h00);
    plan_blocks(3, 2);
    finish_traffic();
    if (blocks_cut != 1) fail($sformatf("%0d blocks cut, 1 expected", blocks_cut));
  endtask

  // With every lane fenced, the header of block 2 cuts block 1 and then
  // waits in the input buffer. Block 1's lane drains, and block 2 is
  // coded in the lane unfenced next.
  task automatic test_cut_all_fenced();
    logic [7:0] busy;
    int         lane;
    int         open;
    int         tag;
    longint     beats;
    load_case("short");
    set_stalls(0, 0, 0, 0);
    power_up();
    partial_block(lane);

    set_phase($sformatf("every lane fenced while lane %0d holds block 1", lane));
    write_fence(all_lanes);

    set_phase("header of block 2 offered with every lane fenced");
    tag   = block_tag[2];
    beats = beats_total;
    plan_blocks(2, 1);
    wait_cut_drained(lane);
    for (int wait_cycle = 0; wait_cycle < 200 && coef_ready !== 1'b0; wait_cycle++) @(negedge clk);
    for (int wait_cycle = 0; wait_cycle < 4000; wait_cycle++) begin
      @(negedge clk);
      if (coef_ready !== 1'b0) begin
        fail($sformatf("coef_ready %b while every lane is fenced and a header waits", coef_ready));
        break;
      end
    end
    if (beats_total - beats > 2)
      fail($sformatf("the loader took %0d beats of block 2 while every lane was fenced", beats_total - beats));
    if (!coef_valid) fail("the sender offers no beat while the header waits");
    if (tag_lane[tag] >= 0) fail($sformatf("block 2 came out of lane %0d while every lane was fenced", tag_lane[tag]));
    check_lane_busy(busy);
    if (busy != 0)
      fail($sformatf("LANE_BUSY shows lanes %s with every lane fenced and block 1 cut", lane_list(busy)));

    open = (lane + 2) % lanes;
    set_phase($sformatf("lane %0d open, the waiting header goes on", open));
    tag_want_lane[tag] = open;
    beats = beats_total;
    write_fence(all_lanes & ~(8'h1 << open));
    for (int wait_cycle = 0; wait_cycle < 1000 && beats_total == beats; wait_cycle++) @(negedge clk);
    if (beats_total == beats) fail("the loader took no beat within 1000 cycles of a lane opening");
    while (tag_active[tag]) @(negedge clk);

    set_phase("fences lifted");
    write_fence(8'h00);
    plan_blocks(3, 2);
    finish_traffic();
    if (blocks_cut != 1) fail($sformatf("%0d blocks cut, 1 expected", blocks_cut));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    for (int tag = 0; tag < 256; tag++) begin
      tag_active[tag]   = 1'b0;
      tag_reported[tag] = 1'b0;
      tag_lane[tag]     = -1;
      tag_barred[tag]   = '0;
    end
    for (int lane = 0; lane < MAX_LANES; lane++) quiet_since[lane] = 0.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (rng == 0) rng = 32'h1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "cut_fenced":     test_cut_fenced();
      "cut_all_fenced": test_cut_all_fenced();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
