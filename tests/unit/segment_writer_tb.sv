// ============================================================================
// segment_writer_tb.sv : segment writer testbench with random streams
// ============================================================================

module segment_writer_tb;

  localparam int REGIONS    = 3;
  localparam int MAX_PASSES = 43;
  localparam int PATIENCE   = 20000;

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_END   = 2'd1;
  localparam logic [1:0] KIND_EMPTY = 2'd2;
  localparam logic [1:0] KIND_BLOCK = 2'd3;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk;
  logic        rst;

  logic [1:0]  count     [REGIONS];
  logic [7:0]  byte0     [REGIONS];
  logic [7:0]  byte1     [REGIONS];
  logic        ready     [REGIONS];
  logic        done      [REGIONS];
  logic [14:0] length    [REGIONS];
  logic        pass_go   [REGIONS];
  logic [5:0]  pass      [REGIONS];
  logic        pass_end  [REGIONS];
  logic [25:0] distortion      [REGIONS];

  logic [7:0]  block_tag;
  logic        block_end;
  logic [3:0]  block_zero_planes;
  logic [5:0]  block_pass_count;
  logic [1:0]  block_band;
  logic        block_bypass;
  logic        block_slice_causal;
  logic        block_sent;

  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic [1:0]  out_kind;
  logic [7:0]  out_tag;
  logic [5:0]  out_pass;
  logic [3:0]  out_bytes;
  logic [14:0] out_len;
  logic [25:0] out_dist;

  segment_writer dut (
    .clk                (clk),
    .rst                (rst),
    .sp_count           (count[0]),
    .sp_byte0           (byte0[0]),
    .sp_byte1           (byte1[0]),
    .sp_ready           (ready[0]),
    .sp_done            (done[0]),
    .sp_length          (length[0]),
    .sp_begin           (pass_go[0]),
    .sp_pass            (pass[0]),
    .sp_end             (pass_end[0]),
    .sp_dist            (distortion[0]),
    .mr_count           (count[1]),
    .mr_byte0           (byte0[1]),
    .mr_byte1           (byte1[1]),
    .mr_ready           (ready[1]),
    .mr_done            (done[1]),
    .mr_length          (length[1]),
    .mr_begin           (pass_go[1]),
    .mr_pass            (pass[1]),
    .mr_end             (pass_end[1]),
    .mr_dist            (distortion[1]),
    .cu_count           (count[2]),
    .cu_byte0           (byte0[2]),
    .cu_byte1           (byte1[2]),
    .cu_ready           (ready[2]),
    .cu_done            (done[2]),
    .cu_length          (length[2]),
    .cu_begin           (pass_go[2]),
    .cu_pass            (pass[2]),
    .cu_end             (pass_end[2]),
    .cu_dist            (distortion[2]),
    .block_tag          (block_tag),
    .block_end          (block_end),
    .block_zero_planes  (block_zero_planes),
    .block_pass_count   (block_pass_count),
    .block_band         (block_band),
    .block_bypass       (block_bypass),
    .block_slice_causal (block_slice_causal),
    .block_sent         (block_sent),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_kind           (out_kind),
    .out_tag            (out_tag),
    .out_pass           (out_pass),
    .out_bytes          (out_bytes),
    .out_len            (out_len),
    .out_dist           (out_dist)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Run settings and block plan
  // ==========================================================================

  int          seed;
  int          blocks_wanted;
  int          stall_level;
  int          block_number;
  int          top_plane;
  logic        all_zero;
  logic [14:0] plan_length [MAX_PASSES];
  logic [25:0] plan_dist   [MAX_PASSES];
  logic        running;
  logic        region_finished [REGIONS];

  // Segment bytes and distortions follow from block, pass and position
  function automatic logic [31:0] mix(input int a, input int b, input int c);
    logic [31:0] x;
    x = (32'(a) * 32'h9E3779B1) ^ (32'(b) * 32'h85EBCA6B) ^ (32'(c) * 32'hC2B2AE35);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic logic [7:0] segment_byte(input int block, input int index, input int position);
    logic [31:0] x;
    x = mix(block, index, position);
    return x[7:0];
  endfunction

  function automatic int pick_length();
    int choice;
    choice = $urandom_range(99);
    if (choice < 15) begin
      return 0;
    end else if (choice < 40) begin
      return $urandom_range(1, 9);
    end else if (choice < 50) begin
      return 8 * $urandom_range(1, 12);
    end else if (choice < 95) begin
      return $urandom_range(10, 400);
    end
    return $urandom_range(600, 3000);
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("blocks=%d", blocks_wanted)) begin
      blocks_wanted = 60;
    end
    void'($urandom(seed));
    rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
  end

  // ==========================================================================
  // Block controller
  // ==========================================================================

  typedef enum logic [1:0] {
    PLAN    = 2'd0,
    RUN     = 2'd1,
    SENDING = 2'd2,
    FINISH  = 2'd3
  } control_t;

  control_t control;
  logic     all_finished;

  always_comb begin
    all_finished = 1'b1;
    for (int region = 0; region < REGIONS; region++) begin
      all_finished = all_finished & region_finished[region];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      control            <= PLAN;
      running            <= 1'b0;
      block_number       <= 0;
      block_tag          <= 8'd0;
      block_end          <= 1'b0;
      block_zero_planes  <= 4'd0;
      block_pass_count   <= 6'd0;
      block_band         <= 2'd0;
      block_bypass       <= 1'b0;
      block_slice_causal <= 1'b0;
      stall_level        <= 0;
    end else begin
      block_end <= 1'b0;
      case (control)
        PLAN    : begin
          if (block_number == blocks_wanted) begin
            control <= FINISH;
          end else begin
            all_zero  = ($urandom_range(9) == 0);
            top_plane = ($urandom_range(7) == 0) ? $urandom_range(5, 14) : $urandom_range(0, 3);
            for (int index = 0; index < MAX_PASSES; index++) begin
              plan_length[index] = 15'(pick_length());
              plan_dist[index]   = 26'(mix(block_number, index, 77));
            end
            block_tag          <= 8'(block_number);
            block_zero_planes  <= all_zero ? 4'd15 : 4'(14 - top_plane);
            block_pass_count   <= all_zero ? 6'd0 : 6'(1 + 3 * top_plane);
            block_band         <= 2'($urandom_range(3));
            block_bypass       <= 1'($urandom_range(1));
            block_slice_causal <= 1'($urandom_range(1));
            case ($urandom_range(3))
              0       : stall_level <= 0;
              1       : stall_level <= 8;
              2       : stall_level <= 14;
              default : stall_level <= 18;
            endcase
            running            <= 1'b1;
            control            <= RUN;
          end
        end
        RUN     : begin
          if (all_finished & ~running) begin
            block_end <= 1'b1;
            control   <= SENDING;
          end
          running <= 1'b0;
        end
        SENDING : begin
          if (block_sent) begin
            block_number <= block_number + 1;
            control      <= PLAN;
          end
        end
        default : begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Coder emulation, one for each region
  // ==========================================================================

  // Region 0 codes passes 1, 4, 7 ..; region 1 passes 2, 5 ..; region 2
  // passes 0, 3, 6 .., as the lane does. As in the coder, done follows a
  // cycle with ready high.

  for (genvar region = 0; region < REGIONS; region++) begin : g_coder

    typedef enum logic [2:0] {
      WAIT  = 3'd0,
      BEGIN = 3'd1,
      BYTES = 3'd2,
      TAIL  = 3'd3,
      CLOSE = 3'd4
    } coder_t;

    coder_t coder;
    int     index;
    int     sent;
    int     delay;
    logic   length_told;
    logic   dist_told;

    always @(posedge clk) begin
      if (rst) begin
        coder                   <= WAIT;
        index                   <= 0;
        sent                    <= 0;
        delay                   <= 0;
        length_told             <= 1'b0;
        dist_told               <= 1'b0;
        count[region]           <= 2'd0;
        byte0[region]           <= 8'd0;
        byte1[region]           <= 8'd0;
        done[region]            <= 1'b0;
        length[region]          <= 15'd0;
        pass_go[region]         <= 1'b0;
        pass[region]            <= 6'd0;
        pass_end[region]        <= 1'b0;
        distortion[region]            <= 26'd0;
        region_finished[region] <= 1'b1;
      end else begin
        done[region]     <= 1'b0;
        pass_go[region]  <= 1'b0;
        pass_end[region] <= 1'b0;
        case (coder)
          WAIT  : begin
            if (running) begin
              index                   <= (region == 2) ? 0 : region + 1;
              region_finished[region] <= 1'b0;
              coder                   <= BEGIN;
            end
          end
          BEGIN : begin
            if (all_zero | (index >= 1 + 3 * top_plane)) begin
              region_finished[region] <= 1'b1;
              coder                   <= WAIT;
            end else begin
              pass_go[region] <= 1'b1;
              pass[region]    <= 6'(index);
              sent            <= 0;
              length_told     <= 1'b0;
              dist_told       <= 1'b0;
              delay           <= $urandom_range(2, 6);
              coder           <= BYTES;
            end
          end
          BYTES : begin
            automatic int taken;
            automatic int offer;
            taken = (ready[region] & (count[region] != 2'd0)) ? int'(count[region]) : 0;
            if (delay != 0) begin
              delay <= delay - 1;
            end else if ((count[region] == 2'd0) | ready[region]) begin
              offer = $urandom_range(0, 2);
              if (offer > int'(plan_length[index]) - sent - taken) begin
                offer = int'(plan_length[index]) - sent - taken;
              end
              count[region] <= 2'(offer);
              byte0[region] <= segment_byte(block_number, index, sent + taken);
              byte1[region] <= segment_byte(block_number, index, sent + taken + 1);
              if (sent + taken == int'(plan_length[index])) begin
                count[region] <= 2'd0;
                delay         <= $urandom_range(1, 4);
                coder         <= TAIL;
              end
            end
            sent <= sent + taken;
            if (~dist_told & ($urandom_range(99) == 0)) begin
              pass_end[region] <= 1'b1;
              distortion[region]     <= plan_dist[index];
              dist_told        <= 1'b1;
            end
          end
          TAIL  : begin
            if (delay != 0) begin
              delay <= delay - 1;
            end else if (~length_told) begin
              if (ready[region]) begin
                done[region]   <= 1'b1;
                length[region] <= plan_length[index];
                length_told    <= 1'b1;
                delay          <= $urandom_range(0, 3);
              end
            end else if (~dist_told) begin
              pass_end[region] <= 1'b1;
              distortion[region]     <= plan_dist[index];
              dist_told        <= 1'b1;
            end else begin
              index <= index + 3;
              coder <= BEGIN;
            end
          end
          default : begin
            coder <= WAIT;
          end
        endcase
      end
    end

  end

  // ==========================================================================
  // Stream checker
  // ==========================================================================

  int unsigned words_seen [MAX_PASSES];
  logic        pass_closed [MAX_PASSES];
  int unsigned words;
  int unsigned data_bytes;
  int unsigned empties;
  int unsigned blocks_seen;
  int unsigned idle;
  logic        held;
  logic [63:0] held_data;
  logic [1:0]  held_kind;
  logic [5:0]  held_pass;
  logic [63:0] record;

  always @(posedge clk) begin
    if (rst) begin
      out_ready   <= 1'b0;
      words       = 0;
      data_bytes  = 0;
      empties     = 0;
      blocks_seen = 0;
      idle        = 0;
      held        = 1'b0;
      for (int index = 0; index < MAX_PASSES; index++) begin
        words_seen[index]  = 0;
        pass_closed[index] = 1'b0;
      end
    end else begin
      out_ready <= ($urandom_range(19) >= stall_level);
      idle++;

      if (held & (~out_valid | (out_data != held_data) | (out_kind != held_kind) | (out_pass != held_pass))) begin
        $fatal(1, "segment_writer_tb: a waiting word changed or was withdrawn");
      end
      held      = out_valid & ~out_ready;
      held_data = out_data;
      held_kind = out_kind;
      held_pass = out_pass;

      if (out_valid & out_ready) begin
        automatic int index = int'(out_pass);
        automatic int base;
        automatic int expected_bytes;
        words++;
        idle = 0;
        if (out_tag != block_tag) begin
          $fatal(1, "segment_writer_tb: tag %h, block %h", out_tag, block_tag);
        end
        if (out_kind == KIND_BLOCK) begin
          record = {50'd0, block_slice_causal, block_bypass, block_band, block_pass_count, block_zero_planes};
          if (control != SENDING) begin
            $fatal(1, "segment_writer_tb: block word before block end");
          end
          if ((out_data != record) | (out_pass != 6'd0) | (out_bytes != 4'd0) | (out_len != 15'd0) | (out_dist != 26'd0)) begin
            $fatal(1, "segment_writer_tb: block word %h, expected %h", out_data, record);
          end
          for (int pass_index = 0; pass_index < MAX_PASSES; pass_index++) begin
            if ((pass_index < int'(block_pass_count)) != pass_closed[pass_index]) begin
              $fatal(1, "segment_writer_tb: block word while pass %0d is not complete", pass_index);
            end
            words_seen[pass_index]  = 0;
            pass_closed[pass_index] = 1'b0;
          end
          blocks_seen++;
        end else begin
          if (pass_closed[index] | (index >= int'(block_pass_count))) begin
            $fatal(1, "segment_writer_tb: word for pass %0d, which is closed or not in the block", index);
          end
          base           = 8 * int'(words_seen[index]);
          expected_bytes = int'(plan_length[index]) - base;
          if (expected_bytes > 8) begin
            expected_bytes = 8;
          end
          if ((out_kind == KIND_EMPTY) != (plan_length[index] == 15'd0)) begin
            $fatal(1, "segment_writer_tb: pass %0d of length %0d sent kind %0d", index, plan_length[index], out_kind);
          end
          if ((out_kind == KIND_END) != ((plan_length[index] != 15'd0) & (base + 8 >= int'(plan_length[index])))) begin
            $fatal(1, "segment_writer_tb: pass %0d word %0d has kind %0d", index, words_seen[index], out_kind);
          end
          if (int'(out_bytes) != expected_bytes) begin
            $fatal(1, "segment_writer_tb: pass %0d word %0d has %0d bytes, expected %0d", index, words_seen[index], out_bytes, expected_bytes);
          end
          for (int position = 0; position < 8; position++) begin
            automatic logic [7:0] reference;
            reference = (position < expected_bytes) ? segment_byte(block_number, index, base + position) : 8'd0;
            if (out_data[8 * position +: 8] != reference) begin
              $fatal(1, "segment_writer_tb: pass %0d byte %0d is %h, expected %h", index, base + position, out_data[8 * position +: 8], reference);
            end
          end
          if (out_kind == KIND_DATA) begin
            if ((out_len != 15'd0) | (out_dist != 26'd0)) begin
              $fatal(1, "segment_writer_tb: DATA word with a record");
            end
          end else begin
            if ((out_len != plan_length[index]) | (out_dist != plan_dist[index])) begin
              $fatal(1, "segment_writer_tb: pass %0d record %0d %h, expected %0d %h", index, out_len, out_dist, plan_length[index], plan_dist[index]);
            end
            pass_closed[index] = 1'b1;
          end
          if (out_kind == KIND_EMPTY) begin
            empties++;
          end
          data_bytes += expected_bytes;
          words_seen[index]++;
        end
      end

      if (idle > PATIENCE) begin
        $fatal(1, "segment_writer_tb: no word for %0d cycles in block %0d", PATIENCE, block_number);
      end
    end
  end

  // ==========================================================================
  // Coverage and end of run
  // ==========================================================================

  int unsigned cover_region_full;
  int unsigned cover_queue_full;
  int unsigned cover_conflict;
  int unsigned cover_held_bytes;
  int unsigned cycles;

  always @(posedge clk) begin
    if (rst) begin
      cover_region_full = 0;
      cover_queue_full  = 0;
      cover_conflict    = 0;
      cover_held_bytes  = 0;
      cycles            = 0;
    end else begin
      cycles++;
      if ((dut.g_region[0].used_q == 7'd64) | (dut.g_region[2].used_q == 8'd128)) begin
        cover_region_full++;
      end
      if ((dut.g_region[0].closed_q & dut.g_region[0].open_q) | (dut.g_region[1].closed_q & dut.g_region[1].open_q) |
          (dut.g_region[2].closed_q & dut.g_region[2].open_q)) begin
        cover_queue_full++;
      end
      if (dut.read_needs_port & dut.write_any) begin
        cover_conflict++;
      end
      for (int region = 0; region < REGIONS; region++) begin
        if (~ready[region] & (count[region] != 2'd0)) begin
          cover_held_bytes++;
        end
      end
      if (control == FINISH) begin
        $display("segment_writer_tb: %0d blocks, %0d words, %0d bytes, %0d empty passes, %0d cycles",
                 blocks_seen, words, data_bytes, empties, cycles);
        $display("segment_writer_tb: region full %0d, pass behind a closed one %0d, port conflicts %0d, bytes held %0d",
                 cover_region_full, cover_queue_full, cover_conflict, cover_held_bytes);
        if ((blocks_seen != blocks_wanted) | (cover_region_full == 0) | (cover_queue_full == 0) |
            (cover_conflict == 0) | (cover_held_bytes == 0)) begin
          $fatal(1, "segment_writer_tb: run incomplete or a case was not reached");
        end
        $display("segment_writer_tb: PASS");
        $finish;
      end
    end
  end

endmodule
