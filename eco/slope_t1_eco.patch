diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index bab6236..6e6a89e 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -28,6 +28,7 @@ module apb_regs #(
   input  logic                 rst,
   output logic                 cfg_enable,
   output logic                 cfg_bypass,
+  output logic                 cfg_slice_causal,
   output logic                 cfg_loaded,
   input  logic                 count_block_in,
   input  logic                 count_block_out,
@@ -48,7 +49,7 @@ module apb_regs #(
   localparam logic [11:0] ADDR_LANES       = 12'h018;
 
   localparam logic [31:0] ID_VALUE         = 32'h534C_5431;
-  localparam logic [1:0]  CTRL_RESET       = 2'b11;
+  localparam logic [2:0]  CTRL_RESET       = 3'b011;
 
   function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
     logic [15:0] binary;
@@ -106,8 +107,8 @@ module apb_regs #(
   // ==========================================================================
 
   logic       ctrl_clk;
-  logic [1:0] ctrl_q;
-  logic [1:0] hold_q;
+  logic [2:0] ctrl_q;
+  logic [2:0] hold_q;
   logic       request_toggle_q;
   logic       hold_valid_q;
   logic       pending_q;
@@ -129,7 +130,7 @@ module apb_regs #(
     if (prst) begin
       ctrl_q <= CTRL_RESET;
     end else if (ctrl_write) begin
-      ctrl_q <= pwdata[1:0];
+      ctrl_q <= pwdata[2:0];
     end
   end
 
@@ -169,7 +170,7 @@ module apb_regs #(
   logic       request_seen;
   logic       shadow_load;
   logic       shadow_clk;
-  logic [1:0] shadow_q;
+  logic [2:0] shadow_q;
   logic       loaded_q;
 
   sync_2ff u_sync_request (
@@ -198,7 +199,7 @@ module apb_regs #(
   // hold_q is stable from the request toggle until the acknowledge returns
   always_ff @(posedge shadow_clk) begin
     if (rst) begin
-      shadow_q <= 2'b00;
+      shadow_q <= 3'b000;
     end else if (shadow_load) begin
       shadow_q <= hold_q;
     end
@@ -212,9 +213,10 @@ module apb_regs #(
     end
   end
 
-  assign cfg_enable = shadow_q[0];
-  assign cfg_bypass = shadow_q[1];
-  assign cfg_loaded = loaded_q;
+  assign cfg_enable       = shadow_q[0];
+  assign cfg_bypass       = shadow_q[1];
+  assign cfg_slice_causal = shadow_q[2];
+  assign cfg_loaded       = loaded_q;
 
   sync_2ff u_sync_acknowledge (
     .clk (pclk),
@@ -340,7 +342,7 @@ module apb_regs #(
         read_data = ID_VALUE;
       end
       ADDR_CTRL: begin
-        read_data[1:0] = ctrl_q;
+        read_data[2:0] = ctrl_q;
         addr_writable  = 1'b1;
       end
       ADDR_STATUS: begin
diff --git a/rtl/coding_lane.sv b/rtl/coding_lane.sv
index 8aa0f10..d5d289f 100644
--- a/rtl/coding_lane.sv
+++ b/rtl/coding_lane.sv
@@ -226,10 +226,11 @@ module coding_lane (
 
   // Next-slice significance, one register after the array
   // It loads every cycle without reset, because the modeler takes it only
-  // two cycles after its own next-slice read.
+  // two cycles after its own next-slice read. A slice-causal block holds it
+  // clear, which hides slice z + 1 from every context.
   always_ff @(posedge gclk) begin
     for (int x = 0; x < 16; x++) begin
-      next_slice_sig_q[x] <= flag_rdata[4*x];
+      next_slice_sig_q[x] <= flag_rdata[4*x] & ~info.slice_causal;
     end
   end
 
diff --git a/rtl/coef_loader.sv b/rtl/coef_loader.sv
index 5b04f8f..cbd56ec 100644
--- a/rtl/coef_loader.sv
+++ b/rtl/coef_loader.sv
@@ -18,6 +18,7 @@ module coef_loader #(
   // Shadow configuration
   input  logic                 cfg_enable,
   input  logic                 cfg_bypass,
+  input  logic                 cfg_slice_causal,
   input  logic                 cfg_loaded,
 
   // Lanes
@@ -171,6 +172,7 @@ module coef_loader #(
   logic [7:0]           tag_q;
   logic [1:0]           band_q;
   logic                 bypass_q;
+  logic                 slice_causal_q;
   logic [63:0]          pair_low_q;
   logic [14:0]          magnitude_or_q;
   logic                 header_beat;
@@ -236,9 +238,10 @@ module coef_loader #(
   // Header fields
   always_ff @(posedge clk) begin
     if (take_header) begin
-      tag_q    <= head_data_q[7:0];
-      band_q   <= head_data_q[9:8];
-      bypass_q <= cfg_bypass;
+      tag_q          <= head_data_q[7:0];
+      band_q         <= head_data_q[9:8];
+      bypass_q       <= cfg_bypass;
+      slice_causal_q <= cfg_slice_causal;
     end
   end
 
@@ -267,7 +270,7 @@ module coef_loader #(
   logic [7:0]           load_addr_q;
   logic [127:0]         load_data_q;
   logic [NUM_LANES-1:0] load_done_q;
-  logic [15:0]          load_info_q;
+  logic [16:0]          load_info_q;
   logic                 count_block_in_q;
   logic                 count_sync_error_q;
   logic                 pair_write;
@@ -302,7 +305,7 @@ module coef_loader #(
   // Block header for the lane, taken under load_done
   always_ff @(posedge clk) begin
     if (last_beat) begin
-      load_info_q <= {bypass_q, band_q, tag_q, ~(|magnitude_or), top_plane};
+      load_info_q <= {slice_causal_q, bypass_q, band_q, tag_q, ~(|magnitude_or), top_plane};
     end
   end
 
@@ -311,8 +314,7 @@ module coef_loader #(
   assign load_addr        = load_addr_q;
   assign load_data        = load_data_q;
   assign load_done        = load_done_q;
-  // slice_causal is reserved and sent as 0
-  assign load_info        = {1'b0, load_info_q};
+  assign load_info        = load_info_q;
   assign count_block_in   = count_block_in_q;
   assign count_sync_error = count_sync_error_q;
 
diff --git a/rtl/slope_t1.sv b/rtl/slope_t1.sv
index 61b3baf..2f11cd4 100644
--- a/rtl/slope_t1.sv
+++ b/rtl/slope_t1.sv
@@ -84,6 +84,7 @@ module slope_t1 #(
 
   logic                 cfg_enable;
   logic                 cfg_bypass;
+  logic                 cfg_slice_causal;
   logic                 cfg_loaded;
   logic                 count_block_in;
   logic                 count_block_out;
@@ -110,6 +111,7 @@ module slope_t1 #(
     .rst              (rst),
     .cfg_enable       (cfg_enable),
     .cfg_bypass       (cfg_bypass),
+    .cfg_slice_causal (cfg_slice_causal),
     .cfg_loaded       (cfg_loaded),
     .count_block_in   (count_block_in),
     .count_block_out  (count_block_out),
@@ -141,6 +143,7 @@ module slope_t1 #(
     .coef_data        (coef_data),
     .cfg_enable       (cfg_enable),
     .cfg_bypass       (cfg_bypass),
+    .cfg_slice_causal (cfg_slice_causal),
     .cfg_loaded       (cfg_loaded),
     .load_free        (load_free),
     .load_claim       (load_claim),
