diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 6e6a89e..f61a235 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -29,6 +29,7 @@ module apb_regs #(
   output logic                 cfg_enable,
   output logic                 cfg_bypass,
   output logic                 cfg_slice_causal,
+  output logic [NUM_LANES-1:0] cfg_lane_fence,
   output logic                 cfg_loaded,
   input  logic                 count_block_in,
   input  logic                 count_block_out,
@@ -109,6 +110,8 @@ module apb_regs #(
   logic       ctrl_clk;
   logic [2:0] ctrl_q;
   logic [2:0] hold_q;
+  logic [NUM_LANES-1:0] fence_q;
+  logic [NUM_LANES-1:0] fence_hold_q;
   logic       request_toggle_q;
   logic       hold_valid_q;
   logic       pending_q;
@@ -128,9 +131,11 @@ module apb_regs #(
 
   always_ff @(posedge ctrl_clk) begin
     if (prst) begin
-      ctrl_q <= CTRL_RESET;
+      ctrl_q  <= CTRL_RESET;
+      fence_q <= '0;
     end else if (ctrl_write) begin
-      ctrl_q <= pwdata[2:0];
+      ctrl_q  <= pwdata[2:0];
+      fence_q <= pwdata[NUM_LANES+3:4];
     end
   end
 
@@ -149,12 +154,14 @@ module apb_regs #(
   always_ff @(posedge pclk) begin
     if (prst) begin
       hold_q           <= CTRL_RESET;
+      fence_hold_q     <= '0;
       hold_valid_q     <= 1'b0;
       request_toggle_q <= 1'b0;
       pending_q        <= 1'b1;
     end else begin
       if (transfer_start) begin
         hold_q           <= ctrl_q;
+        fence_hold_q     <= fence_q;
         hold_valid_q     <= 1'b1;
         request_toggle_q <= ~request_toggle_q;
       end
@@ -171,6 +178,7 @@ module apb_regs #(
   logic       shadow_load;
   logic       shadow_clk;
   logic [2:0] shadow_q;
