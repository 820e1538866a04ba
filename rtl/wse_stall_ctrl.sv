// Global enable and copies

module wse_stall_ctrl #(
  parameter int STAGES = 3,
  parameter int STAGE_COPIES = 12,
  parameter int CONTROL_COPIES = 3
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [STAGES-1:0]              stage_on,
  input  logic                           tile_feed,
  input  logic                           tile_drain,
  input  logic                           tile_at_last,
  input  logic                           tile_follow_ok,
  input  logic                           tile_last_pending,
  input  logic                           tile_last_push,
  input  logic                           in_has_one,
  input  logic                           in_has_two,
  input  logic                           out_fits_one,
  input  logic                           out_fits_two,
  output logic [CONTROL_COPIES-1:0]      control_enable,
  output logic [STAGES*STAGE_COPIES-1:0] stage_enable
);

  (* keep *) logic root;

  logic in_ready;
  logic out_room;
  logic feed_next;
  logic drain_next;
  logic enable_next;

  // Count the point granted last cycle as already taken
  assign in_ready = root ? in_has_two : in_has_one;

  // Leave room for the push that may be in flight
  assign out_room = root ? out_fits_two : out_fits_one;

  // Feed input points, or start the drain after the last one
  assign feed_next = tile_feed & (in_ready | (root & tile_at_last & ~tile_follow_ok));

  // Drain until the last tile-last point is pushed
  assign drain_next = tile_drain & ~(tile_last_push & tile_last_pending);

  assign enable_next = out_room & (feed_next | drain_next);

  // Register the root. Yosys merges flops with equal inputs and keeps a register
  // only when its process carries the keep attribute, so every copy has it there.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      root <= 1'b0;
    else
      root <= enable_next;
  end

  // Copy for each control unit
  for (genvar c = 0; c < CONTROL_COPIES; c++) begin : g_control
    (* keep *) logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        copy <= 1'b0;
      else
        copy <= enable_next;
    end

    assign control_enable[c] = copy;
  end

  // Copy group for each stage, closed beyond ACTIVE_S
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    for (genvar c = 0; c < STAGE_COPIES; c++) begin : g_copy
      (* keep *) logic copy;

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst)
          copy <= 1'b0;
        else
          copy <= enable_next & stage_on[s];
      end

      assign stage_enable[s*STAGE_COPIES+c] = copy;
    end
  end

endmodule
