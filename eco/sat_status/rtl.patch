diff -ruN a/rtl/wse_arith.sv b/rtl/wse_arith.sv
--- a/rtl/wse_arith.sv
+++ b/rtl/wse_arith.sv
@@ -16,10 +16,12 @@
   input  logic [15:0]       centre_previous,
   input  logic [15:0]       centre_k,
   input  logic [2:0]        window_flags,
+  input  logic              window_range,
   output logic [47:0]       out_data,
   output logic              out_valid,
   output logic              out_row_last,
-  output logic              out_tile_last
+  output logic              out_tile_last,
+  output logic              out_saturated
 );
 
   function automatic int gates(int width);
@@ -503,4 +505,40 @@
   assign out_row_last  = flags[31];
   assign out_tile_last = flags[32];
 
+  // Carry the range beside the point flags up to cycle 9
+  logic [8:0] range_flags;
+
+  always_ff @(posedge clk) begin
+    if (rst || run_start) begin
+      range_flags <= '0;
+    end else begin
+      if (en[FIRST_FLAGS % COPIES])
+        range_flags[0] <= window_range;
+      for (int s = 1; s < 9; s++) begin
+        if (en[(FIRST_FLAGS + s) % COPIES])
+          range_flags[s] <= range_flags[s-1];
+      end
+    end
+  end
+
+  // Flag a sat16 clip as cycle 10 takes the point
+  // Hold the flag for two cycles, as the tlast error is held, so that an axi_clk edge samples it.
+  logic saturation_event;
+  logic sat_seen;
+  logic sat_flag;
+
+  assign saturation_event = en[(FIRST_FLAGS + 9) % COPIES] & range_flags[8] & ~next_fits;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sat_seen <= 1'b0;
+      sat_flag <= 1'b0;
+    end else begin
+      sat_seen <= saturation_event;
+      sat_flag <= saturation_event | sat_seen;
+    end
+  end
+
+  assign out_saturated = sat_flag;
+
 endmodule
diff -ruN a/rtl/wse_axil_regs.sv b/rtl/wse_axil_regs.sv
--- a/rtl/wse_axil_regs.sv
+++ b/rtl/wse_axil_regs.sv
@@ -30,6 +30,7 @@
   input  logic [1:0]  held_count,
   input  logic [15:0] tiles_done,
   input  logic        tlast_error,
+  input  logic [STAGES-1:0] saturated,
   output logic        start_pulse,
   output logic        start_join,
   output logic [15:0] tile_height,
@@ -84,6 +85,7 @@
   logic [15:0]       done_q;
   logic              rejected_q;
   logic              tlast_q;
+  logic [STAGES-1:0] saturated_q;
   logic              busy;
   logic              queued;
   logic              settings_ok;
@@ -198,6 +200,14 @@
     end
   end
 
+  // Collect the stage saturation flags
+  always_ff @(posedge clk) begin
+    if (rst)
+      saturated_q <= '0;
+    else
+      saturated_q <= (saturated_q & ~({STAGES{status_write}} & write_data[10 +: STAGES])) | saturated;
+  end
+
   // Tile height
   wse_clock_gate u_height_gate (
     .clk         (clk),
@@ -272,7 +282,7 @@
     end
   end
 
-  assign status_value = {done_q, 6'd0, tlast_q, rejected_q, 5'd0, ~alive_q, queued, busy};
+  assign status_value = {done_q, 6'(saturated_q), tlast_q, rejected_q, 5'd0, ~alive_q, queued, busy};
 
   assign read_address = s_axil_araddr[7:2];
 
diff -ruN a/rtl/wse_engine.sv b/rtl/wse_engine.sv
--- a/rtl/wse_engine.sv
+++ b/rtl/wse_engine.sv
@@ -109,6 +109,7 @@
   logic [STAGES-1:0]              stage_valid;
   logic [STAGES-1:0]              stage_row_last;
   logic [STAGES-1:0]              stage_tile_last;
+  logic [STAGES-1:0]              saturated;
 
   // Register the reset pins
   always_ff @(posedge core_clk) begin
@@ -167,6 +168,7 @@
     .held_count     (held_count),
     .tiles_done     (tiles_done),
     .tlast_error    (tlast_error),
+    .saturated      (saturated),
     .start_pulse    (start_pulse),
     .start_join     (start_join),
     .tile_height    (set_height),
@@ -272,7 +274,8 @@
       .out_data      (chain[s+1]),
       .out_valid     (stage_valid[s]),
       .out_row_last  (stage_row_last[s]),
-      .out_tile_last (stage_tile_last[s])
+      .out_tile_last (stage_tile_last[s]),
+      .out_saturated (saturated[s])
     );
   end
 
diff -ruN a/rtl/wse_stage.sv b/rtl/wse_stage.sv
--- a/rtl/wse_stage.sv
+++ b/rtl/wse_stage.sv
@@ -18,7 +18,8 @@
   output logic [47:0]      out_data,
   output logic             out_valid,
   output logic             out_row_last,
-  output logic             out_tile_last
+  output logic             out_tile_last,
+  output logic             out_saturated
 );
 
   // Share the enable copies in proportion to each block's sinks
@@ -93,6 +94,7 @@
   logic [15:0]  centre_previous;
   logic [15:0]  centre_k;
   logic [2:0]   window_flags;
+  logic         window_range;
 
   wse_window #(
     .INDEX  (INDEX),
@@ -113,7 +115,8 @@
     .down_taps       (down_taps),
     .centre_previous (centre_previous),
     .centre_k        (centre_k),
-    .window_flags    (window_flags)
+    .window_flags    (window_flags),
+    .window_range    (window_range)
   );
 
   // Arithmetic
@@ -133,10 +136,12 @@
     .centre_previous (centre_previous),
     .centre_k        (centre_k),
     .window_flags    (window_flags),
+    .window_range    (window_range),
     .out_data        (out_data),
     .out_valid       (out_valid),
     .out_row_last    (out_row_last),
-    .out_tile_last   (out_tile_last)
+    .out_tile_last   (out_tile_last),
+    .out_saturated   (out_saturated)
   );
 
 endmodule
diff -ruN a/rtl/wse_window.sv b/rtl/wse_window.sv
--- a/rtl/wse_window.sv
+++ b/rtl/wse_window.sv
@@ -19,7 +19,8 @@
   output logic [63:0]        down_taps,
   output logic [15:0]        centre_previous,
   output logic [15:0]        centre_k,
-  output logic [2:0]         window_flags
+  output logic [2:0]         window_flags,
+  output logic               window_range
 );
 
   // Centre of the first window of a run, raster index -(516*(INDEX+1) + 12*INDEX)
@@ -109,6 +110,21 @@
       window_flags <= flags_next;
   end
 
+  // Mark centres outside this stage's halo columns
+  localparam logic [6:0] RANGE_FIRST = 7'(4 * (INDEX + 1));
+  localparam logic [6:0] RANGE_LAST  = 7'(127 - 4 * (INDEX + 1));
+
+  logic in_range;
+
+  assign in_range = ~row[17] & ~remaining[17] & (column >= RANGE_FIRST) & (column <= RANGE_LAST);
+
+  always_ff @(posedge clk) begin
+    if (rst || run_start)
+      window_range <= 1'b0;
+    else if (en[4 % COPIES])
+      window_range <= in_range;
+  end
+
   // Column vector: up taps, down taps, then p(n-1) and k of the centre row
   logic [159:0] vertical;
   logic [159:0] vertical_delayed;
