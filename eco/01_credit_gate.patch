Link credits are counted only in cycles with eg_active high.

diff --git a/rtl/packetizer/vcp_packetizer_egress.sv b/rtl/packetizer/vcp_packetizer_egress.sv
index c9c662e..20ad5ca 100644
--- a/rtl/packetizer/vcp_packetizer_egress.sv
+++ b/rtl/packetizer/vcp_packetizer_egress.sv
@@ -71,7 +71,9 @@ module vcp_packetizer_egress (
     // Link credits
     // ------------------------------------------------------------------------
     // Returned credits are registered first, since eg_credit arrives late in
-    // the cycle. Beats are counted off as they are loaded.
+    // the cycle. Beats are counted off as they are loaded. A credit in the
+    // cycle before eg_active rises is dropped: the partner returns credits
+    // only for slots that it frees with eg_active high.
     logic       credit_return;
     logic [7:0] credit_count;
 
@@ -81,7 +83,7 @@ module vcp_packetizer_egress (
             credit_count  <= 8'd0;
         end
         else begin
-            credit_return <= eg_credit;
+            credit_return <= eg_credit & active_reg;
             credit_count  <= credit_count + 8'(credit_return) - 8'(send);
         end
     end
