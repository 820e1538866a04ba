// Tile command control

module wse_tile_ctrl #(
  parameter int STAGES = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic                enable,
  input  logic                start_pulse,
  input  logic [15:0]         set_height,
  input  logic [2:0]          set_active_s,
  input  logic [79:0]         set_coef,
  input  logic [19:0]         set_shift,
  input  logic                set_join,
  input  logic                out_empty,
  input  logic                tile_done,
  input  logic                tile_last_push,
  output logic                run_start,
  output logic                follow,
  output logic [15:0]         tile_height,
  output logic [2:0]          active_s,
  output logic [79:0]         coef,
  output logic [19:0]         shift,
  output logic [STAGES-1:0]   stage_on,
  output logic [STAGES-1:0]   stage_last,
  output logic                tile_feed,
  output logic                tile_run,
  output logic                tile_drain,
  output logic                tile_at_last,
  output logic                tile_follow_ok,
  output logic                tile_last_pending,
  output logic                command_load,
  output logic [1:0]          held_count,
  output logic [15:0]         tiles_done,
  output logic                core_alive
);

  localparam int BITS = 119;
  localparam int GROUP = 30;
  localparam int GROUPS = 4;

  logic            idle_q;
  logic            start_q;
  logic            run_q;
  logic            drain_q;
  logic            flush_q;
  logic            queued_q;
  logic            match_q;
  logic            join_q;
  logic            start_prev;
  logic [2:0]      alive_q;
  logic            take;
  logic            last_take;
  logic            drain_begin;
  logic            drain_end;
  logic            retire;
  logic            promote;
  logic            load_direct;
  logic            load_queue;
  logic            idle_next;
  logic            queued_next;
  logic [BITS-1:0] incoming;
  logic [BITS-1:0] running;
  logic [BITS-1:0] queued;
  logic [BITS-1:0] running_next;
  logic            same_settings;
  logic [6:0]      col_q;
  logic            col_end_q;
  logic [15:0]     rows_left_q;
  logic            row_last_q;
  logic [4:0]      in_flight_q;
  logic            tile_done_q;

  // Drop a START pulse unless the last four reset samples were high. The AXI side
  // accepts from a core_alive copy that old, so a START it took across a short
  // reset must not run.
  always_ff @(posedge clk) begin
    start_prev <= start_pulse;
  end

  always_ff @(posedge clk) begin
    if (rst)
      alive_q <= 3'b000;
    else
      alive_q <= {alive_q[1:0], 1'b1};
  end

  assign core_alive = alive_q[0];
  assign take = start_pulse & ~start_prev & (&alive_q);

  // Command transitions
  assign last_take = enable & run_q & tile_at_last;
  assign follow = last_take & tile_follow_ok;
  assign drain_begin = last_take & ~tile_follow_ok;
  assign drain_end = drain_q & tile_last_push & tile_last_pending;
  assign retire = flush_q & out_empty;
  assign promote = retire & queued_q;
  assign load_direct = take & (idle_q | (retire & ~queued_q));
  assign load_queue = take & ~idle_q & ~retire & ~queued_q;

  assign idle_next = (idle_q & ~load_direct) | (retire & ~queued_q & ~take);
  assign queued_next = load_queue | (queued_q & ~follow & ~promote);

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b1;
      start_q <= 1'b0;
      run_q <= 1'b0;
      drain_q <= 1'b0;
      flush_q <= 1'b0;
      queued_q <= 1'b0;
      match_q <= 1'b0;
      join_q <= 1'b0;
      held_count <= 2'd0;
    end else begin
      idle_q <= idle_next;
      start_q <= load_direct | promote;
      run_q <= start_q | (run_q & ~drain_begin);
      drain_q <= drain_begin | (drain_q & ~drain_end);
      flush_q <= drain_end | (flush_q & ~retire);
      queued_q <= queued_next;
      if (load_queue) begin
        match_q <= same_settings;
        join_q <= set_join;
      end
      held_count <= {queued_next, ~idle_next & ~queued_next};
    end
  end

  assign run_start = start_q;
  assign tile_feed = start_q | run_q;
  assign tile_run = run_q;
  assign tile_drain = drain_q;
  assign command_load = load_direct | load_queue;

  // Follow only a queued command started with JOIN. Its input may otherwise
  // wait for this tile's output, which a follow would hold in the pipeline.
  assign tile_follow_ok = queued_q & match_q & join_q;

  // Settings of the running and queued commands
  assign incoming = {set_shift, set_coef, set_active_s, set_height};
  assign running_next = promote ? queued : incoming;

  // Compare against the running command, which stays put while one is queued
  assign same_settings = incoming == running;

  for (genvar g = 0; g < GROUPS; g++) begin : g_settings
    localparam int LOW = g * GROUP;
    localparam int HIGH = (g == GROUPS - 1) ? BITS - 1 : LOW + GROUP - 1;

    logic              running_clk;
    logic              queued_clk;
    logic [HIGH-LOW:0] running_bits;
    logic [HIGH-LOW:0] queued_bits;

    wse_clock_gate u_running_gate (
      .clk         (clk),
      .enable      (load_direct | promote),
      .test_enable (test_enable),
      .gated_clk   (running_clk)
    );

    wse_clock_gate u_queued_gate (
      .clk         (clk),
      .enable      (load_queue),
      .test_enable (test_enable),
      .gated_clk   (queued_clk)
    );

    always_ff @(posedge running_clk) begin
      running_bits <= running_next[HIGH:LOW];
    end

    always_ff @(posedge queued_clk) begin
      queued_bits <= incoming[HIGH:LOW];
    end

    assign running[HIGH:LOW] = running_bits;
    assign queued[HIGH:LOW] = queued_bits;
  end

  // Decode ACTIVE_S as it loads, so that the enable and output select see flops
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_on <= '0;
      stage_last <= '0;
    end else if (load_direct | promote) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_on[s] <= running_next[18:16] > 3'(s);
        stage_last[s] <= running_next[18:16] == 3'(s + 1);
      end
    end
  end

  assign tile_height = running[15:0];
  assign active_s = running[18:16];
  assign coef = running[98:19];
  assign shift = running[118:99];

  // Input position of the running tile
  always_ff @(posedge clk) begin
    if (rst) begin
      col_q <= 7'd0;
      col_end_q <= 1'b0;
      rows_left_q <= 16'd0;
      row_last_q <= 1'b0;
    end else if (start_q | follow) begin
      col_q <= 7'd0;
      col_end_q <= 1'b0;
      rows_left_q <= tile_height - 16'd1;
      row_last_q <= tile_height == 16'd1;
    end else if (enable & run_q) begin
      col_q <= col_q + 7'd1;
      col_end_q <= col_q == 7'd126;
      if (col_end_q) begin
        rows_left_q <= rows_left_q - 16'd1;
        row_last_q <= rows_left_q == 16'd1;
      end
    end
  end

  assign tile_at_last = row_last_q & col_end_q;

  // Count tiles whose last output point is still to be pushed
  always_ff @(posedge clk) begin
    if (rst)
      in_flight_q <= 5'd0;
    else
      in_flight_q <= in_flight_q + 5'(last_take) - 5'(tile_last_push);
  end

  assign tile_last_pending = in_flight_q == 5'd1;

  // Count tiles whose last beat has left. The pop is registered first to keep
  // m_axis_tready out of the carry chain, and the count still moves no later
  // than the retire that follows it.
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_done_q <= 1'b0;
      tiles_done <= 16'd0;
    end else begin
      tile_done_q <= tile_done;
      if (tile_done_q)
        tiles_done <= tiles_done + 16'd1;
    end
  end

endmodule
