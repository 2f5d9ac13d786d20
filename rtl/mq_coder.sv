// ============================================================================
// mq_coder.sv : MQ arithmetic coder with raw path
// ============================================================================

module mq_coder (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        raw,
  input  logic        dec_valid,
  input  logic [4:0]  dec_ctx,
  input  logic        dec_bit,
  input  logic        raw_valid,
  input  logic [3:0]  raw_count,
  input  logic [7:0]  raw_bits,
  input  logic        flush,
  output logic        in_ready,
  output logic [1:0]  out_count,
  output logic [7:0]  out_byte0,
  output logic [7:0]  out_byte1,
  input  logic        out_ready,
  output logic        done,
  output logic [14:0] length
);

  localparam int NUM_CONTEXTS = 19;

  typedef enum logic [2:0] {
    PHASE_RUN     = 3'd0,
    PHASE_SETBITS = 3'd1,
    PHASE_BYTEOUT = 3'd2,
    PHASE_LAST    = 3'd3,
    PHASE_DONE    = 3'd4,
    PHASE_IDLE    = 3'd5
  } phase_t;

  // ==========================================================================
  // Probability state table
  // ==========================================================================

  typedef struct packed {
    logic [15:0] qe;
    logic [15:0] qe_shifted;
    logic [3:0]  shift;
    logic [5:0]  next_mps;
    logic [5:0]  next_lps;
    logic        switch_mps;
  } table_entry_t;

  // Fields: Qe, Qe shifted up to bit 15, that shift, NMPS, NLPS, SWITCH
  function automatic table_entry_t table_entry(input logic [5:0] state);
    table_entry_t entry;
    case (state)
      6'd0    : entry = '{16'h5601, 16'hAC02, 4'd1 , 6'd1 , 6'd1 , 1'b1};
      6'd1    : entry = '{16'h3401, 16'hD004, 4'd2 , 6'd2 , 6'd6 , 1'b0};
      6'd2    : entry = '{16'h1801, 16'hC008, 4'd3 , 6'd3 , 6'd9 , 1'b0};
      6'd3    : entry = '{16'h0AC1, 16'hAC10, 4'd4 , 6'd4 , 6'd12, 1'b0};
      6'd4    : entry = '{16'h0521, 16'hA420, 4'd5 , 6'd5 , 6'd29, 1'b0};
      6'd5    : entry = '{16'h0221, 16'h8840, 4'd6 , 6'd38, 6'd33, 1'b0};
      6'd6    : entry = '{16'h5601, 16'hAC02, 4'd1 , 6'd7 , 6'd6 , 1'b1};
      6'd7    : entry = '{16'h5401, 16'hA802, 4'd1 , 6'd8 , 6'd14, 1'b0};
      6'd8    : entry = '{16'h4801, 16'h9002, 4'd1 , 6'd9 , 6'd14, 1'b0};
      6'd9    : entry = '{16'h3801, 16'hE004, 4'd2 , 6'd10, 6'd14, 1'b0};
      6'd10   : entry = '{16'h3001, 16'hC004, 4'd2 , 6'd11, 6'd17, 1'b0};
      6'd11   : entry = '{16'h2401, 16'h9004, 4'd2 , 6'd12, 6'd18, 1'b0};
      6'd12   : entry = '{16'h1C01, 16'hE008, 4'd3 , 6'd13, 6'd20, 1'b0};
      6'd13   : entry = '{16'h1601, 16'hB008, 4'd3 , 6'd29, 6'd21, 1'b0};
      6'd14   : entry = '{16'h5601, 16'hAC02, 4'd1 , 6'd15, 6'd14, 1'b1};
      6'd15   : entry = '{16'h5401, 16'hA802, 4'd1 , 6'd16, 6'd14, 1'b0};
      6'd16   : entry = '{16'h5101, 16'hA202, 4'd1 , 6'd17, 6'd15, 1'b0};
      6'd17   : entry = '{16'h4801, 16'h9002, 4'd1 , 6'd18, 6'd16, 1'b0};
      6'd18   : entry = '{16'h3801, 16'hE004, 4'd2 , 6'd19, 6'd17, 1'b0};
      6'd19   : entry = '{16'h3401, 16'hD004, 4'd2 , 6'd20, 6'd18, 1'b0};
      6'd20   : entry = '{16'h3001, 16'hC004, 4'd2 , 6'd21, 6'd19, 1'b0};
      6'd21   : entry = '{16'h2801, 16'hA004, 4'd2 , 6'd22, 6'd19, 1'b0};
      6'd22   : entry = '{16'h2401, 16'h9004, 4'd2 , 6'd23, 6'd20, 1'b0};
      6'd23   : entry = '{16'h2201, 16'h8804, 4'd2 , 6'd24, 6'd21, 1'b0};
      6'd24   : entry = '{16'h1C01, 16'hE008, 4'd3 , 6'd25, 6'd22, 1'b0};
      6'd25   : entry = '{16'h1801, 16'hC008, 4'd3 , 6'd26, 6'd23, 1'b0};
      6'd26   : entry = '{16'h1601, 16'hB008, 4'd3 , 6'd27, 6'd24, 1'b0};
      6'd27   : entry = '{16'h1401, 16'hA008, 4'd3 , 6'd28, 6'd25, 1'b0};
      6'd28   : entry = '{16'h1201, 16'h9008, 4'd3 , 6'd29, 6'd26, 1'b0};
      6'd29   : entry = '{16'h1101, 16'h8808, 4'd3 , 6'd30, 6'd27, 1'b0};
      6'd30   : entry = '{16'h0AC1, 16'hAC10, 4'd4 , 6'd31, 6'd28, 1'b0};
      6'd31   : entry = '{16'h09C1, 16'h9C10, 4'd4 , 6'd32, 6'd29, 1'b0};
      6'd32   : entry = '{16'h08A1, 16'h8A10, 4'd4 , 6'd33, 6'd30, 1'b0};
      6'd33   : entry = '{16'h0521, 16'hA420, 4'd5 , 6'd34, 6'd31, 1'b0};
      6'd34   : entry = '{16'h0441, 16'h8820, 4'd5 , 6'd35, 6'd32, 1'b0};
      6'd35   : entry = '{16'h02A1, 16'hA840, 4'd6 , 6'd36, 6'd33, 1'b0};
      6'd36   : entry = '{16'h0221, 16'h8840, 4'd6 , 6'd37, 6'd34, 1'b0};
      6'd37   : entry = '{16'h0141, 16'hA080, 4'd7 , 6'd38, 6'd35, 1'b0};
      6'd38   : entry = '{16'h0111, 16'h8880, 4'd7 , 6'd39, 6'd36, 1'b0};
      6'd39   : entry = '{16'h0085, 16'h8500, 4'd8 , 6'd40, 6'd37, 1'b0};
      6'd40   : entry = '{16'h0049, 16'h9200, 4'd9 , 6'd41, 6'd38, 1'b0};
      6'd41   : entry = '{16'h0025, 16'h9400, 4'd10, 6'd42, 6'd39, 1'b0};
      6'd42   : entry = '{16'h0015, 16'hA800, 4'd11, 6'd43, 6'd40, 1'b0};
      6'd43   : entry = '{16'h0009, 16'h9000, 4'd12, 6'd44, 6'd41, 1'b0};
      6'd44   : entry = '{16'h0005, 16'hA000, 4'd13, 6'd45, 6'd42, 1'b0};
      6'd45   : entry = '{16'h0001, 16'h8000, 4'd15, 6'd45, 6'd43, 1'b0};
      6'd46   : entry = '{16'h5601, 16'hAC02, 4'd1 , 6'd46, 6'd46, 1'b0};
      default : entry = '{16'h5601, 16'hAC02, 4'd1 , 6'd46, 6'd46, 1'b0};
    endcase
    return entry;
  endfunction

  // Contexts 0 and 17 start away from state 0
  function automatic logic [5:0] initial_state(input int index);
    logic [5:0] state;
    case (index)
      0       : state = 6'd4;
      17      : state = 6'd3;
      default : state = 6'd0;
    endcase
    return state;
  endfunction

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic        advance;
  logic        closing_q;
  logic        raw_mode_q;
  logic        has_data_q;
  logic        take_decision;
  logic        take_raw;
  logic        take_flush;

  logic        stage0_decision;
  logic [4:0]  stage0_ctx;
  logic        stage0_bit;
  logic        stage0_raw;
  logic [3:0]  stage0_raw_count;
  logic [7:0]  stage0_raw_bits;
  logic        stage0_flush;

  // Every stage halts while the segment writer holds out_ready low
  assign advance  = out_ready;
  assign in_ready = out_ready & ~closing_q;

  assign take_decision = in_ready & dec_valid;
  assign take_raw      = in_ready & raw_valid;
  assign take_flush    = in_ready & flush;

  // Input valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_decision <= 1'b0;
      stage0_raw      <= 1'b0;
      stage0_flush    <= 1'b0;
    end else if (advance) begin
      stage0_decision <= take_decision;
      stage0_raw      <= take_raw;
      stage0_flush    <= take_flush;
    end
  end

  // Input data, loaded only with its valid bit
  always_ff @(posedge clk) begin
    if (take_decision) begin
      stage0_ctx <= dec_ctx;
      stage0_bit <= dec_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (take_raw) begin
      stage0_raw_count <= raw_count;
      stage0_raw_bits  <= raw_bits;
    end
  end

  // Pass control
  always_ff @(posedge clk) begin
    if (rst) begin
      raw_mode_q <= 1'b0;
    end else if (start) begin
      raw_mode_q <= raw;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closing_q <= 1'b0;
    end else if (take_flush) begin
      closing_q <= 1'b1;
    end else if (start) begin
      closing_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      has_data_q <= 1'b0;
    end else if (take_decision | (take_raw & (raw_count != 4'd0))) begin
      has_data_q <= 1'b1;
    end else if (start) begin
      has_data_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 1: probability state and interval loop
  // ==========================================================================

  // Context 18 never leaves state 46 with MPS 0, so it has no registers
  localparam int STORED_CONTEXTS = NUM_CONTEXTS - 1;

  logic [5:0]  context_state [STORED_CONTEXTS];
  logic        context_mps   [STORED_CONTEXTS];

  // A is normalized after every decision, so only its low 15 bits are held
  logic [14:0] interval_q;
  logic [15:0] interval;

  logic        decision_step;
  logic [STORED_CONTEXTS-1:0] context_write;

  logic [5:0]  state_read;
  logic        mps_read;

  // The top bit of the shifted Qe is always set and is not read
  /* verilator lint_off UNUSEDSIGNAL */
  table_entry_t entry_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] qe_read;
  logic        lps;
  logic [15:0] interval_less_qe;
  logic        below_double_qe;
  logic        take_qe;
  logic [1:0]  difference_shift;
  logic [14:0] difference_normalized;
  logic [14:0] interval_next;
  logic [3:0]  shift_next;
  logic [5:0]  state_next;
  logic        mps_next;

  logic [13:0] stage1_addend;
  logic [3:0]  stage1_shift;
  logic        stage1_raw;
  logic [3:0]  stage1_raw_count;
  logic [7:0]  stage1_raw_bits;
  logic        stage1_flush;

  // Context read, state 46 for context 18 and state 0 past it
  always_comb begin
    state_read = (stage0_ctx == 5'd18) ? 6'd46 : 6'd0;
    mps_read   = 1'b0;
    for (int i = 0; i < STORED_CONTEXTS; i++) begin
      if (stage0_ctx == 5'(i)) begin
        state_read = context_state[i];
        mps_read   = context_mps[i];
      end
    end
  end

  // Qe comes from the table by the state just read
  assign entry_read = table_entry(state_read);
  assign qe_read    = entry_read.qe;
  assign interval   = {1'b1, interval_q};

  // Interval split
  assign lps              = stage0_bit ^ mps_read;
  assign interval_less_qe = interval - qe_read;
  assign below_double_qe  = {1'b0, interval} < {qe_read, 1'b0};
  assign take_qe          = lps ^ below_double_qe;

  // A - Qe is never below 0x29FF, so it needs a shift of 0, 1 or 2
  always_comb begin
    if (interval_less_qe[15]) begin
      difference_shift = 2'd0;
    end else if (interval_less_qe[14]) begin
      difference_shift = 2'd1;
    end else begin
      difference_shift = 2'd2;
    end
  end

  assign difference_normalized = 15'(interval_less_qe << difference_shift);
  assign interval_next         = take_qe ? entry_read.qe_shifted[14:0] : difference_normalized;
  assign shift_next            = take_qe ? entry_read.shift : {2'b00, difference_shift};

  // Next state
  always_comb begin
    if (lps) begin
      state_next = entry_read.next_lps;
    end else if (interval_less_qe[15]) begin
      state_next = state_read;
    end else begin
      state_next = entry_read.next_mps;
    end
  end

  assign mps_next = mps_read ^ (lps & entry_read.switch_mps);

  // Context and interval write enables
  assign decision_step = advance & stage0_decision;

  always_comb begin
    for (int i = 0; i < STORED_CONTEXTS; i++) begin
      context_write[i] = decision_step & (stage0_ctx == 5'(i));
    end
  end

  // The table and A have no reset. The start pulse of every pass loads them
  // before its first decision, and nothing reads them outside a pass. Their
  // gate enables come from registers only, so the loop result never reaches a
  // clock gate.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORED_CONTEXTS; i++) begin
      if (start) begin
        context_state[i] <= initial_state(i);
        context_mps[i]   <= 1'b0;
      end else if (context_write[i]) begin
        context_state[i] <= state_next;
        context_mps[i]   <= mps_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      interval_q <= 15'd0;
    end else if (decision_step) begin
      interval_q <= interval_next;
    end
  end

  // Stage 1 results, zero when no decision so that stage 2 holds C. Bits 15
  // and 1 of every Qe are 0 and are not stored. Stage 2 adds them in every
  // cycle without a valid bit, so they keep their reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_addend <= 14'd0;
      stage1_shift  <= 4'd0;
      stage1_raw    <= 1'b0;
      stage1_flush  <= 1'b0;
    end else if (advance) begin
      stage1_addend <= (stage0_decision & ~take_qe) ? {qe_read[14:2], qe_read[0]} : 14'd0;
      stage1_shift  <= stage0_decision ? shift_next : 4'd0;
      stage1_raw    <= stage0_raw;
      stage1_flush  <= stage0_flush;
    end
  end

  // Raw group data
  always_ff @(posedge clk) begin
    if (advance & stage0_raw) begin
      stage1_raw_count <= stage0_raw_count;
      stage1_raw_bits  <= stage0_raw_bits;
    end
  end

  // ==========================================================================
  // Stage 2: code register, counter and byte output
  // ==========================================================================

  // code_q holds C shifted left by CT, so the byte due at the next byte-out
  // always sits in bits 26..19 (26..20 after 0xFF) with the carry in bit 27.
  // The renormalization shift then only moves CT, and one decision can
  // complete at most two byte-outs. CT is at least 1 whenever Qe is added,
  // so bit 0 of C stays 0 and has no register.

  phase_t      phase_q;
  phase_t      phase_next;
  logic [27:1] code_q;
  logic [27:0] code;
  logic [3:0]  ct_q;
  logic [7:0]  buffer_q;
  logic        first_q;

  logic        force_out;
  logic [27:0] addend_aligned;
  logic [27:0] sum;
  logic        carry;
  logic        buffer_ff;
  logic        buffer_fe;
  logic        reload_seven;
  logic [7:0]  first_byte;
  logic [7:0]  next_byte;
  logic        next_ff;
  logic [7:0]  after_byte;
  logic        out_first;
  logic        out_second;
  logic [3:0]  remainder;
  logic [27:0] code_byteout;
  logic [3:0]  ct_byteout;
  logic [7:0]  buffer_byteout;

  logic [27:0] setbits_mask;
  logic [27:0] setbits_half;
  logic [15:0] code_fraction;
  logic        setbits_low;
  logic [27:0] code_setbits;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] code_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  ct_next;
  logic [7:0]  buffer_next;
  logic        first_next;

  // Byte-out arithmetic
  assign force_out      = (phase_q == PHASE_BYTEOUT);
  assign code           = {code_q, 1'b0};
  assign addend_aligned = {13'd0, stage1_addend[13:1], 1'b0, stage1_addend[0]} << ct_q;
  assign sum            = code + addend_aligned;
  assign carry          = sum[27];
  assign buffer_ff      = (buffer_q == 8'hFF);
  assign buffer_fe      = (buffer_q == 8'hFE);
  assign reload_seven   = buffer_ff | (buffer_fe & carry);
  assign remainder      = stage1_shift - ct_q;
  assign out_first      = force_out | (stage1_shift >= ct_q);
  assign out_second     = force_out | (out_first & (remainder[3] | (reload_seven & (remainder == 4'd7))));
  assign next_ff        = ~reload_seven & (sum[26:19] == 8'hFF);

  always_comb begin
    if (buffer_ff) begin
      first_byte = 8'hFF;
    end else if (carry) begin
      first_byte = buffer_q + 8'd1;
    end else begin
      first_byte = buffer_q;
    end
  end

  always_comb begin
    if (buffer_ff) begin
      next_byte = sum[27:20];
    end else if (reload_seven) begin
      next_byte = {1'b0, sum[26:20]};
    end else begin
      next_byte = sum[26:19];
    end
  end

  always_comb begin
    if (next_ff) begin
      after_byte = {1'b0, sum[18:12]};
    end else if (reload_seven) begin
      after_byte = sum[19:12];
    end else begin
      after_byte = sum[18:11];
    end
  end

  // Both counter reloads are prepared and chosen once the carry is known
  always_comb begin
    if (~out_first) begin
      code_byteout   = sum;
      ct_byteout     = ct_q - stage1_shift;
      buffer_byteout = buffer_q;
    end else if (~out_second) begin
      code_byteout   = reload_seven ? {1'b0, sum[19:0], 7'd0} : {1'b0, sum[18:0], 8'd0};
      ct_byteout     = reload_seven ? (4'd7 - remainder) : (4'd8 - remainder);
      buffer_byteout = next_byte;
    end else begin
      code_byteout   = (reload_seven | next_ff) ? {1'b0, sum[11:0], 15'd0} : {1'b0, sum[10:0], 16'd0};
      ct_byteout     = (reload_seven | next_ff) ? (4'd15 - remainder) : (4'd0 - remainder);
      buffer_byteout = after_byte;
    end
  end

  // SETBITS: the low 16 bits of C become 0xFFFF, or 0x7FFF when C + A
  // does not carry out of them
  assign setbits_mask  = {12'd0, 16'hFFFF} << ct_q;
  assign setbits_half  = {12'd0, 16'h8000} << ct_q;
  assign code_fraction = 16'(code >> ct_q);
  assign setbits_low   = ({1'b0, code_fraction} + {1'b0, interval}) <= 17'h0FFFF;
  assign code_setbits  = (code | setbits_mask) & ~(setbits_low ? setbits_half : 28'd0);

  assign code_next   = (phase_q == PHASE_SETBITS) ? code_setbits : code_byteout;
  assign ct_next     = ct_byteout;
  assign buffer_next = buffer_byteout;
  assign first_next  = first_q & ~out_first;

  // Counter and first-byte flag
  always_ff @(posedge clk) begin
    if (rst | start) begin
      ct_q    <= 4'd12;
      first_q <= 1'b1;
    end else if (advance) begin
      ct_q    <= ct_next;
      first_q <= first_next;
    end
  end

  // C and B need no reset. Between a reset and the first start CT stays at
  // 12 and no decision arrives, so no byte-out reads them.
  always_ff @(posedge clk) begin
    if (start) begin
      code_q   <= 27'd0;
      buffer_q <= 8'd0;
    end else if (advance) begin
      code_q   <= code_next[27:1];
      buffer_q <= buffer_next;
    end
  end

  // ==========================================================================
  // Stage 2: raw packing
  // ==========================================================================

  // A byte that follows 0xFF starts with a stuffed 0 bit, so every byte
  // holds eight bits here. raw_hold_q marks a held 0xFF and so also the
  // stuffed bit at the head of the partial byte, which can never be 0xFF.
  // The eighth bit always completes a byte, so the partial byte keeps seven.

  logic [7:1]  raw_byte_q;
  logic [7:0]  raw_byte;
  logic [2:0]  raw_fill_q;
  logic        raw_hold_q;

  logic [7:0]  raw_mask;
  logic [15:0] raw_merged;
  logic [3:0]  raw_total;
  logic        raw_complete;
  logic        raw_first_ff;
  logic [7:0]  raw_rest;
  logic [3:0]  raw_rest_total;
  logic        raw_complete_two;
  logic        raw_partial;
  logic        raw_active;
  logic        raw_step;

  logic [7:1]  raw_byte_next;
  logic [2:0]  raw_fill_next;
  logic        raw_hold_next;

  assign raw_mask         = ~(8'hFF >> stage1_raw_count);
  assign raw_byte         = {raw_byte_q, 1'b0};
  assign raw_merged       = {raw_byte, 8'd0} | ({stage1_raw_bits & raw_mask, 8'd0} >> raw_fill_q);
  assign raw_total        = {1'b0, raw_fill_q} + stage1_raw_count;
  assign raw_complete     = raw_total[3];
  assign raw_first_ff     = (raw_merged[15:8] == 8'hFF);
  assign raw_rest         = raw_first_ff ? {1'b0, raw_merged[7:1]} : raw_merged[7:0];
  assign raw_rest_total   = {1'b0, raw_total[2:0]} + {3'd0, raw_first_ff};
  assign raw_complete_two = raw_complete & raw_rest_total[3];
  assign raw_partial      = (raw_fill_q > {2'd0, raw_hold_q});
  assign raw_active       = raw_mode_q & stage1_raw & (phase_q == PHASE_RUN);
  assign raw_step         = advance & raw_active;

  always_comb begin
    raw_byte_next = raw_byte_q;
    raw_fill_next = raw_fill_q;
    raw_hold_next = raw_hold_q;
    if (raw_active) begin
      if (~raw_complete) begin
        raw_byte_next = raw_merged[15:9];
        raw_fill_next = raw_total[2:0];
      end else if (~raw_complete_two) begin
        raw_byte_next = raw_rest[7:1];
        raw_fill_next = raw_rest_total[2:0];
        raw_hold_next = raw_first_ff;
      end else begin
        raw_byte_next = 7'd0;
        raw_fill_next = 3'd0;
        raw_hold_next = 1'b0;
      end
    end
  end

  // Fill count and held 0xFF
  always_ff @(posedge clk) begin
    if (rst | start) begin
      raw_fill_q <= 3'd0;
      raw_hold_q <= 1'b0;
    end else if (advance) begin
      raw_fill_q <= raw_fill_next;
      raw_hold_q <= raw_hold_next;
    end
  end

  // Partial byte, read only in raw passes
  always_ff @(posedge clk) begin
    if (start) begin
      raw_byte_q <= 7'd0;
    end else if (raw_step) begin
      raw_byte_q <= raw_byte_next;
    end
  end

  // ==========================================================================
  // Stage 2: pass sequence and emitted bytes
  // ==========================================================================

  logic [1:0]  emit_count;
  logic [7:0]  emit_byte0;
  logic [7:0]  emit_byte1;

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      PHASE_RUN     : begin
        if (stage1_flush) begin
          if (~has_data_q) begin
            phase_next = PHASE_DONE;
          end else if (raw_mode_q) begin
            phase_next = PHASE_LAST;
          end else begin
            phase_next = PHASE_SETBITS;
          end
        end
      end
      PHASE_SETBITS : phase_next = PHASE_BYTEOUT;
      PHASE_BYTEOUT : phase_next = PHASE_LAST;
      PHASE_LAST    : phase_next = PHASE_DONE;
      PHASE_DONE    : phase_next = PHASE_IDLE;
      default       : phase_next = PHASE_IDLE;
    endcase
  end

  // A held 0xFF of the raw path leaves only in front of a later byte
  always_comb begin
    emit_count = 2'd0;
    emit_byte0 = 8'd0;
    emit_byte1 = 8'd0;
    if (raw_mode_q) begin
      if ((phase_q == PHASE_RUN) & stage1_raw & raw_complete) begin
        if (raw_hold_q | raw_complete_two) begin
          emit_count = 2'd2;
          emit_byte0 = 8'hFF;
          emit_byte1 = raw_complete_two ? raw_rest : raw_merged[15:8];
        end else if (~raw_first_ff) begin
          emit_count = 2'd1;
          emit_byte0 = raw_merged[15:8];
        end
      end else if ((phase_q == PHASE_LAST) & raw_partial) begin
        emit_count = raw_hold_q ? 2'd2 : 2'd1;
        emit_byte0 = raw_hold_q ? 8'hFF : raw_byte;
        emit_byte1 = raw_byte;
      end
    end else begin
      if (phase_q == PHASE_LAST) begin
        emit_count = {1'b0, ~buffer_ff};
        emit_byte0 = buffer_q;
      end else if (out_first & ~first_q) begin
        emit_count = out_second ? 2'd2 : 2'd1;
        emit_byte0 = first_byte;
        emit_byte1 = next_byte;
      end else if (out_second) begin
        emit_count = 2'd1;
        emit_byte0 = next_byte;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      phase_q <= PHASE_RUN;
    end else if (advance) begin
      phase_q <= phase_next;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic [1:0]  out_count_q;
  logic [7:0]  out_byte0_q;
  logic [7:0]  out_byte1_q;
  logic        done_q;
  logic [14:0] length_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count_q <= 2'd0;
    end else if (advance) begin
      out_count_q <= emit_count;
    end
  end

  // The bytes are read only under out_count. Their enable stays advance
  // because emit_count settles at the end of the byte-out loop.
  always_ff @(posedge clk) begin
    if (advance) begin
      out_byte0_q <= emit_byte0;
      out_byte1_q <= emit_byte1;
    end
  end

  // done follows the cycle that hands over the last bytes
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= advance & (phase_q == PHASE_DONE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      length_q <= 15'd0;
    end else if (advance) begin
      length_q <= length_q + {13'd0, out_count_q};
    end
  end

  assign out_count = out_count_q;
  assign out_byte0 = out_byte0_q;
  assign out_byte1 = out_byte1_q;
  assign done      = done_q;
  assign length    = length_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A third byte-out in one decision would leave CT outside 1..12
  property ct_in_range;
    @(posedge clk) disable iff (rst) (phase_q == PHASE_RUN) |-> (ct_q >= 4'd1) && (ct_q <= 4'd12);
  endproperty

  assert property (ct_in_range);

endmodule
