// Stencil engine testbench
`timescale 1ns/1ps

module wse_engine_tb;
  import wse_model_pkg::*;

  localparam int STAGES = 3;
  localparam int MAX_COMMANDS = 256;
  localparam int MAX_POINTS = COLUMNS * 64;
  localparam int NONE = -1;
  localparam int RETIRE_LAG = 24;
  localparam int TLAST_LAG = 15;
  localparam int RESET_SETTLE = 12;
  localparam int MIN_RESET = 8;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam realtime CORE_PIN_DELAY = 0.1;
  localparam realtime AXI_PIN_DELAY = 0.1;
  localparam logic [31:0] ID_VALUE = 32'h5753_4500 + STAGES;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Stream in
  logic [47:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;

  // Stream out
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;

  // AXI4-Lite
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  // Scan
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  wse_engine dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench state

  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  int error_count = 0;
  int edge_count = 0;

  // Reset schedule, in core cycles (low during [from, until))
  int core_reset_from = 0;
  int core_reset_until = 16;
  int axi_reset_from = 0;
  int axi_reset_until = 17;

  // Observed reset edges
  bit core_reset_seen = 1'b0;
  bit core_in_reset = 1'b0;
  int core_first_low = NONE;
  int core_last_low = NONE;
  int core_clear_edge = NONE;
  bit axi_reset_seen = 1'b0;
  bit axi_in_reset = 1'b0;
  int axi_first_low = NONE;
  int axi_last_low = NONE;

  // Port samples around the first edge of the latest reset
  logic [2:0] core_ports_now = '0;
  logic [2:0] core_ports_before = '0;
  logic [2:0] core_ports_first = '0;
  logic [7:0] axi_ports_now = '0;
  logic [7:0] axi_ports_before = '0;
  logic [7:0] axi_ports_first = '0;

  // Stream source
  logic [48:0] source_beat [$];
  int          source_gap [$];
  int          source_at [$];
  bit          source_offered = 1'b0;
  bit          source_accepted = 1'b0;
  bit          source_flush = 1'b0;
  int          source_wait = NONE;

  // Stream sink
  int sink_ready_percent = 100;
  int sink_stall_until = 0;

  // Accepted beats since the last core reset
  logic [48:0] beat_data [$];
  int          beat_edge [$];
  bit          beat_taken = 1'b0;

  // Output beats since the last core reset
  logic [32:0] out_data [$];

  // Commands taken since the last core reset
  settings_t cmd_settings [MAX_COMMANDS];
  int cmd_taken [MAX_COMMANDS];
  int cmd_base [MAX_COMMANDS];
  int cmd_last_in [MAX_COMMANDS];
  int cmd_last_out [MAX_COMMANDS];
  int cmd_serial [MAX_COMMANDS];
  int cmd_out_base [MAX_COMMANDS];
  int cmd_count = 0;
  int cmd_next_base = 0;
  int cmd_next_out = 0;
  int serial_next = 0;

  // Output scoreboard
  int out_cmd = 0;
  int out_row = 0;
  int out_col = 0;
  int out_beats = 0;
  int model_cmd = NONE;
  int model_done [STAGES + 1];
  logic [47:0] model_grid [STAGES + 1][MAX_POINTS];
  int saturation_count [4];
  int row_edge [$];
  int row_serial [$];

  // Golden case
  bit golden_active = 1'b0;
  int golden_index = 0;
  logic [31:0] golden_settings [16];
  logic [63:0] golden_in [4096];
  logic [63:0] golden_out [4096];

  // Latency probe
  bit latency_armed = 1'b0;
  int latency_in_cycle = NONE;
  int latency_out_cycle = NONE;

  // Register model
  logic [15:0] reg_height = 16'd1;
  logic [2:0]  reg_active = 3'(STAGES);
  logic [19:0] reg_coef [5];
  bit          sticky_rejected = 1'b0;
  int          tlast_clear_edge = 0;
  int          tlast_events [$];

  // AXI channel model
  bit          aw_busy = 1'b0;
  bit          w_busy = 1'b0;
  bit          b_busy = 1'b0;
  bit          b_first = 1'b0;
  bit          r_busy = 1'b0;
  bit          r_first = 1'b0;
  logic [7:0]  aw_addr = '0;
  logic [31:0] w_data = '0;
  logic [3:0]  w_strb = '0;
  logic [1:0]  b_seen = '0;
  logic [31:0] r_seen_data = '0;
  logic [1:0]  r_seen_resp = '0;
  int          write_edge = NONE;
  int          read_edge = NONE;
  bit          write_start = 1'b0;
  bit          start_must_refuse = 1'b0;
  bit          start_must_accept = 1'b0;
  settings_t   start_settings;

  // Expected read
  logic [31:0] read_value = '0;
  bit          read_status = 1'b0;
  bit [1:0]    read_busy_ok = 2'b11;
  bit [1:0]    read_queued_ok = 2'b11;
  bit [1:0]    read_reset_ok = 2'b11;
  bit [1:0]    read_tlast_ok = 2'b11;
  bit          read_tiles_check = 1'b0;
  int          read_tiles_low = 0;
  int          read_tiles_high = 0;

  // Previous-cycle values for stability checks
  bit          m_hold = 1'b0;
  logic [32:0] m_hold_beat = '0;

  // AXI master lock
  bit axi_lock = 1'b0;

  // Utilities

  function automatic void error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", edge_count, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", edge_count, test_name, message);
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Clocks

  // Drive both clocks from one process so that the coinciding edges fall in one time step
  real     period_ns = 0.833;
  realtime high_time;
  realtime low_time;

  initial begin
    int period_ps;
    int high_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = (period_ps + 1) / 2;
    high_time = high_ps / 1000.0;
    low_time = (period_ps - high_ps) / 1000.0;

    #(low_time);
    forever begin
      axi_clk = 1'b1;
      core_clk = 1'b1;
      #(high_time);
      core_clk = 1'b0;
      #(low_time);
      axi_clk = 1'b0;
      core_clk = 1'b1;
      #(high_time);
      core_clk = 1'b0;
      #(low_time);
    end
  end

  // Drivers (mid-cycle, on the falling core_clk edge)

  // Apply reset schedule
  always @(negedge core_clk) begin
    core_rst_n = !(edge_count >= core_reset_from && edge_count < core_reset_until);
    if (axi_clk)
      axi_rst_n = !(edge_count >= axi_reset_from && edge_count < axi_reset_until);
  end

  // Offer input beats
  always @(negedge core_clk) begin
    if (source_accepted) begin
      source_accepted = 1'b0;
      source_offered = 1'b0;
      s_axis_tvalid = 1'b0;
      void'(source_beat.pop_front());
      void'(source_gap.pop_front());
      void'(source_at.pop_front());
    end

    if (source_flush) begin
      source_flush = 1'b0;
      source_offered = 1'b0;
      s_axis_tvalid = 1'b0;
      source_wait = NONE;
      source_beat.delete();
      source_gap.delete();
      source_at.delete();
    end

    if (!source_offered && source_beat.size() > 0) begin
      if (source_wait == NONE)
        source_wait = source_gap[0];
      if (source_wait > 0) begin
        source_wait--;
      end else if (edge_count >= source_at[0]) begin
        s_axis_tdata = source_beat[0][47:0];
        s_axis_tlast = source_beat[0][48];
        s_axis_tvalid = 1'b1;
        source_offered = 1'b1;
        source_wait = NONE;
      end
    end
  end

  // Accept output beats
  always @(negedge core_clk) begin
    if (sink_stall_until > edge_count)
      m_axis_tready = 1'b0;
    else if (sink_ready_percent >= 100)
      m_axis_tready = 1'b1;
    else
      m_axis_tready = random_below(100) < sink_ready_percent;
  end

  // Reference model of one tile

  function automatic void model_start(int command);
    model_cmd = command;
    for (int s = 0; s <= STAGES; s++)
      model_done[s] = 0;
  endfunction

  function automatic logic [15:0] model_tap(int level, int index);
    return model_grid[level][index][15:0];
  endfunction

  function automatic void model_compute(int level, int index);
    settings_t        settings;
    int               height;
    int               row;
    int               column;
    logic [47:0]      centre;
    logic [4:0][17:0] sums;
    logic [17:0]      total;
    logic [3:0]       flags;
    logic [15:0]      next;

    settings = cmd_settings[model_cmd];
    height = int'(settings.height);
    row = index / COLUMNS;
    column = index % COLUMNS;
    centre = model_grid[level - 1][index];

    // Sum taps with row masking
    sums[0] = 18'($signed(centre[15:0]));
    for (int d = 1; d <= 4; d++) begin
      total = '0;
      if (column - d >= 0)
        total = total + 18'($signed(model_tap(level - 1, index - d)));
      if (column + d < COLUMNS)
        total = total + 18'($signed(model_tap(level - 1, index + d)));
      if (row - d >= 0)
        total = total + 18'($signed(model_tap(level - 1, index - d * COLUMNS)));
      if (row + d <= height - 1)
        total = total + 18'($signed(model_tap(level - 1, index + d * COLUMNS)));
      sums[d] = total;
    end

    next = update_point(settings, sums, centre[15:0], centre[31:16], centre[47:32], flags);
    model_grid[level][index] = {centre[47:32], centre[15:0], next};

    // Count saturation seen at the output
    if (level == int'(settings.active) && column >= 4 * level && column <= COLUMNS - 1 - 4 * level) begin
      for (int f = 0; f < 4; f++)
        if (flags[f])
          saturation_count[f]++;
    end
  endfunction

  // Compute the tile up to an output point
  // Returns 0 when the input that point needs has not all been accepted.
  function automatic bit model_ensure(int index);
    settings_t settings;
    int        active;
    int        points;
    int        available;
    int        need [STAGES + 1];

    settings = cmd_settings[model_cmd];
    active = int'(settings.active);
    points = int'(settings.height) * COLUMNS;

    need[active] = index + 1;
    for (int s = active - 1; s >= 0; s--)
      need[s] = minimum(points, need[s + 1] + STAGE_LAG);

    available = beat_data.size() - cmd_base[model_cmd];
    if (available < need[0])
      return 1'b0;

    while (model_done[0] < need[0]) begin
      model_grid[0][model_done[0]] = beat_data[cmd_base[model_cmd] + model_done[0]][47:0];
      model_done[0]++;
    end

    for (int s = 1; s <= active; s++) begin
      while (model_done[s] < need[s]) begin
        model_compute(s, model_done[s]);
        model_done[s]++;
      end
    end
    return 1'b1;
  endfunction

  // Scoreboard

  function automatic void clear_core_state();
    beat_data.delete();
    beat_edge.delete();
    out_data.delete();
    cmd_count = 0;
    cmd_next_base = 0;
    cmd_next_out = 0;
    out_cmd = 0;
    out_row = 0;
    out_col = 0;
    model_cmd = NONE;
  endfunction

  function automatic void add_command(settings_t settings, int taken);
    int points;
    int last;

    if (cmd_count >= MAX_COMMANDS) begin
      error("too many commands for the bench");
      return;
    end
    points = int'(settings.height) * COLUMNS;
    if (points > MAX_POINTS)
      error($sformatf("tile of %0d rows is larger than the bench model", settings.height));
    cmd_settings[cmd_count] = settings;
    cmd_taken[cmd_count] = taken;
    cmd_base[cmd_count] = cmd_next_base;
    cmd_last_out[cmd_count] = NONE;
    cmd_serial[cmd_count] = serial_next;
    cmd_out_base[cmd_count] = cmd_next_out;
    last = cmd_next_base + points - 1;
    cmd_last_in[cmd_count] = (beat_data.size() > last) ? beat_edge[last] : NONE;
    cmd_next_base += points;
    cmd_next_out += int'(settings.height) * row_beats(int'(settings.active));
    cmd_count++;
    serial_next++;
  endfunction

  function automatic void record_input(int handshake_edge, logic [47:0] data, logic last);
    int index;
    logic expected_last;

    index = beat_data.size();
    beat_data.push_back({last, data});
    beat_edge.push_back(handshake_edge);

    expected_last = (index % COLUMNS) == COLUMNS - 1;
    if (last != expected_last)
      tlast_events.push_back(handshake_edge);

    for (int c = 0; c < cmd_count; c++)
      if (cmd_base[c] + int'(cmd_settings[c].height) * COLUMNS - 1 == index)
        cmd_last_in[c] = handshake_edge;

    if (latency_armed && latency_in_cycle == NONE)
      latency_in_cycle = handshake_edge - 1;
  endfunction

  function automatic void score_output(int handshake_edge, logic [31:0] data, logic last);
    settings_t   settings;
    int          active;
    int          index;
    logic [31:0] expected;
    logic        expected_last;

    out_beats++;
    out_data.push_back({last, data});
    if (out_cmd >= cmd_count) begin
      error($sformatf("output beat %08h with no tile expected", data));
      return;
    end
    if (model_cmd != out_cmd)
      model_start(out_cmd);

    settings = cmd_settings[out_cmd];
    active = int'(settings.active);
    if (out_col < 4 * active)
      out_col = 4 * active;
    index = out_row * COLUMNS + out_col;

    if (!model_ensure(index)) begin
      error($sformatf("tile %0d row %0d column %0d left before its input was accepted",
                      cmd_serial[out_cmd], out_row, out_col));
    end else begin
      expected = model_grid[active][index][31:0];
      expected_last = out_col == COLUMNS - 1 - 4 * active;
      if (data !== expected || last !== expected_last)
        error($sformatf("tile %0d row %0d column %0d: expected %08h last %0d, got %08h last %0d",
                        cmd_serial[out_cmd], out_row, out_col, expected, expected_last, data, last));
    end

    // Compare with the golden file
    if (golden_active) begin
      if (golden_out[golden_index][63] || {last, data} !== golden_out[golden_index][32:0])
        error($sformatf("golden beat %0d: expected %09h, got %09h",
                        golden_index, golden_out[golden_index][32:0], {last, data}));
      golden_index++;
    end

    if (out_col == 4 * active) begin
      row_edge.push_back(handshake_edge);
      row_serial.push_back(cmd_serial[out_cmd]);
    end

    out_col++;
    if (out_col > COLUMNS - 1 - 4 * active) begin
      out_col = 0;
      out_row++;
      if (out_row == int'(settings.height)) begin
        cmd_last_out[out_cmd] = handshake_edge;
        out_row = 0;
        out_cmd++;
      end
    end
  endfunction

  // Register model

  function automatic void registers_default();
    reg_height = 16'd1;
    reg_active = 3'(STAGES);
    for (int d = 0; d < 5; d++)
      reg_coef[d] = '0;
    sticky_rejected = 1'b0;
  endfunction

  function automatic settings_t register_settings();
    settings_t settings;
    settings.height = reg_height;
    settings.active = reg_active;
    for (int d = 0; d < 5; d++) begin
      settings.coef[d] = reg_coef[d][15:0];
      settings.shift[d] = reg_coef[d][19:16];
    end
    return settings;
  endfunction

  // Count held commands as the AXI side may see them at edge r
  function automatic void held_bounds(int r, output int definite, output int possible);
    definite = 0;
    possible = 0;
    for (int c = 0; c < cmd_count; c++) begin
      if (r > cmd_taken[c] && (cmd_last_out[c] == NONE || r <= cmd_last_out[c] + RETIRE_LAG))
        possible++;
      if (r >= cmd_taken[c] + 2 && (cmd_last_in[c] == NONE || r <= cmd_last_in[c] + 2))
        definite++;
    end
  endfunction

  function automatic bit core_view_unsettled(int r);
    return core_in_reset || (core_reset_seen && r <= core_last_low + 5);
  endfunction

  function automatic void expect_status(int r);
    int definite;
    int possible;
    int low;
    int high;
    bit must_one;
    bit must_zero;

    read_value = {16'b0, 6'b0, 1'b0, sticky_rejected, 8'b0};

    // CORE_RESET
    must_one = core_reset_seen && r >= core_first_low + 5 && r <= core_last_low + 3;
    must_zero = core_reset_seen && !core_in_reset && r >= core_last_low + 6;
    read_reset_ok = must_one ? 2'b10 : must_zero ? 2'b01 : 2'b11;

    // BUSY and QUEUED
    if (core_view_unsettled(r)) begin
      read_busy_ok = 2'b11;
      read_queued_ok = 2'b11;
    end else begin
      held_bounds(r, definite, possible);
      read_busy_ok = {possible >= 1, definite == 0};
      read_queued_ok = {possible >= 2, definite < 2};
    end

    // TILES_DONE
    read_tiles_check = !core_view_unsettled(r);
    low = 0;
    high = 0;
    for (int c = 0; c < cmd_count; c++) begin
      if (cmd_last_out[c] != NONE && cmd_last_out[c] < r)
        high++;
      if (cmd_last_out[c] != NONE && cmd_last_out[c] + RETIRE_LAG <= r)
        low++;
    end
    read_tiles_low = low;
    read_tiles_high = high;

    // TLAST_ERROR
    must_one = 1'b0;
    must_zero = 1'b1;
    foreach (tlast_events[i]) begin
      if (tlast_events[i] + 1 >= tlast_clear_edge && tlast_events[i] + TLAST_LAG < r)
        must_one = 1'b1;
      if (!(tlast_events[i] + TLAST_LAG < tlast_clear_edge || tlast_events[i] + 1 >= r))
        must_zero = 1'b0;
    end
    read_tlast_ok = must_one ? 2'b10 : must_zero ? 2'b01 : 2'b11;
  endfunction

  function automatic void expect_read(int r, logic [7:0] address);
    int index;

    index = int'(address[7:2]);
    read_status = 1'b0;
    case (index)
      0: read_value = ID_VALUE;
      1: read_value = '0;
      2: begin
        read_status = 1'b1;
        expect_status(r);
      end
      3: read_value = {16'b0, reg_height};
      4: read_value = {29'b0, reg_active};
      5, 6, 7, 8, 9: read_value = {12'b0, reg_coef[index - 5]};
      default: read_value = '0;
    endcase
  endfunction

  function automatic void check_read(logic [31:0] data, logic [1:0] resp);
    int tiles;

    if (resp !== RESP_OKAY)
      error($sformatf("read response %0d, expected OKAY", resp));
    if (!read_status) begin
      if (data !== read_value)
        error($sformatf("read of %02h returned %08h, expected %08h", s_axil_araddr, data, read_value));
      return;
    end

    if ((data & 32'h0000_FCF8) !== 32'h0 || data[8] !== read_value[8])
      error($sformatf("STATUS %08h: fixed bits or START_REJECTED wrong (expected START_REJECTED %0d)",
                      data, read_value[8]));
    if (!read_busy_ok[data[0]])
      error($sformatf("STATUS %08h: BUSY %0d not possible here", data, data[0]));
    if (!read_queued_ok[data[1]])
      error($sformatf("STATUS %08h: QUEUED %0d not possible here", data, data[1]));
    if (!read_reset_ok[data[2]])
      error($sformatf("STATUS %08h: CORE_RESET %0d not possible here", data, data[2]));
    if (!read_tlast_ok[data[9]])
      error($sformatf("STATUS %08h: TLAST_ERROR %0d not possible here", data, data[9]));
    if (data[2] && (data[0] || data[1] || data[31:16] != 0))
      error($sformatf("STATUS %08h: BUSY, QUEUED or TILES_DONE set during core reset", data));
    if (data[1] && !data[0])
      error($sformatf("STATUS %08h: QUEUED without BUSY", data));

    tiles = int'(data[31:16]);
    if (read_tiles_check && !data[2]) begin
      if (tiles < read_tiles_low || tiles > read_tiles_high)
        error($sformatf("STATUS %08h: TILES_DONE %0d outside %0d..%0d", data, tiles,
                        read_tiles_low, read_tiles_high));
      if (!data[0] && tiles != read_tiles_high)
        error($sformatf("STATUS %08h: BUSY clear but TILES_DONE %0d, %0d tiles finished", data, tiles,
                        read_tiles_high));
    end
  endfunction

  // Apply a write at edge x
  function automatic bit apply_write(int x);
    int index;

    index = int'(aw_addr[7:2]);
    case (index)
      1: return w_strb[0] && w_data[0];
      2: begin
        if (w_strb[1] && w_data[8])
          sticky_rejected = 1'b0;
        if (w_strb[1] && w_data[9])
          tlast_clear_edge = x;
      end
      3: begin
        if (w_strb[0])
          reg_height[7:0] = w_data[7:0];
        if (w_strb[1])
          reg_height[15:8] = w_data[15:8];
      end
      4: begin
        if (w_strb[0])
          reg_active = w_data[2:0];
      end
      5, 6, 7, 8, 9: begin
        if (w_strb[0])
          reg_coef[index - 5][7:0] = w_data[7:0];
        if (w_strb[1])
          reg_coef[index - 5][15:8] = w_data[15:8];
        if (w_strb[2])
          reg_coef[index - 5][19:16] = w_data[19:16];
      end
      default: ;
    endcase
    return 1'b0;
  endfunction

  function automatic void judge_start(int x);
    int  definite;
    int  possible;
    bit  settings_ok;
    bit  reset_refuse;
    bit  reset_clear;

    start_settings = register_settings();
    settings_ok = reg_height != 0 && reg_active >= 1 && int'(reg_active) <= STAGES;
    reset_refuse = core_reset_seen && x >= core_first_low + 6 && (core_in_reset || x <= core_last_low + 3);
    reset_clear = !(core_reset_seen && x >= core_first_low && (core_in_reset || x <= core_last_low + 5));
    held_bounds(x, definite, possible);
    start_must_refuse = !settings_ok || reset_refuse || (reset_clear && definite >= 2);
    start_must_accept = settings_ok && reset_clear && possible < 2;
  endfunction

  function automatic void decide_start(logic [1:0] resp);
    if (start_must_refuse && resp == RESP_OKAY)
      error($sformatf("START at edge %0d answered OKAY, it must be refused", write_edge));
    if (start_must_accept && resp != RESP_OKAY)
      error($sformatf("START at edge %0d answered %0d, it must be taken", write_edge, resp));
    if (resp == RESP_SLVERR) begin
      sticky_rejected = 1'b1;
    end else if (resp == RESP_OKAY) begin
      // A START taken around the start of a core reset is aborted with it
      if (core_reset_seen && write_edge >= core_first_low - 1 && write_edge <= core_last_low + 3)
        return;
      add_command(start_settings, write_edge);
    end
  endfunction

  // Take a START whose response an AXI reset withheld as the rules decide it
  function automatic void settle_hidden_start();
    if (!(b_busy && b_first && write_start))
      return;
    if (start_must_accept)
      decide_start(RESP_OKAY);
    else if (!start_must_refuse)
      error($sformatf("START at edge %0d lost its response to an AXI reset, and whether it runs is open",
                      write_edge));
  endfunction

  // Check that s_axis_tready needs a held command with beats still to come
  bit admission_reported = 1'b0;

  function automatic void check_admission(int n);
    int credit;

    if (core_in_reset || n <= core_last_low + 2) begin
      admission_reported = 1'b0;
      return;
    end
    credit = cmd_next_base - beat_data.size() + int'(beat_taken);
    if (s_axis_tready && credit <= 0) begin
      if (!admission_reported)
        error($sformatf("s_axis_tready high with no command held for input beat %0d (%0d beats in %0d commands)",
                        beat_data.size() - int'(beat_taken), cmd_next_base, cmd_count));
      admission_reported = 1'b1;
    end else begin
      admission_reported = 1'b0;
    end
  endfunction

  // Monitors (sampled just before each rising edge)

  function automatic void monitor_core(int n);
    int         cycle;
    bit         quiet;
    logic [2:0] previous;

    cycle = n - 1;
    previous = core_ports_now;
    core_ports_now = {s_axis_tvalid, s_axis_tready, m_axis_tvalid};

    // Track core reset
    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_first_low = n;
        core_clear_edge = n + 1;
        core_ports_before = previous;
        core_ports_first = core_ports_now;
      end
      core_in_reset = 1'b1;
      core_reset_seen = 1'b1;
      core_last_low = n;
    end else begin
      core_in_reset = 1'b0;
    end

    // Check ports gated by the reset pin, then by the registered reset
    quiet = core_reset_seen && cycle >= core_first_low && cycle <= core_last_low + 1;
    if (!core_rst_n && (s_axis_tready || m_axis_tvalid || m_axis_tlast))
      error($sformatf("s_axis_tready %0d m_axis_tvalid %0d m_axis_tlast %0d at an edge that samples core_rst_n low",
                      s_axis_tready, m_axis_tvalid, m_axis_tlast));
    else if (quiet && (s_axis_tready || m_axis_tvalid))
      error($sformatf("s_axis_tready %0d m_axis_tvalid %0d in the cycle after core reset", s_axis_tready,
                      m_axis_tvalid));

    // Check output stream protocol
    if (core_reset_seen && cycle > core_last_low + 1 && !core_in_reset) begin
      if (!m_axis_tvalid && m_axis_tlast)
        error("m_axis_tlast high without m_axis_tvalid");
      if (m_hold && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} !== m_hold_beat))
        error("m_axis beat changed or withdrawn before it was taken");
    end
    m_hold = m_axis_tvalid && !m_axis_tready;
    m_hold_beat = {m_axis_tlast, m_axis_tdata};

    if (latency_armed && latency_out_cycle == NONE && m_axis_tvalid)
      latency_out_cycle = cycle;

    // Score transfers
    beat_taken = s_axis_tvalid && s_axis_tready;
    if (m_axis_tvalid && m_axis_tready)
      score_output(n, m_axis_tdata, m_axis_tlast);
    if (beat_taken) begin
      record_input(n, s_axis_tdata, s_axis_tlast);
      source_accepted = 1'b1;
    end

    // Drop everything the core reset aborts
    if (n == core_clear_edge) begin
      if (out_cmd < cmd_count || out_row != 0 || out_col != 0)
        note($sformatf("core reset aborts %0d held tiles", cmd_count - out_cmd));
      clear_core_state();
    end
  endfunction

  function automatic void monitor_axi(int n);
    int  start;
    bit  quiet;
    bit  active;
    bit  driven;
    logic [7:0] previous;

    start = n - 2;
    previous = axi_ports_now;
    quiet = axi_reset_seen && start >= axi_first_low && (axi_in_reset || start <= axi_last_low + 2);
    active = axi_reset_seen && !quiet && axi_rst_n;
    axi_ports_now = {s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_arvalid,
                     s_axil_arready, s_axil_bvalid, s_axil_rvalid};
    driven = s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid;

    // Check ports gated by the reset pin, then by the registered reset
    if (!axi_rst_n && driven)
      error($sformatf("awready %0d wready %0d arready %0d bvalid %0d rvalid %0d at an edge that samples axi_rst_n low",
                      s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    else if (quiet && driven)
      error("AXI4-Lite ready or valid high during AXI reset");
    if (active)
      monitor_axi_channels(n);

    // Track AXI reset
    if (!axi_rst_n) begin
      if (!axi_in_reset) begin
        axi_first_low = n;
        axi_ports_before = previous;
        axi_ports_first = axi_ports_now;
        settle_hidden_start();
      end
      axi_in_reset = 1'b1;
      axi_reset_seen = 1'b1;
      axi_last_low = n;
      registers_default();
      tlast_clear_edge = n + 3;
      aw_busy = 1'b0;
      w_busy = 1'b0;
      b_busy = 1'b0;
      r_busy = 1'b0;
    end else begin
      axi_in_reset = 1'b0;
    end
  endfunction

  function automatic void monitor_axi_channels(int n);
    // Check channel handshakes
    if (s_axil_awready !== (!aw_busy && !b_busy))
      error($sformatf("awready %0d, expected %0d", s_axil_awready, !aw_busy && !b_busy));
    if (s_axil_wready !== (!w_busy && !b_busy))
      error($sformatf("wready %0d, expected %0d", s_axil_wready, !w_busy && !b_busy));
    if (s_axil_bvalid !== b_busy)
      error($sformatf("bvalid %0d, expected %0d", s_axil_bvalid, b_busy));
    if (s_axil_arready !== !r_busy)
      error($sformatf("arready %0d, expected %0d", s_axil_arready, !r_busy));
    if (s_axil_rvalid !== r_busy)
      error($sformatf("rvalid %0d, expected %0d", s_axil_rvalid, r_busy));

    // Write response
    if (b_busy && s_axil_bvalid) begin
      if (b_first) begin
        b_first = 1'b0;
        b_seen = s_axil_bresp;
        if (write_start)
          decide_start(s_axil_bresp);
        else if (s_axil_bresp !== RESP_OKAY)
          error($sformatf("write to %02h answered %0d", aw_addr, s_axil_bresp));
      end else if (s_axil_bresp !== b_seen) begin
        error("bresp changed while bvalid waited");
      end
      if (s_axil_bready) begin
        b_busy = 1'b0;
        aw_busy = 1'b0;
        w_busy = 1'b0;
      end
    end

    // Read response
    if (r_busy && s_axil_rvalid) begin
      if (r_first) begin
        r_first = 1'b0;
        r_seen_data = s_axil_rdata;
        r_seen_resp = s_axil_rresp;
        check_read(s_axil_rdata, s_axil_rresp);
      end else if (s_axil_rdata !== r_seen_data || s_axil_rresp !== r_seen_resp) begin
        error("rdata changed while rvalid waited");
      end
      if (s_axil_rready)
        r_busy = 1'b0;
    end

    // Read address sampled before any write at this edge
    if (s_axil_arvalid && s_axil_arready && !r_busy) begin
      expect_read(n, s_axil_araddr);
      read_edge = n;
      r_busy = 1'b1;
      r_first = 1'b1;
    end

    // Write address and data
    if (s_axil_awvalid && s_axil_awready && !aw_busy) begin
      aw_busy = 1'b1;
      aw_addr = s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready && !w_busy) begin
      w_busy = 1'b1;
      w_data = s_axil_wdata;
      w_strb = s_axil_wstrb;
    end
    if (aw_busy && w_busy && !b_busy) begin
      write_edge = n;
      write_start = apply_write(n);
      if (write_start)
        judge_start(n);
      b_busy = 1'b1;
      b_first = 1'b1;
    end
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    monitor_core(edge_count);
    if (axi_clk)
      monitor_axi(edge_count);
    check_admission(edge_count);
    if (edge_count > WATCHDOG_CYCLES) begin
      $display("ERROR cycle %0d: watchdog expired", edge_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // AXI4-Lite master

  task automatic axi_step();
    do
      @(negedge core_clk);
    while (!axi_clk);
  endtask

  task automatic axi_acquire(int at_cycle);
    while (axi_lock)
      @(negedge core_clk);
    axi_lock = 1'b1;
    axi_step();
    while (edge_count < at_cycle)
      axi_step();
  endtask

  task automatic axi_response(int delay, output logic [1:0] resp);
    int waited;

    waited = 0;
    forever begin
      s_axil_bready = waited >= delay;
      if (s_axil_bready && s_axil_bvalid) begin
        resp = s_axil_bresp;
        axi_step();
        s_axil_bready = 1'b0;
        return;
      end
      if (waited > 200) begin
        error("no write response");
        resp = 2'bxx;
        s_axil_bready = 1'b0;
        return;
      end
      axi_step();
      waited++;
    end
  endtask

  task automatic axi_read_data(int delay, output logic [31:0] data);
    int waited;

    waited = 0;
    forever begin
      s_axil_rready = waited >= delay;
      if (s_axil_rready && s_axil_rvalid) begin
        data = s_axil_rdata;
        axi_step();
        s_axil_rready = 1'b0;
        return;
      end
      if (waited > 200) begin
        error("no read response");
        data = '0;
        s_axil_rready = 1'b0;
        return;
      end
      axi_step();
      waited++;
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, input int at_cycle = 0, input int address_delay = 0,
                           input int data_delay = 0, input int response_delay = 0);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int step;

    axi_acquire(at_cycle);
    address_done = 1'b0;
    data_done = 1'b0;
    step = 0;
    while (!(address_done && data_done)) begin
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_awvalid = !address_done && step >= address_delay;
      s_axil_wvalid = !data_done && step >= data_delay;
      address_now = s_axil_awvalid && s_axil_awready;
      data_now = s_axil_wvalid && s_axil_wready;
      if (step > 200) begin
        error("write address or data never accepted");
        break;
      end
      axi_step();
      step++;
      address_done |= address_now;
      data_done |= data_now;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    axi_response(response_delay, resp);
    axi_lock = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, input int at_cycle = 0,
                          input int response_delay = 0);
    int step;

    axi_acquire(at_cycle);
    step = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready) begin
      if (step > 200) begin
        error("read address never accepted");
        break;
      end
      axi_step();
      step++;
    end
    axi_step();
    s_axil_arvalid = 1'b0;
    axi_read_data(response_delay, data);
    axi_lock = 1'b0;
  endtask

  // Offer a write and a read in the same cycle
  task automatic axi_write_read(input logic [7:0] write_address, input logic [31:0] data,
                                input logic [3:0] strobe, input logic [7:0] read_address,
                                output logic [31:0] read_data, output int written, output int sampled);
    logic [1:0] resp;
    bit         write_done;
    bit         read_done;
    bit         write_now;
    bit         read_now;
    int         step;

    axi_acquire(0);
    write_done = 1'b0;
    read_done = 1'b0;
    step = 0;
    s_axil_awaddr = write_address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_araddr = read_address;
    while (!(write_done && read_done) && step < 200) begin
      s_axil_awvalid = !write_done;
      s_axil_wvalid = !write_done;
      s_axil_arvalid = !read_done;
      write_now = s_axil_awvalid && s_axil_awready && s_axil_wready;
      read_now = s_axil_arvalid && s_axil_arready;
      axi_step();
      step++;
      write_done |= write_now;
      read_done |= read_now;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    written = write_edge;
    sampled = read_edge;
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;
    while ((s_axil_rvalid || s_axil_bvalid) && step < 400) begin
      if (s_axil_rvalid)
        read_data = s_axil_rdata;
      if (s_axil_bvalid)
        resp = s_axil_bresp;
      axi_step();
      step++;
    end
    s_axil_rready = 1'b0;
    s_axil_bready = 1'b0;
    axi_lock = 1'b0;
  endtask

  // Common test steps

  // Write START, then offer a STATUS read one AXI cycle later
  task automatic start_then_status(output logic [31:0] status, output int written, output int sampled);
    bit write_done;
    bit read_done;
    bit write_now;
    bit read_now;
    int step;

    axi_acquire(0);
    write_done = 1'b0;
    read_done = 1'b0;
    step = 0;
    s_axil_awaddr = ADDR_CTRL;
    s_axil_wdata = 32'h1;
    s_axil_wstrb = 4'h1;
    s_axil_araddr = ADDR_STATUS;
    s_axil_bready = 1'b1;
    while (!(write_done && read_done) && step < 200) begin
      s_axil_awvalid = !write_done;
      s_axil_wvalid = !write_done;
      s_axil_arvalid = write_done && !read_done;
      write_now = s_axil_awvalid && s_axil_awready && s_axil_wready;
      read_now = s_axil_arvalid && s_axil_arready;
      axi_step();
      step++;
      write_done |= write_now;
      read_done |= read_now;
      if (write_now)
        written = write_edge;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    sampled = read_edge;
    s_axil_rready = 1'b1;
    while ((s_axil_rvalid || s_axil_bvalid) && step < 400) begin
      if (s_axil_rvalid)
        status = s_axil_rdata;
      axi_step();
      step++;
    end
    s_axil_rready = 1'b0;
    s_axil_bready = 1'b0;
    axi_lock = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    axi_write(address, data, strobe, resp);
    if (resp !== RESP_OKAY)
      error($sformatf("write to %02h answered %0d", address, resp));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    axi_read(address, data);
  endtask

  task automatic program_settings(settings_t settings);
    write_register(ADDR_HEIGHT, {16'b0, settings.height});
    write_register(ADDR_ACTIVE, {29'b0, settings.active});
    for (int d = 0; d < 5; d++)
      write_register(ADDR_COEF0 + 8'(4 * d), coef_register(settings, d));
  endtask

  task automatic start(output logic [1:0] resp, input int at_cycle = 0, input bit with_join = 1'b0);
    axi_write(ADDR_CTRL, with_join ? CTRL_START | CTRL_JOIN : CTRL_START, 4'h1, resp, at_cycle);
  endtask

  task automatic start_expect(logic [1:0] expected, bit with_join = 1'b0);
    logic [1:0] resp;
    start(resp, 0, with_join);
    if (resp !== expected)
      error($sformatf("START answered %0d, expected %0d", resp, expected));
  endtask

  // Write START as soon as STATUS shows room for a command
  task automatic start_when_free(bit with_join = 1'b0);
    logic [31:0] status;
    logic [1:0]  resp;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      read_register(ADDR_STATUS, status);
      if (!status[1] && !status[2]) begin
        start(resp, 0, with_join);
        if (resp !== RESP_OKAY)
          error($sformatf("START with room for a command answered %0d", resp));
        return;
      end
    end
    error("no room for a command");
  endtask

  task automatic wait_status_busy();
    logic [31:0] status;
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_register(ADDR_STATUS, status);
      if (status[0])
        return;
    end
    error("BUSY never set after START");
  endtask

  function automatic void push_beat(logic [47:0] data, logic last, int gap = 0, int at_cycle = 0);
    source_beat.push_back({last, data});
    source_gap.push_back(gap);
    source_at.push_back(at_cycle);
  endfunction

  int field_phase = 0;

  // Coefficients that cancel on a smooth field, with no shift
  function automatic settings_t balanced(int height, int active);
    settings_t settings;
    int        total;

    settings.height = 16'(height);
    settings.active = 3'(active);
    total = 0;
    for (int d = 1; d < 5; d++) begin
      settings.coef[d] = 16'(256 + random_below(1792));
      total += int'(settings.coef[d]);
    end
    settings.coef[0] = 16'(-4 * total);
    if (random_below(2) == 1)
      for (int d = 0; d < 5; d++)
        settings.coef[d] = -settings.coef[d];
    settings.shift = '0;
    return settings;
  endfunction

  function automatic logic [47:0] make_point(int pattern, int row, int column);
    logic [15:0] p;
    logic [15:0] previous;
    logic [15:0] velocity;
    int          region;

    case (pattern)
      // Moderate field
      0: begin
        p = 16'($signed(random_below(16384)) - 8192);
        previous = p + 16'($signed(random_below(512)) - 256);
        velocity = 16'(random_next());
      end
      // Saturating regions
      1: begin
        region = (column / 24 + row) % 4;
        case (region)
          0: begin
            p = 16'h7FFF;
            previous = 16'h8000;
            velocity = 16'hFFFF;
          end
          1: begin
            p = 16'h8000;
            previous = 16'h7FFF;
            velocity = 16'hFFFF;
          end
          2: begin
            p = 16'(random_next());
            previous = 16'(random_next());
            velocity = 16'(random_next());
          end
          default: begin
            p = 16'($signed(random_below(2048)) - 1024);
            previous = 16'h0;
            velocity = 16'(random_next());
          end
        endcase
      end
      // Smooth field with small noise
      3: begin
        p = 16'($rtoi(4000.0 * $sin(0.13 * column + 0.7 * field_phase) + 4000.0 * $cos(0.21 * row + field_phase))
                + random_below(128) - 64);
        previous = p + 16'($signed(random_below(256)) - 128);
        velocity = 16'h8000 | 16'(random_next());
      end
      // Full-range field, k close to one
      4: begin
        p = 16'(random_next());
        previous = p + 16'($signed(random_below(512)) - 256);
        velocity = 16'hFFFF - 16'(random_below(256));
      end
      // Full-range random
      default: begin
        p = 16'(random_next());
        previous = 16'(random_next());
        velocity = 16'(random_next());
      end
    endcase
    return {velocity, previous, p};
  endfunction

  // Queue the input beats of one tile
  function automatic void push_tile(settings_t settings, int pattern = 0, int gap_percent = 0,
                                    int gap_before_end = 0, int gap_length = 0);
    int points;
    int gap;

    points = int'(settings.height) * COLUMNS;
    for (int i = 0; i < points; i++) begin
      gap = 0;
      if (gap_percent > 0 && random_below(100) < gap_percent)
        gap = (random_below(10) == 0) ? 10 + random_below(20) : 1 + random_below(3);
      if (gap_before_end > 0 && i == points - gap_before_end)
        gap = gap_length;
      push_beat(make_point(pattern, i / COLUMNS, i % COLUMNS), (i % COLUMNS) == COLUMNS - 1, gap);
    end
  endfunction

  // Signed coefficient below 2^bits in magnitude
  function automatic logic [15:0] random_coef(int bits, bit odd = 1'b0);
    logic [15:0] value;
    value = 16'(random_below(1 << bits));
    if (odd)
      value[0] = 1'b1;
    return (random_below(2) == 1) ? -value : value;
  endfunction

  // Small odd coefficients, stage 1 only
  function automatic settings_t boundary_settings(int height, int shift);
    settings_t settings;
    settings.height = 16'(height);
    settings.active = 3'd1;
    for (int d = 0; d < 5; d++) begin
      settings.coef[d] = random_coef(6, 1'b1);
      settings.shift[d] = 4'(shift);
    end
    settings.shift[4] = 4'd0;
    return settings;
  endfunction

  logic [47:0] stimulus_grid [MAX_POINTS];

  // Tap sums of one stimulus point, with row masking
  function automatic logic [4:0][17:0] stimulus_sums(int height, int index);
    logic [4:0][17:0] sums;
    int               row;
    int               column;

    row = index / COLUMNS;
    column = index % COLUMNS;
    sums[0] = 18'($signed(stimulus_grid[index][15:0]));
    for (int d = 1; d <= 4; d++) begin
      sums[d] = '0;
      if (column - d >= 0)
        sums[d] += 18'($signed(stimulus_grid[index - d][15:0]));
      if (column + d < COLUMNS)
        sums[d] += 18'($signed(stimulus_grid[index + d][15:0]));
      if (row - d >= 0)
        sums[d] += 18'($signed(stimulus_grid[index - d * COLUMNS][15:0]));
      if (row + d <= height - 1)
        sums[d] += 18'($signed(stimulus_grid[index + d * COLUMNS][15:0]));
    end
    return sums;
  endfunction

  // Queue a tile whose stage-1 sums sit on a rounding edge of L
  // The p of each point from row 4 on is solved so that the sum of the point four rows up is 2048 (even
  // columns) or 2047 (odd columns) modulo 4096, where one LSB of any term moves L. This needs an odd
  // coefficient 4 with shift 0.
  function automatic int push_boundary_tile(settings_t settings);
    int          height;
    int          points;
    int          target;
    int          inverse;
    int          wanted;
    int          hits;
    longint      rest;
    logic [15:0] p;
    logic [15:0] previous;
    logic [15:0] velocity;

    height = int'(settings.height);
    points = height * COLUMNS;
    inverse = 0;
    for (int i = 1; i < 4096; i += 2)
      if (((int'($signed(settings.coef[4])) * i) & 4095) == 1)
        inverse = i;
    if (settings.shift[4] != 0 || inverse == 0)
      error("rounding edge tile needs an odd coefficient 4 with shift 0");

    // Solve each point against the point four rows up
    for (int index = 0; index < points; index++) begin
      p = 16'($signed(random_below(32768)) - 16384);
      if (index >= 4 * COLUMNS) begin
        target = index - 4 * COLUMNS;

        // Zero the tap being solved so that the rest leaves it out
        stimulus_grid[index] = '0;
        rest = stencil_sum(settings, stimulus_sums(height, target));
        wanted = int'((longint'(2048 - target % 2) - rest) & 4095);
        p[11:0] = 12'(wanted * inverse);
      end
      previous = p + 16'($signed(random_below(512)) - 256);
      velocity = 16'hFFFF - 16'(random_below(64));
      stimulus_grid[index] = {velocity, previous, p};
    end

    // Count the points that landed on the edge
    hits = 0;
    for (int target = 0; target + 4 * COLUMNS < points; target++)
      if (((stencil_sum(settings, stimulus_sums(height, target)) + (target % 2)) & 4095) == 2048)
        hits++;

    for (int index = 0; index < points; index++)
      push_beat(stimulus_grid[index], (index % COLUMNS) == COLUMNS - 1);
    return hits;
  endfunction

  function automatic bit tiles_finished();
    for (int c = 0; c < cmd_count; c++)
      if (cmd_last_out[c] == NONE)
        return 1'b0;
    return 1'b1;
  endfunction

  // Wait until every taken tile has left and BUSY has cleared
  task automatic wait_idle(int timeout = 60000);
    logic [31:0] status;
    int          limit;

    limit = edge_count + timeout;
    while (!tiles_finished()) begin
      if (edge_count > limit) begin
        error($sformatf("tiles not finished: %0d of %0d left, row %0d column %0d of the current one",
                        cmd_count - out_cmd, cmd_count, out_row, out_col));
        return;
      end
      @(negedge core_clk);
    end
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_register(ADDR_STATUS, status);
      if (!status[0])
        return;
    end
    error("BUSY still set after every tile left");
  endtask

  // Core reset starting on an AXI cycle
  task automatic core_reset(int length, output int last_low, input bit flush = 1'b1);
    int from;

    from = edge_count + 2;
    if (from % 2 == 0)
      from++;
    core_reset_from = from;
    core_reset_until = from + length;
    last_low = core_reset_until;
    if (flush)
      source_flush = 1'b1;
    while (edge_count < core_reset_until + RESET_SETTLE)
      @(negedge core_clk);
  endtask

  task automatic axi_reset(int length, output int last_low);
    int from;

    from = edge_count + 2;
    if (from % 2 == 0)
      from++;
    axi_reset_from = from;
    axi_reset_until = from + 2 * length;
    last_low = axi_reset_until;
    while (edge_count < axi_reset_until - 2)
      @(negedge core_clk);
  endtask

  function automatic int next_axi_cycle(int after);
    return (after % 2 == 1) ? after : after + 1;
  endfunction

  // Drop core_rst_n shortly after edge `after`, inside its pin budget
  task automatic core_reset_after(int after, int length, output int last_low);
    core_reset_from = after;
    core_reset_until = after + length;
    last_low = core_reset_until;
    wait (edge_count == after);
    #(CORE_PIN_DELAY);
    core_rst_n = 1'b0;
  endtask

  // Drop axi_rst_n shortly after AXI edge `after`, inside its pin budget
  task automatic axi_reset_after(int after, int length, output int last_low);
    axi_reset_from = after;
    axi_reset_until = after + 2 * length;
    last_low = axi_reset_until;
    wait (edge_count == after);
    #(AXI_PIN_DELAY);
    axi_rst_n = 1'b0;
  endtask

  // Reset both domains between the tests of one run
  task automatic reset_both();
    int from;

    from = next_axi_cycle(edge_count + 2);
    core_reset_from = from;
    core_reset_until = from + 16;
    axi_reset_from = from;
    axi_reset_until = from + 18;
    source_flush = 1'b1;
    sink_ready_percent = 100;
    sink_stall_until = 0;
    golden_active = 1'b0;
    latency_armed = 1'b0;
    while (edge_count < axi_reset_until + RESET_SETTLE)
      @(negedge core_clk);
  endtask

  // Abort every held tile
  task automatic recover();
    int last_low;

    note("core reset to abort the held tiles");
    core_reset(MIN_RESET, last_low);
  endtask

  // Wait until every taken tile has left, or abort them after a time-out
  task automatic finish_tiles(int timeout, string what, output bit done);
    int limit;

    limit = edge_count + timeout;
    while (!tiles_finished() && edge_count < limit)
      @(negedge core_clk);
    done = tiles_finished();
    if (!done) begin
      error($sformatf("%s: tile %0d of %0d not finished after %0d cycles, at row %0d column %0d", what,
                      out_cmd, cmd_count, timeout, out_row, out_col));
      recover();
    end
  endtask

  task automatic wait_output(int command, int timeout, output bit done);
    int limit;

    limit = edge_count + timeout;
    while (cmd_last_out[command] == NONE && edge_count < limit)
      @(negedge core_clk);
    done = cmd_last_out[command] != NONE;
  endtask

  task automatic wait_beats(int count, int timeout);
    int limit;

    limit = edge_count + timeout;
    while (beat_data.size() < count && edge_count < limit)
      @(negedge core_clk);
    if (beat_data.size() < count)
      error($sformatf("%0d input beats accepted after %0d cycles, expected %0d", beat_data.size(), timeout, count));
  endtask

  // Cycles that tiles of one settings set may take one after the other, drains included
  function automatic int tile_budget(settings_t settings, int tiles);
    return tiles * (int'(settings.height) * COLUMNS + cascade_latency(int'(settings.active)) +
                    drain_cycles(int'(settings.active))) + 400;
  endfunction

  function automatic int first_row_edge(int serial);
    foreach (row_edge[i])
      if (row_serial[i] == serial)
        return row_edge[i];
    return NONE;
  endfunction

  // Queue a tile whose points are the output of a finished command
  // Halo columns leave no output, so they keep the finished tile's input.
  function automatic void push_follow_on(int command);
    settings_t   settings;
    int          active;
    int          beats;
    logic [47:0] point;

    settings = cmd_settings[command];
    active = int'(settings.active);
    beats = row_beats(active);
    for (int row = 0; row < int'(settings.height); row++)
      for (int column = 0; column < COLUMNS; column++) begin
        point = beat_data[cmd_base[command] + row * COLUMNS + column][47:0];
        if (column >= 4 * active && column < COLUMNS - 4 * active)
          point[31:0] = out_data[cmd_out_base[command] + row * beats + column - 4 * active][31:0];
        push_beat(point, column == COLUMNS - 1);
      end
  endfunction

  // Check that a tile waited for the previous one to drain
  task automatic check_drained(int first_command, int second_serial, string what);
    int gap;
    int active;

    active = int'(cmd_settings[first_command].active);
    gap = first_row_edge(second_serial) - cmd_last_out[first_command];
    if (cmd_last_out[first_command] == NONE || first_row_edge(second_serial) == NONE)
      error($sformatf("%s: the tiles' beats were not all seen", what));
    else if (gap < drain_cycles(active))
      error($sformatf("%s: tile B's first beat %0d cycles after tile A's last, expected a drain of at least %0d",
                      what, gap, drain_cycles(active)));
    else
      note($sformatf("%s: tile B's first beat %0d cycles after tile A's last", what, gap));
  endtask

  // Offer junk beats with no command for them, and expect none to be taken
  task automatic hold_junk(int cycles, string when);
    int taken;
    int ready;
    int valid;

    taken = beat_data.size();
    ready = 0;
    valid = 0;
    if (source_beat.size() == 0)
      for (int i = 0; i < 16; i++)
        push_beat(make_point(5, 0, i), random_below(2) == 1);
    repeat (cycles) begin
      @(negedge core_clk);
      ready += int'(s_axis_tready);
      valid += int'(s_axis_tvalid);
    end
    source_flush = 1'b1;
    wait_cycles(2);
    if (ready != 0 || beat_data.size() != taken) begin
      error($sformatf("%s: s_axis_tready high in %0d of %0d cycles, %0d beats taken", when, ready, cycles,
                      beat_data.size() - taken));
      recover();
    end else if (valid < cycles - 1) begin
      error($sformatf("%s: s_axis_tvalid high in only %0d of %0d cycles", when, valid, cycles));
    end else begin
      note($sformatf("%s: s_axis_tready low for %0d cycles with s_axis_tvalid high", when, cycles));
    end
  endtask

  // Write three STARTs as fast as the write channels allow, the third one `delay` cycles late
  task automatic start_burst(int delay, output logic [1:0] resp [3], output int written [3]);
    int sent;
    int answered;
    int offer_from;
    int step;
    bit fire;

    axi_acquire(0);
    s_axil_awaddr = ADDR_CTRL;
    s_axil_wdata = CTRL_START | CTRL_JOIN;
    s_axil_wstrb = 4'h1;
    s_axil_bready = 1'b1;
    sent = 0;
    answered = 0;
    offer_from = 0;
    step = 0;
    while (answered < 3 && step < 100) begin
      s_axil_awvalid = sent < 3 && step >= offer_from;
      s_axil_wvalid = s_axil_awvalid;
      fire = s_axil_awvalid && s_axil_awready && s_axil_wready;
      if (s_axil_bvalid && answered < 3) begin
        resp[answered] = s_axil_bresp;
        answered++;
      end
      axi_step();
      step++;
      if (fire) begin
        written[sent] = write_edge;
        sent++;

        // The response takes the next cycle, and the bus is free in the one after
        if (sent == 2)
          offer_from = step + 1 + delay;
      end
    end
    if (answered < 3)
      error($sformatf("START burst: %0d writes and %0d responses", sent, answered));
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    axi_lock = 1'b0;
  endtask

  // Spacing of output rows of the tiles with serials first..last
  task automatic row_spacing(int first, int last, output int rows, output int smallest, output int largest,
                             output int span);
    int previous;
    int first_edge;

    rows = 0;
    smallest = 1 << 30;
    largest = 0;
    previous = NONE;
    first_edge = NONE;
    span = 0;
    foreach (row_edge[i]) begin
      if (row_serial[i] >= first && row_serial[i] <= last) begin
        if (previous != NONE) begin
          smallest = minimum(smallest, row_edge[i] - previous);
          largest = (row_edge[i] - previous > largest) ? row_edge[i] - previous : largest;
        end else begin
          first_edge = row_edge[i];
        end
        previous = row_edge[i];
        rows++;
      end
    end
    if (first_edge != NONE)
      span = previous - first_edge;
  endtask

  function automatic real updates_per_cycle(int active, int rows, int span);
    if (rows < 2 || span <= 0)
      return 0.0;
    return real'(active * (rows - 1) * row_beats(active)) / real'(span);
  endfunction

  task automatic check_run_has_no_gap(int first, int last, int active);
    int rows;
    int smallest;
    int largest;
    int span;

    row_spacing(first, last, rows, smallest, largest, span);
    if (rows < 2 || smallest != COLUMNS || largest != COLUMNS)
      error($sformatf("run of tiles %0d..%0d: %0d rows spaced %0d..%0d cycles, expected %0d",
                      first, last, rows, smallest, largest, COLUMNS));
    else
      note($sformatf("tiles %0d..%0d: %0d rows, one every %0d cycles", first, last, rows, COLUMNS));
  endtask

  task automatic arm_latency();
    latency_armed = 1'b1;
    latency_in_cycle = NONE;
    latency_out_cycle = NONE;
  endtask

  task automatic check_latency(int active);
    int measured;

    latency_armed = 1'b0;
    measured = latency_out_cycle - latency_in_cycle;
    if (latency_in_cycle == NONE || latency_out_cycle == NONE || measured != cascade_latency(active))
      error($sformatf("cascade latency at ACTIVE_S %0d: %0d cycles, expected %0d", active, measured,
                      cascade_latency(active)));
    else
      note($sformatf("cascade latency at ACTIVE_S %0d: %0d cycles", active, measured));
  endtask

  // Run tiles of one settings set back to back
  task automatic run_tiles(settings_t settings, int tiles, int pattern = 0, int bubble_at = NONE);
    int first;

    first = serial_next;
    program_settings(settings);
    start_expect(RESP_OKAY);
    if (tiles > 1)
      start_expect(RESP_OKAY, 1'b1);
    wait_status_busy();
    arm_latency();
    for (int t = 0; t < tiles; t++)
      push_tile(settings, pattern);
    if (bubble_at != NONE)
      source_gap[bubble_at] = 1;
    for (int t = 2; t < tiles; t++)
      start_when_free(1'b1);
    wait_idle();
    check_latency(int'(settings.active));
  endtask

  // Tests

  task automatic test_workload();
    settings_t settings;
    int        first;
    int        rows;
    int        smallest;
    int        largest;
    int        span;
    real       figure;

    settings = laplacian(6, STAGES);
    first = serial_next;
    note("three 6-row tiles back to back at full ACTIVE_S");
    run_tiles(settings, 3);
    check_run_has_no_gap(first, first + 2, STAGES);

    row_spacing(first, first + 2, rows, smallest, largest, span);
    figure = updates_per_cycle(STAGES, rows, span);
    note($sformatf("%0d rows over %0d cycles", rows, span));
    $display("FIGURE updates_per_cycle %0.4f", figure);
    if (figure < 2.4375)
      error($sformatf("updates_per_cycle %0.4f below 2.4375 with JOIN set on the following STARTs", figure));
  endtask

  task automatic test_bubble();
    settings_t settings;
    int        first;
    int        rows;
    int        smallest;
    int        largest;
    int        span;
    real       figure;

    settings = laplacian(6, STAGES);
    first = serial_next;
    note("one-cycle input gap in the middle of a run");
    run_tiles(settings, 3, 0, 2 * 6 * COLUMNS + 3 * COLUMNS + 40);

    row_spacing(first, first + 2, rows, smallest, largest, span);
    figure = updates_per_cycle(STAGES, rows, span);
    note($sformatf("measured updates_per_cycle %0.4f over %0d rows, row spacing %0d..%0d", figure, rows,
                   smallest, largest));
    if (!(figure < 2.4375))
      error($sformatf("figure %0.4f did not fall below 2.4375 with a bubble", figure));
    if (largest != COLUMNS + 1)
      error($sformatf("largest row spacing %0d, expected %0d", largest, COLUMNS + 1));
  endtask

  task automatic test_stalls();
    settings_t settings;
    int        tiles;

    note($sformatf("random stalls, seed %0d", seed));
    sink_ready_percent = 70;
    tiles = 0;
    fork
      begin
        // Long output stalls now and then
        while (sink_ready_percent < 100) begin
          wait_cycles(150 + random_below(300));
          sink_stall_until = edge_count + 20 + random_below(80);
        end
      end
      begin
        for (int t = 0; t < 6; t++) begin
          settings = laplacian(2 + random_below(3), 1 + random_below(STAGES));
          if (random_below(2) == 1)
            for (int d = 0; d < 5; d++) begin
              settings.coef[d] = 16'(random_next());
              settings.shift[d] = 4'(random_below(16));
            end
          program_settings(settings);
          start_when_free();
          push_tile(settings, random_below(3), 25);
        end

        // Input gaps before the last one, two and three points
        for (int last = 1; last <= 3; last++) begin
          settings = laplacian(2, 1 + (last % STAGES));
          program_settings(settings);
          start_when_free();
          push_tile(settings, 0, 0, last, 40);
          note($sformatf("tile with a gap before its last %0d points queued", last));
        end
        wait_idle(200000);
        sink_ready_percent = 100;
      end
    join
  endtask

  task automatic test_core_reset();
    settings_t   settings;
    logic [31:0] value;
    int          last_low;
    int          start_edge;

    // Mid-traffic
    settings = laplacian(6, STAGES);
    program_settings(settings);
    start_expect(RESP_OKAY);
    start_expect(RESP_OKAY, 1'b1);
    push_tile(settings);
    push_tile(settings);
    while (out_beats < 60)
      @(negedge core_clk);
    note("core reset in mid-traffic with one tile running and one queued");
    core_reset_from = next_axi_cycle(edge_count + 2);
    core_reset_until = core_reset_from + 8;
    last_low = core_reset_until;
    source_flush = 1'b1;
    wait_cycles(4);

    // Offer beats from the first cycle after reset, with no START
    for (int i = 0; i < 12; i++)
      push_beat(make_point(0, 0, i), 1'b0, 0, last_low);
    while (edge_count < last_low + 30)
      @(negedge core_clk);
    if (beat_edge.size() != 0 || s_axis_tready)
      error($sformatf("after reset with no START: %0d beats accepted, s_axis_tready %0d", beat_edge.size(),
                      s_axis_tready));
    else
      note("beats offered after reset wait at the source until a START");

    // Registers survive, TILES_DONE cleared
    for (int d = 0; d < 5; d++)
      read_register(ADDR_COEF0 + 8'(4 * d), value);
    read_register(ADDR_HEIGHT, value);
    read_register(ADDR_ACTIVE, value);
    read_register(ADDR_STATUS, value);
    if (value[31:16] != 0)
      error($sformatf("TILES_DONE %0d after core reset", value[31:16]));

    // Next tile takes the waiting beats first
    settings = laplacian(1, STAGES);
    program_settings(settings);
    start_expect(RESP_OKAY);
    start_edge = write_edge;
    for (int i = 12; i < COLUMNS; i++)
      push_beat(make_point(0, 0, i), i == COLUMNS - 1);
    wait_idle();
    if (beat_edge.size() == 0 || beat_edge[0] != start_edge + 2)
      error($sformatf("first waiting beat accepted at edge %0d, expected %0d after the START at edge %0d",
                      beat_edge.size() > 0 ? beat_edge[0] : NONE, start_edge + 2, start_edge));

    // During a long output stall
    settings = laplacian(4, STAGES);
    program_settings(settings);
    start_expect(RESP_OKAY);
    push_tile(settings);
    while (!m_axis_tvalid)
      @(negedge core_clk);
    sink_stall_until = edge_count + 1000;
    wait_cycles(300);
    note("core reset during a long output stall");
    core_reset(MIN_RESET, last_low);
    sink_stall_until = 0;
    settings = laplacian(3, STAGES);
    program_settings(settings);
    start_expect(RESP_OKAY);
    push_tile(settings);
    wait_idle();

    // With ACTIVE_S below STAGES
    settings = laplacian(5, 1);
    program_settings(settings);
    start_expect(RESP_OKAY);
    push_tile(settings);
    while (out_beats == 0 || out_row < 1)
      @(negedge core_clk);
    note("core reset with ACTIVE_S 1");
    core_reset(MIN_RESET, last_low);
    settings = laplacian(3, STAGES);
    program_settings(settings);
    start_expect(RESP_OKAY);
    push_tile(settings);
    wait_idle();
    settings = laplacian(2, 2);
    program_settings(settings);
    start_expect(RESP_OKAY);
    push_tile(settings, 2);
    wait_idle();
  endtask

  task automatic test_axi_reset();
    settings_t   first;
    settings_t   second;
    logic [31:0] value;
    logic [1:0]  resp;
    int          last_low;

    first = laplacian(4, 2);
    second = laplacian(3, STAGES);
    second.coef[1] = 16'sd20000;
    second.shift[2] = 4'd4;
    program_settings(first);
    start_expect(RESP_OKAY);
    program_settings(second);
    start_expect(RESP_OKAY);
    start_expect(RESP_SLVERR);
    read_register(ADDR_STATUS, value);
    if (!value[8])
      error("START_REJECTED not set by a START while QUEUED");
    push_tile(first);
    push_tile(second);
    while (out_beats < 20)
      @(negedge core_clk);

    note("AXI reset with one tile running and one queued");
    axi_reset(6, last_low);
    axi_read(ADDR_HEIGHT, value, last_low);
    if (read_edge != last_low + 6)
      error($sformatf("read offered after AXI reset sampled at edge %0d, expected %0d", read_edge, last_low + 6));
    else
      note("read offered in the first cycle after AXI reset taken when arready rose");
    if (value != 32'd1)
      error($sformatf("TILE_HEIGHT %0d after AXI reset", value));

    read_register(ADDR_ID, value);
    read_register(ADDR_ACTIVE, value);
    for (int d = 0; d < 5; d++)
      read_register(ADDR_COEF0 + 8'(4 * d), value);
    read_register(ADDR_STATUS, value);
    wait_idle();

    // Half-done write and pending read response dropped by an AXI reset
    note("AXI reset with a write address waiting for data and a read response waiting");
    axi_acquire(0);
    s_axil_awaddr = ADDR_HEIGHT;
    s_axil_awvalid = 1'b1;
    while (!s_axil_awready)
      axi_step();
    axi_step();
    s_axil_awvalid = 1'b0;
    s_axil_araddr = ADDR_ACTIVE;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready)
      axi_step();
    axi_step();
    s_axil_arvalid = 1'b0;
    axi_lock = 1'b0;
    wait_cycles(6);
    axi_reset(4, last_low);
    write_register(ADDR_COEF0, 32'h3_0123);
    read_register(ADDR_HEIGHT, value);
    read_register(ADDR_COEF0, value);

    // Write in the first cycle after an idle AXI reset
    axi_reset(3, last_low);
    axi_write(ADDR_HEIGHT, 32'd7, 4'hF, resp, last_low);
    if (write_edge != last_low + 6)
      error($sformatf("write offered after AXI reset took effect at edge %0d, expected %0d", write_edge,
                      last_low + 6));
    read_register(ADDR_HEIGHT, value);
    first = laplacian(2, 1);
    program_settings(first);
    start_expect(RESP_OKAY);
    push_tile(first);
    wait_idle();
  endtask

  task automatic test_start_reset();
    settings_t   settings;
    logic [31:0] value;
    logic [1:0]  resp;
    int          x;
    int          last_low;
    int          first_taken;
    logic [1:0]  outcome [8];

    settings = laplacian(1, 1);
    program_settings(settings);

    // During a long core reset
    core_reset_from = next_axi_cycle(edge_count + 2);
    core_reset_until = core_reset_from + 40;
    wait_cycles(16);
    read_register(ADDR_STATUS, value);
    if (!value[2] || value[0] || value[1])
      error($sformatf("STATUS %08h in core reset", value));
    start_expect(RESP_SLVERR);
    write_register(ADDR_STATUS, 32'h100, 4'h2);
    while (edge_count < core_reset_until + RESET_SETTLE)
      @(negedge core_clk);

    // Last cycle of a core reset, and the first cycles after it
    for (int offset = -1; offset <= 2; offset++) begin
      x = next_axi_cycle(edge_count + 30);
      core_reset_from = x - 20;
      core_reset_until = x - offset;
      start(resp, x - 2);
      note($sformatf("START at edge %0d, core reset last low at %0d: response %0d", x, core_reset_until, resp));
      if (resp !== RESP_SLVERR)
        error($sformatf("START %0d cycles after the last core reset edge answered %0d, expected SLVERR",
                        offset, resp));
      write_register(ADDR_STATUS, 32'h100, 4'h2);
      while (edge_count < core_reset_until + RESET_SETTLE)
        @(negedge core_clk);
    end

    // Find where START is taken again
    first_taken = NONE;
    for (int m = 0; m < 8; m++) begin
      x = next_axi_cycle(edge_count + 30);
      core_reset_from = x - 20 - 2 * m;
      core_reset_until = x - 2 * m;
      start(resp, x - 2);
      outcome[m] = resp;
      if (resp == RESP_OKAY && first_taken == NONE) begin
        first_taken = m;
        note($sformatf("START taken from %0d cycles after the last core reset edge", 2 * m));
        push_tile(settings);
        wait_idle();
      end else if (resp == RESP_SLVERR && first_taken != NONE) begin
        error($sformatf("START refused %0d cycles after reset although taken at %0d", 2 * m, 2 * first_taken));
      end
      write_register(ADDR_STATUS, 32'h100, 4'h2);
      core_reset_from = edge_count + 2;
      core_reset_until = core_reset_from + MIN_RESET;
      while (edge_count < core_reset_until + RESET_SETTLE)
        @(negedge core_clk);
    end
    if (first_taken == NONE || first_taken < 2 || first_taken > 3)
      error($sformatf("START first taken %0d cycles after a core reset, expected 4 or 6", 2 * first_taken));

    // Around the start of a core reset
    for (int offset = -2; offset <= 4; offset += 2) begin
      x = next_axi_cycle(edge_count + 30);
      core_reset_from = x - offset - 1;
      core_reset_until = core_reset_from + 20;
      start(resp, x - 2);
      note($sformatf("START %0d cycles after the first core reset edge: response %0d", offset, resp));
      write_register(ADDR_STATUS, 32'h100, 4'h2);
      while (edge_count < core_reset_until + RESET_SETTLE)
        @(negedge core_clk);
      read_register(ADDR_STATUS, value);
      if (value[0])
        error("a START taken around a core reset survived it");
    end

    // Exactly one tile runs after that
    settings = laplacian(2, STAGES);
    program_settings(settings);
    start_expect(RESP_OKAY);
    push_tile(settings);
    wait_idle();
  endtask

  task automatic test_reg_writes();
    settings_t set [7];
    int        first;
    int        mark;

    for (int i = 0; i < 7; i++) begin
      set[i] = laplacian(2 + (i % 3), 1 + (i % STAGES));
      set[i].coef[i % 5] = 16'(random_next());
      set[i].shift[(i + 2) % 5] = 4'(random_below(16));
    end

    // Writes between START and the tile's start
    note("register writes between START and each tile's start");
    program_settings(set[0]);
    start_expect(RESP_OKAY);
    program_settings(set[1]);
    start_expect(RESP_OKAY);
    program_settings(set[2]);
    push_tile(set[0]);
    push_tile(set[1]);

    // Writes during a tile
    while (out_beats < 10)
      @(negedge core_clk);
    program_settings(set[3]);
    start_when_free();
    push_tile(set[3]);
    program_settings(set[4]);
    wait_idle();

    // Coefficient write during the last row of a run
    note("coefficient write during the last row of a run");
    first = serial_next;
    set[5] = laplacian(3, STAGES);
    program_settings(set[5]);
    start_expect(RESP_OKAY);
    start_expect(RESP_OKAY, 1'b1);
    wait_status_busy();
    mark = beat_data.size();
    push_tile(set[5]);
    push_tile(set[5]);
    set[6] = set[5];
    set[6].coef[2] = set[5].coef[2] + 16'd1;
    while (beat_data.size() < mark + 2 * COLUMNS + 16)
      @(negedge core_clk);
    write_register(ADDR_COEF0 + 8'd8, coef_register(set[6], 2));
    start_when_free(1'b1);
    push_tile(set[6]);
    wait_idle();
    check_run_has_no_gap(first, first + 1, STAGES);
    begin
      int rows;
      int smallest;
      int largest;
      int span;
      row_spacing(first + 1, first + 2, rows, smallest, largest, span);
      if (largest <= COLUMNS)
        error("tile with other settings followed without a drain");

      // Allow a few cycles for the retire and the new run's start after the FIFO empties
      span = row_edge[row_edge.size() - 3] - cmd_last_out[cmd_count - 2];
      if (span > cascade_latency(STAGES) + 8)
        error($sformatf("next run's first beat %0d cycles after the drained tile's last beat", span));
      else
        note($sformatf("next run's first beat %0d cycles after the drained tile's last beat", span));
    end
  endtask

  // One TLAST_ERROR probe from a fresh core reset
  task automatic tlast_trial(int read_offset, int clear_offset, output bit seen, output bit final_bit);
    logic [31:0] value;
    logic [1:0]  resp;
    int          last_low;
    int          base;
    settings_t   settings;

    core_reset(MIN_RESET, last_low);
    write_register(ADDR_STATUS, 32'h200, 4'h2);
    start_expect(RESP_OKAY);
    base = next_axi_cycle(last_low + 60);
    for (int i = 0; i < COLUMNS; i++)
      push_beat(make_point(0, 0, i), i == 5 || i == COLUMNS - 1, 0, i == 0 ? base : 0);
    seen = 1'b0;
    if (read_offset != NONE) begin
      axi_read(ADDR_STATUS, value, base + read_offset);
      seen = value[9];
    end
    if (clear_offset != NONE)
      axi_write(ADDR_STATUS, 32'h200, 4'h2, resp, base + clear_offset);
    while (edge_count < base + 120)
      @(negedge core_clk);
    read_register(ADDR_STATUS, value);
    final_bit = value[9];
  endtask

  task automatic test_races();
    logic [31:0] value;
    logic [31:0] old;
    logic [1:0]  resp;
    int          written;
    int          sampled;
    bit          seen;
    bit          final_bit;
    int          set_offset;
    settings_t   settings;

    // Identity and write-only register
    read_register(ADDR_ID, value);
    read_register(ADDR_CTRL, value);

    // Same-edge read and write of one register
    note("read and write of one register at one edge");
    write_register(ADDR_HEIGHT, 32'd5);
    axi_write_read(ADDR_HEIGHT, 32'd9, 4'hF, ADDR_HEIGHT, value, written, sampled);
    if (written != sampled || value != 32'd5)
      error($sformatf("same-edge read got %0d (write edge %0d, read edge %0d), expected the old 5",
                      value, written, sampled));
    axi_write_read(ADDR_COEF0 + 8'd4, 32'hF_1234, 4'hF, ADDR_COEF0 + 8'd4, value, written, sampled);
    axi_write_read(ADDR_ACTIVE, 32'd2, 4'hF, ADDR_ACTIVE, value, written, sampled);
    read_register(ADDR_HEIGHT, value);

    // Unmapped addresses and ignored low address bits
    note("unmapped addresses and strobes");
    for (int a = 'h28; a < 'h100; a += 'h14) begin
      write_register(8'(a), 32'hFFFF_FFFF);
      read_register(8'(a), value);
    end
    read_register(8'hFC, value);
    read_register(ADDR_HEIGHT + 8'd2, value);
    write_register(ADDR_ACTIVE + 8'd1, 32'd1);
    read_register(ADDR_ACTIVE, value);

    // Byte strobes on every writable register
    for (int r = 0; r < 7; r++) begin
      for (int b = 0; b < 4; b++)
        write_register(ADDR_HEIGHT + 8'(4 * r), 32'hA5C3_96E7 ^ (32'h1111_1111 << b), 4'(1 << b));
      write_register(ADDR_HEIGHT + 8'(4 * r), 32'h0000_0000, 4'b0101);
      read_register(ADDR_HEIGHT + 8'(4 * r), value);
    end
    write_register(ADDR_ID, 32'h0);
    read_register(ADDR_ID, value);

    // Address and data on separate cycles, slow response ready
    axi_write(ADDR_HEIGHT, 32'd3, 4'hF, resp, 0, 3, 0, 2);
    axi_write(ADDR_HEIGHT, 32'd4, 4'hF, resp, 0, 0, 4, 0);
    axi_read(ADDR_HEIGHT, value, 0, 3);

    // Refused STARTs
    note("START refused by settings and while QUEUED");
    settings = laplacian(1, 1);
    program_settings(settings);
    write_register(ADDR_HEIGHT, 32'd0);
    start_expect(RESP_SLVERR);
    write_register(ADDR_STATUS, 32'h100, 4'h1);
    read_register(ADDR_STATUS, value);
    write_register(ADDR_STATUS, 32'h100, 4'h2);
    settings = laplacian(1, 0);
    program_settings(settings);
    start_expect(RESP_SLVERR);
    write_register(ADDR_ACTIVE, 32'(STAGES + 1));
    start_expect(RESP_SLVERR);
    write_register(ADDR_ACTIVE, 32'd7);
    start_expect(RESP_SLVERR);
    write_register(ADDR_STATUS, 32'h100, 4'h2);

    settings = laplacian(1, 1);
    program_settings(settings);
    axi_write(ADDR_CTRL, 32'h1, 4'hE, resp);
    axi_write(ADDR_CTRL, 32'h0, 4'hF, resp);
    note("STATUS read at the edge after each START");
    start_then_status(value, written, sampled);
    if (sampled != written + 2 || value[1:0] != 2'b01)
      error($sformatf("STATUS %08h sampled %0d cycles after the first START, expected BUSY only", value,
                      sampled - written));
    start_then_status(value, written, sampled);
    if (sampled != written + 2 || value[1:0] != 2'b11)
      error($sformatf("STATUS %08h sampled %0d cycles after the second START, expected BUSY and QUEUED",
                      value, sampled - written));
    start_expect(RESP_SLVERR);
    read_register(ADDR_STATUS, value);
    if (value[1:0] != 2'b11 || !value[8])
      error($sformatf("STATUS %08h with two tiles held after a refused START", value));
    write_register(ADDR_STATUS, 32'h100, 4'h2);
    push_tile(settings);
    push_tile(settings);
    wait_idle();

    // Wrong tlast values are flagged and the beats used as counted
    note("tile with wrong tlast values");
    program_settings(settings);
    start_expect(RESP_OKAY);
    for (int i = 0; i < COLUMNS; i++)
      push_beat(make_point(0, 0, i), i == 5);
    wait_idle();
    read_register(ADDR_STATUS, value);
    if (!value[9])
      error("TLAST_ERROR not set by a tile with wrong tlast values");

    // W1C against a new TLAST_ERROR event
    note("TLAST_ERROR against a clearing write at the same edge");
    set_offset = NONE;
    for (int offset = 0; offset <= 80 && set_offset == NONE; offset += 2) begin
      tlast_trial(offset, NONE, seen, final_bit);
      if (!final_bit)
        error("TLAST_ERROR not set by a beat with a wrong tlast");
      if (seen)
        set_offset = offset - 2;
    end
    if (set_offset == NONE || set_offset < 0) begin
      error($sformatf("TLAST_ERROR set edge not found (offset %0d)", set_offset));
    end else begin
      note($sformatf("TLAST_ERROR sets %0d cycles after the stream starts", set_offset + 2));
      tlast_trial(NONE, set_offset - 2, seen, final_bit);
      if (!final_bit)
        error("TLAST_ERROR lost when cleared just before its event");
      tlast_trial(NONE, set_offset, seen, final_bit);
      if (!final_bit)
        error("TLAST_ERROR lost when cleared at the edge of its event");
      tlast_trial(NONE, set_offset + 4, seen, final_bit);
      if (final_bit)
        error("TLAST_ERROR not cleared after its event");
    end
    core_reset(MIN_RESET, sampled);
    write_register(ADDR_STATUS, 32'h300, 4'h2);
    read_register(ADDR_STATUS, value);
    if (value[9:8] != 2'b00)
      error($sformatf("STATUS %08h after clearing both sticky bits", value));
  endtask

  task automatic test_active_s();
    settings_t settings;
    int        hits;

    for (int active = 1; active <= STAGES; active++) begin
      settings = laplacian(2, active);
      note($sformatf("ACTIVE_S %0d", active));
      run_tiles(settings, 1);

      // Exercise the low product bits of every stage
      settings = balanced(16, active);
      field_phase = active;
      program_settings(settings);
      start_expect(RESP_OKAY);
      push_tile(settings, 3);
      wait_idle();
    end

    // Put stage-1 sums on a rounding edge for every shift of coefficients 0 to 3
    hits = 0;
    for (int shift = 0; shift < 16; shift++) begin
      settings = boundary_settings(8, shift);
      program_settings(settings);
      start_expect(RESP_OKAY);
      hits += push_boundary_tile(settings);
      wait_idle();
    end
    note($sformatf("%0d stage-1 sums placed on a rounding edge of L", hits));
    if (hits != 16 * 4 * COLUMNS)
      error($sformatf("%0d stage-1 sums on a rounding edge, expected %0d", hits, 16 * 4 * COLUMNS));

    // Run a long full-range tile with small odd coefficients
    note("64-row full-range tile, small odd coefficients and shifts, k close to one");
    settings = boundary_settings(64, 0);
    settings.active = 3'(STAGES);
    for (int d = 0; d < 5; d++)
      settings.shift[d] = 4'(random_below(3));
    program_settings(settings);
    start_expect(RESP_OKAY);
    push_tile(settings, 4);
    wait_idle();

    settings = laplacian(2, 0);
    program_settings(settings);
    start_expect(RESP_SLVERR);
    write_register(ADDR_ACTIVE, 32'(STAGES + 1));
    start_expect(RESP_SLVERR);
  endtask

  task automatic test_saturation();
    settings_t settings;

    for (int f = 0; f < 4; f++)
      saturation_count[f] = 0;

    note("largest coefficients, one stage");
    settings = laplacian(4, 1);
    for (int d = 0; d < 5; d++) begin
      settings.coef[d] = 16'h7FFF;
      settings.shift[d] = 4'd0;
    end
    program_settings(settings);
    start_expect(RESP_OKAY);
    push_tile(settings, 1);
    wait_idle();

    note("most negative coefficients, every stage");
    settings = laplacian(3, STAGES);
    for (int d = 0; d < 5; d++) begin
      settings.coef[d] = 16'h8000;
      settings.shift[d] = 4'd0;
    end
    program_settings(settings);
    start_expect(RESP_OKAY);
    push_tile(settings, 1);
    wait_idle();

    note("random coefficients with small shifts, no saturation");
    for (int active = 1; active <= STAGES; active += STAGES - 1) begin
      settings = laplacian(2, active);
      for (int d = 0; d < 5; d++) begin
        settings.coef[d] = 16'(random_next());
        settings.shift[d] = 4'(2 + random_below(6));
      end
      program_settings(settings);
      start_expect(RESP_OKAY);
      push_tile(settings, 0);
      wait_idle();
    end

    note("random coefficients and shifts");
    settings = laplacian(3, 2);
    for (int d = 0; d < 5; d++) begin
      settings.coef[d] = 16'(random_next());
      settings.shift[d] = 4'(random_below(16));
    end
    program_settings(settings);
    start_expect(RESP_OKAY);
    push_tile(settings, 2);
    wait_idle();

    // Sweep one shift over every coefficient and stage, scaled to keep L in range
    note("every shift value on every coefficient, every stage");
    for (int shift = 0; shift < 16; shift++) begin
      settings = laplacian(2, STAGES);
      for (int d = 0; d < 5; d++) begin
        settings.coef[d] = random_coef(minimum(15, shift + 7));
        settings.shift[d] = 4'(shift);
      end
      program_settings(settings);
      start_expect(RESP_OKAY);
      push_tile(settings, 0);
      wait_idle();
    end

    // Repeat shifts 7 and 15 with coefficient 4 of either sign, so that its products take both signs
    note("shifts 7 and 15 with coefficient 4 of either sign");
    for (int trial = 0; trial < 4; trial++) begin
      settings = laplacian(3, STAGES);
      for (int d = 0; d < 5; d++) begin
        settings.coef[d] = random_coef((trial < 2) ? 13 : 15);
        settings.shift[d] = (trial < 2) ? 4'd7 : 4'd15;
      end
      if (settings.coef[4][15] != trial[0])
        settings.coef[4] = -settings.coef[4];
      program_settings(settings);
      start_expect(RESP_OKAY);
      push_tile(settings, 0);
      wait_idle();
    end

    note($sformatf("saturated outputs: L high %0d, L low %0d, p high %0d, p low %0d", saturation_count[0],
                   saturation_count[1], saturation_count[2], saturation_count[3]));
    for (int f = 0; f < 4; f++)
      if (saturation_count[f] == 0)
        error($sformatf("saturation case %0d never reached the output", f));
  endtask

  task automatic test_heights();
    settings_t settings;
    int        first;
    int        heights [4] = '{1, 2, 3, 5};
    int        actives [4] = '{STAGES, STAGES, 2, 1};

    for (int i = 0; i < 4; i++) begin
      settings = laplacian(heights[i], actives[i]);
      note($sformatf("single tile of %0d rows", heights[i]));
      program_settings(settings);
      start_expect(RESP_OKAY);
      push_tile(settings, 2);
      wait_idle();
    end

    note("four 1-row tiles back to back");
    first = serial_next;
    run_tiles(laplacian(1, STAGES), 4);
    check_run_has_no_gap(first, first + 3, STAGES);

    note("three 2-row tiles back to back");
    first = serial_next;
    run_tiles(laplacian(2, STAGES), 3);
    check_run_has_no_gap(first, first + 2, STAGES);
  endtask

  task automatic test_golden();
    settings_t   settings;
    int          tiles;
    int          inputs;
    int          outputs;

    for (int i = 0; i < 16; i++)
      golden_settings[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 4096; i++) begin
      golden_in[i] = 64'hFFFF_FFFF_FFFF_FFFF;
      golden_out[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    $readmemh("tests/cases/golden_settings.hex", golden_settings);
    $readmemh("tests/cases/golden_in.hex", golden_in);
    $readmemh("tests/cases/golden_out.hex", golden_out);

    settings.height = golden_settings[0][15:0];
    settings.active = golden_settings[1][2:0];
    for (int d = 0; d < 5; d++) begin
      settings.coef[d] = golden_settings[2 + d][15:0];
      settings.shift[d] = golden_settings[2 + d][19:16];
    end
    tiles = int'(golden_settings[7]);
    inputs = tiles * int'(settings.height) * COLUMNS;
    outputs = tiles * int'(settings.height) * row_beats(int'(settings.active));
    note($sformatf("golden case: %0d tiles of %0d rows at ACTIVE_S %0d", tiles, settings.height, settings.active));

    if (golden_settings[7] == 32'hFFFF_FFFF || tiles < 1 || tiles > 8 || inputs > 4096 || outputs > 4096 ||
        golden_in[inputs - 1][63] || !golden_in[inputs][63] || golden_out[outputs - 1][63] ||
        !golden_out[outputs][63]) begin
      error("golden files missing or of the wrong length");
      return;
    end

    program_settings(settings);
    for (int i = 0; i < 5; i++)
      if (coef_register(settings, i) != golden_settings[2 + i])
        error($sformatf("golden COEF%0d has bits outside its fields", i));
    start_expect(RESP_OKAY);
    if (tiles > 1)
      start_expect(RESP_OKAY, 1'b1);
    golden_active = 1'b1;
    golden_index = 0;
    for (int i = 0; i < inputs; i++)
      push_beat(golden_in[i][47:0], (i % COLUMNS) == COLUMNS - 1);
    for (int t = 2; t < tiles; t++)
      start_when_free(1'b1);
    wait_idle();
    golden_active = 1'b0;
    if (golden_index != outputs)
      error($sformatf("%0d golden beats compared, expected %0d", golden_index, outputs));
    else
      note($sformatf("%0d beats compared with the golden file", golden_index));
  endtask

  task automatic test_join();
    settings_t settings;
    settings_t other;
    int        active;
    int        budget;
    int        first;
    int        tile_a;
    bit        done;
    logic [31:0] value;

    active = 1;
    settings = laplacian(2, active);
    budget = tile_budget(settings, 2);
    program_settings(settings);

    // Joined tiles
    note("tiles A and B with equal settings, B started with JOIN 1");
    first = serial_next;
    start_expect(RESP_OKAY);
    start_expect(RESP_OKAY, 1'b1);
    read_register(ADDR_CTRL, value);
    push_tile(settings);
    push_tile(settings);
    finish_tiles(budget, "joined tiles", done);
    if (done)
      check_run_has_no_gap(first, first + 1, active);

    // Dependent tile started after the whole output of the previous one
    note("tile B started after tile A's last output beat, JOIN 0, input built from A's output");
    start_expect(RESP_OKAY);
    tile_a = cmd_count - 1;
    push_tile(settings);
    wait_output(tile_a, budget, done);
    if (!done) begin
      error($sformatf("tile A alone not finished after %0d cycles", budget));
      recover();
    end else begin
      start_expect(RESP_OKAY);
      push_follow_on(tile_a);
      finish_tiles(budget, "tile B built from tile A's output", done);
    end

    // Dependent tile started while the previous one runs
    note("tile B started while tile A runs, JOIN 0, B's input held back until A's output is complete");
    start_expect(RESP_OKAY);
    tile_a = cmd_count - 1;
    first = serial_next;
    push_tile(settings);
    wait_beats(cmd_base[tile_a] + COLUMNS / 2, budget);
    start_expect(RESP_OKAY);
    if (cmd_last_in[tile_a] != NONE)
      error("tile A's last input beat was taken before tile B's START");
    wait_output(tile_a, budget, done);
    if (!done) begin
      error($sformatf("tile A stuck at row %0d column %0d for %0d cycles behind a START without JOIN", out_row,
                      out_col, budget));
      recover();
    end else begin
      if (beat_data.size() != cmd_base[tile_a + 1])
        error($sformatf("%0d input beats of tile B taken before A's output was complete",
                        beat_data.size() - cmd_base[tile_a + 1]));
      note($sformatf("tile A's last beat left at edge %0d with tile B queued and none of its input sent",
                     cmd_last_out[tile_a]));
      push_follow_on(tile_a);
      finish_tiles(budget, "tile B built from tile A's output", done);
      if (done)
        check_drained(tile_a, first, "queued tile without JOIN");
    end

    // Tile without JOIN whose input is already offered
    note("tiles A and B with equal settings, B started with JOIN 0, both inputs offered");
    first = serial_next;
    start_expect(RESP_OKAY);
    tile_a = cmd_count - 1;
    start_expect(RESP_OKAY);
    push_tile(settings);
    push_tile(settings);
    finish_tiles(budget, "tiles without JOIN", done);
    if (done)
      check_drained(tile_a, first + 1, "equal settings without JOIN");

    // JOIN with other settings
    note("tile B started with JOIN 1 and another COEF1");
    other = settings;
    other.coef[1] = settings.coef[1] + 16'd1;
    first = serial_next;
    start_expect(RESP_OKAY);
    tile_a = cmd_count - 1;
    write_register(ADDR_COEF0 + 8'd4, coef_register(other, 1));
    start_expect(RESP_OKAY, 1'b1);
    push_tile(settings);
    push_tile(other);
    finish_tiles(budget, "JOIN with other settings", done);
    if (done)
      check_drained(tile_a, first + 1, "JOIN with other settings");
    write_register(ADDR_COEF0 + 8'd4, coef_register(settings, 1));

    // JOIN after the last input point of the running tile
    note("tile B started with JOIN 1 after tile A's last input point");
    first = serial_next;
    start_expect(RESP_OKAY);
    tile_a = cmd_count - 1;
    push_tile(settings);
    wait_beats(cmd_base[tile_a] + int'(settings.height) * COLUMNS, budget);
    wait_cycles(16);
    start_expect(RESP_OKAY, 1'b1);
    push_tile(settings);
    finish_tiles(budget, "JOIN after the last input point", done);
    if (done)
      check_drained(tile_a, first + 1, "JOIN after the last input point");
  endtask

  task automatic test_full_start();
    settings_t   settings;
    logic [1:0]  resp [3];
    int          written [3];
    logic [31:0] value;
    int          last_low;
    int          budget;
    int          errors_before;
    bit          done;

    settings = laplacian(1, 1);
    budget = tile_budget(settings, 2);
    program_settings(settings);
    for (int delay = 0; delay <= 6; delay++) begin
      errors_before = error_count;
      core_reset(MIN_RESET, last_low);
      write_register(ADDR_STATUS, 32'h100, 4'h2);

      // Three STARTs, the third delayed by `delay` AXI cycles
      start_burst(delay, resp, written);
      note($sformatf("STARTs at edges %0d, %0d, %0d answered %0d, %0d, %0d", written[0], written[1], written[2],
                     resp[0], resp[1], resp[2]));
      if (resp[0] !== RESP_OKAY || resp[1] !== RESP_OKAY || resp[2] !== RESP_SLVERR)
        error($sformatf("third START %0d AXI cycles late: responses %0d, %0d, %0d, expected OKAY, OKAY, SLVERR",
                        delay, resp[0], resp[1], resp[2]));
      if (written[1] - written[0] != 4 || written[2] - written[1] != 4 + 2 * delay)
        error($sformatf("STARTs spaced %0d and %0d cycles, expected 4 and %0d", written[1] - written[0],
                        written[2] - written[1], 4 + 2 * delay));
      read_register(ADDR_STATUS, value);
      if (!value[8] || value[1:0] != 2'b11)
        error($sformatf("STATUS %08h after the refused START, expected START_REJECTED, BUSY and QUEUED", value));

      // Offer a third tile that no command covers
      for (int t = 0; t < 3; t++)
        push_tile(settings);
      finish_tiles(budget, "two tiles with a refused third START", done);
      wait_cycles(100);
      if (beat_data.size() != 2 * COLUMNS || source_beat.size() != COLUMNS)
        error($sformatf("%0d beats taken and %0d left at the source, expected %0d and %0d", beat_data.size(),
                        source_beat.size(), 2 * COLUMNS, COLUMNS));
      read_register(ADDR_STATUS, value);
      if (value[31:16] != 16'd2 || value[1:0] != 2'b00)
        error($sformatf("STATUS %08h after the two tiles, expected TILES_DONE 2 and BUSY 0", value));
      if (error_count == errors_before)
        note($sformatf("third START %0d AXI cycles late refused, two tiles done, third tile's beats held", delay));
      source_flush = 1'b1;
      wait_cycles(2);
    end
  endtask

  task automatic test_no_command_beats();
    settings_t settings;
    settings_t second;
    int        mark;
    int        start_edge;
    int        last_low;
    int        budget;
    bit        done;

    settings = laplacian(2, 1);
    budget = tile_budget(settings, 2);
    program_settings(settings);

    // After the power-on reset
    hold_junk(2000, "after reset with no START");
    start_expect(RESP_OKAY);
    push_tile(settings);
    finish_tiles(budget, "tile after junk beats", done);

    // After a core reset that aborts a tile in mid-row
    start_expect(RESP_OKAY);
    mark = cmd_base[cmd_count - 1];
    push_tile(settings);
    wait_beats(mark + COLUMNS + COLUMNS / 2, budget);
    note("core reset in mid-row with the rest of the tile still offered");
    core_reset(MIN_RESET, last_low, 1'b0);
    if (beat_data.size() != 0)
      error($sformatf("%0d beats taken in the first %0d cycles after the core reset", beat_data.size(), RESET_SETTLE));
    hold_junk(2000, "after a core reset in mid-row");
    start_expect(RESP_OKAY);
    push_tile(settings);
    finish_tiles(budget, "tile after an aborted one", done);

    // Beats past the end of the only command's tile
    note("beats offered past the end of the only command's tile");
    settings = laplacian(1, 1);
    program_settings(settings);
    start_expect(RESP_OKAY);
    mark = cmd_base[cmd_count - 1];
    push_tile(settings);
    for (int i = 0; i < 16; i++)
      push_beat(make_point(0, 0, i), 1'b0);
    finish_tiles(budget, "tile with extra beats behind it", done);
    if (beat_data.size() != mark + COLUMNS)
      error($sformatf("%0d beats taken for a tile of %0d", beat_data.size() - mark, COLUMNS));
    hold_junk(300, "after the last beat of the only command");

    // Two commands, one stream
    note("beats of two commands offered as one stream");
    start_expect(RESP_OKAY);
    start_expect(RESP_OKAY);
    push_tile(settings);
    push_tile(settings);
    finish_tiles(budget, "two commands", done);

    // Second tile's beats offered before its START
    note("beats of a 2-row tile offered behind a 1-row tile, before the 2-row tile's START");
    second = laplacian(2, 1);
    second.coef[2] = 16'sd1000;
    start_expect(RESP_OKAY);
    mark = cmd_base[cmd_count - 1];
    push_tile(settings);
    push_tile(second);
    finish_tiles(budget, "first tile", done);
    wait_cycles(200);
    if (beat_data.size() != mark + COLUMNS)
      error($sformatf("%0d beats of the 2-row tile taken before its START", beat_data.size() - mark - COLUMNS));
    program_settings(second);
    start_expect(RESP_OKAY);
    start_edge = write_edge;
    finish_tiles(budget, "2-row tile started late", done);
    if (done && beat_edge[mark + COLUMNS] != start_edge + 2)
      error($sformatf("first beat of the 2-row tile taken at edge %0d, expected %0d after its START at edge %0d",
                      beat_edge[mark + COLUMNS], start_edge + 2, start_edge));
    else if (done)
      note($sformatf("2-row tile's first beat taken %0d cycles after its START", beat_edge[mark + COLUMNS] -
                     start_edge));
  endtask

  task automatic test_reset_first_cycle();
    settings_t   settings;
    logic [31:0] value;
    logic [1:0]  resp;
    int          last_low;
    int          edge_at;
    int          start_edge;
    int          mark;
    int          limit;
    int          budget;
    bit          done;

    // Core reset in the first cycle of an input beat and of a held output beat
    settings = laplacian(8, 1);
    budget = tile_budget(settings, 1);
    program_settings(settings);
    start_expect(RESP_OKAY);
    push_tile(settings);
    mark = out_beats;
    limit = edge_count + budget;
    while (out_beats < mark + 40 && edge_count < limit)
      @(negedge core_clk);
    while (!m_axis_tvalid && edge_count < limit)
      @(negedge core_clk);
    m_axis_tready = 1'b0;
    sink_stall_until = edge_count + 8;
    edge_at = edge_count + 2;
    core_reset_after(edge_at, MIN_RESET, last_low);
    wait_cycles(2);
    note($sformatf("core_rst_n fell after edge %0d: tvalid, tready, m_axis_tvalid %03b at edge %0d, %03b before",
                   edge_at, core_ports_first, core_first_low, core_ports_before));
    if (core_first_low != edge_at + 1 || core_ports_before != 3'b111 || !core_ports_first[2])
      error("core reset did not meet a beat offered on each stream");
    if (core_ports_first[1] || core_ports_first[0])
      error("s_axis_tready or m_axis_tvalid high at the first edge of a core reset");

    // Offer a new tile from the first cycle after the reset
    source_flush = 1'b1;
    wait_cycles(2);
    push_tile(settings);
    source_at[0] = last_low;
    start(resp, next_axi_cycle(last_low - 1));
    if (resp !== RESP_SLVERR || write_edge > last_low + 2)
      error($sformatf("START at edge %0d after a core reset ending at %0d answered %0d, expected SLVERR by %0d",
                      write_edge, last_low, resp, last_low + 2));
    write_register(ADDR_STATUS, 32'h100, 4'h2);
    if (beat_data.size() != 0)
      error($sformatf("%0d beats taken after the core reset before a START", beat_data.size()));
    start_when_free();
    start_edge = write_edge;
    finish_tiles(budget, "tile offered from the first cycle after a core reset", done);
    if (done && beat_edge[0] != start_edge + 2)
      error($sformatf("beat offered from edge %0d taken at edge %0d, expected %0d after the START at edge %0d",
                      last_low, beat_edge[0], start_edge + 2, start_edge));
    else if (done)
      note($sformatf("beat offered from edge %0d taken at edge %0d, after the START at edge %0d", last_low,
                     beat_edge[0], start_edge));

    // AXI reset in the first cycle of a write
    axi_acquire(0);
    edge_at = edge_count + 2;
    s_axil_awaddr = ADDR_HEIGHT;
    s_axil_wdata = 32'd5;
    s_axil_wstrb = 4'hF;
    axi_reset_after(edge_at, 4, last_low);
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    axi_step();
    axi_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    axi_lock = 1'b0;
    note($sformatf("axi_rst_n fell after edge %0d: awvalid, awready, wvalid, wready %04b at edge %0d",
                   edge_at, axi_ports_first[7:4], axi_first_low));
    if (axi_first_low != edge_at + 2 || axi_ports_first[7] !== 1'b1 || axi_ports_first[5] !== 1'b1)
      error("AXI reset did not meet an offered write");
    if (axi_ports_first[6] || axi_ports_first[4])
      error("awready or wready high at the first edge of an AXI reset");
    axi_write(ADDR_HEIGHT, 32'd5, 4'hF, resp, last_low);
    if (resp !== RESP_OKAY || write_edge != last_low + 6)
      error($sformatf("write offered again after the AXI reset took effect at edge %0d with %0d, expected %0d",
                      write_edge, resp, last_low + 6));
    read_register(ADDR_HEIGHT, value);

    // AXI reset in the first cycle of a read
    axi_acquire(0);
    edge_at = edge_count + 2;
    s_axil_araddr = ADDR_HEIGHT;
    axi_reset_after(edge_at, 4, last_low);
    s_axil_arvalid = 1'b1;
    axi_step();
    axi_step();
    s_axil_arvalid = 1'b0;
    axi_lock = 1'b0;
    note($sformatf("axi_rst_n fell after edge %0d: arvalid, arready %02b at edge %0d", edge_at,
                   axi_ports_first[3:2], axi_first_low));
    if (axi_first_low != edge_at + 2 || axi_ports_first[3] !== 1'b1)
      error("AXI reset did not meet an offered read");
    if (axi_ports_first[2])
      error("arready high at the first edge of an AXI reset");
    axi_read(ADDR_HEIGHT, value, last_low);
    if (read_edge != last_low + 6 || value != 32'd1)
      error($sformatf("read offered again after the AXI reset sampled at edge %0d and returned %0d, expected %0d and 1",
                      read_edge, value, last_low + 6));

    // AXI reset with both responses waiting
    axi_acquire(0);
    s_axil_awaddr = ADDR_ACTIVE;
    s_axil_wdata = 32'd2;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = ADDR_ID;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    axi_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    edge_at = edge_count + 2;
    axi_reset_after(edge_at, 4, last_low);
    axi_step();
    axi_step();
    axi_lock = 1'b0;
    note($sformatf("axi_rst_n fell after edge %0d with responses waiting: bvalid, rvalid %02b at edge %0d",
                   edge_at, axi_ports_first[1:0], axi_first_low));
    if (axi_first_low != edge_at + 2 || axi_ports_before[1:0] != 2'b11)
      error("AXI reset did not meet a waiting write and read response");
    if (axi_ports_first[1] || axi_ports_first[0])
      error("bvalid or rvalid high at the first edge of an AXI reset");
    axi_write(ADDR_ACTIVE, 32'd2, 4'hF, resp, last_low);
    if (resp !== RESP_OKAY || write_edge != last_low + 6)
      error($sformatf("write offered again after the AXI reset took effect at edge %0d with %0d, expected %0d",
                      write_edge, resp, last_low + 6));
    read_register(ADDR_ACTIVE, value);
    read_register(ADDR_ID, value);

    // Tile after both resets
    settings = laplacian(2, 1);
    program_settings(settings);
    start_expect(RESP_OKAY);
    push_tile(settings);
    finish_tiles(tile_budget(settings, 1), "tile after the AXI resets", done);
  endtask

  // Main

  // Run each test as a process of its own. Verilator inlines every task into its process, and one process
  // that holds every test takes many minutes to compile.
  task automatic run_test(string name);
    case (name)
      "workload": fork test_workload(); join
      "stalls": fork test_stalls(); join
      "core_reset": fork test_core_reset(); join
      "axi_reset": fork test_axi_reset(); join
      "start_reset": fork test_start_reset(); join
      "reg_writes": fork test_reg_writes(); join
      "races": fork test_races(); join
      "active_s": fork test_active_s(); join
      "saturation": fork test_saturation(); join
      "heights": fork test_heights(); join
      "golden": fork test_golden(); join
      "bubble": fork test_bubble(); join
      "join": fork test_join(); join
      "full_start": fork test_full_start(); join
      "no_command_beats": fork test_no_command_beats(); join
      "reset_first_cycle": fork test_reset_first_cycle(); join
      default: error($sformatf("unknown test %s", name));
    endcase

    // Final checks
    wait_cycles(20);
    if (!tiles_finished())
      error("tiles left unfinished at the end of the test");
    if (source_beat.size() != 0)
      error($sformatf("%0d input beats never accepted", source_beat.size()));
    note($sformatf("%0d output beats checked, %0d errors", out_beats, error_count));
  endtask

  // A run can chain several tests, as in +test=heights+bubble
  initial begin
    string tests;
    string names [$];
    int    from;

    tests = test_name;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    registers_default();
    for (int f = 0; f < 4; f++)
      saturation_count[f] = 0;

    from = 0;
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests[i] == "+") begin
        names.push_back(tests.substr(from, i - 1));
        from = i + 1;
      end

    $display("[0] %s: seed %0d, STAGES %0d", tests, seed, STAGES);
    while (edge_count < axi_reset_until + RESET_SETTLE)
      @(negedge core_clk);

    foreach (names[i]) begin
      test_name = names[i];
      if (i > 0) begin
        note("both domains reset before the next test");
        reset_both();
      end
      run_test(names[i]);
    end

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
