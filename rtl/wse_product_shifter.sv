// Product shifter slice

module wse_product_shifter #(
  parameter int LOW  = 0,
  parameter int HIGH = 12
) (
  input  logic [36:0]       product,
  input  logic [3:0]        amount,
  input  logic [3:0]        amount_n,
  output logic [HIGH-LOW:0] shifted
);

  localparam int SIGN = 36;

  logic [HIGH+7:LOW] by_eight;
  logic [HIGH+3:LOW] by_four;
  logic [HIGH+1:LOW] by_two;
  logic [HIGH:LOW]   by_one;

  // Shift by eight first, so that each later level spans fewer bits. Both select polarities come from registers of
  // their own, which keeps every select register under the fanout limit without inverters.
  for (genvar i = LOW; i <= HIGH + 7; i++) begin : g_eight
    localparam int FAR  = (i + 8 > SIGN) ? SIGN : i + 8;
    localparam int NEAR = (i > SIGN) ? SIGN : i;

    assign by_eight[i] = (amount[3] & product[FAR]) | (amount_n[3] & product[NEAR]);
  end

  for (genvar i = LOW; i <= HIGH + 3; i++) begin : g_four
    assign by_four[i] = (amount[2] & by_eight[i+4]) | (amount_n[2] & by_eight[i]);
  end

  for (genvar i = LOW; i <= HIGH + 1; i++) begin : g_two
    assign by_two[i] = (amount[1] & by_four[i+2]) | (amount_n[1] & by_four[i]);
  end

  for (genvar i = LOW; i <= HIGH; i++) begin : g_one
    assign by_one[i] = (amount[0] & by_two[i+1]) | (amount_n[0] & by_two[i]);
  end

  assign shifted = by_one;

endmodule
