// ============================================================================
// segment_writer.sv : segment buffer regions and lane output stream
// ============================================================================

module segment_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [1:0]  sp_count,
  input  logic [7:0]  sp_byte0,
  input  logic [7:0]  sp_byte1,
  output logic        sp_ready,
  input  logic        sp_done,
  input  logic [14:0] sp_length,
  input  logic        sp_begin,
  input  logic [5:0]  sp_pass,
  input  logic        sp_end,
  input  logic [25:0] sp_dist,

  input  logic [1:0]  mr_count,
  input  logic [7:0]  mr_byte0,
  input  logic [7:0]  mr_byte1,
  output logic        mr_ready,
  input  logic        mr_done,
  input  logic [14:0] mr_length,
  input  logic        mr_begin,
  input  logic [5:0]  mr_pass,
  input  logic        mr_end,
  input  logic [25:0] mr_dist,

  input  logic [1:0]  cu_count,
  input  logic [7:0]  cu_byte0,
  input  logic [7:0]  cu_byte1,
  output logic        cu_ready,
  input  logic        cu_done,
  input  logic [14:0] cu_length,
  input  logic        cu_begin,
  input  logic [5:0]  cu_pass,
  input  logic        cu_end,
  input  logic [25:0] cu_dist,

  input  logic [7:0]  block_tag,
  input  logic        block_end,
  input  logic [3:0]  block_zero_planes,
  input  logic [5:0]  block_pass_count,
  input  logic [1:0]  block_band,
  input  logic        block_bypass,
  input  logic        block_slice_causal,
  output logic        block_sent,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [1:0]  out_kind,
  output logic [7:0]  out_tag,
  output logic [5:0]  out_pass,
  output logic [3:0]  out_bytes,
  output logic [14:0] out_len,
  output logic [25:0] out_dist
);

  localparam int REGIONS = 3;

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_END   = 2'd1;
  localparam logic [1:0] KIND_EMPTY = 2'd2;
  localparam logic [1:0] KIND_BLOCK = 2'd3;

  // Region layout: SP words 0..63, MRP 64..127, CUP 128..255
  function automatic logic [7:0] region_base(input int region);
    logic [7:0] base;
    case (region)
      0       : base = 8'd0;
      1       : base = 8'd64;
      default : base = 8'd128;
    endcase
    return base;
  endfunction

  function automatic logic [7:0] region_size(input int region);
    return (region == 2) ? 8'd128 : 8'd64;
  endfunction

  // ==========================================================================
  // Coder side as arrays
  // ==========================================================================

  logic [1:0]  byte_count   [REGIONS];
  logic [15:0] byte_pair    [REGIONS];
  logic        coder_done   [REGIONS];
  logic [14:0] coder_length [REGIONS];
  logic        pass_begin   [REGIONS];
  logic [5:0]  pass_index   [REGIONS];
  logic        pass_end     [REGIONS];
  logic [25:0] pass_dist    [REGIONS];
  logic        ready_q      [REGIONS];

  assign byte_count[0]   = sp_count;
  assign byte_pair[0]    = {sp_byte1, sp_byte0};
  assign coder_done[0]   = sp_done;
  assign coder_length[0] = sp_length;
  assign pass_begin[0]   = sp_begin;
  assign pass_index[0]   = sp_pass;
  assign pass_end[0]     = sp_end;
  assign pass_dist[0]    = sp_dist;

  assign byte_count[1]   = mr_count;
  assign byte_pair[1]    = {mr_byte1, mr_byte0};
  assign coder_done[1]   = mr_done;
  assign coder_length[1] = mr_length;
  assign pass_begin[1]   = mr_begin;
  assign pass_index[1]   = mr_pass;
  assign pass_end[1]     = mr_end;
  assign pass_dist[1]    = mr_dist;

  assign byte_count[2]   = cu_count;
  assign byte_pair[2]    = {cu_byte1, cu_byte0};
  assign coder_done[2]   = cu_done;
  assign coder_length[2] = cu_length;
  assign pass_begin[2]   = cu_begin;
  assign pass_index[2]   = cu_pass;
  assign pass_end[2]     = cu_end;
  assign pass_dist[2]    = cu_dist;

  assign sp_ready = ready_q[0];
  assign mr_ready = ready_q[1];
  assign cu_ready = ready_q[2];

  // ==========================================================================
  // Arbitration signals
  // ==========================================================================

  logic        write_request [REGIONS];
  logic [63:0] write_word    [REGIONS];
  logic [7:0]  write_address [REGIONS];
  logic        write_grant   [REGIONS];

  logic        read_request  [REGIONS];
  logic [1:0]  read_kind     [REGIONS];
  logic [5:0]  read_pass     [REGIONS];
  logic        read_eight    [REGIONS];
  logic [14:0] read_length   [REGIONS];
  logic [25:0] read_dist     [REGIONS];
  logic [7:0]  read_address  [REGIONS];
  logic        read_grant    [REGIONS];

  logic        region_idle   [REGIONS];

  // ==========================================================================
  // Regions
  // ==========================================================================

  for (genvar region = 0; region < REGIONS; region++) begin : g_region

    localparam logic [7:0] BASE        = region_base(region);
    localparam logic [7:0] SIZE        = region_size(region);
    localparam int         OFFSET_BITS = $clog2(SIZE);

    typedef logic [OFFSET_BITS-1:0] offset_t;
    typedef logic [OFFSET_BITS:0]   count_t;

    logic [55:0] pack_q;
    logic [2:0]  fill_q;
    logic [63:0] hold_q;
    logic        hold_valid_q;
    logic        closing_q;
    offset_t     write_offset_q;
    offset_t     read_offset_q;
    count_t      used_q;

    logic        open_q;
    logic [5:0]  open_pass_q;
    logic        open_has_length_q;
    logic        open_has_dist_q;
    logic [25:0] open_dist_q;

    logic        closed_q;
    logic [5:0]  closed_pass_q;
    logic [14:0] closed_length_q;
    logic [25:0] closed_dist_q;

    logic        take;
    logic [55:0] pack_live;
    logic [15:0] incoming;
    logic [71:0] merged;
    logic [3:0]  total;
    logic        word_full;
    logic        hold_free;
    logic        move_partial;
    logic [55:0] pack_next;
    logic [2:0]  fill_next;
    logic [63:0] hold_next;
    logic        hold_valid_next;
    logic        closing_next;

    logic        close_now;
    logic [25:0] close_dist;
    logic        last_word;
    logic        head_empty;
    logic        head_end;
    logic        read_takes_word;
    logic        pop;
    logic        closed_next;
    logic        dist_arrives;
    count_t      used_next;

    // Byte packing, first byte in bits 7:0. pack_q has no reset, so its
    // bytes are ignored while the fill is zero. Bytes above the fill are
    // then zero from the first byte taken after a reset.
    assign take      = ready_q[region] & (byte_count[region] != 2'd0);
    assign incoming  = (byte_count[region] == 2'd2) ? byte_pair[region] : {8'd0, byte_pair[region][7:0]};
    assign pack_live = (fill_q != 3'd0) ? pack_q : 56'd0;
    assign merged    = {16'd0, pack_live} | ({56'd0, take ? incoming : 16'd0} << {fill_q, 3'b000});
    assign total     = {1'b0, fill_q} + (take ? {2'd0, byte_count[region]} : 4'd0);
    assign word_full = total[3];
    assign hold_free = ~hold_valid_q | write_grant[region];

    // The last partial word of a pass goes to the hold register once it is free
    assign move_partial = closing_q & ~word_full & (fill_q != 3'd0) & hold_free;

    always_comb begin
      pack_next       = merged[55:0];
      fill_next       = total[2:0];
      hold_next       = hold_q;
      hold_valid_next = hold_valid_q & ~write_grant[region];
      if (word_full) begin
        pack_next       = {48'd0, merged[71:64]};
        hold_next       = merged[63:0];
        hold_valid_next = 1'b1;
      end else if (move_partial) begin
        pack_next       = 56'd0;
        fill_next       = 3'd0;
        hold_next       = {8'd0, pack_q};
        hold_valid_next = 1'b1;
      end
    end

    assign closing_next = coder_done[region] | (closing_q & (fill_next != 3'd0));

    assign write_request[region] = hold_valid_q & (used_q != count_t'(SIZE));
    assign write_word[region]    = hold_q;
    assign write_address[region] = BASE | 8'(write_offset_q);

    // A pass closes once its length and distortion are both known
    assign close_now  = open_q & (open_has_length_q | coder_done[region]) & (open_has_dist_q | pass_end[region]);
    assign close_dist = open_has_dist_q ? open_dist_q : pass_dist[region];

    assign dist_arrives = pass_end[region] & ~pass_begin[region] & ~close_now;

    // Head of the region: the closed pass, else the open one. A closed pass
    // has handed over all its bytes and no later pass can add any while it
    // waits, so its last word is the one read with nothing behind it.
    assign last_word  = (used_q == count_t'(1)) & ~hold_valid_q & (fill_q == 3'd0);
    assign head_empty = closed_q & (closed_length_q == 15'd0);
    assign head_end   = closed_q & ~head_empty & last_word;

    // A word of an open pass is sent only when a later word exists, so that
    // the last word of every pass leaves as END.
    assign read_request[region] = closed_q ? (head_empty | (used_q != '0)) : (open_q & (used_q >= count_t'(2)));
    assign read_kind[region]    = head_empty ? KIND_EMPTY : (head_end ? KIND_END : KIND_DATA);
    assign read_pass[region]    = closed_q ? closed_pass_q : open_pass_q;
    assign read_address[region] = BASE | 8'(read_offset_q);

    always_comb begin
      read_eight[region]  = 1'b1;
      read_length[region] = 15'd0;
      read_dist[region]   = 26'd0;
      if (head_empty) begin
        read_eight[region]  = 1'b0;
        read_length[region] = 15'd0;
        read_dist[region]   = closed_dist_q;
      end else if (head_end) begin
        read_eight[region]  = (closed_length_q[2:0] == 3'd0);
        read_length[region] = closed_length_q;
        read_dist[region]   = closed_dist_q;
      end
    end

    assign read_takes_word = read_grant[region] & ~head_empty;
    assign pop             = read_grant[region] & (head_empty | head_end);

    assign closed_next     = close_now | (closed_q & ~pop);

    // Both counts are ready ahead of the late grants, which only choose
    always_comb begin
      case ({write_grant[region], read_takes_word})
        2'b10   : used_next = used_q + 1'b1;
        2'b01   : used_next = used_q - 1'b1;
        default : used_next = used_q;
      endcase
    end

    assign region_idle[region] = ~open_q & ~closed_q & ~hold_valid_q & (fill_q == 3'd0);

    // The registered ready must keep both of these from happening
    property no_hold_overrun;
      @(posedge clk) disable iff (rst) word_full |-> hold_free;
    endproperty

    property no_record_overrun;
      @(posedge clk) disable iff (rst) close_now |-> ~closed_q | pop;
    endproperty

    property no_done_behind_closed;
      @(posedge clk) disable iff (rst) coder_done[region] |-> ~closed_q;
    endproperty

    assert property (no_hold_overrun);
    assert property (no_record_overrun);
    assert property (no_done_behind_closed);

    // Packing and offsets
    always_ff @(posedge clk) begin
      if (rst) begin
        fill_q          <= 3'd0;
        hold_valid_q    <= 1'b0;
        closing_q       <= 1'b0;
        write_offset_q  <= '0;
        read_offset_q   <= '0;
        used_q          <= '0;
        ready_q[region] <= 1'b0;
      end else begin
        fill_q          <= fill_next;
        hold_valid_q    <= hold_valid_next;
        closing_q       <= closing_next;
        used_q          <= used_next;
        if (write_grant[region]) begin
          write_offset_q <= write_offset_q + 1'b1;
        end
        if (read_takes_word) begin
          read_offset_q <= read_offset_q + 1'b1;
        end
        ready_q[region] <= ~closing_next & ~closed_next & (~hold_valid_next | (fill_next <= 3'd5));
      end
    end

    // Byte assembly
    // The word loads in every cycle of a closing pass, which keeps the late
    // write grant out of its enable. A load that moves no byte writes back
    // the bytes that count unchanged.
    always_ff @(posedge clk) begin
      if (take | closing_q) begin
        pack_q <= pack_next;
      end
    end

    // Word waiting for the buffer
    // The late write grant reaches this enable through move_partial.
    always_ff @(posedge clk) begin
      if (word_full | move_partial) begin
        hold_q <= hold_next;
      end
    end

    // Open pass
    always_ff @(posedge clk) begin
      if (rst) begin
        open_q            <= 1'b0;
        open_has_length_q <= 1'b0;
        open_has_dist_q   <= 1'b0;
      end else if (pass_begin[region]) begin
        open_q            <= 1'b1;
        open_has_length_q <= 1'b0;
        open_has_dist_q   <= 1'b0;
      end else if (close_now) begin
        open_q            <= 1'b0;
      end else begin
        if (coder_done[region]) begin
          open_has_length_q <= 1'b1;
        end
        if (pass_end[region]) begin
          open_has_dist_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pass_begin[region]) begin
        open_pass_q <= pass_index[region];
      end
    end

    always_ff @(posedge clk) begin
      if (dist_arrives) begin
        open_dist_q <= pass_dist[region];
      end
    end

    // Closed pass, waiting for its last word to leave. Its length is taken at
    // done, which needs ready in the cycle before and so never finds a pass
    // closed.
    always_ff @(posedge clk) begin
      if (rst) begin
        closed_q <= 1'b0;
      end else begin
        closed_q <= closed_next;
      end
    end

    always_ff @(posedge clk) begin
      if (close_now) begin
        closed_pass_q <= open_pass_q;
        closed_dist_q <= close_dist;
      end
    end

    always_ff @(posedge clk) begin
      if (coder_done[region]) begin
        closed_length_q <= coder_length[region];
      end
    end

  end

  // ==========================================================================
  // Buffer port arbitration
  // ==========================================================================

  logic        slot_full_q;
  logic        room;
  logic        read_any;
  logic        write_any;
  logic [1:0]  read_region;
  logic [1:0]  write_region;
  logic [1:0]  read_last_q;
  logic [1:0]  write_last_q;
  logic        read_needs_port;
  logic        read_wins;
  logic        write_wins;
  logic        prefer_read_q;
  logic        block_issue;
  logic        all_idle;

  typedef enum logic [1:0] {
    BLOCK_IDLE    = 2'd0,
    BLOCK_WAITING = 2'd1,
    BLOCK_SENDING = 2'd2
  } block_state_t;

  block_state_t block_state_q;

  assign room = ~slot_full_q;

  // Round robin, starting after the region served last
  always_comb begin
    read_any    = 1'b0;
    read_region = 2'd0;
    for (int step = 1; step <= REGIONS; step++) begin
      if (~read_any & read_request[(32'(read_last_q) + step) % REGIONS]) begin
        read_any    = 1'b1;
        read_region = 2'((32'(read_last_q) + step) % REGIONS);
      end
    end
  end

  always_comb begin
    write_any    = 1'b0;
    write_region = 2'd0;
    for (int step = 1; step <= REGIONS; step++) begin
      if (~write_any & write_request[(32'(write_last_q) + step) % REGIONS]) begin
        write_any    = 1'b1;
        write_region = 2'((32'(write_last_q) + step) % REGIONS);
      end
    end
  end

  // Reads and writes take turns when both want the single port
  assign read_needs_port = room & read_any & (read_kind[read_region] != KIND_EMPTY);
  assign read_wins       = room & read_any & (~read_needs_port | ~write_any | prefer_read_q);
  assign write_wins      = write_any & ~(read_needs_port & read_wins);

  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      read_grant[region]  = read_wins & (read_region == 2'(region));
      write_grant[region] = write_wins & (write_region == 2'(region));
    end
  end

  always_comb begin
    all_idle = 1'b1;
    for (int region = 0; region < REGIONS; region++) begin
      all_idle = all_idle & region_idle[region];
    end
  end

  assign block_issue = (block_state_q == BLOCK_WAITING) & all_idle & room & ~read_wins;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_last_q   <= 2'd2;
      write_last_q  <= 2'd2;
      prefer_read_q <= 1'b0;
    end else begin
      if (read_wins) begin
        read_last_q <= read_region;
      end
      if (write_wins) begin
        write_last_q <= write_region;
      end
      if (read_needs_port & write_any) begin
        prefer_read_q <= ~read_wins;
      end
    end
  end

  // ==========================================================================
  // Segment buffer
  // ==========================================================================

  logic        buffer_enable;
  logic [7:0]  buffer_address;
  logic [63:0] buffer_rdata;

  assign buffer_enable  = write_wins | (read_wins & read_needs_port);
  assign buffer_address = write_wins ? write_address[write_region] : read_address[read_region];

  sram_256x64 u_segment (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_enable),
    .we      (write_wins),
    .addr    (buffer_address),
    .wdata   (write_word[write_region]),
    .rdata   (buffer_rdata)
  );

  // ==========================================================================
  // Output word
  // ==========================================================================

  // The slot is taken when its word is chosen, and buffer data lands a cycle
  // later. One slot gives a word every third cycle, above what a lane makes.
  // A count of bytes below eight always equals the low bits of the length,
  // so only the flag for eight bytes is stored.

  logic [63:0] slot_data_q;
  logic [1:0]  slot_kind_q;
  logic [5:0]  slot_pass_q;
  logic        slot_eight_q;
  logic [14:0] slot_length_q;
  logic [25:0] slot_dist_q;
  logic        slot_ready_q;
  logic        landing_q;
  logic        issue;
  logic        transfer;
  logic [13:0] block_record_q;

  assign issue    = read_wins | block_issue;
  assign transfer = out_valid & out_ready;

  // Slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ready_q <= 1'b0;
      slot_full_q  <= 1'b0;
      landing_q    <= 1'b0;
    end else begin
      landing_q <= read_wins & read_needs_port;
      if (issue) begin
        slot_ready_q <= ~read_needs_port | block_issue;
        slot_full_q  <= 1'b1;
      end else if (landing_q) begin
        slot_ready_q <= 1'b1;
      end else if (transfer) begin
        slot_ready_q <= 1'b0;
        slot_full_q  <= 1'b0;
      end
    end
  end

  // Slot fields
  // The packer takes these only with out_valid, so they carry no reset.
  always_ff @(posedge clk) begin
    if (issue) begin
      slot_kind_q   <= block_issue ? KIND_BLOCK : read_kind[read_region];
      slot_pass_q   <= block_issue ? 6'd0 : read_pass[read_region];
      slot_eight_q  <= block_issue ? 1'b0 : read_eight[read_region];
      slot_length_q <= block_issue ? 15'd0 : read_length[read_region];
      slot_dist_q   <= block_issue ? 26'd0 : read_dist[read_region];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_data_q <= block_issue ? {50'd0, block_record_q} : 64'd0;
    end else if (landing_q) begin
      slot_data_q <= buffer_rdata;
    end
  end

  assign out_valid = slot_ready_q;
  assign out_data  = slot_data_q;
  assign out_kind  = slot_kind_q;
  assign out_tag   = block_tag;
  assign out_pass  = slot_pass_q;
  assign out_bytes = {slot_eight_q, slot_length_q[2:0]};
  assign out_len   = slot_length_q;
  assign out_dist  = slot_dist_q;

  // ==========================================================================
  // Block record
  // ==========================================================================

  logic block_sent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_state_q <= BLOCK_IDLE;
      block_sent_q  <= 1'b0;
    end else begin
      block_sent_q <= transfer & (out_kind == KIND_BLOCK);
      case (block_state_q)
        BLOCK_IDLE    : begin
          if (block_end) begin
            block_state_q <= BLOCK_WAITING;
          end
        end
        BLOCK_WAITING : begin
          if (block_issue) begin
            block_state_q <= BLOCK_SENDING;
          end
        end
        default       : begin
          if (transfer & (out_kind == KIND_BLOCK)) begin
            block_state_q <= BLOCK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((block_state_q == BLOCK_IDLE) & block_end) begin
      block_record_q <= {block_slice_causal, block_bypass, block_band, block_pass_count, block_zero_planes};
    end
  end

  assign block_sent = block_sent_q;

endmodule
