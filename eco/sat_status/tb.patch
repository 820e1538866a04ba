--- a/tb/wse_engine_tb.sv
+++ b/tb/wse_engine_tb.sv
@@ -138,6 +138,7 @@
 
   // Stream sink
   int sink_ready_percent = 100;
+  int sink_stall_from = 0;
   int sink_stall_until = 0;
 
   // Accepted beats since the last core reset
@@ -172,6 +173,30 @@
   int saturation_count [4];
   int row_edge [$];
   int row_serial [$];
+  int out_edge [$];
+
+  // Saturation flags
+  // An event is known by the earliest edge that can sample it and by the output beat whose handshake it must
+  // precede. Once that beat has left, the event is settled into the per-stage bounds below.
+  typedef struct {
+    int stage;
+    int first;
+    int beat;
+  } sat_event_t;
+
+  localparam int SAT_BIT = 10;
+  localparam int NEVER = -(1 << 30);
+  localparam logic [31:0] SAT_MASK = 32'(((1 << STAGES) - 1) << SAT_BIT);
+
+  logic [47:0] flag_grid [STAGES + 1][MAX_POINTS];
+  int          flag_cmd = 0;
+  int          flag_done [STAGES + 1];
+  sat_event_t  sat_pending [$];
+  int          sat_sure_from [STAGES + 1];
+  int          sat_settled_until [STAGES + 1];
+  int          sat_clear_edge [STAGES + 1];
+  int          sat_events [STAGES + 1];
+  bit          sat_order_reported = 1'b0;
 
   // Golden case
   bit golden_active = 1'b0;
@@ -220,6 +245,7 @@
   bit [1:0]    read_queued_ok = 2'b11;
   bit [1:0]    read_reset_ok = 2'b11;
   bit [1:0]    read_tlast_ok = 2'b11;
+  bit [1:0]    read_sat_ok [STAGES + 1];
   bit          read_tiles_check = 1'b0;
   int          read_tiles_low = 0;
   int          read_tiles_high = 0;
@@ -337,7 +363,7 @@
 
   // Accept output beats
   always @(negedge core_clk) begin
-    if (sink_stall_until > edge_count)
+    if (sink_stall_until > edge_count && edge_count >= sink_stall_from)
       m_axis_tready = 1'b0;
     else if (sink_ready_percent >= 100)
       m_axis_tready = 1'b1;
@@ -353,12 +379,12 @@
       model_done[s] = 0;
   endfunction
 
-  function automatic logic [15:0] model_tap(int level, int index);
-    return model_grid[level][index][15:0];
+  function automatic logic [15:0] model_tap(bit flag_copy, int level, int index);
+    return flag_copy ? flag_grid[level][index][15:0] : model_grid[level][index][15:0];
   endfunction
 
-  function automatic void model_compute(int level, int index);
-    settings_t        settings;
+  // Update one point in the scoreboard's copy of the model or in the flag model, and return its flags
+  function automatic logic [3:0] model_update(bit flag_copy, settings_t settings, int level, int index);
     int               height;
     int               row;
     int               column;
@@ -368,29 +394,42 @@
     logic [3:0]       flags;
     logic [15:0]      next;
 
-    settings = cmd_settings[model_cmd];
     height = int'(settings.height);
     row = index / COLUMNS;
     column = index % COLUMNS;
-    centre = model_grid[level - 1][index];
+    centre = flag_copy ? flag_grid[level - 1][index] : model_grid[level - 1][index];
 
     // Sum taps with row masking
     sums[0] = 18'($signed(centre[15:0]));
     for (int d = 1; d <= 4; d++) begin
       total = '0;
       if (column - d >= 0)
-        total = total + 18'($signed(model_tap(level - 1, index - d)));
+        total = total + 18'($signed(model_tap(flag_copy, level - 1, index - d)));
       if (column + d < COLUMNS)
-        total = total + 18'($signed(model_tap(level - 1, index + d)));
+        total = total + 18'($signed(model_tap(flag_copy, level - 1, index + d)));
       if (row - d >= 0)
-        total = total + 18'($signed(model_tap(level - 1, index - d * COLUMNS)));
+        total = total + 18'($signed(model_tap(flag_copy, level - 1, index - d * COLUMNS)));
       if (row + d <= height - 1)
-        total = total + 18'($signed(model_tap(level - 1, index + d * COLUMNS)));
+        total = total + 18'($signed(model_tap(flag_copy, level - 1, index + d * COLUMNS)));
       sums[d] = total;
     end
 
     next = update_point(settings, sums, centre[15:0], centre[31:16], centre[47:32], flags);
