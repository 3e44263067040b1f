--- a/rtl/core_reset.v
+++ b/rtl/core_reset.v
@@ -25,11 +25,11 @@
     end
 
     // The domain resets from the last delay flop. The port registers clear
-    // while either the synchronizer output or that flop is low, so they are
-    // cleared two cycles before the domain and stay cleared until it leaves
-    // reset. The first synchronizer stage is never used here, because it
-    // may be metastable.
+    // while the synchronizer output or either delay flop is low, so they
+    // are cleared two cycles before the domain and stay cleared until it
+    // leaves reset, even when one edge alone sampled the pin low. The first
+    // synchronizer stage is never used here, because it may be metastable.
     assign reset      = ~delay2_n;
-    assign port_reset = ~sync_n | ~delay2_n;
+    assign port_reset = ~sync_n | ~delay1_n | ~delay2_n;
 
 endmodule
