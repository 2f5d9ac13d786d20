// ============================================================================
// decision_queue.sv : Column queue and pass sequencer for one coder
// ============================================================================

module decision_queue #(
  parameter int KIND  = 0,
  parameter int DEPTH = 4,
  parameter int WIDTH = 41
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             block_start,
  input  logic             bypass,

  input  logic             write,
  input  logic             push,
  input  logic [WIDTH-1:0] entry,
  output logic             full,
  output logic             idle,

  output logic             start,
  output logic             raw,
  output logic             dec_valid,
  output logic [4:0]       dec_ctx,
  output logic             dec_bit,
  output logic             raw_valid,
  output logic [3:0]       raw_count,
  output logic [7:0]       raw_bits,
  output logic             flush,
  input  logic             in_ready,
  input  logic             done,
  input  logic             sum_ready,

  output logic             pass_begin,
  output logic             pass_end,
  output logic [5:0]       pass_index
);

  // KIND 0 is the SP queue, 1 the MRP queue and 2 the CUP queue
  localparam int SLOTS    = (KIND == 1) ? 4 : ((KIND == 2) ? 11 : 8);
  localparam int CNT_BITS = $clog2(DEPTH + 1);

  // ==========================================================================
  // Column storage
  // ==========================================================================

  // Pointers are one-hot to keep the head choice to one gate level
  logic [WIDTH-1:0]    store [DEPTH];
  logic [DEPTH-1:0]    write_sel;
  logic [DEPTH-1:0]    read_sel;
  logic [CNT_BITS-1:0] count;
  logic [CNT_BITS-1:0] count_up;
  logic [CNT_BITS-1:0] count_down;
  logic                pop;
  logic [WIDTH-1:0]    head;
  logic                head_valid;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (store[i] & {WIDTH{read_sel[i]}});
    end
  end

  assign count_up   = count + 1'b1;
  assign count_down = count - 1'b1;
  assign head_valid = (count != '0);
  assign full       = (count == CNT_BITS'(DEPTH));

  // Every offered column is written into the free slot, and push, which
  // settles late in the modeler, only decides whether the slot is kept.
  // The entries have no reset because a slot is counted only by a push,
  // which comes with its write, and the head is read only while count is
  // above 0.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write & write_sel[i]) begin
        store[i] <= entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_sel <= DEPTH'(1);
      read_sel  <= DEPTH'(1);
      count     <= '0;
    end else begin
      if (push) begin
        write_sel <= {write_sel[DEPTH-2:0], write_sel[DEPTH-1]};
      end
      if (pop) begin
        read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
      end
      if (push & ~pop) begin
        count <= count_up;
      end else if (pop & ~push) begin
        count <= count_down;
      end
    end
  end

  // ==========================================================================
  // Decision slots of the head column
  // ==========================================================================

  logic [SLOTS-1:0] slot_valid;
  logic [4:0]       slot_ctx [SLOTS];
  logic             slot_bit [SLOTS];
  logic             head_last;
  logic [3:0]       pack_count;
  logic [7:0]       pack_bits;

  if (KIND == 1) begin : g_refinement

    // Row fields: coded, bit, context - 14. Raw bits are placed at once
    // from the count of coded rows above.
    always_comb begin
      head_last  = head[16];
      pack_count = 4'd0;
      pack_bits  = 8'd0;
      for (int r = 0; r < 4; r++) begin
        slot_valid[r] = head[4*r + 3];
        slot_bit[r]   = head[4*r + 2];
        slot_ctx[r]   = 5'd14 + {3'd0, head[4*r +: 2]};
        for (int k = 0; k < 4; k++) begin
          if (head[4*r + 3] & (pack_count == 4'(k))) begin
            pack_bits[7 - k] = head[4*r + 2];
          end
        end
        pack_count = pack_count + {3'd0, head[4*r + 3]};
      end
    end

  end else begin : g_coding

    // Row fields: coded, bit, zero context, sign context - 9, sign bit
    logic [3:0] row_coded;
    logic [3:0] row_bit;
    logic [3:0] row_zc   [4];
    logic [2:0] row_sc   [4];
    logic [3:0] row_sbit;

    always_comb begin
      for (int r = 0; r < 4; r++) begin
        row_coded[r] = head[10*r + 9];
        row_bit[r]   = head[10*r + 8];
        row_zc[r]    = head[10*r + 4 +: 4];
        row_sc[r]    = head[10*r + 1 +: 3];
        row_sbit[r]  = head[10*r];
      end
    end

    if (KIND == 0) begin : g_significance

      // A raw row gives its bit, and its sign after a 1
      always_comb begin
        head_last  = head[40];
        pack_count = 4'd0;
        pack_bits  = 8'd0;
        for (int r = 0; r < 4; r++) begin
          slot_valid[2*r]     = row_coded[r];
          slot_ctx[2*r]       = {1'b0, row_zc[r]};
          slot_bit[2*r]       = row_bit[r];
          slot_valid[2*r + 1] = row_coded[r] & row_bit[r];
          slot_ctx[2*r + 1]   = 5'd9 + {2'd0, row_sc[r]};
          slot_bit[2*r + 1]   = row_sbit[r];
          for (int k = 0; k < 7; k++) begin
            if (row_coded[r] & (pack_count == 4'(k))) begin
              pack_bits[7 - k] = row_bit[r];
            end
            if (row_coded[r] & row_bit[r] & (pack_count == 4'(k))) begin
              pack_bits[6 - k] = row_sbit[r];
            end
          end
          pack_count = pack_count + {3'd0, row_coded[r]} + {3'd0, row_coded[r] & row_bit[r]};
        end
      end

    end else begin : g_cleanup

      // Run-length columns code RL, then the first set row in two UNI
      // decisions, its sign, and the rows after it
      always_comb begin
        logic       run;
        logic       hit;
        logic [1:0] first;
        head_last = head[41];
        run       = head[40];
        hit       = |row_bit;
        first     = row_bit[0] ? 2'd0 : (row_bit[1] ? 2'd1 : (row_bit[2] ? 2'd2 : 2'd3));
        slot_valid[0] = run;
        slot_ctx[0]   = 5'd17;
        slot_bit[0]   = hit;
        slot_valid[1] = run & hit;
        slot_ctx[1]   = 5'd18;
        slot_bit[1]   = first[1];
        slot_valid[2] = run & hit;
        slot_ctx[2]   = 5'd18;
        slot_bit[2]   = first[0];
        for (int r = 0; r < 4; r++) begin
          slot_valid[3 + 2*r] = row_coded[r] & (~run | ((row_bit & ((4'd1 << r) - 4'd1)) != 4'd0));
          slot_ctx[3 + 2*r]   = {1'b0, row_zc[r]};
          slot_bit[3 + 2*r]   = row_bit[r];
          slot_valid[4 + 2*r] = row_coded[r] & row_bit[r];
          slot_ctx[4 + 2*r]   = 5'd9 + {2'd0, row_sc[r]};
          slot_bit[4 + 2*r]   = row_sbit[r];
        end
        pack_count = 4'd0;
        pack_bits  = 8'd0;
      end

    end

  end

  // ==========================================================================
  // Slot selection
  // ==========================================================================

  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] remaining;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] after_pick;
  logic [4:0]       pick_ctx;
  logic             pick_bit;

  assign remaining  = slot_valid & ~taken;
  assign pick       = remaining & (~remaining + 1'b1);
  assign after_pick = remaining & ~pick;

  always_comb begin
    pick_ctx = 5'd0;
    pick_bit = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_ctx = pick_ctx | (pick[s] ? slot_ctx[s] : 5'd0);
      pick_bit = pick_bit | (pick[s] & slot_bit[s]);
    end
  end

  // ==========================================================================
  // Pass sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    STATE_IDLE  = 2'd0,
    STATE_RUN   = 2'd1,
    STATE_FLUSH = 2'd2,
    STATE_WAIT  = 2'd3
  } state_t;

  state_t state;
  logic   done_q;
  logic   closed;
  logic   raw_q;
  logic   start_q;
  logic   offer;
  logic   take;
  logic   column_done;

  // The coder may finish before the pass sum has left the modeler
  assign closed = (state == STATE_WAIT) & (done | done_q) & sum_ready;

  // Nothing is offered in the start cycle, while the coder resets
  assign offer = (state == STATE_RUN) & head_valid & ~start_q;
  assign take  = offer & in_ready;

  // A column is done with its last decision, or at once when it has none
  always_comb begin
    if (raw_q) begin
      column_done = offer & ((pack_count == 4'd0) | in_ready);
    end else begin
      column_done = offer & ((remaining == '0) | (in_ready & (after_pick == '0)));
    end
  end

  assign pop = column_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= '0;
    end else if (column_done) begin
      taken <= '0;
    end else if (take) begin
      taken <= taken | pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= STATE_IDLE;
      done_q     <= 1'b0;
      start_q    <= 1'b0;
      raw_q      <= 1'b0;
      pass_index <= 6'd0;
    end else begin
      start_q <= 1'b0;
      if (block_start) begin
        pass_index <= 6'(KIND == 2 ? 0 : KIND + 1);
      end
      case (state)
        STATE_IDLE: begin
          if (head_valid) begin
            state   <= STATE_RUN;
            start_q <= 1'b1;
            raw_q   <= (KIND != 2) & bypass & (pass_index >= 6'd10);
          end
        end
        STATE_RUN: begin
          if (column_done & head_last) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (in_ready) begin
            state <= STATE_WAIT;
          end
        end
        default: begin
          done_q <= done_q | done;
          if (closed) begin
            state      <= STATE_IDLE;
            done_q     <= 1'b0;
            pass_index <= pass_index + 6'd3;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Coder inputs
  // ==========================================================================

  // The coder registers its inputs, so the head column drives them directly
  assign dec_valid  = offer & ~raw_q & (remaining != '0);
  assign dec_ctx    = pick_ctx;
  assign dec_bit    = pick_bit;
  assign raw_valid  = offer & raw_q & (pack_count != 4'd0);
  assign raw_count  = pack_count;
  assign raw_bits   = pack_bits;
  assign flush      = (state == STATE_FLUSH);
  assign start      = start_q;
  assign raw        = raw_q;
  assign pass_begin = start_q;
  assign pass_end   = closed;
  assign idle       = (state == STATE_IDLE) & ~head_valid;

endmodule
