// ============================================================================
// loader_packer_tb.sv : Loader and packer testbench with stub lanes
// ============================================================================

// Runs: +test=throughput, +test=stalls +seed=N, +test=sync +seed=N,
// +test=reset +seed=N

`timescale 1ns / 1ps

module loader_packer_tb;

  parameter int NUM_LANES = 4;

  localparam int BEATS = 512;

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_port;
  logic rst;

  always #0.5555 clk = ~clk;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_port  (rst_port),
    .rst       (rst)
  );

  logic                       coef_valid = 1'b0;
  logic                       coef_ready;
  logic                       coef_sob = 1'b0;
  logic [63:0]                coef_data = '0;
  logic                       cfg_enable = 1'b1;
  logic                       cfg_bypass = 1'b0;
  logic                       cfg_loaded = 1'b0;
  logic [NUM_LANES-1:0]       load_free;
  logic [NUM_LANES-1:0]       load_claim;
  logic [NUM_LANES-1:0]       load_we;
  logic [7:0]                 load_addr;
  logic [127:0]               load_data;
  logic [NUM_LANES-1:0]       load_done;
  logic [16:0]                load_info;
  logic                       count_block_in;
  logic                       count_sync_error;
  logic                       count_block_out;
  logic [NUM_LANES-1:0]       lane_busy;
  logic [NUM_LANES-1:0]       out_valid;
  logic [NUM_LANES-1:0]       out_ready;
  logic [NUM_LANES-1:0][63:0] out_data;
  logic [NUM_LANES-1:0][1:0]  out_kind;
  logic [NUM_LANES-1:0][7:0]  out_tag;
  logic [NUM_LANES-1:0][5:0]  out_pass;
  logic [NUM_LANES-1:0][3:0]  out_bytes;
  logic [NUM_LANES-1:0][14:0] out_len;
  logic [NUM_LANES-1:0][25:0] out_dist;
  logic                       strm_valid;
  logic                       strm_ready = 1'b0;
  logic [63:0]                strm_data;
  logic [1:0]                 strm_kind;
  logic [2:0]                 strm_lane;
  logic [7:0]                 strm_tag;
  logic [5:0]                 strm_pass;
  logic [3:0]                 strm_bytes;
  logic [14:0]                strm_len;
  logic [25:0]                strm_dist;

  coef_loader #(
    .NUM_LANES (NUM_LANES)
  ) u_loader (
    .clk              (clk),
    .rst_port         (rst_port),
    .rst              (rst),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_sob         (coef_sob),
    .coef_data        (coef_data),
    .cfg_enable       (cfg_enable),
    .cfg_bypass       (cfg_bypass),
    .cfg_loaded       (cfg_loaded),
    .load_free        (load_free),
    .load_claim       (load_claim),
    .load_we          (load_we),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .load_done        (load_done),
    .load_info        (load_info),
    .count_block_in   (count_block_in),
    .count_sync_error (count_sync_error)
  );

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    lane_stub #(
      .LATENCY     (10 + 7 * i),
      .GAP_PERCENT (5 * i)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .load_claim (load_claim[i]),
      .load_we    (load_we[i]),
      .load_addr  (load_addr),
      .load_data  (load_data),
      .load_done  (load_done[i]),
      .load_info  (load_info),
      .load_free  (load_free[i]),
      .out_valid  (out_valid[i]),
      .out_ready  (out_ready[i]),
      .out_data   (out_data[i]),
      .out_kind   (out_kind[i]),
      .out_tag    (out_tag[i]),
      .out_pass   (out_pass[i]),
      .out_bytes  (out_bytes[i]),
      .out_len    (out_len[i]),
      .out_dist   (out_dist[i]),
      .lane_busy  (lane_busy[i])
    );
  end

  output_packer #(
    .NUM_LANES (NUM_LANES)
  ) u_packer (
    .clk             (clk),
    .rst_port        (rst_port),
    .rst             (rst),
    .lane_valid      (out_valid),
    .lane_ready      (out_ready),
    .lane_data       (out_data),
    .lane_kind       (out_kind),
    .lane_tag        (out_tag),
    .lane_pass       (out_pass),
    .lane_bytes      (out_bytes),
    .lane_len        (out_len),
    .lane_dist       (out_dist),
    .strm_valid      (strm_valid),
    .strm_ready      (strm_ready),
    .strm_data       (strm_data),
    .strm_kind       (strm_kind),
    .strm_lane       (strm_lane),
    .strm_tag        (strm_tag),
    .strm_pass       (strm_pass),
    .strm_bytes      (strm_bytes),
    .strm_len        (strm_len),
    .strm_dist       (strm_dist),
    .count_block_out (count_block_out)
  );

  // ==========================================================================
  // Test state
  // ==========================================================================

  typedef struct {
    logic [63:0] beats [BEATS];
    logic [7:0]  tag;
    logic [1:0]  band;
    logic        all_zero;
    logic [3:0]  top_plane;
  } block_t;

  string       test_name;
  int          seed;
  int          errors = 0;
  int          valid_gap_percent = 0;
  int          ready_gap_percent = 0;
  int          blocks_checked = 0;
  int          headers_sent = 0;
  int          sync_errors_expected = 0;
  int          block_in_events = 0;
  int          sync_error_events = 0;
  int          block_out_events = 0;
  longint      cycle = 0;
  longint      first_beat_cycle = -1;
  longint      last_block_cycle = 0;
  longint      last_beat_cycle = 0;
  int          blocks_before_reset = 0;
  int          fifo_peak = 0;

  // Beats to send, and blocks the stream must return, by tag
  logic [64:0] send_queue [$];
  block_t      expected [logic [7:0]];
  logic        expected_bypass [logic [7:0]];
  logic        lane_open [NUM_LANES];
  logic [7:0]  lane_tag [NUM_LANES];
  int          lane_count [NUM_LANES];

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  function automatic logic [63:0] random_beat(input int kind, input int beat);
    logic [63:0] value;
    int          bits;
    value = '0;
    for (int j = 0; j < 4; j++) begin
      logic [14:0] magnitude;
      case (kind)
        0: magnitude = 15'd0;
        1: magnitude = 15'h7FFF;
        2: magnitude = (beat == 300 && j == 2) ? 15'd1 : 15'd0;
        default: begin
          bits      = kind - 3;
          magnitude = 15'($urandom) & ((15'd1 << bits) - 15'd1);
        end
      endcase
      value[16*j +: 16] = {1'($urandom), magnitude};
    end
    return value;
  endfunction

  // Queues a block, and expects it unless it is to be cut short
  task automatic queue_block(input logic [7:0] tag, input int kind, input int cut);
    block_t      block;
    logic [14:0] magnitude_or;
    block.tag    = tag;
    block.band   = 2'($urandom);
    magnitude_or = '0;
    for (int n = 0; n < BEATS; n++) begin
      block.beats[n] = random_beat(kind, n);
      for (int j = 0; j < 4; j++) begin
        magnitude_or |= block.beats[n][16*j +: 15];
      end
    end
    block.all_zero  = (magnitude_or == 0);
    block.top_plane = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (magnitude_or[b]) begin
        block.top_plane = 4'(b);
      end
    end
    send_queue.push_back({1'b1, {$urandom, 22'($urandom), block.band, tag}});
    for (int n = 0; n < ((cut > 0) ? cut : BEATS); n++) begin
      send_queue.push_back({1'b0, block.beats[n]});
    end
    headers_sent++;
    if (cut == 0) begin
      if (expected.exists(tag)) begin
        fail($sformatf("bench reuses tag %0d", tag));
      end
      expected[tag] = block;
    end else begin
      sync_errors_expected++;
    end
  endtask

  task automatic queue_stray(input int count);
    for (int n = 0; n < count; n++) begin
      send_queue.push_back({1'b0, {$urandom, $urandom}});
    end
    sync_errors_expected += count;
  endtask

  // ==========================================================================
  // Coefficient sender
  // ==========================================================================

  // Inputs change 0.1 ns after the rising edge; outputs are sampled at the
  // falling edge, where they are stable.
  logic beat_taken;

  always @(negedge clk) begin
    beat_taken = coef_valid && coef_ready;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #0.1;
    if (beat_taken) begin
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      void'(send_queue.pop_front());
      beat_taken      = 1'b0;
      last_beat_cycle = cycle;
    end
    if (send_queue.size() > 0 && (coef_valid || $urandom_range(99) >= valid_gap_percent)) begin
      coef_valid = 1'b1;
      coef_sob   = send_queue[0][64];
      coef_data  = send_queue[0][63:0];
    end else begin
      coef_valid = 1'b0;
    end
    if (ready_gap_percent >= 100) begin
      strm_ready = 1'b0;
    end else begin
      strm_ready = ($urandom_range(99) >= ready_gap_percent);
    end
  end

  // ==========================================================================
  // Stream checker
  // ==========================================================================

  logic         held_valid = 1'b0;
  logic [127:0] held_word;
  logic [127:0] word;

  assign word = {strm_dist, strm_len, strm_bytes, strm_pass, strm_tag, strm_lane, strm_kind, strm_data};

  // Nothing is judged before the reset has acted
  logic reset_seen = 1'b0;

  always @(negedge clk) begin
    if (rst_port || !reset_seen) begin
      held_valid = 1'b0;
    end else begin
      if (held_valid && (!strm_valid || word !== held_word)) begin
        fail("stream word changed before it was taken");
      end
      held_valid = strm_valid && !strm_ready;
      held_word  = word;
      if (strm_valid && strm_ready) begin
        check_word();
      end
    end
    if (reset_seen && !rst) begin
      block_in_events   += int'(count_block_in);
      sync_error_events += int'(count_sync_error);
      block_out_events  += int'(count_block_out);
      if (int'(u_packer.sram_count_q) > fifo_peak) begin
        fifo_peak = int'(u_packer.sram_count_q);
      end
      if (u_loader.take_header) begin
        expected_bypass[u_loader.head_data_q[7:0]] = cfg_bypass;
      end
    end
    if (rst) begin
      reset_seen = 1'b1;
    end
  end

  task automatic check_word();
    int          lane;
    block_t      block;
    logic [25:0] want_dist;
    lane = int'(strm_lane);
    if (lane >= NUM_LANES) begin
      fail($sformatf("strm_lane %0d out of range", lane));
      return;
    end
    if (!lane_open[lane]) begin
      if (!expected.exists(strm_tag)) begin
        fail($sformatf("word of unknown block tag %0d on lane %0d", strm_tag, lane));
        return;
      end
      lane_open[lane]  = 1'b1;
      lane_tag[lane]   = strm_tag;
      lane_count[lane] = 0;
    end
    if (strm_tag !== lane_tag[lane]) begin
      fail($sformatf("lane %0d: tag %0d inside block %0d", lane, strm_tag, lane_tag[lane]));
      return;
    end
    block = expected[strm_tag];
    if (lane_count[lane] < BEATS) begin
      want_dist = {17'd0, block.tag[3:0], block.all_zero, block.top_plane} ^ 26'(lane_count[lane] * 40503);
      if (strm_kind !== 2'd0 || strm_data !== block.beats[lane_count[lane]]
          || strm_pass !== 6'(lane_count[lane]) || strm_bytes !== 4'd8
          || strm_len !== 15'(lane_count[lane])) begin
        fail($sformatf("block %0d word %0d: kind %0d data %h, expected %h", strm_tag,
                       lane_count[lane], strm_kind, strm_data, block.beats[lane_count[lane]]));
      end
      if (strm_dist !== want_dist) begin
        fail($sformatf("block %0d word %0d: sideband dist %h", strm_tag, lane_count[lane], strm_dist));
      end
      lane_count[lane]++;
    end else begin
      logic [16:0] info;
      info = {1'b0, expected_bypass.exists(strm_tag) ? expected_bypass[strm_tag] : 1'bx,
              block.band, block.tag, block.all_zero, block.top_plane};
      if (strm_kind !== 2'd3 || strm_data !== {47'd0, info}) begin
        fail($sformatf("block %0d record: kind %0d data %h, expected %h", strm_tag, strm_kind,
                       strm_data, info));
      end
      expected.delete(strm_tag);
      lane_open[lane]  = 1'b0;
      blocks_checked++;
      last_block_cycle = cycle;
    end
  endtask

  // ==========================================================================
  // Reset behavior of the ports
  // ==========================================================================

  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(negedge clk) begin
    if (reset_edges >= 3 && (coef_ready !== 1'b0 || strm_valid !== 1'b0)) begin
      fail("coef_ready or strm_valid high three edges into reset");
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic reset_core(input int cycles);
    @(posedge clk);
    #0.1;
    rst_n      = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    cfg_loaded = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("stream incomplete: %0d beats unsent, %0d blocks missing",
                     send_queue.size(), expected.size()));
    end
  endtask

  int tag_counter = 0;

  function automatic logic [7:0] next_tag();
    tag_counter++;
    return 8'(tag_counter);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "throughput";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_open[i] = 1'b0;
    end

    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #0.1;
    cfg_loaded = 1'b1;

    case (test_name)
      "throughput": begin
        for (int b = 0; b < 40; b++) begin
          queue_block(next_tag(), 3 + (b % 16), 0);
        end
        drain(40 * 600);
        // The port takes one beat a cycle. The stub lanes return every beat,
        // so the stream runs at one word a cycle too.
        $display("FIGURE cycles %0d", last_beat_cycle - first_beat_cycle + 1);
        $display("FIGURE stream_cycles %0d", last_block_cycle - first_beat_cycle + 1);
        if (last_beat_cycle - first_beat_cycle + 1 > 40 * 513 + 20) begin
          fail($sformatf("throughput: %0d cycles for 40 blocks",
                         last_beat_cycle - first_beat_cycle + 1));
        end
      end

      "stalls": begin
        valid_gap_percent = 20;
        for (int round = 0; round < 6; round++) begin
          ready_gap_percent = (round % 2 == 0) ? 60 : 10;
          for (int b = 0; b < 5; b++) begin
            queue_block(next_tag(), $urandom_range(18), 0);
          end
          // A long stop on the stream fills the memory of the FIFO
          repeat (1500) @(posedge clk);
          ready_gap_percent = 100;
          repeat (1200) @(posedge clk);
          ready_gap_percent = 30;
          drain(40000);
        end
        if (fifo_peak != 256) begin
          fail($sformatf("FIFO memory peaked at %0d words, never full", fifo_peak));
        end
      end

      "sync": begin
        valid_gap_percent = 10;
        ready_gap_percent = 10;
        queue_stray(3);
        queue_block(next_tag(), 5, 0);
        queue_block(next_tag(), 9, 200);
        queue_block(next_tag(), 0, 0);
        queue_block(next_tag(), 1, 0);
        queue_stray(1);
        queue_block(next_tag(), 2, 1);
        queue_block(next_tag(), 14, 0);
        drain(20000);

        // ENABLE low keeps the next header at the sender, and a BYPASS
        // change meets it
        cfg_enable = 1'b0;
        queue_block(next_tag(), 7, 0);
        repeat (300) @(posedge clk);
        if (send_queue.size() != BEATS + 1) begin
          fail($sformatf("loader took %0d beats with ENABLE low", BEATS + 1 - send_queue.size()));
        end
        #0.1;
        cfg_bypass = 1'b1;
        cfg_enable = 1'b1;
        queue_block(next_tag(), 17, 0);
        drain(20000);
        cfg_bypass = 1'b0;
        for (int b = 0; b < 4; b++) begin
          queue_block(next_tag(), 3 + b, 0);
        end
        drain(20000);
      end

      "reset": begin
        valid_gap_percent = 10;
        ready_gap_percent = 20;
        for (int b = 0; b < 6; b++) begin
          queue_block(next_tag(), 3 + b, 0);
        end
        repeat (2000) @(posedge clk);
        reset_core(5);

        // Blocks whose header was taken are lost. The sender resumes in
        // mid-block, so the rest of that block is dropped beat by beat.
        begin
          logic [7:0] queued [$];
          logic [7:0] lost [$];
          int         strays;
          strays = 0;
          while (strays < send_queue.size() && !send_queue[strays][64]) begin
            strays++;
          end
          foreach (send_queue[n]) begin
            if (send_queue[n][64]) begin
              queued.push_back(send_queue[n][7:0]);
            end
          end
          lost.delete();
          foreach (expected[tag]) begin
            if (!(tag inside {queued})) begin
              lost.push_back(tag);
            end
          end
          foreach (lost[n]) begin
            expected.delete(lost[n]);
          end
          sync_errors_expected = strays;
          headers_sent         = queued.size();
        end
        for (int i = 0; i < NUM_LANES; i++) begin
          lane_open[i] = 1'b0;
        end
        blocks_before_reset = blocks_checked;
        block_in_events     = 0;
        sync_error_events   = 0;
        block_out_events    = 0;
        repeat (20) @(posedge clk);
        if (coef_ready !== 1'b0) begin
          fail("coef_ready high before the configuration is loaded");
        end
        #0.1;
        cfg_loaded = 1'b1;
        for (int b = 0; b < 3; b++) begin
          queue_block(next_tag(), 4 + b, 0);
        end
        drain(30000);
      end

      default: begin
        fail({"unknown test ", test_name});
      end
    endcase

    repeat (20) @(posedge clk);
    if (block_in_events != headers_sent) begin
      fail($sformatf("BLOCKS_IN events %0d, headers %0d", block_in_events, headers_sent));
    end
    if (sync_error_events != sync_errors_expected) begin
      fail($sformatf("SYNC_ERRORS events %0d, expected %0d", sync_error_events, sync_errors_expected));
    end
    if (block_out_events != blocks_checked - blocks_before_reset) begin
      fail($sformatf("BLOCKS_OUT events %0d, blocks %0d", block_out_events, blocks_checked));
    end
    $display("loader_packer_tb %s: %0d blocks checked, %0d errors", test_name, blocks_checked, errors);
    if (errors == 0 && blocks_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
