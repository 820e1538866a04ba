// Output stream FIFO

module wse_stream_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_row_last,
  input  logic        push_tile_last,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        fits_one,
  output logic        fits_two,
  output logic        empty,
  output logic        tile_done
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 34;

  logic                        valid_q;
  logic                        last_q;
  logic                        tile_last_q;
  logic                        many_q;
  logic [31:0]                 data_q;
  logic [2:0]                  write_ptr;
  logic [2:0]                  next_ptr;
  logic [3:0]                  count;
  logic [3:0]                  count_keep;
  logic [3:0]                  count_drop;
  logic [3:0]                  count_next;
  logic                        pop;
  logic                        load_head;
  logic [WIDTH-1:0]            push_entry;
  logic [WIDTH-1:0]            head_next;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic                        head_clk;

  assign m_axis_tvalid = valid_q & ~rst;
  assign m_axis_tlast = last_q & ~rst;
  assign m_axis_tdata = data_q;

  assign pop = m_axis_tvalid & m_axis_tready;
  assign push_entry = {push_tile_last, push_row_last, push_data};

  // Storage, one gated entry per slot
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic             gated_clk;
    logic [WIDTH-1:0] bits;

    assign load = push & (write_ptr == 3'(i));

    wse_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= push_entry;
    end

    assign entry_data[i] = bits;
  end

  // Refill the port register from the next entry or the push
  assign load_head = (push & empty) | (pop & (many_q | push));
  assign head_next = many_q ? entry_data[next_ptr] : push_entry;

  wse_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    data_q <= head_next[31:0];
  end

  // Track occupancy, with m_axis_tready only selecting the result
  assign count_keep = count + 4'(push);
  assign count_drop = count_keep - 4'd1;
  assign count_next = pop ? count_drop : count_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      next_ptr <= 3'd1;
      count <= 4'd0;
      valid_q <= 1'b0;
      many_q <= 1'b0;
      empty <= 1'b1;
      fits_one <= 1'b1;
      fits_two <= 1'b1;
    end else begin
      write_ptr <= write_ptr + 3'(push);
      next_ptr <= next_ptr + 3'(pop);
      count <= count_next;
      valid_q <= count_next != 4'd0;
      many_q <= count_next > 4'd1;
      empty <= count_next == 4'd0;
      fits_one <= count_next < 4'(DEPTH);
      fits_two <= count_next < 4'(DEPTH - 1);
    end
  end

  // Keep the marker bits known while the port is idle
  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= 1'b0;
      tile_last_q <= 1'b0;
    end else if (load_head) begin
      last_q <= head_next[32];
      tile_last_q <= head_next[33];
    end else if (pop) begin
      last_q <= 1'b0;
      tile_last_q <= 1'b0;
    end
  end

  assign tile_done = pop & tile_last_q;

endmodule
