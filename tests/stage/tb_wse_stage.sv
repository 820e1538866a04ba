// Stage testbench

module tb_wse_stage;

  parameter int INDEX = 0;
  parameter int NCOPY = 12;
  parameter int SEED  = 1;

  // Input raster index taken by this stage lags stage 0 by 528 per stage
  localparam longint LAG   = 528 * INDEX;
  localparam longint DEPTH = 12;
  localparam longint REACH = 516;

  logic             clk = 1'b0;
  logic             rst;
  logic [NCOPY-1:0] en;
  logic             run_start;
  logic             follow;
  logic [15:0]      tile_height;
  logic [2:0]       active_s;
  logic [79:0]      coef;
  logic [19:0]      shift;
  logic [47:0]      in_data;
  logic [47:0]      out_data;
  logic             out_valid;
  logic             out_row_last;
  logic             out_tile_last;

  always #1 clk = ~clk;

  wse_stage #(
    .INDEX (INDEX),
    .NCOPY (NCOPY)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .en            (en),
    .run_start     (run_start),
    .follow        (follow),
    .tile_height   (tile_height),
    .active_s      (active_s),
    .coef          (coef),
    .shift         (shift),
    .in_data       (in_data),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_row_last  (out_row_last),
    .out_tile_last (out_tile_last)
  );

  // Run settings
  longint          height;
  longint          tiles;
  longint          active;
  longint          total;
  longint          coef_value [5];
  longint          shift_value [5];
  longint unsigned salt;
  int              stall_percent;

  // Coefficient sets
  localparam int REFERENCE = 0;
  localparam int RANDOM    = 1;
  localparam int STRONG    = 2;

  string set_names [3] = '{"reference coefficients", "random coefficients", "strong coefficients"};

  // Results
  longint passed;
  longint failed;
  longint run_passed;
  longint run_failed;
  longint points_checked;
  longint valid_seen;
  longint latency_checked;
  longint laplacian_clamped;
  longint next_clamped;
  int     messages;

  longint unsigned random_state;

  function automatic longint unsigned mix(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned next_random();
    random_state = mix(random_state);
    return random_state;
  endfunction

  function automatic longint pick(longint limit);
    return longint'(next_random() % unsigned'(limit));
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    if (value >= 0)
      return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

  // Build a point {k, p(n-1), p(n)} from the run-relative raster index
  function automatic logic [47:0] point_at(longint index);
    longint unsigned hash;
    longint          tile;
    longint          mode;
    logic [15:0]     p;
    logic [15:0]     previous;
    logic [15:0]     k;
    hash = mix(salt ^ unsigned'(index) * 64'h2545f4914f6cdd1d);
    if (index < 0 || index >= total)
      return hash[47:0];
    tile = index / (height * 128);
    mode = (tile + longint'(salt % 4)) % 4;
    p        = hash[15:0];
    previous = hash[31:16];
    k        = hash[47:32];
    case (mode)
      1: begin
        p        = {{5{hash[10]}}, hash[10:0]};
        previous = {{5{hash[26]}}, hash[26:16]};
      end
      2: begin
        p        = hash[50] ? (hash[51] ? 16'h7fff : 16'h8000) : p;
        previous = hash[52] ? (hash[53] ? 16'h7fff : 16'h8000) : previous;
        k        = hash[54] ? (hash[55] ? 16'hffff : 16'h0000) : k;
      end
      3: begin
        p        = 16'(((index % 128) * 97 + (index / 128) * 311) % 4096 - 2048);
        previous = 16'(((index % 128) * 89 + (index / 128) * 301) % 4096 - 2048);
      end
      default: begin
      end
    endcase
    return {k, previous, p};
  endfunction

  function automatic longint tap(longint tile_base, longint row, longint column);
    logic [47:0] point;
    if (row < 0 || row >= height)
      return 0;
    point = point_at(tile_base + row * 128 + column);
    return longint'(signed'(point[15:0]));
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Reference update of one point, straight from the number format rules
  function automatic logic [15:0] reference_next(longint centre);
    longint      row_in_run;
    longint      column;
    longint      tile_base;
    longint      row;
    longint      sums [5];
    longint      accumulated;
    longint      laplacian;
    longint      k;
    longint      previous;
    longint      term;
    longint      unclamped;
    logic [47:0] point;
    row_in_run = centre / 128;
    column     = centre % 128;
    tile_base  = (row_in_run / height) * height * 128;
    row        = row_in_run % height;
    point      = point_at(centre);
    k          = longint'(point[47:32]);
    previous   = longint'(signed'(point[31:16]));
    sums[0]    = longint'(signed'(point[15:0]));
    for (int d = 1; d < 5; d++)
      sums[d] = tap(tile_base, row, column - longint'(d)) + tap(tile_base, row, column + longint'(d)) + tap(tile_base, row - longint'(d), column) + tap(tile_base, row + longint'(d), column);
    accumulated = 0;
    for (int d = 0; d < 5; d++)
      accumulated += (coef_value[d] * sums[d]) >>> shift_value[d];
    laplacian = clamp((accumulated + 2048) >>> 12, -524288, 524287);
    if (laplacian != (accumulated + 2048) >>> 12)
      laplacian_clamped++;
    term      = (k * laplacian + 32768) >>> 16;
    unclamped = 2 * sums[0] - previous + term;
    if (unclamped != clamp(unclamped, -32768, 32767))
      next_clamped++;
    return 16'(clamp(unclamped, -32768, 32767));
  endfunction

  // Count one check; an unknown result counts as a failure
  function automatic bit check(logic condition);
    if (condition === 1'b1) begin
      passed++;
      run_passed++;
      return 1'b1;
    end
    failed++;
    run_failed++;
    return 1'b0;
  endfunction

  task automatic report_failure(string what);
    if (messages < 30)
      $display("  FAIL %s", what);
    messages++;
  endtask

  // Output register in enabled cycle E shows the centre taken DEPTH enabled cycles earlier
  task automatic check_output(longint enabled_cycle);
    longint      centre;
    longint      row_in_run;
    longint      column;
    logic [2:0]  flags_expected;
    logic [47:0] point;
    logic [15:0] expected;
    centre     = enabled_cycle - DEPTH - LAG - REACH;
    row_in_run = floor_div(centre, 128);
    column     = centre - row_in_run * 128;
    flags_expected = 3'b000;
    if (row_in_run >= 0 && row_in_run < tiles * height && column >= 4 * active && column <= 127 - 4 * active) begin
      flags_expected[0] = 1'b1;
      flags_expected[1] = column == 127 - 4 * active;
      flags_expected[2] = flags_expected[1] && (row_in_run % height == height - 1);
    end
    if (!check({out_tile_last, out_row_last, out_valid} == flags_expected))
      report_failure($sformatf("flags %b, expected %b at enabled cycle %0d (centre %0d)", {out_tile_last, out_row_last, out_valid}, flags_expected, enabled_cycle, centre));
    if (out_valid)
      valid_seen++;
    if (centre >= -LAG) begin
      point = point_at(centre);
      if (!check(out_data[47:16] == {point[47:32], point[15:0]}))
        report_failure($sformatf("k/p(n) %h, expected %h at centre %0d", out_data[47:16], {point[47:32], point[15:0]}, centre));
    end
    if (row_in_run >= 0 && row_in_run < tiles * height && column >= 4 && column <= 123) begin
      expected = reference_next(centre);
      if (!check(out_data[15:0] == expected))
        report_failure($sformatf("p(n+1) %h, expected %h at tile %0d row %0d column %0d", out_data[15:0], expected, row_in_run / height, row_in_run % height, column));
      points_checked++;
    end
  endtask

  // Window register in enabled cycle E shows the centre taken one enabled cycle earlier
  logic [31:0] window_history [16];

  task automatic check_window(longint enabled_cycle);
    longint      centre;
    logic [47:0] point;
    logic [31:0] window_now;
    longint      earlier;
    logic [3:0]  history_read;
    logic [3:0]  history_write;
    earlier       = enabled_cycle - 11;
    history_read  = earlier[3:0];
    history_write = enabled_cycle[3:0];
    centre     = enabled_cycle - 1 - LAG - REACH;
    window_now = {dut.centre_k, dut.row_taps[79:64]};
    if (enabled_cycle >= 1 && centre >= -LAG) begin
      point = point_at(centre);
      if (!check({dut.centre_k, dut.centre_previous, dut.row_taps[79:64]} == point))
        report_failure($sformatf("window centre %h, expected %h at centre %0d", {dut.centre_k, dut.centre_previous, dut.row_taps[79:64]}, point, centre));
    end
    if (enabled_cycle >= 12) begin
      if (!check(out_data[47:16] === window_history[history_read]))
        report_failure($sformatf("window to output is not 11 enabled cycles at enabled cycle %0d (%h, window %h)", enabled_cycle, out_data[47:16], window_history[history_read]));
      latency_checked++;
    end
    window_history[history_write] = window_now;
  endtask

  task automatic clock_cycle(bit enable, bit start_pulse, bit follow_pulse, logic [47:0] data);
    en        = {NCOPY{enable}};
    run_start = start_pulse;
    follow    = follow_pulse;
    in_data   = data;
    @(negedge clk);
  endtask

  task automatic reset_stage(int cycles);
    rst = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      clock_cycle(1'b0, 1'b0, 1'b0, 48'd0);
      if (!check({out_tile_last, out_row_last, out_valid} == 3'b000))
        report_failure("flags not clear in reset");
    end
    rst = 1'b0;
  endtask

  // Run one sequence of tiles with equal settings; abort_at >= 0 resets the stage at that enabled cycle
  task automatic run(longint run_height, longint run_tiles, longint run_active, int coefficient_set, int stalls, longint abort_at);
    longint enabled_cycle;
    longint last_cycle;
    longint tile_points;
    bit     enable;
    bit     follow_now;
    int     long_stall;
    height        = run_height;
    tiles         = run_tiles;
    active        = run_active;
    total         = height * tiles * 128;
    stall_percent = stalls;
    salt          = next_random();
    tile_points   = height * 128;

    // Pick the coefficient set
    case (coefficient_set)
      REFERENCE: begin
        coef_value  = '{-23324, 26214, -26214, 26631, -14980};
        shift_value = '{0, 2, 5, 8, 11};
      end
      STRONG: begin
        for (int d = 0; d < 5; d++) begin
          coef_value[d]  = pick(2) == 0 ? -32768 + pick(8192) : 32767 - pick(8192);
          shift_value[d] = pick(2);
        end
      end
      default: begin
        for (int d = 0; d < 5; d++) begin
          coef_value[d]  = longint'(signed'(16'(next_random())));
          shift_value[d] = pick(16);
        end
        if (pick(3) == 0)
          coef_value[3'(pick(5))] = -32768;
      end
    endcase

    // Clear the run counters
    run_passed        = 0;
    run_failed        = 0;
    points_checked    = 0;
    valid_seen        = 0;
    latency_checked   = 0;
    laplacian_clamped = 0;
    next_clamped      = 0;

    // Idle a few cycles, then start the run
    for (longint i = pick(4); i > 0; i--)
      clock_cycle(1'b0, 1'b0, 1'b0, 48'(next_random()));
    tile_height = 16'(height);
    active_s    = 3'(active);
    for (int d = 0; d < 5; d++) begin
      coef[16*d +: 16] = 16'(coef_value[d]);
      shift[4*d +: 4]  = 4'(shift_value[d]);
    end
    clock_cycle(1'b0, 1'b1, 1'b0, 48'(next_random()));

    // Stream the run with random stalls, checking every enabled cycle
    enabled_cycle = 0;
    last_cycle    = total + LAG + REACH + DEPTH + 8;
    long_stall    = 0;
    while (enabled_cycle <= last_cycle) begin
      if (abort_at >= 0 && enabled_cycle == abort_at) begin
        for (int i = 0; i < 5; i++)
          clock_cycle(1'b0, 1'b0, 1'b0, 48'(next_random()));
        reset_stage(2);
        $display("run H=%0d tiles=%0d A=%0d: stopped by a reset during a stall at enabled cycle %0d, %0d checks passed, %0d failed",
                 height, tiles, active, abort_at, run_passed, run_failed);
        return;
      end
      if (long_stall == 0 && stall_percent != 0 && pick(500) == 0)
        long_stall = 10 + int'(pick(40));
      if (long_stall != 0) begin
        enable = 1'b0;
        long_stall--;
      end else begin
        enable = pick(100) >= longint'(stall_percent);
      end
      if (enable) begin
        check_output(enabled_cycle);
        check_window(enabled_cycle);
        follow_now = (enabled_cycle + 1) % tile_points == 0 && (enabled_cycle + 1) / tile_points < tiles;
        clock_cycle(1'b1, 1'b0, follow_now, point_at(enabled_cycle - LAG));
        enabled_cycle++;
      end else begin
        clock_cycle(1'b0, 1'b0, 1'b0, 48'(next_random()));
      end
    end

    // Count the flagged output points
    if (!check(valid_seen == tiles * height * (128 - 8 * active)))
      report_failure($sformatf("%0d output points flagged, expected %0d", valid_seen, tiles * height * (128 - 8 * active)));
    $display("run H=%0d tiles=%0d A=%0d stalls=%0d%% %s: %0d points (L clamped %0d, p(n+1) clamped %0d), %0d latency checks, %0d checks passed, %0d failed",
             height, tiles, active, stall_percent, set_names[coefficient_set],
             points_checked, laplacian_clamped, next_clamped, latency_checked, run_passed, run_failed);
  endtask

  initial begin
    passed       = 0;
    failed       = 0;
    messages     = 0;
    random_state = 64'(SEED) * 64'h1234567;
    rst          = 1'b0;
    tile_height  = 16'd1;
    active_s     = 3'd1;
    coef         = '0;
    shift        = '0;
    clock_cycle(1'b0, 1'b0, 1'b0, 48'd0);
    $display("stage INDEX=%0d NCOPY=%0d SEED=%0d", INDEX, NCOPY, SEED);
    reset_stage(3);

    run(5, 3, 1, REFERENCE, 0, -1);
    run(1, 4, 4, REFERENCE, 30, -1);
    run(2, 3, 2, RANDOM, 50, -1);
    run(5, 2, 3, STRONG, 20, -1);
    run(3, 2, 2, RANDOM, 30, 700 + LAG);
    run(9, 1, 4, REFERENCE, 30, -1);
    run(1, 1, 3, RANDOM, 10, -1);
    run(1, 24, 1, RANDOM, 5, -1);
    run(13, 2, 2, REFERENCE, 40, -1);
    run(4, 3, 2, STRONG, 60, -1);
    if ($test$plusargs("long"))
      run(65535, 1, 3, REFERENCE, 0, -1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
