// Input stream FIFO

module wse_stream_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tready,
  output logic        ready,
  input  logic        enable,
  input  logic        feed,
  input  logic        command_load,
  input  logic [15:0] command_height,
  output logic [47:0] head_data,
  output logic        has_one,
  output logic        has_two,
  output logic        tlast_error
);

  localparam int DEPTH = 8;
  localparam int HALF = 24;

  logic                   ready_q;
  logic                   push;
  logic                   pop;
  logic [2:0]             write_ptr;
  logic [2:0]             read_ptr;
  logic [3:0]             count;
  logic [3:0]             count_keep;
  logic [3:0]             count_next;
  logic [16:0]            rows_owed;
  logic [16:0]            rows_add;
  logic                   pending;
  logic [15:0]            pending_height;
  logic                   row_taken;
  logic                   owe_one;
  logic                   credit_keep;
  logic                   credit_push;
  logic [DEPTH-1:0][47:0] entry_data;
  logic [6:0]             beat_col;
  logic                   beat_last;
  logic                   tlast_event;
  logic                   tlast_seen;

  // The port adds the reset pin gate, so push follows the port handshake
  // and no beat is taken as the pin falls
  assign ready = ready_q & ~rst;
  assign push = s_axis_tvalid & s_axis_tready;
  assign pop = enable & feed;

  // Storage, two gated halves per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;

    assign load = push & (write_ptr == 3'(i));

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic            gated_clk;
      logic [HALF-1:0] bits;

      wse_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        bits <= s_axis_tdata[h*HALF +: HALF];
      end

      assign entry_data[i][h*HALF +: HALF] = bits;
    end
  end

  // Zero the stage input while draining
  assign head_data = feed ? entry_data[read_ptr] : 48'd0;

  // Count the rows owed to the held commands. Every command brings whole rows,
  // so the beat credit is 128 times this count less the column count, and it
  // is above zero exactly when a row is owed. A finished row is taken off one
  // cycle late, which keeps s_axis_tvalid out of the adder. A new command's
  // height is registered before it is added, which keeps the path from the
  // axi_clk settings register out of the adder.
  always_ff @(posedge clk) begin
    if (command_load)
      pending_height <= command_height;
  end

  assign rows_add = pending ? {1'b0, pending_height} : 17'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_owed <= 17'd0;
      row_taken <= 1'b0;
      pending <= 1'b0;
    end else begin
      rows_owed <= rows_owed - 17'(row_taken) + rows_add;
      row_taken <= push & beat_last;
      pending <= command_load;
    end
  end

  // Credit left without and with a beat taken. A new or pending command owes
  // at least one row, so neither flag waits for the sum. Only a row's last beat
  // can use up the credit, and row_taken is always low in that cycle.
  assign owe_one = row_taken ? rows_owed[16:1] != 16'd0 : rows_owed != 17'd0;
  assign credit_keep = command_load | pending | owe_one;
  assign credit_push = command_load | pending | ~beat_last | (rows_owed[16:1] != 16'd0);

  // Track occupancy. The flags are formed for both outcomes of the handshake,
  // so that s_axis_tvalid only drives the last select.
  assign count_keep = count - 4'(pop);
  assign count_next = push ? count_keep + 4'd1 : count_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      ready_q <= 1'b0;
      has_one <= 1'b0;
      has_two <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 3'(push);
      read_ptr <= read_ptr + 3'(pop);
      count <= count_next;
      ready_q <= push ? (count_keep != 4'(DEPTH - 1)) & credit_push : (count_keep != 4'(DEPTH)) & credit_keep;
      has_one <= push | (count_keep != 4'd0);
      has_two <= push ? count_keep != 4'd0 : count_keep > 4'd1;
    end
  end

  // Check tlast against the beat count
  assign tlast_event = push & (s_axis_tlast ^ beat_last);

  // Count beats, and stretch an error over two cycles so that exactly one
  // axi_clk edge samples it
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_col <= 7'd0;
      beat_last <= 1'b0;
      tlast_seen <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      if (push) begin
        beat_col <= beat_col + 7'd1;
        beat_last <= beat_col == 7'd126;
      end
      tlast_seen <= tlast_event;
      tlast_error <= tlast_event | tlast_seen;
    end
  end

endmodule
