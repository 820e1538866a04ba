// SRAM model unit test

module tb_fakeram;

  logic         clk = 1'b0;
  logic         ce_in;
  logic         we_in;
  logic [5:0]   addr_in;
  logic [255:0] wd_in;
  logic [255:0] rd_out;

  int passed = 0;
  int failed = 0;

  localparam logic [255:0] FIRST  = {8{32'ha5a5_f00f}};
  localparam logic [255:0] SECOND = {8{32'h0f0f_1234}};
  localparam logic [255:0] OTHER  = {8{32'h5555_aaaa}};

  always #5 clk = ~clk;

  fakeram7_64x256 dut (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  // Apply one access and return after the edge that takes it
  task automatic access(input logic enable, input logic write, input logic [5:0] address, input logic [255:0] data);
    ce_in   = enable;
    we_in   = write;
    addr_in = address;
    wd_in   = data;
    @(negedge clk);
  endtask

  task automatic expect_word(input logic [255:0] expected, input string what);
    if (rd_out === expected) begin
      passed++;
      $display("pass: %s", what);
    end else begin
      failed++;
      $display("FAIL: %s (read %h)", what, rd_out[31:0]);
    end
  endtask

  initial begin
    @(negedge clk);

    access(1'b0, 1'b0, 6'd0, '0);
    expect_word({256{1'bx}}, "unknown data after an idle cycle");

    access(1'b1, 1'b1, 6'd5, FIRST);
    access(1'b1, 1'b1, 6'd9, OTHER);
    access(1'b1, 1'b0, 6'd5, '0);
    expect_word(FIRST, "read returns the written word");

    access(1'b1, 1'b1, 6'd5, SECOND);
    expect_word(FIRST, "write returns the old word");

    access(1'b1, 1'b0, 6'd5, '0);
    expect_word(SECOND, "overwrite replaces the word");

    access(1'b1, 1'b0, 6'd9, '0);
    expect_word(OTHER, "other address unchanged");

    access(1'b0, 1'b0, 6'd5, '0);
    expect_word({256{1'bx}}, "unknown data after an idle cycle between reads");

    access(1'b0, 1'b1, 6'd5, FIRST);
    access(1'b1, 1'b0, 6'd5, '0);
    expect_word(SECOND, "no write without chip enable");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
