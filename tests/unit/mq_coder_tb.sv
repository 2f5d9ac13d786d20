// ============================================================================
// mq_coder_tb.sv : MQ coder testbench against model vectors
// ============================================================================

module mq_coder_tb;

  localparam int STIMULUS_DEPTH = 1 << 21;
  localparam int EXPECTED_DEPTH = 1 << 20;
  localparam int PATIENCE       = 200000;

  localparam logic [3:0] OP_START    = 4'd1;
  localparam logic [3:0] OP_DECISION = 4'd2;
  localparam logic [3:0] OP_RAW      = 4'd3;
  localparam logic [3:0] OP_FLUSH    = 4'd4;
  localparam logic [3:0] OP_END      = 4'd15;

  localparam logic [2:0] PHASE_RUN  = 3'd0;
  localparam logic [2:0] PHASE_LAST = 3'd3;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk;
  logic        rst;
  logic        start;
  logic        raw;
  logic        dec_valid;
  logic [4:0]  dec_ctx;
  logic        dec_bit;
  logic        raw_valid;
  logic [3:0]  raw_count;
  logic [7:0]  raw_bits;
  logic        flush;
  logic        in_ready;
  logic [1:0]  out_count;
  logic [7:0]  out_byte0;
  logic [7:0]  out_byte1;
  logic        out_ready;
  logic        done;
  logic [14:0] length;

  mq_coder dut (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .raw       (raw),
    .dec_valid (dec_valid),
    .dec_ctx   (dec_ctx),
    .dec_bit   (dec_bit),
    .raw_valid (raw_valid),
    .raw_count (raw_count),
    .raw_bits  (raw_bits),
    .flush     (flush),
    .in_ready  (in_ready),
    .out_count (out_count),
    .out_byte0 (out_byte0),
    .out_byte1 (out_byte1),
    .out_ready (out_ready),
    .done      (done),
    .length    (length)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] stimulus [STIMULUS_DEPTH];
  logic [31:0] expected [EXPECTED_DEPTH];
  int          seed;

  initial begin
    string stimulus_file;
    string expected_file;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "mq_coder_tb: +stimulus=FILE is required");
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "mq_coder_tb: +expected=FILE is required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    void'($urandom(seed));
    rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  int unsigned stimulus_index;
  logic        pass_open;
  logic        finished;
  logic [3:0]  gap_level;
  logic [3:0]  stall_level;
  logic [31:0] word;

  assign word = stimulus[stimulus_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      start          <= 1'b0;
      raw            <= 1'b0;
      dec_valid      <= 1'b0;
      dec_ctx        <= 5'd0;
      dec_bit        <= 1'b0;
      raw_valid      <= 1'b0;
      raw_count      <= 4'd0;
      raw_bits       <= 8'd0;
      flush          <= 1'b0;
      out_ready      <= 1'b0;
      stimulus_index <= 0;
      pass_open      <= 1'b0;
      finished       <= 1'b0;
      gap_level      <= 4'd0;
      stall_level    <= 4'd0;
    end else begin
      start     <= 1'b0;
      out_ready <= ($urandom_range(15) >= stall_level);

      if (done) begin
        pass_open <= 1'b0;
      end

      if ((dec_valid | raw_valid | flush) & in_ready) begin
        dec_valid      <= 1'b0;
        raw_valid      <= 1'b0;
        flush          <= 1'b0;
        stimulus_index <= stimulus_index + 1;
      end else if (~(dec_valid | raw_valid | flush) & ~start) begin
        case (word[31:28])
          OP_START    : begin
            if (~pass_open) begin
              start          <= 1'b1;
              raw            <= word[0];
              gap_level      <= word[7:4];
              stall_level    <= word[11:8];
              pass_open      <= 1'b1;
              stimulus_index <= stimulus_index + 1;
            end
          end
          OP_DECISION : begin
            if ($urandom_range(15) >= gap_level) begin
              dec_valid <= 1'b1;
              dec_ctx   <= word[12:8];
              dec_bit   <= word[0];
              flush     <= word[16];
            end
          end
          OP_RAW      : begin
            if ($urandom_range(15) >= gap_level) begin
              raw_valid <= 1'b1;
              raw_count <= word[11:8];
              raw_bits  <= word[7:0];
              flush     <= word[16];
            end
          end
          OP_FLUSH    : begin
            if ($urandom_range(15) >= gap_level) begin
              flush <= 1'b1;
            end
          end
          OP_END      : begin
            finished <= ~pass_open;
          end
          default     : begin
            $fatal(1, "mq_coder_tb: bad stimulus word %h at %0d", word, stimulus_index);
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  int unsigned header_index;
  int unsigned received;
  int unsigned passes;
  int unsigned total_bytes;
  int unsigned decisions;
  int unsigned cycles;
  int unsigned idle_cycles;

  function automatic void check_byte(input logic [7:0] value);
    logic [31:0] header;
    logic [31:0] reference;
    header = expected[header_index];
    if (header[31:24] != 8'hA5) begin
      $fatal(1, "mq_coder_tb: byte %h with no pass expected", value);
    end
    if (received >= 32'(header[14:0])) begin
      $fatal(1, "mq_coder_tb: pass %0d: byte %h beyond length %0d", passes, value, header[14:0]);
    end
    reference = expected[header_index + 1 + received];
    if (value != reference[7:0]) begin
      $fatal(1, "mq_coder_tb: pass %0d byte %0d: got %h, expected %h", passes, received, value, reference[7:0]);
    end
    received++;
    total_bytes++;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      header_index = 0;
      received     = 0;
      passes       = 0;
      total_bytes  = 0;
      decisions    = 0;
      cycles       = 0;
      idle_cycles  = 0;
    end else begin
      cycles++;
      idle_cycles++;
      if (dec_valid & in_ready) begin
        decisions++;
      end
      if (out_count > 2'd2) begin
        $fatal(1, "mq_coder_tb: out_count %0d", out_count);
      end
      if (out_ready & (out_count != 2'd0)) begin
        check_byte(out_byte0);
        if (out_count == 2'd2) begin
          check_byte(out_byte1);
        end
        idle_cycles = 0;
      end
      if (done) begin
        if (out_count != 2'd0) begin
          $fatal(1, "mq_coder_tb: done together with bytes");
        end
        if (expected[header_index][31:24] != 8'hA5) begin
          $fatal(1, "mq_coder_tb: done with no pass expected");
        end
        if ((received != 32'(expected[header_index][14:0])) | (length != expected[header_index][14:0])) begin
          $fatal(1, "mq_coder_tb: pass %0d: length %0d, %0d bytes seen, expected %0d",
                 passes, length, received, expected[header_index][14:0]);
        end
        header_index = header_index + 1 + received;
        received     = 0;
        passes++;
        idle_cycles  = 0;
      end
      if (idle_cycles > PATIENCE) begin
        $fatal(1, "mq_coder_tb: no progress for %0d cycles at stimulus %0d", PATIENCE, stimulus_index);
      end
    end
  end

  // ==========================================================================
  // Coverage of the hard cases
  // ==========================================================================

  int unsigned cover_carry_fe;
  int unsigned cover_hazard;
  int unsigned cover_two;
  int unsigned cover_two_seven;
  int unsigned cover_two_ff;
  int unsigned cover_shift_fifteen;
  int unsigned cover_same_context;
  int unsigned cover_mq_drop;
  int unsigned cover_raw_two;
  int unsigned cover_raw_hold;
  int unsigned cover_raw_drop;
  int unsigned cover_stall;
  int unsigned cover_merged_flush;
  logic        hazard_armed;
  logic        last_decision;
  logic [4:0]  last_ctx;

  always @(posedge clk) begin
    if (rst) begin
      cover_carry_fe      = 0;
      cover_hazard        = 0;
      cover_two           = 0;
      cover_two_seven     = 0;
      cover_two_ff        = 0;
      cover_shift_fifteen = 0;
      cover_same_context  = 0;
      cover_mq_drop       = 0;
      cover_raw_two       = 0;
      cover_raw_hold      = 0;
      cover_raw_drop      = 0;
      cover_stall         = 0;
      cover_merged_flush  = 0;
      hazard_armed        = 1'b0;
      last_decision       = 1'b0;
      last_ctx            = 5'd0;
    end else begin
      if (~out_ready & (out_count != 2'd0)) begin
        cover_stall++;
      end
      if (flush & (dec_valid | raw_valid) & in_ready) begin
        cover_merged_flush++;
      end
      if (dut.advance) begin
        if (dut.stage0_decision & last_decision & (dut.stage0_ctx == last_ctx)) begin
          cover_same_context++;
        end
        last_decision = dut.stage0_decision;
        last_ctx      = dut.stage0_ctx;
        if (~dut.raw_mode_q & (dut.phase_q == PHASE_RUN)) begin
          if (hazard_armed & ((dut.stage1_addend != '0) | (dut.stage1_shift != 4'd0))) begin
            if ((dut.ct_q == 4'd7) & (dut.stage1_shift >= 4'd7) & dut.out_first) begin
              cover_hazard++;
            end
            hazard_armed = 1'b0;
          end
          if (dut.buffer_fe & dut.carry & dut.out_first) begin
            cover_carry_fe++;
            hazard_armed = (dut.ct_q == 4'd1) & (dut.stage1_shift == 4'd1);
          end
          if (dut.out_second) begin
            cover_two++;
          end
          if (dut.out_second & dut.reload_seven) begin
            cover_two_seven++;
          end
          if (dut.out_second & dut.next_ff) begin
            cover_two_ff++;
          end
          if (dut.stage1_shift == 4'd15) begin
            cover_shift_fifteen++;
          end
        end
        if (~dut.raw_mode_q & (dut.phase_q == PHASE_LAST) & dut.buffer_ff) begin
          cover_mq_drop++;
        end
        if (dut.raw_mode_q & (dut.phase_q == PHASE_RUN) & dut.stage1_raw & dut.raw_complete_two) begin
          cover_raw_two++;
        end
        if (dut.raw_hold_next & ~dut.raw_hold_q) begin
          cover_raw_hold++;
        end
        if (dut.raw_mode_q & (dut.phase_q == PHASE_LAST) & dut.raw_hold_q & ~dut.raw_partial) begin
          cover_raw_drop++;
        end
      end
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  always @(posedge clk) begin
    if (finished) begin
      if (expected[header_index] != (32'hEE000000 | passes)) begin
        $fatal(1, "mq_coder_tb: %0d passes done, expected list not exhausted", passes);
      end
      $display("mq_coder_tb: %0d passes, %0d decisions, %0d bytes, %0d cycles", passes, decisions, total_bytes, cycles);
      $display("mq_coder_tb: carry into 0xFE %0d, at CT 1 then shift 7 %0d", cover_carry_fe, cover_hazard);
      $display("mq_coder_tb: two byte-outs %0d, first reloads 7 %0d, second reloads 7 %0d", cover_two, cover_two_seven, cover_two_ff);
      $display("mq_coder_tb: shift 15 %0d, same context back to back %0d, final 0xFF dropped %0d",
               cover_shift_fifteen, cover_same_context, cover_mq_drop);
      $display("mq_coder_tb: raw two bytes %0d, raw 0xFF held %0d, raw final 0xFF dropped %0d",
               cover_raw_two, cover_raw_hold, cover_raw_drop);
      $display("mq_coder_tb: stalled output %0d, flush with last item %0d", cover_stall, cover_merged_flush);
      if ((cover_hazard == 0) | (cover_two_seven == 0) | (cover_two_ff == 0) | (cover_shift_fifteen == 0) |
          (cover_same_context == 0) | (cover_mq_drop == 0) | (cover_raw_two == 0) | (cover_raw_hold == 0) |
          (cover_raw_drop == 0) | (cover_stall == 0) | (cover_merged_flush == 0)) begin
        $fatal(1, "mq_coder_tb: a hard case was not reached");
      end
      $display("mq_coder_tb: PASS");
      $finish;
    end
  end

endmodule
