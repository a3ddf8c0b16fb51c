Only a comment changes, which no run can catch.

--- a/rtl/rpu_solve.sv
+++ b/rtl/rpu_solve.sv
@@ -175,7 +175,7 @@
     end
   end
 
-  // Homography saturation
+  // Homography saturation, with this comment changed
   // These registers run on the free-running clock, as the spare flops that
   // take them do. While the engine's gate is shut its registers hold, so they
   // see the same values then. A pipe's overflow is registered beside its
