The exponent mode is taken as a tile's channel 15 begins to arrive and held
until its read-out starts.

diff --git a/rtl/lane/vcp_lane_readout.sv b/rtl/lane/vcp_lane_readout.sv
index a3ba981..85fdec0 100644
--- a/rtl/lane/vcp_lane_readout.sv
+++ b/rtl/lane/vcp_lane_readout.sv
@@ -65,12 +65,16 @@ module vcp_lane_readout #(
     logic                 skew_valid;
     logic [3:0]           skew_channel;
 
+    logic                 mode_capture;
+    logic                 mode_clk;
     logic                 context_clk;
     logic                 exponent_clk;
     logic                 tail_clk;
     logic                 skew_clk;
     logic                 assembly_clk;
 
+    logic                 mode_fixed;
+    logic [3:0]           mode_value;
     logic                 context_fixed;
     logic [3:0]           context_value;
     logic [7:0]           exponents;
@@ -135,6 +139,25 @@ module vcp_lane_readout #(
         end
     end
 
+    // Exponent mode
+    // The mode is taken as the tile's channel 15 begins to arrive and held
+    // until its read-out starts, which can be later when the queue is full.
+    // The next tile's channel 15 can not arrive before that start, since
+    // the tail holds one tile.
+    assign mode_capture = scaled_keep && (written_count == COUNT_BITS'(BANK_BEATS));
+
+    vcp_clock_gate u_mode_gate (
+        .clk         (clk),
+        .enable      (mode_capture),
+        .test_enable (scan_en),
+        .gated_clk   (mode_clk)
+    );
+
+    always_ff @(posedge mode_clk) begin
+        mode_fixed <= cfg_exp_fixed;
+        mode_value <= cfg_exp_value;
+    end
+
     // Tile context
     vcp_clock_gate u_context_gate (
         .clk         (clk),
@@ -144,8 +167,8 @@ module vcp_lane_readout #(
     );
 
     always_ff @(posedge context_clk) begin
-        context_fixed <= cfg_exp_fixed;
-        context_value <= cfg_exp_value;
+        context_fixed <= mode_capture ? cfg_exp_fixed : mode_fixed;
+        context_value <= mode_capture ? cfg_exp_value : mode_value;
         assembly_tile <= tile_number;
     end
 
