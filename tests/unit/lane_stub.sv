// ============================================================================
// lane_stub.sv : Coding lane stand-in that echoes loaded blocks
// ============================================================================

module lane_stub #(
  parameter int LATENCY     = 20,
  parameter int GAP_PERCENT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         load_claim,
  input  logic         load_we,
  input  logic [7:0]   load_addr,
  input  logic [127:0] load_data,
  input  logic         load_done,
  input  logic [16:0]  load_info,
  output logic         load_free,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic [1:0]   out_kind,
  output logic [7:0]   out_tag,
  output logic [5:0]   out_pass,
  output logic [3:0]   out_bytes,
  output logic [14:0]  out_len,
  output logic [25:0]  out_dist,
  output logic         lane_busy
);

  typedef enum logic [1:0] {IDLE, LOADING, FULL, CODING} slot_state_t;

  logic [127:0] buffer [2][256];
  slot_state_t  state [2];
  logic [16:0]  info [2];
  int           loading_slot;
  int           coding_slot;
  int           wait_count;
  int           word_index;
  int           loaded_order [$];

  assign load_free = (state[0] == IDLE) || (state[1] == IDLE);
  assign lane_busy = (state[0] != IDLE) || (state[1] != IDLE);

  // Inputs are not judged before the reset has acted
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst || !reset_seen) begin
      state[0]     <= IDLE;
      state[1]     <= IDLE;
      loading_slot <= -1;
      coding_slot  <= -1;
      out_valid    <= 1'b0;
      wait_count   <= 0;
      word_index   <= 0;
      loaded_order.delete();
    end else begin
      // Loading side
      if (load_claim) begin
        if (loading_slot >= 0) begin
          $error("lane_stub: claim while a block is loading");
        end else if (state[0] == IDLE) begin
          state[0]     <= LOADING;
          loading_slot <= 0;
        end else if (state[1] == IDLE) begin
          state[1]     <= LOADING;
          loading_slot <= 1;
        end else begin
          $error("lane_stub: claim with no free buffer");
        end
      end
      if (load_we) begin
        if (loading_slot < 0) begin
          $error("lane_stub: write with no claimed buffer");
        end else begin
          buffer[loading_slot][load_addr] <= load_data;
        end
      end
      if (load_done) begin
        if (loading_slot < 0) begin
          $error("lane_stub: done with no claimed buffer");
        end else begin
          state[loading_slot] <= FULL;
          info[loading_slot]  <= load_info;
          loading_slot        <= -1;
          loaded_order.push_back(loading_slot);
        end
      end

      // Each block returns as 512 DATA words, the beats in port order, and a
      // BLOCK word holding load_info, blocks in the order they were loaded
      if (coding_slot < 0) begin
        if (loaded_order.size() > 0) begin
          state[loaded_order[0]] <= CODING;
          coding_slot            <= loaded_order.pop_front();
          wait_count             <= LATENCY;
          word_index             <= 0;
        end
      end else if (wait_count > 0) begin
        wait_count <= wait_count - 1;
      end else if (!out_valid || out_ready) begin
        if (word_index > 512) begin
          out_valid          <= 1'b0;
          state[coding_slot] <= IDLE;
          coding_slot        <= -1;
        end else if ($urandom_range(99) < GAP_PERCENT) begin
          out_valid <= 1'b0;
        end else begin
          out_valid  <= 1'b1;
          out_tag    <= info[coding_slot][12:5];
          word_index <= word_index + 1;
          if (word_index < 512) begin
            out_data  <= word_index[0] ? buffer[coding_slot][word_index/2][127:64]
                                       : buffer[coding_slot][word_index/2][63:0];
            out_kind  <= 2'd0;
            out_pass  <= word_index[5:0];
            out_bytes <= 4'd8;
            out_len   <= word_index[14:0];
            out_dist  <= {17'd0, info[coding_slot][8:0]} ^ 26'(word_index * 40503);
          end else begin
            out_data  <= {47'd0, info[coding_slot]};
            out_kind  <= 2'd3;
            out_pass  <= 6'd0;
            out_bytes <= 4'd0;
            out_len   <= 15'd0;
            out_dist  <= 26'd0;
          end
        end
      end
    end
  end

endmodule
