// Radix-4 Booth digit encoder

module wse_booth_encoder #(
  parameter int WIDTH  = 16,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]  operand,
  output logic [DIGITS-1:0] negative,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two
);

  logic signed [2*DIGITS-1:0] extended;
  logic [2*DIGITS:0]          window_bits;

  assign extended    = (2 * DIGITS)'(signed'(operand));
  assign window_bits = {extended, 1'b0};

  // Encode each overlapping bit triple
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high        = window_bits[2*j+2];
    assign middle      = window_bits[2*j+1];
    assign low         = window_bits[2*j];
    assign negative[j] = high;
    assign one[j]      = middle ^ low;
    assign two[j]      = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
