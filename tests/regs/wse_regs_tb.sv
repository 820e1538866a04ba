// Register storage bench of wse_engine, written from the interface document, section Registers and section Register
// port timing. It writes every bit of every writable register at 1 and at 0, then single bytes and random strobes,
// and reads each register back after every write at s_axil_rdata. It writes no START, so no tile runs.
`timescale 1ns/1ps

module wse_regs_tb;

  localparam int WATCHDOG_CYCLES = 200000;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int RANDOM_WRITES = 48;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  // Register map (interface document, section Registers)
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam int FIRST_RW = 3;  // TILE_HEIGHT at 0x0C, ACTIVE_S at 0x10, COEF0 to COEF4 at 0x14 to 0x24
  localparam int RW_COUNT = 7;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Streams held idle
  logic [47:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;

  // AXI4-Lite
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  // Scan held off
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  wse_engine dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks: axi_clk is core_clk divided by two, with aligned rising edges, both from one process
  real     period_ns = 0.833;
  realtime high_time = 0.417;
  realtime low_time = 0.416;

  initial begin
    int period_ps;
    int high_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = (period_ps + 1) / 2;
    high_time = high_ps / 1000.0;
    low_time = (period_ps - high_ps) / 1000.0;

    #(low_time);
    forever begin
      axi_clk = 1'b1;
      core_clk = 1'b1;
      #(high_time);
      core_clk = 1'b0;
      #(low_time);
      axi_clk = 1'b0;
      core_clk = 1'b1;
      #(high_time);
      core_clk = 1'b0;
      #(low_time);
    end
  end

  // Watchdog
  int core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
    if (core_cycles > WATCHDOG_CYCLES) begin
      $display("ERROR cycle %0d: watchdog expired", core_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // The bench drives inputs at point A, the falling core_clk edge in the high half of axi_clk, and reads the
  // outputs at point B, the falling core_clk edge in the low half, just before the next axi_clk rising edge.
  task automatic to_a();
    do @(negedge core_clk); while (axi_clk !== 1'b1);
  endtask

  task automatic to_b();
    do @(negedge core_clk); while (axi_clk !== 1'b0);
  endtask

  int error_count = 0;
  int write_count = 0;
  int read_count = 0;

  function automatic void error(string text);
    error_count++;
    $display("ERROR cycle %0d: %s", core_cycles, text);
  endfunction

  // One write; the caller is at point A
  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_now;
    bit data_now;
    int step = 0;

    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (!(address_done && data_done)) begin
      to_b();
      address_now = s_axil_awvalid && s_axil_awready === 1'b1;
      data_now = s_axil_wvalid && s_axil_wready === 1'b1;
      to_a();
      address_done |= address_now;
      data_done |= data_now;
      if (address_now)
        s_axil_awvalid = 1'b0;
      if (data_now)
        s_axil_wvalid = 1'b0;
      if (++step > HANDSHAKE_LIMIT) begin
        error($sformatf("write of %02h: address or data never accepted", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    step = 0;
    forever begin
      to_b();
      if (s_axil_bvalid === 1'b1) begin
        if (s_axil_bresp !== RESP_OKAY)
          error($sformatf("write of %02h answered %b, expected OKAY", address, s_axil_bresp));
        to_a();
        break;
      end
      to_a();
      if (++step > HANDSHAKE_LIMIT) begin
        error($sformatf("write of %02h: no response", address));
        break;
      end
    end
    s_axil_bready = 1'b0;
    write_count++;
  endtask

  // One read; the caller is at point A
  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    int step = 0;

    data = 'x;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    forever begin
      to_b();
      if (s_axil_arready === 1'b1) begin
        to_a();
        s_axil_arvalid = 1'b0;
        break;
      end
      to_a();
      if (++step > HANDSHAKE_LIMIT) begin
        error($sformatf("read of %02h: address never accepted", address));
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
    end
    step = 0;
    forever begin
      to_b();
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        if (s_axil_rresp !== RESP_OKAY)
          error($sformatf("read of %02h answered %b, expected OKAY", address, s_axil_rresp));
        to_a();
        break;
      end
      to_a();
      if (++step > HANDSHAKE_LIMIT) begin
        error($sformatf("read of %02h: no response", address));
        break;
      end
    end
    s_axil_rready = 1'b0;
    read_count++;
  endtask

  // Register model: index 0 is TILE_HEIGHT, 1 ACTIVE_S, 2 to 6 COEF0 to COEF4
  logic [31:0] model [RW_COUNT];
  int          stages = 3;

  function automatic logic [7:0] address_of(int r);
    return 8'(4 * (FIRST_RW + r));
  endfunction

  function automatic string name_of(int r);
    case (r)
      0: return "TILE_HEIGHT";
      1: return "ACTIVE_S";
      default: return $sformatf("COEF%0d", r - 2);
    endcase
  endfunction

  function automatic logic [31:0] writable(int r);
    case (r)
      0: return 32'h0000_FFFF;
      1: return 32'h0000_0007;
      default: return 32'h000F_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] byte_mask(logic [3:0] strobe);
    logic [31:0] mask;

    for (int b = 0; b < 4; b++)
      mask[8 * b +: 8] = {8{strobe[b]}};
    return mask;
  endfunction

  task automatic check_register(int r, string after);
    logic [31:0] value;

    axi_read(address_of(r), value);
    if (value !== model[r])
      error($sformatf("%s read %08h after %s, expected %08h", name_of(r), value, after, model[r]));
  endtask

  task automatic check_all(string after);
    for (int r = 0; r < RW_COUNT; r++)
      check_register(r, after);
  endtask

  // Write, update the model and read the same register back
  task automatic write_check(int r, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;

    axi_write(address_of(r), data, strobe);
    mask = byte_mask(strobe) & writable(r);
    model[r] = (model[r] & ~mask) | (data & mask);
    check_register(r, $sformatf("writing %08h with strobes %b", data, strobe));
  endtask

  initial begin
    int unsigned seed;
    logic [31:0] value;
    logic [31:0] pattern;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Both resets low for 16 core_clk cycles, released at point A
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) to_a();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) to_a();

    // Reset values
    axi_read(ADDR_ID, value);
    if (value[31:8] !== 24'h57_5345 || value[7:0] < 8'd2 || value[7:0] > 8'd4)
      error($sformatf("ID read %08h, expected 575345 and STAGES from 2 to 4", value));
    else
      stages = int'(value[7:0]);
    model[0] = 32'd1;
    model[1] = 32'(stages);
    for (int r = 2; r < RW_COUNT; r++)
      model[r] = 32'd0;
    check_all("reset");

    // Walking one and walking zero over all 32 data bits, all strobes on
    for (int r = 0; r < RW_COUNT; r++) begin
      for (int i = 0; i < 32; i++) begin
        write_check(r, 32'd1 << i, 4'hF);
        write_check(r, ~(32'd1 << i), 4'hF);
      end
      check_all($sformatf("the walking bits of %s", name_of(r)));
    end

    // One byte at a time, with a pattern and its complement under each byte
    for (int r = 0; r < RW_COUNT; r++) begin
      for (int p = 0; p < 2; p++) begin
        pattern = p == 0 ? 32'hA5C3_96E7 : 32'h5A3C_6918;
        write_check(r, ~pattern, 4'hF);
        for (int b = 0; b < 4; b++)
          write_check(r, pattern, 4'(1 << b));
      end
      check_all($sformatf("the byte writes of %s", name_of(r)));
    end

    // Random data under random strobes, to random registers
    for (int n = 0; n < RANDOM_WRITES * RW_COUNT; n++)
      write_check(int'($urandom_range(RW_COUNT - 1)), $urandom, 4'($urandom_range(15)));
    check_all("the random writes");

    $display("wse_regs_tb: seed %0d, STAGES %0d, %0d writes, %0d reads, %0d errors", seed, stages, write_count,
             read_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
