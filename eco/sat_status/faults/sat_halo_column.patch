deliberate test bug: each stage flags clips from the four columns of its first halo column group, so the bench must fail on a clip that lies only there

--- a/rtl/wse_window.sv
+++ b/rtl/wse_window.sv
@@ -111,7 +111,7 @@
   end
 
   // Mark centres outside this stage's halo columns
-  localparam logic [6:0] RANGE_FIRST = 7'(4 * (INDEX + 1));
+  localparam logic [6:0] RANGE_FIRST = 7'(4 * INDEX);
   localparam logic [6:0] RANGE_LAST  = 7'(127 - 4 * (INDEX + 1));
 
   logic in_range;
