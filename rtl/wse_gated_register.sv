// Clock-gated register bank

module wse_gated_register #(
  parameter int WIDTH  = 32,
  parameter int COPIES = 1,
  parameter int FIRST  = 0
) (
  input  logic              clk,
  input  logic              test_enable,
  input  logic [COPIES-1:0] copies,
  input  logic              qualifier,
  input  logic [WIDTH-1:0]  d,
  output logic [WIDTH-1:0]  q
);

  localparam int SLICE = 32;
  localparam int GATES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar g = 0; g < GATES; g++) begin : g_slice
    localparam int LOW  = g * SLICE;
    localparam int HIGH = (LOW + SLICE < WIDTH) ? LOW + SLICE - 1 : WIDTH - 1;

    logic              gated_clk;
    logic [HIGH-LOW:0] bits;

    wse_clock_gate u_gate (
      .clk         (clk),
      .enable      (copies[(FIRST + g) % COPIES] & qualifier),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      bits <= d[HIGH:LOW];

    assign q[HIGH:LOW] = bits;
  end

endmodule
