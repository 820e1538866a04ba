// Stencil window and stage position

module wse_window #(
  parameter int INDEX  = 0,
  parameter int COPIES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic [COPIES-1:0]  en,
  input  logic               run_start,
  input  logic               follow,
  input  logic [15:0]        tile_height,
  input  logic [2:0]         active_s,
  input  logic [255:0]       column_word,
  input  logic [15:0]        new_point,
  output logic [143:0]       row_taps,
  output logic [63:0]        up_taps,
  output logic [63:0]        down_taps,
  output logic [15:0]        centre_previous,
  output logic [15:0]        centre_k,
  output logic [2:0]         window_flags
);

  // Centre of the first window of a run, raster index -(516*(INDEX+1) + 12*INDEX)
  localparam int START_INDEX  = -(516 * (INDEX + 1) + 12 * INDEX);
  localparam int START_ROW    = -((127 - START_INDEX) / 128);
  localparam int START_COLUMN = START_INDEX - 128 * START_ROW;

  localparam logic signed [17:0] FIRST_ROW = 18'(START_ROW);

  // Position of the centre loaded into the window this cycle
  logic        [6:0]  column;
  logic signed [17:0] row;
  logic signed [17:0] remaining;
  logic        [4:0]  credits;
  logic               row_end;
  logic               take_credit;
  logic signed [17:0] first_remaining;
  logic signed [17:0] last_row;

  assign row_end         = column == 7'd127;
  assign take_credit     = en[0 % COPIES] & row_end & (remaining == 18'sd0) & (credits != 5'd0);
  assign last_row        = signed'({2'b00, tile_height}) - 18'sd1;
  assign first_remaining = last_row - FIRST_ROW;

  always_ff @(posedge clk) begin
    if (rst || run_start)
      column <= 7'(START_COLUMN);
    else if (en[1 % COPIES])
      column <= column + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || run_start)
      row <= FIRST_ROW;
    else if (take_credit)
      row <= 18'sd0;
    else if (en[2 % COPIES] && row_end)
      row <= row + 18'sd1;
  end

  // Count the rows left in the tile
  // The count goes negative after the last row. Reset sets it to -1 so that no point is flagged before a run.
  always_ff @(posedge clk) begin
    if (rst)
      remaining <= -18'sd1;
    else if (run_start)
      remaining <= first_remaining;
    else if (take_credit)
      remaining <= last_row;
    else if (en[3 % COPIES] && row_end)
      remaining <= remaining - 18'sd1;
  end

  always_ff @(posedge clk) begin
    if (rst || run_start)
      credits <= 5'd0;
    else
      credits <= credits + 5'(follow) - 5'(take_credit);
  end

  // Tile-edge masks and output flags
  logic [3:0] up_mask;
  logic [3:0] down_mask;
  logic [6:0] first_column;
  logic [6:0] last_column;
  logic       in_output;
  logic [2:0] flags_next;

  for (genvar d = 0; d < 4; d++) begin : g_mask
    localparam logic signed [17:0] NEAREST = 18'(d);

    assign up_mask[d]   = row <= NEAREST;
    assign down_mask[d] = remaining <= NEAREST;
  end

  assign first_column  = {2'b00, active_s, 2'b00};
  assign last_column   = ~first_column;
  assign in_output     = ~row[17] & ~remaining[17] & (column >= first_column) & (column <= last_column);
  assign flags_next[0] = in_output;
  assign flags_next[1] = in_output & (column == last_column);
  assign flags_next[2] = in_output & (column == last_column) & (remaining == 18'sd0);

  always_ff @(posedge clk) begin
    if (rst || run_start)
      window_flags <= 3'b000;
    else if (en[4 % COPIES])
      window_flags <= flags_next;
  end

  // Column vector: up taps, down taps, then p(n-1) and k of the centre row
  logic [159:0] vertical;
  logic [159:0] vertical_delayed;
  logic [159:0] vertical_masked;

  assign vertical = {column_word[207:192], column_word[143:128], new_point, column_word[127:80], column_word[15:0], column_word[31:16], column_word[47:32], column_word[63:48]};

  // Delay the column vector four enabled cycles
  for (genvar s = 0; s < 4; s++) begin : g_delay
    logic [159:0] delay_in;
    logic [159:0] delayed;

    if (s == 0) begin : g_first
      assign delay_in = vertical;
    end else begin : g_next
      assign delay_in = g_delay[s-1].delayed;
    end

    wse_gated_register #(
      .WIDTH  (160),
      .COPIES (COPIES),
      .FIRST  (5 + 5 * s)
    ) u_stage (
      .clk         (clk),
      .test_enable (test_enable),
      .copies      (en),
      .qualifier   (1'b1),
      .d           (delay_in),
      .q           (delayed)
    );
  end

  assign vertical_delayed = g_delay[3].delayed;

  // Zero taps outside the tile rows
  always_comb begin
    vertical_masked = vertical_delayed;
    for (int d = 0; d < 4; d++) begin
      if (up_mask[d])
        vertical_masked[16*d +: 16] = 16'd0;
      if (down_mask[d])
        vertical_masked[64 + 16*d +: 16] = 16'd0;
    end
  end

  // Window register
  // The row part is the nine-deep shift register of row y-4, so row_taps holds column x-j at [16j +: 16].
  wse_gated_register #(
    .WIDTH  (160),
    .COPIES (COPIES),
    .FIRST  (25)
  ) u_window_vertical (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (1'b1),
    .d           (vertical_masked),
    .q           ({centre_k, centre_previous, down_taps, up_taps})
  );

  wse_gated_register #(
    .WIDTH  (144),
    .COPIES (COPIES),
    .FIRST  (30)
  ) u_window_row (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (1'b1),
    .d           ({row_taps[127:0], column_word[79:64]}),
    .q           (row_taps)
  );

endmodule
