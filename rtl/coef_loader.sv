// ============================================================================
// coef_loader.sv : Coefficient port, block framing and lane loading
// ============================================================================

module coef_loader #(
  parameter int NUM_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_port,
  input  logic                 rst,

  // Coefficient port
  input  logic                 coef_valid,
  output logic                 coef_ready,
  input  logic                 coef_sob,
  input  logic [63:0]          coef_data,

  // Shadow configuration
  input  logic                 cfg_enable,
  input  logic                 cfg_bypass,
  input  logic                 cfg_loaded,

  // Lanes
  input  logic [NUM_LANES-1:0] load_free,
  output logic [NUM_LANES-1:0] load_claim,
  output logic [NUM_LANES-1:0] load_we,
  output logic [7:0]           load_addr,
  output logic [127:0]         load_data,
  output logic [NUM_LANES-1:0] load_done,
  output logic [16:0]          load_info,

  // Counter events
  output logic                 count_block_in,
  output logic                 count_sync_error
);

  localparam int LANE_BITS = (NUM_LANES > 4) ? 3 : (NUM_LANES > 2) ? 2 : 1;

  // ==========================================================================
  // Port skid buffer
  // ==========================================================================

  logic        coef_ready_q;
  logic        head_valid_q;
  logic        head_sob_q;
  logic [63:0] head_data_q;
  logic        spare_valid_q;
  logic        spare_sob_q;
  logic [63:0] spare_data_q;
  logic        incoming;
  logic        consume;
  logic        advance;
  logic        spare_valid_next;
  logic        head_load;
  logic        spare_load;

  // The head is the oldest beat. A beat taken while the head stalls waits in
  // the spare, and coef_ready falls once the spare is full.
  assign incoming         = coef_valid & coef_ready_q;
  assign advance          = ~head_valid_q | consume;
  assign spare_valid_next = advance ? (spare_valid_q & incoming) : (spare_valid_q | incoming);

  // Beat words load only when a beat arrives in their slot
  assign head_load  = advance & (spare_valid_q | incoming);
  assign spare_load = (advance == spare_valid_q) & incoming;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (advance) begin
        head_valid_q <= spare_valid_q | incoming;
      end
      spare_valid_q <= spare_valid_next;
    end
  end

  // Head beat
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_sob_q  <= spare_valid_q ? spare_sob_q : coef_sob;
      head_data_q <= spare_valid_q ? spare_data_q : coef_data;
    end
  end

  // Spare beat
  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_sob_q  <= coef_sob;
      spare_data_q <= coef_data;
    end
  end

  // Block position of the beats taken at the port. With ENABLE low the port
  // closes before a header is due, so the header stays with the sender. A
  // header that cuts a block short can still be taken, and then waits here.
  logic       port_in_block_q;
  logic [8:0] port_beat_q;
  logic       port_in_block_next;

  always_comb begin
    port_in_block_next = port_in_block_q;
    if (incoming) begin
      if (coef_sob) begin
        port_in_block_next = 1'b1;
      end else if (port_in_block_q && (&port_beat_q)) begin
        port_in_block_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_in_block_q <= 1'b0;
      port_beat_q     <= 9'd0;
    end else begin
      port_in_block_q <= port_in_block_next;
      if (incoming) begin
        if (coef_sob) begin
          port_beat_q <= 9'd0;
        end else if (port_in_block_q) begin
          port_beat_q <= port_beat_q + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      coef_ready_q <= 1'b0;
    end else begin
      coef_ready_q <= cfg_loaded & ~spare_valid_next & (cfg_enable | port_in_block_next);
    end
  end

  assign coef_ready = coef_ready_q;

  // ==========================================================================
  // Lane choice
  // ==========================================================================

  logic [NUM_LANES-1:0] free_q;
  logic [LANE_BITS-1:0] next_lane_q;
  logic [NUM_LANES-1:0] chosen;
  logic [LANE_BITS-1:0] chosen_next;

  // Round robin from the lane after the last one claimed. The free vector is
  // rotated to start there, its lowest set bit taken and rotated back.
  always_comb begin
    logic [NUM_LANES-1:0] rotated;
    logic [NUM_LANES-1:0] first;
    rotated     = NUM_LANES'({free_q, free_q} >> next_lane_q);
    first       = rotated & (~rotated + 1'b1);
    chosen      = NUM_LANES'({first, first} >> (NUM_LANES - int'(next_lane_q)));
    chosen_next = next_lane_q;
    for (int i = 0; i < NUM_LANES; i++) begin
      if (chosen[i]) begin
        chosen_next = (i == NUM_LANES - 1) ? '0 : LANE_BITS'(i + 1);
      end
    end
  end

  // ==========================================================================
  // Block framing
  // ==========================================================================

  logic                 in_block_q;
  logic [8:0]           beat_q;
  logic [NUM_LANES-1:0] lane_q;
  logic [7:0]           tag_q;
  logic [1:0]           band_q;
  logic                 bypass_q;
  logic [63:0]          pair_low_q;
  logic [14:0]          magnitude_or_q;
  logic                 header_beat;
  logic                 coef_beat;
  logic                 stray_beat;
  logic                 take_header;
  logic                 new_lane;
  logic                 last_beat;
  logic                 pair_start;
  logic [14:0]          magnitude_or;
  logic [3:0]           top_plane;

  assign header_beat  = head_valid_q & head_sob_q;
  assign coef_beat    = head_valid_q & ~head_sob_q & in_block_q;
  assign stray_beat   = head_valid_q & ~head_sob_q & ~in_block_q;
  assign new_lane     = ~in_block_q & (|chosen);
  assign take_header  = header_beat & cfg_enable & (in_block_q | new_lane);
  assign consume      = take_header | coef_beat | stray_beat;
  assign last_beat    = coef_beat & (&beat_q);
  assign pair_start   = coef_beat & ~beat_q[0];

  assign magnitude_or = magnitude_or_q
                      | head_data_q[14:0]
                      | head_data_q[30:16]
                      | head_data_q[46:32]
                      | head_data_q[62:48];

  always_comb begin
    top_plane = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (magnitude_or[b]) begin
        top_plane = 4'(b);
      end
    end
  end

  // A header inside a block restarts that block in the lane already claimed
  always_ff @(posedge clk) begin
    if (rst) begin
      free_q      <= '0;
      next_lane_q <= '0;
      in_block_q  <= 1'b0;
      beat_q      <= 9'd0;
      lane_q      <= '0;
    end else begin
      free_q <= load_free;
      if (take_header) begin
        in_block_q <= 1'b1;
        beat_q     <= 9'd0;
        if (new_lane) begin
          lane_q      <= chosen;
          next_lane_q <= chosen_next;
        end
      end else if (coef_beat) begin
        beat_q <= beat_q + 9'd1;
        if (last_beat) begin
          in_block_q <= 1'b0;
        end
      end
    end
  end

  // Header fields
  always_ff @(posedge clk) begin
    if (take_header) begin
      tag_q    <= head_data_q[7:0];
      band_q   <= head_data_q[9:8];
      bypass_q <= cfg_bypass;
    end
  end

  // Magnitude summary, cleared by each header
  always_ff @(posedge clk) begin
    if (take_header) begin
      magnitude_or_q <= 15'd0;
    end else if (coef_beat) begin
      magnitude_or_q <= magnitude_or;
    end
  end

  // Even beat of a buffer word
  always_ff @(posedge clk) begin
    if (pair_start) begin
      pair_low_q <= head_data_q;
    end
  end

  // ==========================================================================
  // Lane outputs
  // ==========================================================================

  logic [NUM_LANES-1:0] load_claim_q;
  logic [NUM_LANES-1:0] load_we_q;
  logic [7:0]           load_addr_q;
  logic [127:0]         load_data_q;
  logic [NUM_LANES-1:0] load_done_q;
  logic [15:0]          load_info_q;
  logic                 count_block_in_q;
  logic                 count_sync_error_q;
  logic                 pair_write;

  assign pair_write = coef_beat & beat_q[0];

  // The block is reported done with its last buffer word
  always_ff @(posedge clk) begin
    if (rst) begin
      load_claim_q       <= '0;
      load_we_q          <= '0;
      load_done_q        <= '0;
      count_block_in_q   <= 1'b0;
      count_sync_error_q <= 1'b0;
    end else begin
      load_claim_q       <= (take_header & new_lane) ? chosen : '0;
      load_we_q          <= pair_write ? lane_q : '0;
      load_done_q        <= last_beat ? lane_q : '0;
      count_block_in_q   <= take_header;
      count_sync_error_q <= stray_beat | (take_header & in_block_q);
    end
  end

  // Buffer word, written by the lane under load_we
  always_ff @(posedge clk) begin
    if (pair_write) begin
      load_addr_q <= beat_q[8:1];
      load_data_q <= {head_data_q, pair_low_q};
    end
  end

  // Block header for the lane, taken under load_done
  always_ff @(posedge clk) begin
    if (last_beat) begin
      load_info_q <= {bypass_q, band_q, tag_q, ~(|magnitude_or), top_plane};
    end
  end

  assign load_claim       = load_claim_q;
  assign load_we          = load_we_q;
  assign load_addr        = load_addr_q;
  assign load_data        = load_data_q;
  assign load_done        = load_done_q;
  // slice_causal is reserved and sent as 0
  assign load_info        = {1'b0, load_info_q};
  assign count_block_in   = count_block_in_q;
  assign count_sync_error = count_sync_error_q;

endmodule
