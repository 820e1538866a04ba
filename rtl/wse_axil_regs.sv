// AXI4-Lite register file

module wse_axil_regs #(
  parameter int STAGES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rready,
  output logic        aw_ready,
  output logic        w_ready,
  output logic        b_valid,
  output logic        ar_ready,
  output logic        r_valid,
  input  logic        core_alive,
  input  logic [1:0]  held_count,
  input  logic [15:0] tiles_done,
  input  logic        tlast_error,
  output logic        start_pulse,
  output logic        start_join,
  output logic [15:0] tile_height,
  output logic [2:0]  active_s,
  output logic [79:0] coef,
  output logic [19:0] shift
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_HEIGHT = 6'h03;
  localparam logic [5:0] ADDR_ACTIVE = 6'h04;
  localparam logic [5:0] ADDR_COEF = 6'h05;
  localparam logic [31:0] ID_VALUE = 32'h5753_4500 + 32'(STAGES);
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic              aw_ready_q;
  logic              w_ready_q;
  logic              b_valid_q;
  logic              ar_ready_q;
  logic              r_valid_q;
  logic              aw_held_q;
  logic              w_held_q;
  logic [5:0]        aw_addr_q;
  logic [19:0]       w_data_q;
  logic [2:0]        w_strb_q;
  logic [1:0]        b_resp_q;
  logic [31:0]       r_data_q;
  logic              aw_take;
  logic              w_take;
  logic              ar_take;
  logic              aw_have;
  logic              w_have;
  logic              write_fire;
  logic [5:0]        write_addr;
  logic [19:0]       write_data;
  logic [2:0]        write_strb;
  logic              b_valid_next;
  logic              r_valid_next;
  logic              aw_held_next;
  logic              w_held_next;
  logic              w_clk;
  logic              r_clk;
  logic              height_clk;
  logic [15:0]       height_q;
  logic [2:0]        active_q;
  logic [4:0][31:0]  coef_read;
  logic              alive_q;
  logic [1:0]        held_q;
  logic [15:0]       done_q;
  logic              rejected_q;
  logic              tlast_q;
  logic              busy;
  logic              queued;
  logic              settings_ok;
  logic              start_write;
  logic              start_ok;
  logic              status_write;
  logic [31:0]       status_value;
  logic [5:0]        read_address;
  logic [31:0]       register_read;
  logic [31:0]       read_value;

  // The ready ports come back from the top level, which gates them with the
  // reset pin. Taking the handshakes from them keeps a request that is offered
  // as the pin falls from being taken.
  assign aw_ready = aw_ready_q & ~rst;
  assign w_ready = w_ready_q & ~rst;
  assign b_valid = b_valid_q & ~rst;
  assign ar_ready = ar_ready_q & ~rst;
  assign r_valid = r_valid_q & ~rst;
  assign s_axil_bresp = b_resp_q;
  assign s_axil_rdata = r_data_q;
  assign s_axil_rresp = RESP_OKAY;

  // Write address and data channels, keeping only the bits a register uses
  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign aw_have = aw_held_q | aw_take;
  assign w_have = w_held_q | w_take;
  assign write_fire = aw_have & w_have;
  assign write_addr = aw_held_q ? aw_addr_q : s_axil_awaddr[7:2];
  assign write_data = w_held_q ? w_data_q : s_axil_wdata[19:0];
  assign write_strb = w_held_q ? w_strb_q : s_axil_wstrb[2:0];

  assign aw_held_next = aw_have & ~write_fire;
  assign w_held_next = w_have & ~write_fire;
  assign b_valid_next = write_fire | (b_valid_q & ~s_axil_bready);

  always_ff @(posedge clk) begin
    if (aw_take)
      aw_addr_q <= s_axil_awaddr[7:2];
  end

  wse_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_take),
    .test_enable (test_enable),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data_q <= s_axil_wdata[19:0];
    w_strb_q <= s_axil_wstrb[2:0];
  end

  // Hold both channels off until the cycle after the response
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      b_valid_q <= 1'b0;
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      b_resp_q <= RESP_OKAY;
    end else begin
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      b_valid_q <= b_valid_next;
      aw_ready_q <= ~aw_held_next & ~b_valid_next;
      w_ready_q <= ~w_held_next & ~b_valid_next;
      if (write_fire)
        b_resp_q <= (start_write & ~start_ok) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // Core state sampled into axi_clk
  always_ff @(posedge clk) begin
    if (rst) begin
      alive_q <= 1'b0;
      held_q <= 2'd0;
      done_q <= 16'd0;
    end else begin
      alive_q <= core_alive;
      held_q <= held_count;
      done_q <= tiles_done;
    end
  end

  // Add a START sent last cycle that the core cannot show yet
  assign busy = alive_q & ((held_q != 2'd0) | start_pulse);
  assign queued = alive_q & ((held_q == 2'd2) | ((held_q == 2'd1) & start_pulse));

  // Decide on START
  assign settings_ok = (height_q != 16'd0) & (active_q != 3'd0) & (active_q <= 3'(STAGES));
  assign start_write = write_fire & (write_addr == ADDR_CTRL) & write_strb[0] & write_data[0];
  assign start_ok = alive_q & ~queued & settings_ok;
  assign status_write = write_fire & (write_addr == ADDR_STATUS) & write_strb[1];

  // A new event wins over a clear at the same edge. JOIN is held until the next
  // START because the core captures it with the settings, after the pulse.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pulse <= 1'b0;
      start_join <= 1'b0;
      rejected_q <= 1'b0;
      tlast_q <= 1'b0;
    end else begin
      start_pulse <= start_write & start_ok;
      if (start_write)
        start_join <= write_data[1];
      rejected_q <= (rejected_q & ~(status_write & write_data[8])) | (start_write & ~start_ok);
      tlast_q <= (tlast_q & ~(status_write & write_data[9])) | tlast_error;
    end
  end

  // Tile height
  wse_clock_gate u_height_gate (
    .clk         (clk),
    .enable      (rst | (write_fire & (write_addr == ADDR_HEIGHT))),
    .test_enable (test_enable),
    .gated_clk   (height_clk)
  );

  always_ff @(posedge height_clk) begin
    if (rst) begin
      height_q <= 16'd1;
    end else begin
      if (write_strb[0])
        height_q[7:0] <= write_data[7:0];
      if (write_strb[1])
        height_q[15:8] <= write_data[15:8];
    end
  end

  // Active stage count
  always_ff @(posedge clk) begin
    if (rst)
      active_q <= 3'(STAGES);
    else if (write_fire & (write_addr == ADDR_ACTIVE) & write_strb[0])
      active_q <= write_data[2:0];
  end

  // Coefficients and shifts
  for (genvar d = 0; d < 5; d++) begin : g_coef
    logic        coef_clk;
    logic [19:0] bits;

    wse_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (write_fire & (write_addr == ADDR_COEF + 6'(d)))),
      .test_enable (test_enable),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      if (rst) begin
        bits <= 20'd0;
      end else begin
        if (write_strb[0])
          bits[7:0] <= write_data[7:0];
        if (write_strb[1])
          bits[15:8] <= write_data[15:8];
        if (write_strb[2])
          bits[19:16] <= write_data[19:16];
      end
    end

    assign coef_read[d] = (read_address == ADDR_COEF + 6'(d)) ? {12'd0, bits} : 32'd0;
    assign coef[d*16 +: 16] = bits[15:0];
    assign shift[d*4 +: 4] = bits[19:16];
  end

  assign tile_height = height_q;
  assign active_s = active_q;

  // Read channel
  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign r_valid_next = ar_take | (r_valid_q & ~s_axil_rready);

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
      ar_ready_q <= 1'b0;
    end else begin
      r_valid_q <= r_valid_next;
      ar_ready_q <= ~r_valid_next;
    end
  end

  assign status_value = {done_q, 6'd0, tlast_q, rejected_q, 5'd0, ~alive_q, queued, busy};

  assign read_address = s_axil_araddr[7:2];

  always_comb begin
    case (read_address)
      ADDR_ID:     register_read = ID_VALUE;
      ADDR_STATUS: register_read = status_value;
      ADDR_HEIGHT: register_read = {16'd0, height_q};
      ADDR_ACTIVE: register_read = {29'd0, active_q};
      default:     register_read = 32'd0;
    endcase
  end

  assign read_value = register_read | coef_read[0] | coef_read[1] | coef_read[2] | coef_read[3] | coef_read[4];

  wse_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (ar_take),
    .test_enable (test_enable),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data_q <= read_value;
  end

endmodule
