// Point update pipeline

module wse_arith #(
  parameter int COPIES = 5
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic [COPIES-1:0] en,
  input  logic              run_start,
  input  logic [79:0]       coef,
  input  logic [19:0]       shift,
  input  logic [143:0]      row_taps,
  input  logic [63:0]       up_taps,
  input  logic [63:0]       down_taps,
  input  logic [15:0]       centre_previous,
  input  logic [15:0]       centre_k,
  input  logic [2:0]        window_flags,
  output logic [47:0]       out_data,
  output logic              out_valid,
  output logic              out_row_last,
  output logic              out_tile_last
);

  function automatic int gates(int width);
    return (width + 31) / 32;
  endfunction

  // Register widths, each with the point {k, p(n), p(n-1)} or {k, p(n)} that travels along
  localparam int STAGE1_WIDTH  = 48 + 136;
  localparam int STAGE2_WIDTH  = 48 + 72;
  localparam int STAGE3_WIDTH  = 48 + 340;
  localparam int STAGE4_WIDTH  = 48 + 170;
  localparam int STAGE5_WIDTH  = 48 + 74;
  localparam int STAGE6_WIDTH  = 48 + 25;
  localparam int STAGE7_WIDTH  = 32 + 18 + 20 + 27;
  localparam int STAGE8_WIDTH  = 32 + 74;
  localparam int STAGE9_WIDTH  = 32 + 21;
  localparam int STAGE10_WIDTH = 32 + 16;
  localparam int STAGE11_WIDTH = 48;

  // Spread the clock gates of consecutive stages over the enable copies
  localparam int FIRST1      = 0;
  localparam int FIRST2      = FIRST1 + gates(STAGE1_WIDTH);
  localparam int FIRST3      = FIRST2 + gates(STAGE2_WIDTH);
  localparam int FIRST4      = FIRST3 + gates(STAGE3_WIDTH);
  localparam int FIRST5      = FIRST4 + gates(STAGE4_WIDTH);
  localparam int FIRST6      = FIRST5 + gates(STAGE5_WIDTH);
  localparam int FIRST7      = FIRST6 + gates(STAGE6_WIDTH);
  localparam int FIRST8      = FIRST7 + gates(STAGE7_WIDTH);
  localparam int FIRST9      = FIRST8 + gates(STAGE8_WIDTH);
  localparam int FIRST10     = FIRST9 + gates(STAGE9_WIDTH);
  localparam int FIRST11     = FIRST10 + gates(STAGE10_WIDTH);
  localparam int FIRST_FLAGS = FIRST11 + gates(STAGE11_WIDTH);

  // Coefficient shadows, held as Booth digits {two, one, negative} per coefficient
  logic [119:0] coef_digits;

  (* keep *) logic [119:0] coef_shadow;
  (* keep *) logic [59:0]  shift_shadow;
  (* keep *) logic [59:0]  shift_shadow_n;

  for (genvar d = 0; d < 5; d++) begin : g_coef_encoder
    wse_booth_encoder #(
      .WIDTH (16)
    ) u_encoder (
      .operand  (coef[16*d +: 16]),
      .negative (coef_digits[24*d +: 8]),
      .one      (coef_digits[24*d+8 +: 8]),
      .two      (coef_digits[24*d+16 +: 8])
    );
  end

  wse_gated_register #(
    .WIDTH  (120),
    .COPIES (1),
    .FIRST  (0)
  ) u_coef_shadow (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (run_start),
    .qualifier   (1'b1),
    .d           (coef_digits),
    .q           (coef_shadow)
  );

  // Hold three copies of the shifts and of their complements, one pair for each third of the shifter outputs. A single
  // copy drove up to 76 loads through the shifters. Each copy has its own clock gate so that synthesis cannot merge
  // the copies.
  for (genvar part = 0; part < 3; part++) begin : g_shift_shadow
    wse_gated_register #(
      .WIDTH  (20),
      .COPIES (1),
      .FIRST  (0)
    ) u_shift_shadow (
      .clk         (clk),
      .test_enable (test_enable),
      .copies      (run_start),
      .qualifier   (1'b1),
      .d           (shift),
      .q           (shift_shadow[20*part +: 20])
    );

    wse_gated_register #(
      .WIDTH  (20),
      .COPIES (1),
      .FIRST  (0)
    ) u_shift_shadow_n (
      .clk         (clk),
      .test_enable (test_enable),
      .copies      (run_start),
      .qualifier   (1'b1),
      .d           (~shift),
      .q           (shift_shadow_n[20*part +: 20])
    );
  end

  // Cycle 1: pair sums
  logic [47:0]  point1;
  logic [67:0]  row_sums_next;
  logic [67:0]  column_sums_next;
  logic [67:0]  row_sums;
  logic [67:0]  column_sums;

  for (genvar d = 0; d < 4; d++) begin : g_pairs
    logic [15:0] left;
    logic [15:0] right;
    logic [15:0] up;
    logic [15:0] down;

    assign left  = row_taps[16*(5+d) +: 16];
    assign right = row_taps[16*(3-d) +: 16];
    assign up    = up_taps[16*d +: 16];
    assign down  = down_taps[16*d +: 16];

    assign row_sums_next[17*d +: 17]    = {left[15], left} + {right[15], right};
    assign column_sums_next[17*d +: 17] = {up[15], up} + {down[15], down};
  end

  wse_gated_register #(
    .WIDTH  (STAGE1_WIDTH),
    .COPIES (COPIES),
    .FIRST  (FIRST1)
  ) u_stage1 (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (1'b1),
    .d           ({centre_k, row_taps[79:64], centre_previous, column_sums_next, row_sums_next}),
    .q           ({point1, column_sums, row_sums})
  );

  // Cycle 2: four-tap sums
  logic [47:0] point2;
  logic [71:0] tap_sums_next;
  logic [71:0] tap_sums;

  for (genvar d = 0; d < 4; d++) begin : g_quads
    logic [16:0] row_pair;
    logic [16:0] column_pair;

    assign row_pair    = row_sums[17*d +: 17];
    assign column_pair = column_sums[17*d +: 17];

    assign tap_sums_next[18*d +: 18] = {row_pair[16], row_pair} + {column_pair[16], column_pair};
  end

  wse_gated_register #(
    .WIDTH  (STAGE2_WIDTH),
    .COPIES (COPIES),
    .FIRST  (FIRST2)
  ) u_stage2 (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (1'b1),
    .d           ({point1, tap_sums_next}),
    .q           ({point2, tap_sums})
  );

  // Cycle 3: coefficient products in carry-save form
  logic [47:0]  point3;
  logic [169:0] product_sums_next;
  logic [169:0] product_carries_next;
  logic [169:0] product_sums;
  logic [169:0] product_carries;

  wse_booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .PRODUCT_WIDTH      (34)
  ) u_centre_product (
    .multiplicand (point2[31:16]),
    .negative     (coef_shadow[7:0]),
    .one          (coef_shadow[15:8]),
    .two          (coef_shadow[23:16]),
    .addend       (34'd0),
    .sum          (product_sums_next[33:0]),
    .carry        (product_carries_next[33:0])
  );

  for (genvar d = 1; d < 5; d++) begin : g_tap_product
    wse_booth_multiplier #(
      .MULTIPLICAND_WIDTH (18),
      .DIGITS             (8),
      .PRODUCT_WIDTH      (34)
    ) u_product (
      .multiplicand (tap_sums[18*(d-1) +: 18]),
      .negative     (coef_shadow[24*d +: 8]),
      .one          (coef_shadow[24*d+8 +: 8]),
      .two          (coef_shadow[24*d+16 +: 8]),
      .addend       (34'd0),
      .sum          (product_sums_next[34*d +: 34]),
      .carry        (product_carries_next[34*d +: 34])
    );
  end

  wse_gated_register #(
    .WIDTH  (STAGE3_WIDTH),
    .COPIES (COPIES),
    .FIRST  (FIRST3)
  ) u_stage3 (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (1'b1),
    .d           ({point2, product_carries_next, product_sums_next}),
    .q           ({point3, product_carries, product_sums})
  );

  // Cycle 4: product carry-propagate adds
  logic [47:0]  point4;
  logic [169:0] products_next;
  logic [169:0] products;

  for (genvar d = 0; d < 5; d++) begin : g_product_add
    assign products_next[34*d +: 34] = product_sums[34*d +: 34] + product_carries[34*d +: 34];
  end

  wse_gated_register #(
    .WIDTH  (STAGE4_WIDTH),
    .COPIES (COPIES),
    .FIRST  (FIRST4)
  ) u_stage4 (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (1'b1),
    .d           ({point3, products_next}),
    .q           ({point4, products})
  );

  // Cycle 5: shift each product and compress the five terms
  // Keep the sum at 37 bits, which five 34-bit terms cannot overflow. The constant row is the rounding half of L (2^11).
  logic [47:0]  point5;
  logic [221:0] terms;
  logic [36:0]  term_sum_next;
  logic [36:0]  term_carry_next;
  logic [36:0]  term_sum;
  logic [36:0]  term_carry;

  for (genvar d = 0; d < 5; d++) begin : g_shift
    logic [36:0] product;

    assign product = 37'(signed'(products[34*d +: 34]));

    wse_product_shifter #(
      .LOW  (0),
      .HIGH (12)
    ) u_low (
      .product  (product),
      .amount   (shift_shadow[4*d +: 4]),
      .amount_n (shift_shadow_n[4*d +: 4]),
      .shifted  (terms[37*d +: 13])
    );

    wse_product_shifter #(
      .LOW  (13),
      .HIGH (24)
    ) u_middle (
      .product  (product),
      .amount   (shift_shadow[20+4*d +: 4]),
      .amount_n (shift_shadow_n[20+4*d +: 4]),
      .shifted  (terms[37*d+13 +: 12])
    );

    wse_product_shifter #(
      .LOW  (25),
      .HIGH (36)
    ) u_high (
      .product  (product),
      .amount   (shift_shadow[40+4*d +: 4]),
      .amount_n (shift_shadow_n[40+4*d +: 4]),
      .shifted  (terms[37*d+25 +: 12])
    );
  end

  assign terms[221:185] = 37'd2048;

  wse_carry_save_tree #(
    .ROWS  (6),
    .WIDTH (37)
  ) u_term_tree (
    .rows  (terms),
    .sum   (term_sum_next),
    .carry (term_carry_next)
  );

  wse_gated_register #(
    .WIDTH  (STAGE5_WIDTH),
    .COPIES (COPIES),
    .FIRST  (FIRST5)
  ) u_stage5 (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (1'b1),
    .d           ({point4, term_carry_next, term_sum_next}),
    .q           ({point5, term_carry, term_sum})
  );

  // Cycle 6: rounded Laplacian sum
  logic [47:0] point6;
  logic [36:0] accumulated;
  logic [24:0] rounded;

  assign accumulated = term_sum + term_carry;

  wse_gated_register #(
    .WIDTH  (STAGE6_WIDTH),
    .COPIES (COPIES),
    .FIRST  (FIRST6)
  ) u_stage6 (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (1'b1),
    .d           ({point5, accumulated[36:12]}),
    .q           ({point6, rounded})
  );

  // Cycle 7: saturate L, encode k, form 2p(n) - p(n-1)
  logic [15:0] point6_k;
  logic [15:0] point6_centre;
  logic [15:0] point6_previous;
  logic [17:0] base_next;
  logic        laplacian_fits;
  logic [19:0] laplacian_limit;
  logic [19:0] laplacian_next;
  logic [8:0]  k_negative_next;
  logic [8:0]  k_one_next;
  logic [8:0]  k_two_next;
  logic [31:0] point7;
  logic [17:0] base;
  logic [19:0] laplacian;
  logic [8:0]  k_negative;
  logic [8:0]  k_one;
  logic [8:0]  k_two;

  assign {point6_k, point6_centre, point6_previous} = point6;

  assign base_next = {point6_centre[15], point6_centre, 1'b0} - {{2{point6_previous[15]}}, point6_previous};

  // Clamp L to 20 bits
  assign laplacian_fits  = rounded[24:19] == {6{rounded[24]}};
  assign laplacian_limit = {rounded[24], {19{~rounded[24]}}};
  assign laplacian_next  = laplacian_fits ? rounded[19:0] : laplacian_limit;

  wse_booth_encoder #(
    .WIDTH (17)
  ) u_k_encoder (
    .operand  ({1'b0, point6_k}),
    .negative (k_negative_next),
    .one      (k_one_next),
    .two      (k_two_next)
  );

  wse_gated_register #(
    .WIDTH  (STAGE7_WIDTH),
    .COPIES (COPIES),
    .FIRST  (FIRST7)
  ) u_stage7 (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (1'b1),
    .d           ({point6_k, point6_centre, base_next, laplacian_next, k_two_next, k_one_next, k_negative_next}),
    .q           ({point7, base, laplacian, k_two, k_one, k_negative})
  );

  // Cycle 8: k*L plus 2^15 and 2^16*(2p(n) - p(n-1)), carry-save
  // Folding the rounding half and the base into the tree leaves one add and a clamp for the last cycles.
  logic [31:0] point8;
  logic [36:0] update_sum_next;
  logic [36:0] update_carry_next;
  logic [36:0] update_sum;
  logic [36:0] update_carry;

  wse_booth_multiplier #(
    .MULTIPLICAND_WIDTH (20),
    .DIGITS             (9),
    .PRODUCT_WIDTH      (37),
    .CONSTANT           (64'h8000),
    .EXTRA_ROW          (1'b1)
  ) u_update_product (
    .multiplicand (laplacian),
    .negative     (k_negative),
    .one          (k_one),
    .two          (k_two),
    .addend       ({{3{base[17]}}, base, 16'd0}),
    .sum          (update_sum_next),
    .carry        (update_carry_next)
  );

  wse_gated_register #(
    .WIDTH  (STAGE8_WIDTH),
    .COPIES (COPIES),
    .FIRST  (FIRST8)
  ) u_stage8 (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (1'b1),
    .d           ({point7, update_carry_next, update_sum_next}),
    .q           ({point8, update_carry, update_sum})
  );

  // Cycle 9: 2p(n) - p(n-1) + term
  logic [31:0] point9;
  logic [36:0] update_total;
  logic [20:0] update;

  assign update_total = update_sum + update_carry;

  wse_gated_register #(
    .WIDTH  (STAGE9_WIDTH),
    .COPIES (COPIES),
    .FIRST  (FIRST9)
  ) u_stage9 (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (1'b1),
    .d           ({point8, update_total[36:16]}),
    .q           ({point9, update})
  );

  // Cycle 10: saturate to 16 bits
  logic [31:0] point10;
  logic [15:0] next_value;
  logic        next_fits;
  logic [15:0] next_limit;
  logic [15:0] next_saturated;

  assign next_fits      = update[20:15] == {6{update[20]}};
  assign next_limit     = {update[20], {15{~update[20]}}};
  assign next_saturated = next_fits ? update[15:0] : next_limit;

  wse_gated_register #(
    .WIDTH  (STAGE10_WIDTH),
    .COPIES (COPIES),
    .FIRST  (FIRST10)
  ) u_stage10 (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (1'b1),
    .d           ({point9, next_saturated}),
    .q           ({point10, next_value})
  );

  // Cycle 11: output register
  wse_gated_register #(
    .WIDTH  (STAGE11_WIDTH),
    .COPIES (COPIES),
    .FIRST  (FIRST11)
  ) u_output (
    .clk         (clk),
    .test_enable (test_enable),
    .copies      (en),
    .qualifier   (1'b1),
    .d           ({point10, next_value}),
    .q           (out_data)
  );

  // Point flags follow the data through all eleven cycles
  logic [32:0] flags;

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      flags <= '0;
    end else begin
      if (en[FIRST_FLAGS % COPIES])
        flags[2:0] <= window_flags;
      for (int s = 1; s < 11; s++) begin
        if (en[(FIRST_FLAGS + s) % COPIES])
          flags[3*s +: 3] <= flags[3*(s-1) +: 3];
      end
    end
  end

  assign out_valid     = flags[30];
  assign out_row_last  = flags[31];
  assign out_tile_last = flags[32];

endmodule
