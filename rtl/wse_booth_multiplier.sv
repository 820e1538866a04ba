// Radix-4 Booth multiplier, carry-save output

module wse_booth_multiplier #(
  parameter int          MULTIPLICAND_WIDTH = 18,
  parameter int          DIGITS             = 8,
  parameter int          PRODUCT_WIDTH      = 34,
  parameter logic [63:0] CONSTANT           = '0,
  parameter bit          EXTRA_ROW          = 1'b0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]             negative,
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  input  logic [PRODUCT_WIDTH-1:0]      addend,
  output logic [PRODUCT_WIDTH-1:0]      sum,
  output logic [PRODUCT_WIDTH-1:0]      carry
);

  localparam int W    = MULTIPLICAND_WIDTH;
  localparam int ROWS = DIGITS + 1 + int'(EXTRA_ROW);

  // Add CONSTANT and remove the offset that the inverted sign bit of each row brings in
  function automatic logic [PRODUCT_WIDTH-1:0] sign_correction();
    logic [PRODUCT_WIDTH-1:0] value;
    value = PRODUCT_WIDTH'(CONSTANT);
    for (int j = 0; j < DIGITS; j++)
      value = value - (PRODUCT_WIDTH'(1) << (W + 2 * j));
    return value;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] CORRECTION = sign_correction();

  logic [W:0]                    single;
  logic [W:0]                    double;
  logic [W:0]                    selected;
  logic [ROWS*PRODUCT_WIDTH-1:0] rows;

  assign single = {multiplicand[W-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // Select each digit's partial product, with the previous digit's negate bit two places below it
  always_comb begin
    rows     = '0;
    selected = '0;
    for (int j = 0; j < DIGITS; j++) begin
      selected = (({(W+1){one[j]}} & single) | ({(W+1){two[j]}} & double)) ^ {(W+1){negative[j]}};
      rows[j*PRODUCT_WIDTH +: PRODUCT_WIDTH] = PRODUCT_WIDTH'({~selected[W], selected[W-1:0]}) << (2 * j);
      if (j > 0)
        rows[j*PRODUCT_WIDTH + 2*j - 2] = negative[j-1];
    end
    rows[DIGITS*PRODUCT_WIDTH +: PRODUCT_WIDTH] = CORRECTION + (PRODUCT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));
    if (EXTRA_ROW)
      rows[(ROWS-1)*PRODUCT_WIDTH +: PRODUCT_WIDTH] = addend;
  end

  wse_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (PRODUCT_WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
