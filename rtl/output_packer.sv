// ============================================================================
// output_packer.sv : Lane arbitration, output FIFO and stream port
// ============================================================================

module output_packer #(
  parameter int NUM_LANES = 4
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst_port,
  input  logic                        rst,

  // Lane streams
  input  logic [NUM_LANES-1:0]        lane_valid,
  output logic [NUM_LANES-1:0]        lane_ready,
  input  logic [NUM_LANES-1:0][63:0]  lane_data,
  input  logic [NUM_LANES-1:0][1:0]   lane_kind,
  input  logic [NUM_LANES-1:0][7:0]   lane_tag,
  input  logic [NUM_LANES-1:0][5:0]   lane_pass,
  input  logic [NUM_LANES-1:0][3:0]   lane_bytes,
  input  logic [NUM_LANES-1:0][14:0]  lane_len,
  input  logic [NUM_LANES-1:0][25:0]  lane_dist,

  // Stream port
  output logic                        strm_valid,
  input  logic                        strm_ready,
  output logic [63:0]                 strm_data,
  output logic [1:0]                  strm_kind,
  output logic [2:0]                  strm_lane,
  output logic [7:0]                  strm_tag,
  output logic [5:0]                  strm_pass,
  output logic [3:0]                  strm_bytes,
  output logic [14:0]                 strm_len,
  output logic [25:0]                 strm_dist,

  // Counter event
  output logic                        count_block_out
);

  localparam int          LANE_BITS   = (NUM_LANES > 4) ? 3 : (NUM_LANES > 2) ? 2 : 1;
  localparam int          QUEUE_DEPTH = 3;
  localparam logic [1:0]  KIND_BLOCK  = 2'd3;

  // Word layout, sideband in the upper half
  //   [63:0]    data
  //   [65:64]   kind
  //   [68:66]   lane
  //   [76:69]   tag
  //   [82:77]   pass
  //   [86:83]   bytes
  //   [101:87]  len
  //   [127:102] dist

  // ==========================================================================
  // Lane arbitration
  // ==========================================================================

  logic                 intake_valid_q;
  logic [127:0]         intake_word_q;
  logic                 intake_taken;
  logic                 intake_open;
  logic                 intake_load;
  logic [LANE_BITS-1:0] next_lane_q;
  logic [NUM_LANES-1:0] grant;
  logic [2:0]           grant_index;
  logic [LANE_BITS-1:0] grant_next;
  logic                 grant_any;
  logic [127:0]         grant_word;

  assign intake_open = ~intake_valid_q | intake_taken;

  // Round robin from the lane after the last one served, as in the loader
  always_comb begin
    logic [NUM_LANES-1:0] rotated;
    logic [NUM_LANES-1:0] first;
    rotated     = NUM_LANES'({lane_valid, lane_valid} >> next_lane_q);
    first       = rotated & (~rotated + 1'b1);
    grant       = NUM_LANES'({first, first} >> (NUM_LANES - int'(next_lane_q)));
    grant_any   = |lane_valid;
    grant_index = 3'd0;
    grant_next  = next_lane_q;
    for (int i = 0; i < NUM_LANES; i++) begin
      if (grant[i]) begin
        grant_index = 3'(i);
        grant_next  = (i == NUM_LANES - 1) ? '0 : LANE_BITS'(i + 1);
      end
    end
  end

  assign lane_ready = intake_open ? grant : '0;

  always_comb begin
    grant_word = 128'd0;
    for (int i = 0; i < NUM_LANES; i++) begin
      if (grant[i]) begin
        grant_word = {lane_dist[i], lane_len[i], lane_bytes[i], lane_pass[i],
                      lane_tag[i], grant_index, lane_kind[i], lane_data[i]};
      end
    end
  end

  assign intake_load = intake_open & grant_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_valid_q <= 1'b0;
      next_lane_q    <= '0;
    end else if (intake_open) begin
      intake_valid_q <= grant_any;
      if (grant_any) begin
        next_lane_q <= grant_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (intake_load) begin
      intake_word_q <= grant_word;
    end
  end

  // ==========================================================================
  // FIFO memory
  // ==========================================================================

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [63:0]  sram_rdata_lo;
  logic [63:0]  sram_rdata_hi;
  logic [7:0]   write_ptr_q;
  logic [7:0]   read_ptr_q;
  logic [8:0]   sram_count_q;
  logic         read_pending_q;
  logic [1:0]   queue_count_q;
  logic         sram_empty;
  logic         read_issue;
  logic         bypass;
  logic         sram_write;

  // Words pass the memory only while the output queue is backed up. A read
  // is issued when its word is sure of a queue entry one cycle later, with
  // no pop assumed, and takes the single port ahead of a write.
  assign sram_empty   = (sram_count_q == 9'd0);
  assign read_issue   = ~sram_empty & ({1'b0, queue_count_q} + {2'b00, read_pending_q} <= 3'd2);
  assign bypass       = intake_valid_q & sram_empty & ~read_pending_q & (queue_count_q != 2'd3);
  assign sram_write   = intake_valid_q & ~bypass & ~read_issue & ~sram_count_q[8];
  assign intake_taken = bypass | sram_write;

  assign sram_ce   = read_issue | sram_write;
  assign sram_we   = sram_write;
  assign sram_addr = sram_write ? write_ptr_q : read_ptr_q;

  sram_256x64 u_fifo_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (intake_word_q[63:0]),
    .rdata   (sram_rdata_lo)
  );

  sram_256x64 u_fifo_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (intake_word_q[127:64]),
    .rdata   (sram_rdata_hi)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q    <= 8'd0;
      read_ptr_q     <= 8'd0;
      sram_count_q   <= 9'd0;
      read_pending_q <= 1'b0;
    end else begin
      if (sram_write) begin
        write_ptr_q <= write_ptr_q + 8'd1;
      end
      if (read_issue) begin
        read_ptr_q <= read_ptr_q + 8'd1;
      end
      if (sram_write) begin
        sram_count_q <= sram_count_q + 9'd1;
      end else if (read_issue) begin
        sram_count_q <= sram_count_q - 9'd1;
      end
      read_pending_q <= read_issue;
    end
  end

  // ==========================================================================
  // Output queue and stream port
  // ==========================================================================

  logic [QUEUE_DEPTH-1:0][127:0] queue_q;
  logic [QUEUE_DEPTH-1:0][127:0] queue_hold;
  logic [QUEUE_DEPTH-1:0][127:0] queue_shift;
  logic [QUEUE_DEPTH-1:0][127:0] queue_next;
  logic [QUEUE_DEPTH-1:0]        load_hold;
  logic [QUEUE_DEPTH-1:0]        load_shift;
  logic [QUEUE_DEPTH-1:0]        queue_load;
  logic                          strm_valid_q;
  logic                          block_sent_q;
  logic                          pop;
  logic                          push;
  logic [127:0]                  push_word;
  logic [1:0]                    count_hold;
  logic [1:0]                    count_shift;

  // Entry 0 drives the port. Both next states of the queue are formed from
  // registered state, and strm_ready only selects between them, so the port
  // input reaches the flops through one multiplexer.
  assign pop         = strm_valid_q & strm_ready;
  assign push        = read_pending_q | bypass;
  assign push_word   = read_pending_q ? {sram_rdata_hi, sram_rdata_lo} : intake_word_q;
  assign count_hold  = queue_count_q + {1'b0, push};
  assign count_shift = count_hold - 2'd1;

  // An entry loads only when it will hold a word. The entry enables are
  // selected by strm_ready in the same way as the next states, so the port
  // input reaches each clock gate through one multiplexer as well.
  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      queue_hold[k]  = (push && queue_count_q == 2'(k)) ? push_word : queue_q[k];
      queue_shift[k] = (push && queue_count_q == 2'(k + 1)) ? push_word
                     : (k < QUEUE_DEPTH - 1) ? queue_q[k+1] : queue_q[k];
      load_hold[k]   = push && queue_count_q == 2'(k);
      load_shift[k]  = {1'b0, count_shift} > 3'(k);
      queue_next[k]  = pop ? queue_shift[k] : queue_hold[k];
      queue_load[k]  = pop ? load_shift[k] : load_hold[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= 2'd0;
    end else if (pop) begin
      queue_count_q <= count_shift;
    end else begin
      queue_count_q <= count_hold;
    end
  end

  // Port entry
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_q[0] <= '0;
    end else if (queue_load[0]) begin
      queue_q[0] <= queue_next[0];
    end
  end

  // Entries behind the port, read only below queue_count_q
  for (genvar k = 1; k < QUEUE_DEPTH; k++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_load[k]) begin
        queue_q[k] <= queue_next[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      strm_valid_q <= 1'b0;
    end else if (pop) begin
      strm_valid_q <= (count_shift != 2'd0);
    end else begin
      strm_valid_q <= (count_hold != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_sent_q <= 1'b0;
    end else begin
      block_sent_q <= pop & (queue_q[0][65:64] == KIND_BLOCK);
    end
  end

  assign strm_valid      = strm_valid_q;
  assign strm_data       = queue_q[0][63:0];
  assign strm_kind       = queue_q[0][65:64];
  assign strm_lane       = queue_q[0][68:66];
  assign strm_tag        = queue_q[0][76:69];
  assign strm_pass       = queue_q[0][82:77];
  assign strm_bytes      = queue_q[0][86:83];
  assign strm_len        = queue_q[0][101:87];
  assign strm_dist       = queue_q[0][127:102];
  assign count_block_out = block_sent_q;

endmodule
