--- a/model/tone_model_pkg.sv
+++ b/model/tone_model_pkg.sv
@@ -492,11 +492,11 @@
       reset_core();
     endfunction
 
-    // The knots have no reset and may change while the core is in reset.
+    // The knots' shadows have no reset and keep their value, and each active
+    // knot loads from its shadow.
     function void reset_core();
-      foreach (knot_written[c, k]) knot_written[c][k] = 0;
-      shadow.knots_known = 0;
-      active.knots_known = 0;
+      active.knot = shadow.knot;
+      active.knots_known = shadow.knots_known;
       shadow.reset_matrix_route();
       active.reset_matrix_route();
       irq_enable = 0;
