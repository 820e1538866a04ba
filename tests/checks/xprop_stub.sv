// Engine stub with an unknown valid

module wse_engine #(
  parameter int STAGES = 3
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst_q;
  logic axi_rst_q;
  logic ready_q;
  logic valid_q;
  logic write_q;
  logic read_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_q <= axi_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_q)
      ready_q <= 1'b0;
    else
      ready_q <= 1'b1;
  end

  // Leave the output valid without a reset, so that it stays unknown
  always_ff @(posedge core_clk) begin
    if (m_axis_tready && valid_q)
      valid_q <= 1'b0;
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q)
      write_q <= 1'b0;
    else
      write_q <= s_axil_awvalid & s_axil_wvalid & ~write_q;
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q)
      read_q <= 1'b0;
    else
      read_q <= s_axil_arvalid & ~read_q;
  end

  assign s_axis_tready = ready_q & core_rst_q;
  assign m_axis_tdata = '0;
  assign m_axis_tvalid = valid_q;
  assign m_axis_tlast = 1'b0;
  assign s_axil_awready = ~write_q & axi_rst_q;
  assign s_axil_wready = ~write_q & axi_rst_q;
  assign s_axil_bvalid = write_q;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = ~read_q & axi_rst_q;
  assign s_axil_rvalid = read_q;
  assign s_axil_rdata = '0;
  assign s_axil_rresp = 2'b00;
  assign scan_out = 8'd0;

endmodule
