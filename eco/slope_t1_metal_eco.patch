diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -29,6 +29,7 @@
   output logic                 cfg_enable,
   output logic                 cfg_bypass,
   output logic                 cfg_slice_causal,
+  output logic [NUM_LANES-1:0] cfg_lane_fence,
   output logic                 cfg_loaded,
   input  logic                 count_block_in,
   input  logic                 count_block_out,
@@ -109,6 +110,8 @@
   logic       ctrl_clk;
   logic [2:0] ctrl_q;
   logic [2:0] hold_q;
+  logic [NUM_LANES-1:0] fence_q;
+  logic [NUM_LANES-1:0] fence_hold_q;
   logic       request_toggle_q;
   logic       pending_q;
   logic       acknowledge_sync;
@@ -126,9 +129,11 @@
 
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
 
@@ -142,11 +147,13 @@
   always_ff @(posedge pclk) begin
     if (prst) begin
       hold_q           <= CTRL_RESET;
+      fence_hold_q     <= '0;
       request_toggle_q <= 1'b0;
       pending_q        <= 1'b1;
     end else begin
       if (transfer_start) begin
         hold_q           <= ctrl_q;
+        fence_hold_q     <= fence_q;
         request_toggle_q <= ~request_toggle_q;
       end
       pending_q <= ctrl_write | reload_needed | (pending_q & ~transfer_start);
@@ -162,6 +169,7 @@
   logic       shadow_load;
   logic       shadow_clk;
   logic [2:0] shadow_q;
+  logic [NUM_LANES-1:0] fence_shadow_q;
   logic       loaded_q;
 
   sync_2ff u_sync_request (
@@ -190,9 +198,11 @@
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
 
@@ -207,6 +217,7 @@
   assign cfg_enable       = shadow_q[0];
   assign cfg_bypass       = shadow_q[1];
   assign cfg_slice_causal = shadow_q[2];
+  assign cfg_lane_fence   = fence_shadow_q;
   assign cfg_loaded       = loaded_q;
 
   sync_2ff u_sync_acknowledge (
@@ -317,6 +328,7 @@
       end
       ADDR_CTRL: begin
         read_data[2:0] = ctrl_q;
+        read_data[NUM_LANES+3:4] = fence_q;
         addr_writable  = 1'b1;
       end
       ADDR_STATUS: begin
diff -ru a/rtl/coef_loader.sv b/rtl/coef_loader.sv
--- a/rtl/coef_loader.sv
+++ b/rtl/coef_loader.sv
@@ -19,6 +19,7 @@
   input  logic                 cfg_enable,
   input  logic                 cfg_bypass,
   input  logic                 cfg_slice_causal,
+  input  logic [NUM_LANES-1:0] cfg_lane_fence,
   input  logic                 cfg_loaded,
 
   // Lanes
@@ -146,8 +147,9 @@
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
@@ -218,7 +220,7 @@
       beat_q      <= 9'd0;
       lane_q      <= '0;
     end else begin
-      free_q <= load_free;
+      free_q <= load_free & ~cfg_lane_fence;
       if (take_header) begin
         in_block_q <= 1'b1;
         beat_q     <= 9'd0;
diff -ru a/rtl/slope_t1.sv b/rtl/slope_t1.sv
--- a/rtl/slope_t1.sv
+++ b/rtl/slope_t1.sv
@@ -85,6 +85,7 @@
   logic                 cfg_enable;
   logic                 cfg_bypass;
   logic                 cfg_slice_causal;
+  logic [NUM_LANES-1:0] cfg_lane_fence;
   logic                 cfg_loaded;
   logic                 count_block_in;
   logic                 count_block_out;
@@ -112,6 +113,7 @@
     .cfg_enable       (cfg_enable),
     .cfg_bypass       (cfg_bypass),
     .cfg_slice_causal (cfg_slice_causal),
+    .cfg_lane_fence   (cfg_lane_fence),
     .cfg_loaded       (cfg_loaded),
     .count_block_in   (count_block_in),
     .count_block_out  (count_block_out),
@@ -144,6 +146,7 @@
     .cfg_enable       (cfg_enable),
     .cfg_bypass       (cfg_bypass),
     .cfg_slice_causal (cfg_slice_causal),
+    .cfg_lane_fence   (cfg_lane_fence),
     .cfg_loaded       (cfg_loaded),
     .load_free        (load_free),
     .load_claim       (load_claim),
