// Time-step stage

module wse_stage #(
  parameter int INDEX = 0,
  parameter int NCOPY = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic [NCOPY-1:0] en,
  input  logic             run_start,
  input  logic             follow,
  input  logic [15:0]      tile_height,
  input  logic [2:0]       active_s,
  input  logic [79:0]      coef,
  input  logic [19:0]      shift,
  input  logic [47:0]      in_data,
  output logic [47:0]      out_data,
  output logic             out_valid,
  output logic             out_row_last,
  output logic             out_tile_last
);

  // Share the enable copies in proportion to each block's sinks
  localparam int ROWBUF_COPIES = (NCOPY >= 6) ? (NCOPY * 2 + 6) / 12 : 1;
  localparam int WINDOW_COPIES = (NCOPY >= 6) ? (NCOPY * 3 + 6) / 12 : 1;
  localparam int ARITH_COPIES  = (NCOPY >= 6) ? NCOPY - ROWBUF_COPIES - WINDOW_COPIES : NCOPY;
  localparam int WINDOW_FIRST  = (NCOPY >= 6) ? ROWBUF_COPIES : 0;
  localparam int ARITH_FIRST   = (NCOPY >= 6) ? ROWBUF_COPIES + WINDOW_COPIES : 0;

  logic [ROWBUF_COPIES-1:0] rowbuf_en;
  logic [WINDOW_COPIES-1:0] window_en;
  logic [ARITH_COPIES-1:0]  arith_en;

  assign rowbuf_en = en[ROWBUF_COPIES-1:0];
  assign window_en = en[WINDOW_FIRST +: WINDOW_COPIES];
  assign arith_en  = en[ARITH_FIRST +: ARITH_COPIES];

  // Row buffer
  logic         sram_enable_even;
  logic         sram_enable_odd;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [255:0] sram_write_even;
  logic [255:0] sram_write_odd;
  logic [255:0] sram_read_even;
  logic [255:0] sram_read_odd;
  logic [255:0] column_word;

  wse_rowbuf_ctrl #(
    .INDEX  (INDEX),
    .COPIES (ROWBUF_COPIES)
  ) u_rowbuf (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .en               (rowbuf_en),
    .run_start        (run_start),
    .in_data          (in_data),
    .sram_enable_even (sram_enable_even),
    .sram_enable_odd  (sram_enable_odd),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .sram_write_even  (sram_write_even),
    .sram_write_odd   (sram_write_odd),
    .sram_read_even   (sram_read_even),
    .sram_read_odd    (sram_read_odd),
    .column_word      (column_word)
  );

  wse_sram_64x256 u_sram_even (
    .clk          (clk),
    .chip_enable  (sram_enable_even),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_even),
    .read_data    (sram_read_even)
  );

  wse_sram_64x256 u_sram_odd (
    .clk          (clk),
    .chip_enable  (sram_enable_odd),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_odd),
    .read_data    (sram_read_odd)
  );

  // Window
  logic [143:0] row_taps;
  logic [63:0]  up_taps;
  logic [63:0]  down_taps;
  logic [15:0]  centre_previous;
  logic [15:0]  centre_k;
  logic [2:0]   window_flags;

  wse_window #(
    .INDEX  (INDEX),
    .COPIES (WINDOW_COPIES)
  ) u_window (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .en              (window_en),
    .run_start       (run_start),
    .follow          (follow),
    .tile_height     (tile_height),
    .active_s        (active_s),
    .column_word     (column_word),
    .new_point       (in_data[15:0]),
    .row_taps        (row_taps),
    .up_taps         (up_taps),
    .down_taps       (down_taps),
    .centre_previous (centre_previous),
    .centre_k        (centre_k),
    .window_flags    (window_flags)
  );

  // Arithmetic
  wse_arith #(
    .COPIES (ARITH_COPIES)
  ) u_arith (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .en              (arith_en),
    .run_start       (run_start),
    .coef            (coef),
    .shift           (shift),
    .row_taps        (row_taps),
    .up_taps         (up_taps),
    .down_taps       (down_taps),
    .centre_previous (centre_previous),
    .centre_k        (centre_k),
    .window_flags    (window_flags),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_row_last    (out_row_last),
    .out_tile_last   (out_tile_last)
  );

endmodule