+  logic [NUM_LANES-1:0] fence_shadow_q;
   logic       loaded_q;
 
   sync_2ff u_sync_request (
@@ -199,9 +207,11 @@ module apb_regs #(
   // hold_q is stable from the request toggle until the acknowledge returns
   always_ff @(posedge shadow_clk) begin
     if (rst) begin
-      shadow_q <= 3'b000;
+      shadow_q       <= 3'b000;
+      fence_shadow_q <= '0;
     end else if (shadow_load) begin
-      shadow_q <= hold_q;
+      shadow_q       <= hold_q;
+      fence_shadow_q <= fence_hold_q;
     end
   end
 
@@ -216,6 +226,7 @@ module apb_regs #(
   assign cfg_enable       = shadow_q[0];
   assign cfg_bypass       = shadow_q[1];
   assign cfg_slice_causal = shadow_q[2];
+  assign cfg_lane_fence   = fence_shadow_q;
   assign cfg_loaded       = loaded_q;
 
   sync_2ff u_sync_acknowledge (
@@ -343,6 +354,7 @@ module apb_regs #(
       end
       ADDR_CTRL: begin
         read_data[2:0] = ctrl_q;
+        read_data[NUM_LANES+3:4] = fence_q;
         addr_writable  = 1'b1;
       end
       ADDR_STATUS: begin
diff --git a/rtl/coding_lane.sv b/rtl/coding_lane.sv
index d5d289f..ac681b2 100644
--- a/rtl/coding_lane.sv
+++ b/rtl/coding_lane.sv
@@ -140,6 +140,11 @@ module coding_lane (
           end
         end
       endcase
+
+      // A load that ends with no word is a block cut in a fenced lane
+      if (load_done & ~load_we) begin
+        buffer_state[fill_buf] <= BUFFER_FREE;
+      end
     end
   end
 
diff --git a/rtl/coef_loader.sv b/rtl/coef_loader.sv
index cbd56ec..f4fd19f 100644
--- a/rtl/coef_loader.sv
+++ b/rtl/coef_loader.sv
@@ -19,6 +19,7 @@ module coef_loader #(
   input  logic                 cfg_enable,
   input  logic                 cfg_bypass,
   input  logic                 cfg_slice_causal,
+  input  logic [NUM_LANES-1:0] cfg_lane_fence,
   input  logic                 cfg_loaded,
 
   // Lanes
@@ -127,11 +128,14 @@ module coef_loader #(
     end
   end
 
+  // ENABLE as the loader takes headers, set in the block framing below
+  logic loader_enable;
+
   always_ff @(posedge clk) begin
     if (rst_port) begin
       coef_ready_q <= 1'b0;
     end else begin
-      coef_ready_q <= cfg_loaded & ~spare_valid_next & (cfg_enable | port_in_block_next);
+      coef_ready_q <= cfg_loaded & ~spare_valid_next & (loader_enable | port_in_block_next);
     end
   end
 
@@ -146,8 +150,9 @@ module coef_loader #(
   logic [NUM_LANES-1:0] chosen;
   logic [LANE_BITS-1:0] chosen_next;
 
-  // Round robin from the lane after the last one claimed. The free vector is
-  // rotated to start there, its lowest set bit taken and rotated back.
+  // Round robin from the lane after the last one claimed, over the lanes
+  // that are free and not fenced. The vector of those lanes is rotated to
+  // start there, its lowest set bit taken and rotated back.
   always_comb begin
     logic [NUM_LANES-1:0] rotated;
     logic [NUM_LANES-1:0] first;
@@ -180,16 +185,25 @@ module coef_loader #(
   logic                 stray_beat;
   logic                 take_header;
   logic                 new_lane;
+  logic                 fence_hit;
+  logic                 fence_cut;
   logic                 last_beat;
   logic                 pair_start;
   logic [14:0]          magnitude_or;
   logic [3:0]           top_plane;
 
+  // A block loading into a fenced lane takes no header. A header that cuts
+  // it drops the block and frees its buffer, then waits for a lane that is
+  // free and not fenced.
+  assign fence_hit     = in_block_q & (|(lane_q & cfg_lane_fence));
+  assign fence_cut     = header_beat & fence_hit;
+  assign loader_enable = cfg_enable & ~fence_hit;
+
   assign header_beat  = head_valid_q & head_sob_q;
   assign coef_beat    = head_valid_q & ~head_sob_q & in_block_q;
   assign stray_beat   = head_valid_q & ~head_sob_q & ~in_block_q;
   assign new_lane     = ~in_block_q & (|chosen);
-  assign take_header  = header_beat & cfg_enable & (in_block_q | new_lane);
+  assign take_header  = header_beat & loader_enable & (in_block_q | new_lane);
   assign consume      = take_header | coef_beat | stray_beat;
   assign last_beat    = coef_beat & (&beat_q);
   assign pair_start   = coef_beat & ~beat_q[0];
@@ -209,7 +223,8 @@ module coef_loader #(
     end
   end
 
-  // A header inside a block restarts that block in the lane already claimed
+  // A header inside a block restarts that block in the lane already claimed,
+  // unless that lane is fenced
   always_ff @(posedge clk) begin
     if (rst) begin
       free_q      <= '0;
@@ -218,7 +233,7 @@ module coef_loader #(
       beat_q      <= 9'd0;
       lane_q      <= '0;
     end else begin
-      free_q <= load_free;
+      free_q <= load_free & ~cfg_lane_fence;
       if (take_header) begin
         in_block_q <= 1'b1;
         beat_q     <= 9'd0;
@@ -226,6 +241,8 @@ module coef_loader #(
           lane_q      <= chosen;
           next_lane_q <= chosen_next;
         end
+      end else if (fence_cut) begin
+        in_block_q <= 1'b0;
       end else if (coef_beat) begin
         beat_q <= beat_q + 9'd1;
         if (last_beat) begin
@@ -288,9 +305,9 @@ module coef_loader #(
     end else begin
       load_claim_q       <= (take_header & new_lane) ? chosen : '0;
       load_we_q          <= pair_write ? lane_q : '0;
-      load_done_q        <= last_beat ? lane_q : '0;
+      load_done_q        <= (last_beat | fence_cut) ? lane_q : '0;
       count_block_in_q   <= take_header;
-      count_sync_error_q <= stray_beat | (take_header & in_block_q);
+      count_sync_error_q <= stray_beat | (take_header & in_block_q) | fence_cut;
     end
   end
 
diff --git a/rtl/slope_t1.sv b/rtl/slope_t1.sv
index 2f11cd4..29e9503 100644
--- a/rtl/slope_t1.sv
+++ b/rtl/slope_t1.sv
@@ -85,6 +85,7 @@ module slope_t1 #(
   logic                 cfg_enable;
   logic                 cfg_bypass;
   logic                 cfg_slice_causal;
+  logic [NUM_LANES-1:0] cfg_lane_fence;
   logic                 cfg_loaded;
   logic                 count_block_in;
   logic                 count_block_out;
@@ -112,6 +113,7 @@ module slope_t1 #(
     .cfg_enable       (cfg_enable),
     .cfg_bypass       (cfg_bypass),
     .cfg_slice_causal (cfg_slice_causal),
+    .cfg_lane_fence   (cfg_lane_fence),
     .cfg_loaded       (cfg_loaded),
     .count_block_in   (count_block_in),
     .count_block_out  (count_block_out),
@@ -144,6 +146,7 @@ module slope_t1 #(
     .cfg_enable       (cfg_enable),
     .cfg_bypass       (cfg_bypass),
     .cfg_slice_causal (cfg_slice_causal),
+    .cfg_lane_fence   (cfg_lane_fence),
     .cfg_loaded       (cfg_loaded),
     .load_free        (load_free),
     .load_claim       (load_claim),
