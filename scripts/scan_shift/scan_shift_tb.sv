// Scan chain shift test

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int PERIOD = 5;
  localparam int COMPARED = 96;

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  wse_engine dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (1'b0),
    .axi_rst_n      (1'b0),
    .s_axis_tdata   (48'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks run at the shift rate, in phase
  always #(PERIOD / 2.0) begin
    core_clk = ~core_clk;
    axi_clk = ~axi_clk;
  end

  // Pseudo-random bits, a different sequence on each chain
  localparam int LONGEST = max_length();
  localparam int EDGES = LONGEST + COMPARED;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_length(chain) > longest)
        longest = chain_length(chain);
    return longest;
  endfunction

  logic pattern [CHAINS][EDGES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hace1 ^ (16'(chain) << 4);
      for (int bit_index = 0; bit_index < EDGES; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  // Shift: drive bit k before rising edge k + 1, read the chain end after each edge
  int mismatches [CHAINS];
  int compared [CHAINS];
  int unknown [CHAINS];
  int wrong = 0;
  int checked = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      unknown[chain] = 0;
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, LONGEST, EDGES);

    for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][edge_index - 1];
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        logic expected;

        offset = edge_index - chain_length(chain);
        if (offset < 0 || offset >= COMPARED)
          continue;
        expected = pattern[chain][offset] ^ chain_inverts(chain);
        compared[chain]++;
        if ($isunknown(scan_out[chain]))
          unknown[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, edge_index,
                     scan_out[chain], expected);
        end
      end
      if (edge_index % 500 == 0)
        $display("scan_shift: %0d of %0d cycles", edge_index, EDGES);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift: chain %0d: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown", chain,
               chain_length(chain), chain_inverts(chain) ? "inverting" : "not inverting", compared[chain],
               mismatches[chain], unknown[chain]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong += mismatches[chain];
      checked += compared[chain];
    end
    if (wrong == 0 && checked == CHAINS * COMPARED)
      $display("scan_shift: RESULT PASS");
    else
      $display("scan_shift: RESULT FAIL");
    $finish;
  end

endmodule
