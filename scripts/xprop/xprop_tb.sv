// Unknown-output check after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam int CORE_HALF = 5;
  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 60;

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;

  logic [47:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;

  logic [7:0]  awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [7:0]  araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;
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
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks with coincident rising edges
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(CORE_HALF);
    forever begin
      axi_clk = 1'b1;
      #(2 * CORE_HALF);
      axi_clk = 1'b0;
      #(2 * CORE_HALF);
    end
  end

  // Count edges so that each domain is checked once its registered reset has acted
  int core_edges = 0;
  int axi_edges = 0;
  int checked = 0;
  int unknown = 0;

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  always @(posedge axi_clk)
    axi_edges <= axi_edges + 1;

  task automatic flag(input string name);
    unknown++;
    if (unknown <= 20)
      $display("xprop: cycle %0d: %s is unknown", core_edges, name);
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= 2) begin
      checked++;
      if ($isunknown(s_axis_tready))
        flag("s_axis_tready");
      if ($isunknown(m_axis_tvalid))
        flag("m_axis_tvalid");
      if ($isunknown(m_axis_tlast))
        flag("m_axis_tlast");
    end
    if (axi_edges >= 2) begin
      if ($isunknown(awready))
        flag("s_axil_awready");
      if ($isunknown(wready))
        flag("s_axil_wready");
      if ($isunknown(bvalid))
        flag("s_axil_bvalid");
      if ($isunknown(arready))
        flag("s_axil_arready");
      if ($isunknown(rvalid))
        flag("s_axil_rvalid");
      if (bvalid === 1'b1 && $isunknown(bresp))
        flag("s_axil_bresp");
      if (rvalid === 1'b1 && $isunknown(rresp))
        flag("s_axil_rresp");
      if (rvalid === 1'b1 && $isunknown(rdata))
        flag("s_axil_rdata");
    end
  end

  // Drive inputs at falling edges and sample readies there, since they are flops
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;

    @(negedge axi_clk);
    awaddr = address;
    wdata = data;
    wstrb = 4'hf;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (awvalid || wvalid) begin
      address_taken = awvalid && awready === 1'b1;
      data_taken = wvalid && wready === 1'b1;
      @(negedge axi_clk);
      if (address_taken)
        awvalid = 1'b0;
      if (data_taken)
        wvalid = 1'b0;
    end
    while (bvalid !== 1'b1)
      @(negedge axi_clk);
    $display("xprop: write 0x%02h done, bresp %b", address, bresp);
  endtask

  task automatic axi_read(input logic [7:0] address);
    logic taken;

    @(negedge axi_clk);
    araddr = address;
    arvalid = 1'b1;
    while (arvalid) begin
      taken = arready === 1'b1;
      @(negedge axi_clk);
      if (taken)
        arvalid = 1'b0;
    end
    while (rvalid !== 1'b1)
      @(negedge axi_clk);
    $display("xprop: read 0x%02h gives 0x%08h, rresp %b", address, rdata, rresp);
  endtask

  task automatic stream_beats(input int count);
    logic taken;

    for (int column = 0; column < count; column++) begin
      @(negedge core_clk);
      s_axis_tdata = {16'd4096, 16'(column), 16'(column + 1)};
      s_axis_tvalid = 1'b1;
      taken = 1'b0;
      while (!taken) begin
        taken = s_axis_tready === 1'b1;
        if (!taken)
          @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    $display("xprop: %0d input beats sent", count);
  endtask

  initial begin
    $display("xprop: both resets low for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES)
      @(posedge core_clk);
    @(negedge axi_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("xprop: resets released at cycle %0d", core_edges);

    fork
      begin
        axi_read(8'h00);
        axi_write(8'h0c, 32'd2);
        axi_write(8'h04, 32'd1);
        axi_read(8'h08);
      end
      stream_beats(8);
    join

    while (core_edges < RESET_CYCLES + RUN_CYCLES)
      @(posedge core_clk);
    @(negedge core_clk);
    $display("xprop: %0d cycles checked, %0d unknown control outputs", checked, unknown);
    if (unknown == 0 && checked > RUN_CYCLES)
      $display("xprop: RESULT PASS");
    else
      $display("xprop: RESULT FAIL");
    $finish;
  end

  // Stop a run that hangs on a handshake
  initial begin
    #(2 * CORE_HALF * (RESET_CYCLES + RUN_CYCLES + 200));
    $display("xprop: time-out, a handshake never completed");
    $display("xprop: RESULT FAIL");
    $finish;
  end

endmodule
