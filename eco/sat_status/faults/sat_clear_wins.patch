deliberate test bug: a W1C clear of a saturation flag wins over an event at the same edge, so the bench must fail where both meet

--- a/rtl/wse_axil_regs.sv
+++ b/rtl/wse_axil_regs.sv
@@ -205,7 +205,7 @@
     if (rst)
       saturated_q <= '0;
     else
-      saturated_q <= (saturated_q & ~({STAGES{status_write}} & write_data[10 +: STAGES])) | saturated;
+      saturated_q <= (saturated_q | saturated) & ~({STAGES{status_write}} & write_data[10 +: STAGES]);
   end
 
   // Tile height
