// Wave-stencil cascade engine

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

  // Enable copies per stage, equal to the NCOPY default of wse_stage
  localparam int STAGE_COPIES = 12;
  localparam int CONTROL_COPIES = 3;
  localparam int COPY_TILE = 0;
  localparam int COPY_INPUT = 1;
  localparam int COPY_OUTPUT = 2;

  logic                           core_rst_q;
  logic                           axi_rst_q;
  logic                           core_rst;
  logic                           axi_rst;

  logic [CONTROL_COPIES-1:0]      control_enable;
  logic [STAGES*STAGE_COPIES-1:0] stage_enable;

  logic                           start_pulse;
  logic                           start_join;
  logic [15:0]                    set_height;
  logic [2:0]                     set_active_s;
  logic [79:0]                    set_coef;
  logic [19:0]                    set_shift;

  logic                           run_start;
  logic                           follow;
  logic [15:0]                    tile_height;
  logic [2:0]                     active_s;
  logic [79:0]                    coef;
  logic [19:0]                    shift;
  logic [STAGES-1:0]              stage_on;
  logic [STAGES-1:0]              stage_last;
  logic                           tile_feed;
  logic                           tile_run;
  logic                           tile_drain;
  logic                           tile_at_last;
  logic                           tile_follow_ok;
  logic                           tile_last_pending;
  logic                           command_load;
  logic [1:0]                     held_count;
  logic [15:0]                    tiles_done;
  logic                           core_alive;

  logic                           in_ready;
  logic                           in_has_one;
  logic                           in_has_two;
  logic                           tlast_error;

  logic                           out_valid;
  logic                           out_last;
  logic                           out_fits_one;
  logic                           out_fits_two;
  logic                           out_empty;
  logic                           tile_done;

  logic                           push;
  logic [31:0]                    push_data;
  logic                           push_row_last;
  logic                           push_tile_last;

  logic                           aw_ready;
  logic                           w_ready;
  logic                           b_valid;
  logic                           ar_ready;
  logic                           r_valid;

  logic [STAGES:0][47:0]          chain;
  logic [STAGES-1:0]              stage_valid;
  logic [STAGES-1:0]              stage_row_last;
  logic [STAGES-1:0]              stage_tile_last;

  // Register the reset pins
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_q <= axi_rst_n;
  end

  assign core_rst = ~core_rst_q;
  assign axi_rst = ~axi_rst_q;

  // Gate the handshake outputs with the reset pins as well. The registered
  // reset comes one edge late, so without this gate a transfer could complete
  // at the first edge that samples the pin low.
  assign s_axis_tready = in_ready & core_rst_n;
  assign m_axis_tvalid = out_valid & core_rst_n;
  assign m_axis_tlast = out_last & core_rst_n;
  assign s_axil_awready = aw_ready & axi_rst_n;
  assign s_axil_wready = w_ready & axi_rst_n;
  assign s_axil_bvalid = b_valid & axi_rst_n;
  assign s_axil_arready = ar_ready & axi_rst_n;
  assign s_axil_rvalid = r_valid & axi_rst_n;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  wse_axil_regs #(
    .STAGES (STAGES)
  ) u_regs (
    .clk            (axi_clk),
    .rst            (axi_rst),
    .test_enable    (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rready  (s_axil_rready),
    .aw_ready       (aw_ready),
    .w_ready        (w_ready),
    .b_valid        (b_valid),
    .ar_ready       (ar_ready),
    .r_valid        (r_valid),
    .core_alive     (core_alive),
    .held_count     (held_count),
    .tiles_done     (tiles_done),
    .tlast_error    (tlast_error),
    .start_pulse    (start_pulse),
    .start_join     (start_join),
    .tile_height    (set_height),
    .active_s       (set_active_s),
    .coef           (set_coef),
    .shift          (set_shift)
  );

  wse_tile_ctrl #(
    .STAGES (STAGES)
  ) u_tile (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .enable            (control_enable[COPY_TILE]),
    .start_pulse       (start_pulse),
    .set_height        (set_height),
    .set_active_s      (set_active_s),
    .set_coef          (set_coef),
    .set_shift         (set_shift),
    .set_join          (start_join),
    .out_empty         (out_empty),
    .tile_done         (tile_done),
    .tile_last_push    (push_tile_last),
    .run_start         (run_start),
    .follow            (follow),
    .tile_height       (tile_height),
    .active_s          (active_s),
    .coef              (coef),
    .shift             (shift),
    .stage_on          (stage_on),
    .stage_last        (stage_last),
    .tile_feed         (tile_feed),
    .tile_run          (tile_run),
    .tile_drain        (tile_drain),
    .tile_at_last      (tile_at_last),
    .tile_follow_ok    (tile_follow_ok),
    .tile_last_pending (tile_last_pending),
    .command_load      (command_load),
    .held_count        (held_count),
    .tiles_done        (tiles_done),
    .core_alive        (core_alive)
  );

  wse_stall_ctrl #(
    .STAGES         (STAGES),
    .STAGE_COPIES   (STAGE_COPIES),
    .CONTROL_COPIES (CONTROL_COPIES)
  ) u_stall (
    .clk               (core_clk),
    .rst               (core_rst),
    .stage_on          (stage_on),
    .tile_feed         (tile_feed),
    .tile_drain        (tile_drain),
    .tile_at_last      (tile_at_last),
    .tile_follow_ok    (tile_follow_ok),
    .tile_last_pending (tile_last_pending),
    .tile_last_push    (push_tile_last),
    .in_has_one        (in_has_one),
    .in_has_two        (in_has_two),
    .out_fits_one      (out_fits_one),
    .out_fits_two      (out_fits_two),
    .control_enable    (control_enable),
    .stage_enable      (stage_enable)
  );

  wse_stream_in u_stream_in (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .ready          (in_ready),
    .enable         (control_enable[COPY_INPUT]),
    .feed           (tile_run),
    .command_load   (command_load),
    .command_height (set_height),
    .head_data      (chain[0]),
    .has_one        (in_has_one),
    .has_two        (in_has_two),
    .tlast_error    (tlast_error)
  );

  // Stage cascade
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    wse_stage #(
      .INDEX (s),
      .NCOPY (STAGE_COPIES)
    ) u_stage (
      .clk           (core_clk),
      .rst           (core_rst),
      .test_enable   (scan_en),
      .en            (stage_enable[s*STAGE_COPIES +: STAGE_COPIES]),
      .run_start     (run_start),
      .follow        (follow),
      .tile_height   (tile_height),
      .active_s      (active_s),
      .coef          (coef),
      .shift         (shift),
      .in_data       (chain[s]),
      .out_data      (chain[s+1]),
      .out_valid     (stage_valid[s]),
      .out_row_last  (stage_row_last[s]),
      .out_tile_last (stage_tile_last[s])
    );
  end

  wse_halo_trim #(
    .STAGES (STAGES)
  ) u_halo (
    .enable          (control_enable[COPY_OUTPUT]),
    .stage_last      (stage_last),
    .stage_data      (chain[STAGES:1]),
    .stage_valid     (stage_valid),
    .stage_row_last  (stage_row_last),
    .stage_tile_last (stage_tile_last),
    .push            (push),
    .push_data       (push_data),
    .push_row_last   (push_row_last),
    .push_tile_last  (push_tile_last)
  );

  wse_stream_out u_stream_out (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .push           (push),
    .push_data      (push_data),
    .push_row_last  (push_row_last),
    .push_tile_last (push_tile_last),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (out_valid),
    .m_axis_tlast   (out_last),
    .m_axis_tready  (m_axis_tready),
    .fits_one       (out_fits_one),
    .fits_two       (out_fits_two),
    .empty          (out_empty),
    .tile_done      (tile_done)
  );

endmodule
