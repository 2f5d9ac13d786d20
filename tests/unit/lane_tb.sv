// ============================================================================
// lane_tb.sv : Coding lane against the reference model's streams
// ============================================================================

module lane_tb;

  localparam int MAX_BEATS  = 65536;
  localparam int MAX_WORDS  = 262144;
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_PASSES = 43;

  // ==========================================================================
  // Clock, reset and options
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  string in_file;
  string exp_file;
  int    ready_pct;
  int    seed;
  int    bypass;

  initial begin
    if (!$value$plusargs("in=%s", in_file)) begin
      in_file = "tests/cases/short.in.hex";
    end
    if (!$value$plusargs("exp=%s", exp_file)) begin
      exp_file = "tests/cases/short.exp.hex";
    end
    if (!$value$plusargs("ready=%d", ready_pct)) begin
      ready_pct = 70;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("bypass=%d", bypass)) begin
      bypass = 1;
    end
    void'($urandom(seed));
  end

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic         load_free;
  logic         load_claim = 1'b0;
  logic         load_we    = 1'b0;
  logic [7:0]   load_addr  = 8'd0;
  logic [127:0] load_data  = 128'd0;
  logic         load_done  = 1'b0;
  logic [16:0]  load_info  = 17'd0;
  logic         out_valid;
  logic         out_ready  = 1'b0;
  logic [63:0]  out_data;
  logic [1:0]   out_kind;
  logic [7:0]   out_tag;
  logic [5:0]   out_pass;
  logic [3:0]   out_bytes;
  logic [14:0]  out_len;
  logic [25:0]  out_dist;
  logic         lane_busy;

  coding_lane dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .load_free  (load_free),
    .load_claim (load_claim),
    .load_we    (load_we),
    .load_addr  (load_addr),
    .load_data  (load_data),
    .load_done  (load_done),
    .load_info  (load_info),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_kind   (out_kind),
    .out_tag    (out_tag),
    .out_pass   (out_pass),
    .out_bytes  (out_bytes),
    .out_len    (out_len),
    .out_dist   (out_dist),
    .lane_busy  (lane_busy)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  // A beat line is the start-of-block digit and 64 data bits. Lines past the
  // end of the file keep the marker value in their top digit.
  logic [67:0] beats [MAX_BEATS];
  logic [63:0] words [MAX_WORDS];
  int          num_beats;
  int          num_blocks;

  // Expected results by block and pass
  logic [7:0]  exp_tag        [MAX_BLOCKS];
  logic [13:0] exp_record     [MAX_BLOCKS];
  int          exp_passes     [MAX_BLOCKS];
  int          exp_decisions  [MAX_BLOCKS];
  int          exp_length     [MAX_BLOCKS][MAX_PASSES];
  logic [25:0] exp_dist       [MAX_BLOCKS][MAX_PASSES];
  int          exp_first_word [MAX_BLOCKS][MAX_PASSES];

  task automatic read_cases();
    int w;
    int b;
    for (int i = 0; i < MAX_BEATS; i++) begin
      beats[i] = {4'hF, 64'd0};
    end
    $readmemh(in_file, beats);
    num_beats = 0;
    while ((num_beats < MAX_BEATS) && (beats[num_beats][67:64] != 4'hF)) begin
      num_beats++;
    end

    $readmemh(exp_file, words);
    w = 0;
    b = 0;
    while (words[w][63:56] == 8'hB1) begin
      exp_tag[b]       = words[w][7:0];
      exp_passes[b]    = int'(words[w][15:8]);
      exp_record[b]    = words[w][29:16];
      exp_decisions[b] = int'(words[w][55:32]);
      w++;
      for (int n = 0; n < exp_passes[b]; n++) begin
        if ((words[w][63:56] != 8'hA5) || (int'(words[w][5:0]) != n)) begin
          $error("expected file: pass word %0d of block %0d out of place", n, b);
        end
        exp_length[b][n]     = int'(words[w][22:8]);
        exp_dist[b][n]       = words[w][48:23];
        exp_first_word[b][n] = w + 1;
        w += 1 + (exp_length[b][n] + 7) / 8;
      end
      b++;
    end
    if (words[w][63:56] != 8'hEE) begin
      $error("expected file: no end word after %0d blocks", b);
    end
    num_blocks = b;
  endtask

  // ==========================================================================
  // Loader
  // ==========================================================================

  // Blocks go in as the loader sends them: a claim, one buffer word every
  // other cycle, then load_done with the header fields and the top plane.
  // Inputs change on the falling edge, clear of the lane's gated clock.
  int done_cycle [MAX_BLOCKS];
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic load_block(input int first_beat, input int block);
    logic [63:0] header;
    logic [14:0] magnitude_or;
    logic [3:0]  top_plane;

    header       = beats[first_beat][63:0];
    magnitude_or = 15'd0;
    for (int i = 1; i <= 512; i++) begin
      for (int j = 0; j < 4; j++) begin
        magnitude_or |= beats[first_beat + i][16*j +: 15];
      end
    end
    top_plane = 4'd0;
    for (int p = 0; p < 15; p++) begin
      if (magnitude_or[p]) begin
        top_plane = 4'(p);
      end
    end

    @(negedge clk);
    while (!load_free) begin
      @(negedge clk);
    end
    load_claim <= 1'b1;
    @(negedge clk);
    load_claim <= 1'b0;
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      load_we   <= 1'b1;
      load_addr <= 8'(i);
      load_data <= {beats[first_beat + 2 + 2*i][63:0], beats[first_beat + 1 + 2*i][63:0]};
      @(negedge clk);
      load_we   <= 1'b0;
    end
    load_done <= 1'b1;
    load_info <= {1'b0, bypass[0], header[9:8], header[7:0], magnitude_or == 15'd0, top_plane};
    done_cycle[block] = cycle;
    @(negedge clk);
    load_done <= 1'b0;
    // The loader sees load_free one cycle late
    @(negedge clk);
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int block_now;
  int errors;
  int passed;
  int failed;
  int block_errors;
  int got_bytes  [MAX_PASSES];
  bit pass_ended [MAX_PASSES];
  int last_block_cycle;
  int total_cycles;
  longint total_decisions;

  always @(posedge clk) begin
    out_ready <= ($urandom % 100) < ready_pct;
  end

  task automatic check_bytes(input int n);
    for (int k = 0; k < 8; k++) begin
      logic [7:0] expected;
      int         position;
      position = got_bytes[out_pass] + k;
      if (k < n) begin
        expected = words[exp_first_word[block_now][out_pass] + position / 8][8 * (position % 8) +: 8];
        if (out_data[8*k +: 8] != expected) begin
          $error("block %0d pass %0d byte %0d: %02x, expected %02x", block_now, out_pass, position, out_data[8*k +: 8], expected);
          block_errors++;
        end
      end else if (out_data[8*k +: 8] != 8'd0) begin
        $error("block %0d pass %0d: byte lane %0d above out_bytes not zero", block_now, out_pass, k);
        block_errors++;
      end
    end
    got_bytes[out_pass] += n;
  endtask

  task automatic close_pass();
    int n;
    n = int'(out_pass);
    if (pass_ended[n]) begin
      $error("block %0d pass %0d: second pass end", block_now, n);
      block_errors++;
    end
    pass_ended[n] = 1'b1;
    if ((int'(out_len) != exp_length[block_now][n]) || (got_bytes[n] != exp_length[block_now][n])) begin
      $error("block %0d pass %0d: length %0d with %0d bytes, expected %0d", block_now, n, out_len, got_bytes[n], exp_length[block_now][n]);
      block_errors++;
    end
    if (out_dist != exp_dist[block_now][n]) begin
      $error("block %0d pass %0d: distortion %0d, expected %0d", block_now, n, $signed(out_dist), $signed(exp_dist[block_now][n]));
      block_errors++;
    end
  endtask

  task automatic close_block();
    int start;
    for (int n = 0; n < exp_passes[block_now]; n++) begin
      if (!pass_ended[n]) begin
        $error("block %0d: pass %0d missing at the block record", block_now, n);
        block_errors++;
      end
    end
    if ((out_data[13:0] != exp_record[block_now]) || (out_data[63:14] != 50'd0)) begin
      $error("block %0d: record %04x, expected %04x", block_now, out_data[13:0], exp_record[block_now]);
      block_errors++;
    end
    start = (done_cycle[block_now] > last_block_cycle) ? done_cycle[block_now] : last_block_cycle;
    $display("lane_tb: block %0d tag %0d passes %0d decisions %0d cycles %0d decisions/cycle %0.2f",
             block_now, exp_tag[block_now], exp_passes[block_now], exp_decisions[block_now], cycle - start,
             real'(exp_decisions[block_now]) / real'(cycle - start));
    total_cycles    += cycle - start;
    total_decisions += exp_decisions[block_now];
    last_block_cycle = cycle;
    if (block_errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
    errors += block_errors;
    block_errors = 0;
    for (int n = 0; n < MAX_PASSES; n++) begin
      got_bytes[n]  = 0;
      pass_ended[n] = 1'b0;
    end
    block_now++;
  endtask

  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      if (block_now >= num_blocks) begin
        $error("word after the last block");
        errors++;
      end else begin
        if (out_tag != exp_tag[block_now]) begin
          $error("block %0d: tag %0d, expected %0d", block_now, out_tag, exp_tag[block_now]);
          block_errors++;
        end
        if ((out_kind != 2'd3) && (int'(out_pass) >= exp_passes[block_now])) begin
          $error("block %0d: pass %0d beyond the pass count", block_now, out_pass);
          block_errors++;
        end else begin
          case (out_kind)
            2'd0: begin
              if (out_bytes != 4'd8) begin
                $error("block %0d pass %0d: DATA word with %0d bytes", block_now, out_pass, out_bytes);
                block_errors++;
              end
              check_bytes(8);
            end
            2'd1: begin
              if ((out_bytes == 4'd0) || (out_bytes > 4'd8)) begin
                $error("block %0d pass %0d: END word with %0d bytes", block_now, out_pass, out_bytes);
                block_errors++;
              end
              check_bytes(int'(out_bytes));
              close_pass();
            end
            2'd2: begin
              if ((out_bytes != 4'd0) || (out_data != 64'd0)) begin
                $error("block %0d pass %0d: EMPTY word carries data", block_now, out_pass);
                block_errors++;
              end
              close_pass();
            end
            default: begin
              close_block();
            end
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int beat;
    int block;
    int timeout;

    read_cases();
    block_now        = 0;
    errors           = 0;
    passed           = 0;
    failed           = 0;
    block_errors     = 0;
    last_block_cycle = 0;
    total_cycles     = 0;
    total_decisions  = 0;
    cycle            = 0;
    for (int n = 0; n < MAX_PASSES; n++) begin
      got_bytes[n]  = 0;
      pass_ended[n] = 1'b0;
    end

    repeat (5) @(negedge clk);
    rst <= 1'b0;

    beat  = 0;
    block = 0;
    while (beat < num_beats) begin
      if (beats[beat][67:64] != 4'h1) begin
        $error("input file: beat %0d is not a header", beat);
        errors++;
        break;
      end
      load_block(beat, block);
      beat += 513;
      block++;
    end
    if (block != num_blocks) begin
      $error("input file has %0d blocks, expected file %0d", block, num_blocks);
      errors++;
    end

    timeout = 0;
    while ((block_now < num_blocks) && (timeout < 200000)) begin
      @(posedge clk);
      timeout++;
    end
    if (block_now < num_blocks) begin
      $error("timeout with %0d of %0d blocks out", block_now, num_blocks);
      errors++;
      failed += num_blocks - block_now;
    end
    repeat (20) @(posedge clk);
    if (out_valid || lane_busy) begin
      $error("lane still busy after the last block");
      errors++;
    end

    $display("lane_tb: %s, %0d blocks, %0d cycles, %0.2f decisions/cycle, %0d errors",
             in_file, num_blocks, total_cycles, real'(total_decisions) / real'(total_cycles), errors);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