-    model_grid[level][index] = {centre[47:32], centre[15:0], next};
+    if (flag_copy)
+      flag_grid[level][index] = {centre[47:32], centre[15:0], next};
+    else
+      model_grid[level][index] = {centre[47:32], centre[15:0], next};
+    return flags;
+  endfunction
+
+  function automatic void model_compute(int level, int index);
+    settings_t  settings;
+    int         column;
+    logic [3:0] flags;
+
+    settings = cmd_settings[model_cmd];
+    column = index % COLUMNS;
+    flags = model_update(1'b0, settings, level, index);
 
     // Count saturation seen at the output
     if (level == int'(settings.active) && column >= 4 * level && column <= COLUMNS - 1 - 4 * level) begin
@@ -435,12 +474,154 @@
     return 1'b1;
   endfunction
 
+  // Flag model
+
+  function automatic void flag_reset();
+    flag_cmd = 0;
+    for (int s = 0; s <= STAGES; s++)
+      flag_done[s] = 0;
+  endfunction
+
+  // Record the event of a clipped point in the valid range of its stage
+  // Stage s decides point j in the enabled cycle in which stage 1 takes input j + 528·s − 2, which bounds the
+  // first edge that can sample it. The last active stage shows the point that stage 1 took in that cycle, so
+  // the event is sampled before the beat of that point, or of the next output point, is taken.
+  function automatic void flag_compute(int level, int index);
+    settings_t  settings;
+    sat_event_t entry;
+    int         active;
+    int         points;
+    int         source;
+    int         target;
+    int         row;
+    int         column;
+    logic [3:0] flags;
+
+    settings = cmd_settings[flag_cmd];
+    flags = model_update(1'b1, settings, level, index);
+    column = index % COLUMNS;
+    if (flags[3:2] == 2'b00 || column < 4 * level || column > COLUMNS - 1 - 4 * level)
+      return;
+
+    active = int'(settings.active);
+    points = int'(settings.height) * COLUMNS;
+    source = minimum(index + (STAGE_LAG + STAGE_DEPTH) * level - 2, points - 1);
+    entry.stage = level;
+    entry.first = beat_edge[cmd_base[flag_cmd] + source] + 3;
+
+    // Find the first output point at or after the one the last active stage shows with it
+    target = index - (STAGE_LAG + STAGE_DEPTH) * (active - level);
+    row = target / COLUMNS;
+    column = target % COLUMNS;
+    if (target < 0) begin
+      row = 0;
+      column = 4 * active;
+    end else if (column < 4 * active) begin
+      column = 4 * active;
+    end else if (column > COLUMNS - 1 - 4 * active) begin
+      row++;
+      column = 4 * active;
+    end
+    entry.beat = cmd_out_base[flag_cmd] + row * row_beats(active) + column - 4 * active;
+    sat_pending.push_back(entry);
+    sat_events[level]++;
+  endfunction
+
+  // Run the flag model as far as the accepted input beats allow
+  function automatic void flag_advance();
+    settings_t settings;
+    int        points;
+    int        available;
+    int        target;
+
+    while (flag_cmd < cmd_count) begin
+      settings = cmd_settings[flag_cmd];
+      points = int'(settings.height) * COLUMNS;
+      available = minimum(points, beat_data.size() - cmd_base[flag_cmd]);
+      if (available <= 0)
+        return;
+
+      while (flag_done[0] < available) begin
+        flag_grid[0][flag_done[0]] = beat_data[cmd_base[flag_cmd] + flag_done[0]][47:0];
+        flag_done[0]++;
+      end
+      for (int s = 1; s <= int'(settings.active); s++) begin
+        target = (available == points) ? points : available - (STAGE_LAG + STAGE_DEPTH) * s + 2;
+        while (flag_done[s] < target) begin
+          flag_compute(s, flag_done[s]);
+          flag_done[s]++;
+        end
+      end
+      if (available < points)
+        return;
+      flag_cmd++;
+      for (int s = 0; s <= STAGES; s++)
+        flag_done[s] = 0;
+    end
+  endfunction
+
+  function automatic void sat_settle_one(int stage, int first, int last, bit sure);
+    if (first > last) begin
+      if (!sat_order_reported)
+        error($sformatf("stage %0d event sampled from edge %0d on, but its output beat left at edge %0d", stage,
+                        first, last + 1));
+      sat_order_reported = 1'b1;
+      first = last;
+    end
+    if (sure && first > sat_sure_from[stage])
+      sat_sure_from[stage] = first;
+    if (last > sat_settled_until[stage])
+      sat_settled_until[stage] = last;
+  endfunction
+
+  // Settle every event whose output beat has left
+  function automatic void sat_settle();
+    sat_event_t entry;
+    int         kept;
+
+    kept = 0;
+    for (int i = 0; i < sat_pending.size(); i++) begin
+      entry = sat_pending[i];
+      if (entry.beat < out_edge.size()) begin
+        sat_settle_one(entry.stage, entry.first, out_edge[entry.beat] - 1, 1'b1);
+      end else begin
+        sat_pending[kept] = entry;
+        kept++;
+      end
+    end
+    while (sat_pending.size() > kept)
+      void'(sat_pending.pop_back());
+  endfunction
+
+  // A core reset loses every event not sampled by edge first_low + 1
+  function automatic void sat_abort(int first_low);
+    sat_settle();
+    foreach (sat_pending[i])
+      if (sat_pending[i].first <= first_low + 1)
+        sat_settle_one(sat_pending[i].stage, sat_pending[i].first, first_low + 1, 1'b0);
+    sat_pending.delete();
+  endfunction
+
+  function automatic void sat_reset_model();
+    sat_pending.delete();
+    for (int s = 0; s <= STAGES; s++) begin
+      sat_sure_from[s] = NEVER;
+      sat_settled_until[s] = NEVER;
+      sat_clear_edge[s] = 0;
+      sat_events[s] = 0;
+      read_sat_ok[s] = 2'b11;
+    end
+    flag_reset();
+  endfunction
+
   // Scoreboard
 
   function automatic void clear_core_state();
     beat_data.delete();
     beat_edge.delete();
     out_data.delete();
+    out_edge.delete();
+    flag_reset();
     cmd_count = 0;
     cmd_next_base = 0;
     cmd_next_out = 0;
@@ -504,6 +685,7 @@
 
     out_beats++;
     out_data.push_back({last, data});
+    out_edge.push_back(handshake_edge);
     if (out_cmd >= cmd_count) begin
       error($sformatf("output beat %08h with no tile expected", data));
       return;
@@ -638,6 +820,17 @@
         must_zero = 1'b0;
     end
     read_tlast_ok = must_one ? 2'b10 : must_zero ? 2'b01 : 2'b11;
+
+    // SATURATED_s
+    sat_settle();
+    for (int s = 1; s <= STAGES; s++) begin
+      must_one = sat_sure_from[s] >= sat_clear_edge[s];
+      must_zero = sat_settled_until[s] < sat_clear_edge[s];
+      foreach (sat_pending[i])
+        if (sat_pending[i].stage == s && sat_pending[i].first < r)
+          must_zero = 1'b0;
+      read_sat_ok[s] = must_one ? 2'b10 : must_zero ? 2'b01 : 2'b11;
+    end
   endfunction
 
   function automatic void expect_read(int r, logic [7:0] address);
@@ -670,7 +863,7 @@
       return;
     end
 
-    if ((data & 32'h0000_FCF8) !== 32'h0 || data[8] !== read_value[8])
+    if ((data & 32'h0000_FCF8 & ~SAT_MASK) !== 32'h0 || data[8] !== read_value[8])
       error($sformatf("STATUS %08h: fixed bits or START_REJECTED wrong (expected START_REJECTED %0d)",
                       data, read_value[8]));
     if (!read_busy_ok[data[0]])
@@ -681,6 +874,9 @@
       error($sformatf("STATUS %08h: CORE_RESET %0d not possible here", data, data[2]));
     if (!read_tlast_ok[data[9]])
       error($sformatf("STATUS %08h: TLAST_ERROR %0d not possible here", data, data[9]));
+    for (int s = 1; s <= STAGES; s++)
+      if (!read_sat_ok[s][data[SAT_BIT + s - 1]])
+        error($sformatf("STATUS %08h: SATURATED_%0d %0d not possible here", data, s, data[SAT_BIT + s - 1]));
     if (data[2] && (data[0] || data[1] || data[31:16] != 0))
       error($sformatf("STATUS %08h: BUSY, QUEUED or TILES_DONE set during core reset", data));
     if (data[1] && !data[0])
@@ -709,6 +905,9 @@
           sticky_rejected = 1'b0;
         if (w_strb[1] && w_data[9])
           tlast_clear_edge = x;
+        for (int s = 1; s <= STAGES; s++)
+          if (w_strb[1] && w_data[SAT_BIT + s - 1])
+            sat_clear_edge[s] = x;
       end
       3: begin
         if (w_strb[0])
@@ -857,6 +1056,7 @@
     if (n == core_clear_edge) begin
       if (out_cmd < cmd_count || out_row != 0 || out_col != 0)
         note($sformatf("core reset aborts %0d held tiles", cmd_count - out_cmd));
+      sat_abort(core_first_low);
       clear_core_state();
     end
   endfunction
@@ -898,6 +1098,8 @@
       axi_last_low = n;
       registers_default();
       tlast_clear_edge = n + 3;
+      for (int s = 1; s <= STAGES; s++)
+        sat_clear_edge[s] = n + 4;
       aw_busy = 1'b0;
       w_busy = 1'b0;
       b_busy = 1'b0;
@@ -987,6 +1189,7 @@
     if (axi_clk)
       monitor_axi(edge_count);
     check_admission(edge_count);
+    flag_advance();
     if (edge_count > WATCHDOG_CYCLES) begin
       $display("ERROR cycle %0d: watchdog expired", edge_count);
       $display("BENCH FAIL");
@@ -2249,7 +2452,8 @@
   endtask
 
   // One TLAST_ERROR probe from a fresh core reset
-  task automatic tlast_trial(int read_offset, int clear_offset, output bit seen, output bit final_bit);
+  task automatic tlast_trial(int read_offset, int clear_offset, output bit seen, output bit final_bit,
+                             input int wrong_column = 5);
     logic [31:0] value;
     logic [1:0]  resp;
     int          last_low;
@@ -2261,7 +2465,7 @@
     start_expect(RESP_OKAY);
     base = next_axi_cycle(last_low + 60);
     for (int i = 0; i < COLUMNS; i++)
-      push_beat(make_point(0, 0, i), i == 5 || i == COLUMNS - 1, 0, i == 0 ? base : 0);
+      push_beat(make_point(0, 0, i), i == wrong_column || i == COLUMNS - 1, 0, i == 0 ? base : 0);
     seen = 1'b0;
     if (read_offset != NONE) begin
       axi_read(ADDR_STATUS, value, base + read_offset);
@@ -2284,6 +2488,7 @@
     bit          seen;
     bit          final_bit;
     int          set_offset;
+    bit [1:0]    parities;
     settings_t   settings;
 
     // Identity and write-only register
@@ -2312,10 +2517,12 @@
     write_register(ADDR_ACTIVE + 8'd1, 32'd1);
     read_register(ADDR_ACTIVE, value);
 
-    // Byte strobes on every writable register
+    // Byte strobes on every writable register, read back after each write
     for (int r = 0; r < 7; r++) begin
-      for (int b = 0; b < 4; b++)
+      for (int b = 0; b < 4; b++) begin
         write_register(ADDR_HEIGHT + 8'(4 * r), 32'hA5C3_96E7 ^ (32'h1111_1111 << b), 4'(1 << b));
+        read_register(ADDR_HEIGHT + 8'(4 * r), value);
+      end
       write_register(ADDR_HEIGHT + 8'(4 * r), 32'h0000_0000, 4'b0101);
       read_register(ADDR_HEIGHT + 8'(4 * r), value);
     end
@@ -2402,6 +2609,22 @@
       if (final_bit)
         error("TLAST_ERROR not cleared after its event");
     end
+
+    // Check a lone wrong tlast taken at a core edge of either parity, since only every other edge is an AXI edge
+    note("lone wrong tlast on columns 5 and 6");
+    parities = 2'b00;
+    for (int column = 5; column <= 6; column++) begin
+      tlast_trial(NONE, NONE, seen, final_bit, column);
+      parities[beat_edge[column] % 2] = 1'b1;
+      if (!final_bit)
+        error($sformatf("TLAST_ERROR not set by a wrong tlast on column %0d, taken at edge %0d", column,
+                        beat_edge[column]));
+      else
+        note($sformatf("TLAST_ERROR set by a wrong tlast on column %0d, taken at edge %0d", column,
+                       beat_edge[column]));
+    end
+    if (parities != 2'b11)
+      error("the beats with a wrong tlast were all taken at edges of one parity");
     core_reset(MIN_RESET, sampled);
     write_register(ADDR_STATUS, 32'h300, 4'h2);
     read_register(ADDR_STATUS, value);
@@ -2542,6 +2765,8 @@
 
     note($sformatf("saturated outputs: L high %0d, L low %0d, p high %0d, p low %0d", saturation_count[0],
                    saturation_count[1], saturation_count[2], saturation_count[3]));
+    note($sformatf("clipped points in the valid columns: stage 1 %0d, stage 2 %0d, stage 3 %0d", sat_events[1],
+                   sat_events[2], sat_events[3]));
     for (int f = 0; f < 4; f++)
       if (saturation_count[f] == 0)
         error($sformatf("saturation case %0d never reached the output", f));
@@ -2562,6 +2787,14 @@
       wait_idle();
     end
 
+    // Run 32 tiles at ACTIVE_S 1 before the run at full ACTIVE_S. The idle stages collect 31 follow credits that
+    // they never spend, and the next run must start without them. Kept, they would wrap a 5-bit count to one
+    // credit short.
+    note("thirty-two 1-row tiles back to back at ACTIVE_S 1");
+    first = serial_next;
+    run_tiles(laplacian(1, 1), 32);
+    check_run_has_no_gap(first, first + 31, 1);
+
     note("four 1-row tiles back to back");
     first = serial_next;
     run_tiles(laplacian(1, STAGES), 4);
@@ -3013,6 +3246,425 @@
     finish_tiles(tile_budget(settings, 1), "tile after the AXI resets", done);
   endtask
 
+  // Saturation flag tests
+
+  int          sparse_index [$];
+  logic [47:0] sparse_point [$];
+
+  // Zero coefficients, so that every update is 2·p0 − pm1 and each point clips on its own
+  function automatic settings_t linear_settings(int height, int active);
+    settings_t settings;
+    settings = laplacian(height, active);
+    settings.coef = '0;
+    settings.shift = '0;
+    return settings;
+  endfunction
+
+  // Point that moves by one LSB in each stage and first leaves the 16-bit range in stage `stage`
+  function automatic logic [47:0] clip_point(int stage, bit negative);
+    logic [15:0] p;
+    p = negative ? 16'(-32768 + stage - 1) : 16'(32767 - stage + 1);
+    return {16'(random_next()), negative ? p + 16'd1 : p - 16'd1, p};
+  endfunction
+
+  function automatic void add_clip(int row, int column, int stage, bit negative);
+    sparse_index.push_back(row * COLUMNS + column);
+    sparse_point.push_back(clip_point(stage, negative));
+  endfunction
+
+  // Queue a tile of moderate points with the listed points put in
+  function automatic void push_sparse_tile(settings_t settings, int at_cycle = 0);
+    int          points;
+    logic [47:0] point;
+
+    points = int'(settings.height) * COLUMNS;
+    for (int i = 0; i < points; i++) begin
+      point = make_point(0, i / COLUMNS, i % COLUMNS);
+      foreach (sparse_index[k])
+        if (sparse_index[k] == i)
+          point = sparse_point[k];
+      push_beat(point, (i % COLUMNS) == COLUMNS - 1, 0, i == 0 ? at_cycle : 0);
+    end
+    sparse_index.delete();
+    sparse_point.delete();
+  endfunction
+
+  task automatic clear_saturated();
+    write_register(ADDR_STATUS, SAT_MASK, 4'h2);
+  endtask
+
+  task automatic expect_saturated(logic [STAGES - 1:0] expected, string what);
+    logic [31:0] value;
+
+    read_register(ADDR_STATUS, value);
+    if (value[SAT_BIT +: STAGES] !== expected)
+      error($sformatf("%s: SATURATED %b, expected %b", what, value[SAT_BIT +: STAGES], expected));
+    else
+      note($sformatf("%s: SATURATED %b", what, expected));
+  endtask
+
+  // Run one tile of the listed points from clear flags
+  task automatic sat_case(settings_t settings, logic [STAGES - 1:0] expected, string what);
+    clear_saturated();
+    program_settings(settings);
+    start_expect(RESP_OKAY);
+    push_sparse_tile(settings);
+    wait_idle();
+    expect_saturated(expected, what);
+  endtask
+
+  // Poll STATUS until the SATURATED bits hold `wanted`
+  task automatic wait_saturated(logic [STAGES - 1:0] wanted, int timeout, string what);
+    logic [31:0] value;
+    int          limit;
+
+    limit = edge_count + timeout;
+    do
+      read_register(ADDR_STATUS, value);
+    while ((value[SAT_BIT +: STAGES] & wanted) != wanted && edge_count < limit);
+    if ((value[SAT_BIT +: STAGES] & wanted) != wanted)
+      error($sformatf("%s: SATURATED %b after %0d cycles, waited for %b", what, value[SAT_BIT +: STAGES],
+                      timeout, wanted));
+  endtask
+
+  // Start a 1-row tile of the listed points from a fresh core reset, with its beats offered from edge `base`
+  task automatic sat_begin(settings_t settings, output int base);
+    int last_low;
+
+    core_reset(MIN_RESET, last_low);
+    clear_saturated();
+    start_expect(RESP_OKAY);
+    base = next_axi_cycle(last_low + 60);
+    push_sparse_tile(settings, base);
+  endtask
+
+  function automatic int output_edge(int command, int column, int base);
+    int beat;
+
+    beat = cmd_out_base[command] + column - 4 * int'(cmd_settings[command].active);
+    return (beat < out_edge.size()) ? out_edge[beat] - base : NONE;
+  endfunction
+
+  // One trial of the listed points, with a STATUS read, a clear of the last active stage's bit or a core
+  // reset placed at an edge counted from the first beat. Returns when the beat of `column` was taken.
+  task automatic sat_trial(settings_t settings, int column, int read_at, int clear_at, int reset_at,
+                           output int taken, output bit seen, output bit final_bit);
+    logic [31:0] value;
+    logic [1:0]  resp;
+    int          flag;
+    int          base;
+    int          command;
+
+    flag = SAT_BIT + int'(settings.active) - 1;
+    sat_begin(settings, base);
+    command = cmd_count - 1;
+
+    seen = 1'b0;
+    if (read_at != NONE) begin
+      axi_read(ADDR_STATUS, value, base + read_at - 2);
+      if (read_edge != base + read_at)
+        error($sformatf("STATUS read sampled at offset %0d, planned for %0d", read_edge - base, read_at));
+      seen = value[flag];
+    end
+    if (clear_at != NONE) begin
+      axi_write(ADDR_STATUS, 32'd1 << flag, 4'h2, resp, base + clear_at - 2);
+      if (write_edge != base + clear_at)
+        error($sformatf("clear took effect at offset %0d, planned for %0d", write_edge - base, clear_at));
+    end
+    taken = NONE;
+    if (reset_at != NONE) begin
+      core_reset_from = base + reset_at - 1;
+      core_reset_until = core_reset_from + MIN_RESET;
+      while (edge_count < core_reset_until + RESET_SETTLE)
+        @(negedge core_clk);
+      source_flush = 1'b1;
+      if (core_first_low != base + reset_at)
+        error($sformatf("core reset first sampled at offset %0d, planned for %0d", core_first_low - base,
+                        reset_at));
+    end else begin
+      wait_idle();
+      taken = output_edge(command, column, base);
+    end
+    read_register(ADDR_STATUS, value);
+    final_bit = value[flag];
+  endtask
+
+  task automatic test_sat_stages();
+    note("one clipped point per tile, at the ends of each stage's valid columns");
+    add_clip(0, 4, 1, 1'b0);
+    sat_case(linear_settings(1, STAGES), 3'b001, "stage 1 only, positive, column 4");
+    add_clip(0, 123, 1, 1'b1);
+    sat_case(linear_settings(1, STAGES), 3'b001, "stage 1 only, negative, column 123");
+    add_clip(0, 8, 2, 1'b1);
+    sat_case(linear_settings(1, STAGES), 3'b010, "stage 2 only, negative, column 8");
+    add_clip(0, 119, 2, 1'b0);
+    sat_case(linear_settings(1, STAGES), 3'b010, "stage 2 only, positive, column 119");
+    add_clip(0, 12, 3, 1'b0);
+    sat_case(linear_settings(1, STAGES), 3'b100, "stage 3 only, positive, column 12");
+    add_clip(0, 115, 3, 1'b1);
+    sat_case(linear_settings(1, STAGES), 3'b100, "stage 3 only, negative, column 115");
+    add_clip(2, 70, 1, 1'b1);
+    add_clip(2, 71, 3, 1'b0);
+    sat_case(linear_settings(3, STAGES), 3'b101, "stages 1 and 3 in the last row of a 3-row tile");
+
+    note("clipped points in halo columns only");
+    add_clip(0, 3, 1, 1'b0);
+    add_clip(0, 124, 1, 1'b1);
+    add_clip(0, 7, 2, 1'b1);
+    add_clip(0, 120, 2, 1'b0);
+    add_clip(0, 11, 3, 1'b0);
+    add_clip(0, 116, 3, 1'b1);
+    sat_case(linear_settings(1, STAGES), 3'b000, "halo columns 3, 124, 7, 120, 11 and 116");
+
+    // The drain of a tile this tall would carry the points into the next stage if it ran
+    note("points that would clip only in a stage above ACTIVE_S");
+    add_clip(0, 64, 3, 1'b0);
+    add_clip(0, 67, 3, 1'b1);
+    sat_case(linear_settings(6, 2), 3'b000, "stage 3 above ACTIVE_S 2");
+    add_clip(0, 64, 2, 1'b1);
+    add_clip(0, 67, 3, 1'b0);
+    sat_case(linear_settings(10, 1), 3'b000, "stages 2 and 3 above ACTIVE_S 1");
+
+    note("clears of one bit at a time, and only by a STATUS write with wstrb[1]");
+    add_clip(0, 40, 1, 1'b0);
+    add_clip(0, 60, 2, 1'b1);
+    add_clip(0, 80, 3, 1'b1);
+    sat_case(linear_settings(1, STAGES), 3'b111, "stages 1, 2 and 3");
+    write_register(ADDR_COEF0, SAT_MASK);
+    expect_saturated(3'b111, "the SATURATED bits written to COEF0");
+    write_register(ADDR_STATUS, SAT_MASK, 4'hD);
+    expect_saturated(3'b111, "clear without wstrb[1]");
+    write_register(ADDR_STATUS, 32'h0000_0400, 4'h2);
+    expect_saturated(3'b110, "SATURATED_1 cleared");
+    write_register(ADDR_STATUS, 32'h0000_0800, 4'h2);
+    expect_saturated(3'b100, "SATURATED_2 cleared");
+    write_register(ADDR_STATUS, 32'h0000_1000, 4'h2);
+    expect_saturated(3'b000, "SATURATED_3 cleared");
+  endtask
+
+  // Find the edge at which u_regs records a clip of the last active stage, then hold a clear and a core
+  // reset against it
+  task automatic sat_race(int stage);
+    settings_t settings;
+    int        column;
+    int        taken;
+    int        first_read;
+    int        set_edge;
+    int        moved;
+    bit        negative;
+    bit        seen;
+    bit        final_bit;
+
+    settings = linear_settings(1, stage);
+    program_settings(settings);
+    column = 60 + stage;
+    negative = stage % 2 == 0;
+
+    add_clip(0, column, stage, negative);
+    sat_trial(settings, column, NONE, NONE, NONE, taken, seen, final_bit);
+    if (taken == NONE || !final_bit) begin
+      error($sformatf("stage %0d: the clipped beat did not leave or set SATURATED_%0d", stage, stage));
+      return;
+    end
+
+    // The first AXI edge at or after the beat's handshake must show the bit, and the one before must not
+    first_read = (taken % 2 == 0) ? taken : taken + 1;
+    add_clip(0, column, stage, negative);
+    sat_trial(settings, column, first_read, NONE, NONE, moved, seen, final_bit);
+    if (!seen)
+      error($sformatf("stage %0d: STATUS read %0d cycles after the clipped beat was taken shows no SATURATED_%0d",
+                      stage, first_read - taken, stage));
+    if (moved != taken)
+      error($sformatf("stage %0d: clipped beat taken at offset %0d, before at %0d", stage, moved, taken));
+    add_clip(0, column, stage, negative);
+    sat_trial(settings, column, first_read - 2, NONE, NONE, moved, seen, final_bit);
+    if (seen)
+      error($sformatf("stage %0d: SATURATED_%0d already set %0d cycles before the clipped beat was taken", stage,
+                      stage, taken - first_read + 2));
+    set_edge = first_read - 2;
+    note($sformatf("stage %0d: clipped beat taken at offset %0d, SATURATED_%0d set at offset %0d", stage, taken,
+                   stage, set_edge));
+
+    // A clear before the event, at its edge and after it
+    add_clip(0, column, stage, negative);
+    sat_trial(settings, column, NONE, set_edge - 2, NONE, moved, seen, final_bit);
+    if (!final_bit)
+      error($sformatf("stage %0d: clip lost after a clear one AXI cycle before it", stage));
+    add_clip(0, column, stage, negative);
+    sat_trial(settings, column, NONE, set_edge, NONE, moved, seen, final_bit);
+    if (!final_bit)
+      error($sformatf("stage %0d: clip lost to a clear at the same edge", stage));
+    add_clip(0, column, stage, negative);
+    sat_trial(settings, column, NONE, set_edge + 2, NONE, moved, seen, final_bit);
+    if (final_bit)
+      error($sformatf("stage %0d: SATURATED_%0d not cleared one AXI cycle after its clip", stage, stage));
+
+    // A core reset that takes effect at the sampling edge keeps the event, one cycle earlier loses it
+    add_clip(0, column, stage, negative);
+    sat_trial(settings, column, NONE, NONE, set_edge - 1, moved, seen, final_bit);
+    if (!final_bit)
+      error($sformatf("stage %0d: clip sampled as the core reset takes effect was lost", stage));
+    add_clip(0, column, stage, negative);
+    sat_trial(settings, column, NONE, NONE, set_edge - 2, moved, seen, final_bit);
+    if (final_bit)
+      error($sformatf("stage %0d: clip recorded although the core reset took effect before it was sampled",
+                      stage));
+  endtask
+
+  task automatic test_sat_race();
+    note("STATUS read timing, W1C clear and core reset against a clip at one edge");
+    for (int stage = 1; stage <= STAGES; stage++)
+      sat_race(stage);
+  endtask
+
+  // Stall m_axis `lead` cycles before the beats of columns 4 and 123 would be taken, poll STATUS throughout and
+  // clear SATURATED_1 whenever it shows. Of the clipped points in columns 3 and 123, only the one in the valid
+  // column may set it, and only once.
+  task automatic sat_stall(settings_t settings, int first_taken, int last_taken, int lead, int length,
+                           output int sets, output bit held);
+    logic [31:0] value;
+    int          base;
+    int          command;
+    int          delay;
+    int          limit;
+
+    add_clip(0, 3, 1, 1'b0);
+    add_clip(0, 123, 1, 1'b1);
+    sat_begin(settings, base);
+    command = cmd_count - 1;
+    sink_stall_from = base + first_taken - lead - 1;
+    sink_stall_until = sink_stall_from + length;
+
+    sets = 0;
+    held = 1'b0;
+    delay = NONE;
+    limit = edge_count + tile_budget(settings, 1) + 2 * length;
+    while (!tiles_finished() && edge_count < limit) begin
+      // Place the second stall once the first has shown how far it delayed the stream
+      if (delay == NONE && output_edge(command, 4, base) != NONE) begin
+        delay = output_edge(command, 4, base) - first_taken;
+        sink_stall_from = base + last_taken + delay - lead - 1;
+        sink_stall_until = sink_stall_from + length;
+      end
+      read_register(ADDR_STATUS, value);
+      if (value[SAT_BIT]) begin
+        sets++;
+        held |= edge_count < sink_stall_until && output_edge(command, 123, base) == NONE;
+        write_register(ADDR_STATUS, 32'h0000_0400, 4'h2);
+      end
+    end
+    wait_idle();
+    sink_stall_from = 0;
+    sink_stall_until = 0;
+    read_register(ADDR_STATUS, value);
+    sets += int'(value[SAT_BIT]);
+  endtask
+
+  task automatic test_sat_stall();
+    settings_t settings;
+    int        first_taken;
+    int        last_taken;
+    int        sets;
+    int        held;
+    bit        held_one;
+    bit        seen;
+    bit        final_bit;
+
+    settings = linear_settings(1, 1);
+    program_settings(settings);
+    add_clip(0, 3, 1, 1'b0);
+    add_clip(0, 123, 1, 1'b1);
+    sat_trial(settings, 123, NONE, NONE, NONE, last_taken, seen, final_bit);
+    if (last_taken == NONE || !final_bit) begin
+      error("the clipped beat of column 123 did not leave or set SATURATED_1");
+      return;
+    end
+    first_taken = last_taken - (COLUMNS - 9);
+
+    note("m_axis_tready low for 40 cycles from 2 to 34 cycles before the beats of columns 4 and 123");
+    held = 0;
+    for (int lead = 2; lead <= 34; lead++) begin
+      sat_stall(settings, first_taken, last_taken, lead, 40, sets, held_one);
+      if (sets != 1)
+        error($sformatf("stalls %0d cycles before the beats of columns 4 and 123: SATURATED_1 set %0d times",
+                        lead, sets));
+      held += int'(held_one);
+    end
+    if (held == 0)
+      error("no stall held the clipped point in the engine after its flag was set");
+    else
+      note($sformatf("%0d stalls held the clipped point in the engine after its flag was set", held));
+  endtask
+
+  task automatic test_sat_resets();
+    settings_t   settings;
+    logic [31:0] value;
+    int          last_low;
+    int          beat;
+    int          taken;
+
+    // Core reset alone
+    note("core reset in mid-traffic with every SATURATED bit set");
+    settings = laplacian(8, STAGES);
+    for (int d = 0; d < 5; d++) begin
+      settings.coef[d] = 16'h7FFF;
+      settings.shift[d] = 4'd0;
+    end
+    program_settings(settings);
+    clear_saturated();
+    start_expect(RESP_OKAY);
+    push_tile(settings, 1);
+    wait_saturated(SAT_MASK[SAT_BIT +: STAGES], tile_budget(settings, 1), "tile with clipped points");
+    if (tiles_finished())
+      error("tile finished before the core reset");
+    core_reset_from = next_axi_cycle(edge_count + 2);
+    core_reset_until = core_reset_from + MIN_RESET;
+    last_low = core_reset_until;
+    source_flush = 1'b1;
+    axi_read(ADDR_STATUS, value, last_low);
+    if (value[SAT_BIT +: STAGES] != SAT_MASK[SAT_BIT +: STAGES])
+      error($sformatf("STATUS %08h sampled %0d cycles after the core reset, SATURATED bits lost", value,
+                      read_edge - last_low));
+    else
+      note($sformatf("STATUS %08h sampled %0d cycles after the core reset", value, read_edge - last_low));
+    while (edge_count < last_low + RESET_SETTLE)
+      @(negedge core_clk);
+    clear_saturated();
+
+    // The aborted tile's rows stay in the row buffers and meet the next run's rows before row 0
+    settings = linear_settings(2, STAGES);
+    program_settings(settings);
+    start_expect(RESP_OKAY);
+    push_sparse_tile(settings);
+    wait_idle();
+    expect_saturated(3'b000, "tile after the core reset, with the aborted tile's rows before its row 0");
+
+    // AXI reset alone
+    note("AXI reset in mid-traffic with SATURATED_1 set and a clip during the reset");
+    settings = linear_settings(8, 1);
+    program_settings(settings);
+    start_expect(RESP_OKAY);
+    add_clip(0, 64, 1, 1'b0);
+    add_clip(3, 64, 1, 1'b1);
+    add_clip(7, 64, 1, 1'b0);
+    push_sparse_tile(settings);
+    wait_saturated(3'b001, tile_budget(settings, 1), "first clipped point");
+    axi_reset(250, last_low);
+    axi_read(ADDR_STATUS, value, last_low);
+    if (read_edge != last_low + 6 || value[SAT_BIT +: STAGES] != 0)
+      error($sformatf("STATUS %08h sampled %0d cycles after the AXI reset, expected no SATURATED bit at %0d",
+                      value, read_edge - last_low, 6));
+    else
+      note($sformatf("STATUS %08h sampled %0d cycles after the AXI reset", value, read_edge - last_low));
+    beat = cmd_out_base[cmd_count - 1] + 3 * row_beats(1) + 64 - 4;
+    taken = (beat < out_edge.size()) ? out_edge[beat] : NONE;
+    if (taken == NONE || taken < axi_first_low + 4 || taken > last_low + 3)
+      error($sformatf("clipped beat of row 3 taken at edge %0d, outside the AXI reset from %0d to %0d", taken,
+                      axi_first_low, last_low));
+    wait_idle();
+    expect_saturated(3'b001, "after the tile, only the clip of row 7 recorded");
+  endtask
+
   // Main
 
   // Run each test as a process of its own. Verilator inlines every task into its process, and one process
@@ -3035,6 +3687,10 @@
       "full_start": fork test_full_start(); join
       "no_command_beats": fork test_no_command_beats(); join
       "reset_first_cycle": fork test_reset_first_cycle(); join
+      "sat_stages": fork test_sat_stages(); join
+      "sat_race": fork test_sat_race(); join
+      "sat_stall": fork test_sat_stall(); join
+      "sat_resets": fork test_sat_resets(); join
       default: error($sformatf("unknown test %s", name));
     endcase
 
@@ -3058,6 +3714,7 @@
     void'($value$plusargs("seed=%d", seed));
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
     registers_default();
+    sat_reset_model();
     for (int f = 0; f < 4; f++)
       saturation_count[f] = 0;
 
