// Row buffer schedule and word assembly

module wse_rowbuf_ctrl #(
  parameter int INDEX  = 0,
  parameter int COPIES = 3
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic [COPIES-1:0] en,
  input  logic              run_start,
  input  logic [47:0]       in_data,
  output logic              sram_enable_even,
  output logic              sram_enable_odd,
  output logic              sram_write,
  output logic [5:0]        sram_address,
  output logic [255:0]      sram_write_even,
  output logic [255:0]      sram_write_odd,
  input  logic [255:0]      sram_read_even,
  input  logic [255:0]      sram_read_odd,
  output logic [255:0]      column_word
);

  // The stage takes raster index -528*INDEX first, so its column starts there
  localparam logic [6:0] START_COLUMN = 7'((128 - (16 * INDEX) % 128) % 128);

  // Word c is read at column 2c-2 and written at column 2c+3
  function automatic logic [5:0] word_address(logic [6:0] column_number);
    if (column_number[0])
      return column_number[6:1] - 6'd1;
    return column_number[6:1] + 6'd1;
  endfunction

  // Shift one column's rows up by one and put the new point in
  function automatic logic [255:0] shifted_word(logic [255:0] word, logic [47:0] point);
    return {point[47:32], word[255:208], point[31:16], word[191:144], point[15:0], word[127:16]};
  endfunction

  logic [6:0]   column;
  logic [6:0]   column_next;
  logic         column_odd;
  logic         read_last;
  logic [255:0] capture_even;
  logic [255:0] capture_odd;
  logic [255:0] hold;
  logic [255:0] staging;

  assign column_next = column + 7'd1;
  assign column_odd  = column[0];

  // Column count and SRAM address
  always_ff @(posedge clk) begin
    if (rst || run_start)
      column <= START_COLUMN;
    else if (en[0 % COPIES])
      column <= column_next;
  end

  always_ff @(posedge clk) begin
    if (rst || run_start)
      sram_address <= word_address(START_COLUMN);
    else if (en[1 % COPIES])
      sram_address <= word_address(column_next);
  end

  // Access the pair in every enabled cycle, reading on even columns and writing on odd ones
  assign sram_enable_even = en[2 % COPIES];
  assign sram_enable_odd  = en[3 % COPIES];
  assign sram_write       = column_odd;

  always_ff @(posedge clk) begin
    if (rst)
      read_last <= 1'b0;
    else
      read_last <= en[4 % COPIES] & ~column_odd;
  end

  // Capture read data at the pins
  // Loaded on the edge after every read, stalled or not, because the macro drives unknown data after an idle cycle.
  wse_gated_register #(
    .WIDTH  (512),
    .COPIES (1),
    .FIRST  (0)
  ) u_capture (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (read_last),
    .qualifier   (1'b1),
    .d           ({sram_read_odd, sram_read_even}),
    .q           ({capture_odd, capture_even})
  );

  // Hold the odd column
  // A stall after the even column can let the next read overwrite the capture register before the odd column is used.
  wse_gated_register #(
    .WIDTH  (256),
    .COPIES (COPIES),
    .FIRST  (5)
  ) u_hold (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (~column_odd),
    .d           (capture_odd),
    .q           (hold)
  );

  // Stage the even column's new word
  wse_gated_register #(
    .WIDTH  (256),
    .COPIES (COPIES),
    .FIRST  (13)
  ) u_staging (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (~column_odd),
    .d           (shifted_word(capture_even, in_data)),
    .q           (staging)
  );

  // Load both halves of the write word at the odd column
  wse_gated_register #(
    .WIDTH  (512),
    .COPIES (COPIES),
    .FIRST  (21)
  ) u_write_word (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (column_odd),
    .d           ({shifted_word(hold, in_data), staging}),
    .q           ({sram_write_odd, sram_write_even})
  );

  assign column_word = column_odd ? hold : capture_even;

endmodule
