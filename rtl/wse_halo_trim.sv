// Halo trim and output select

module wse_halo_trim #(
  parameter int STAGES = 3
) (
  input  logic                    enable,
  input  logic [STAGES-1:0]       stage_last,
  input  logic [STAGES-1:0][47:0] stage_data,
  input  logic [STAGES-1:0]       stage_valid,
  input  logic [STAGES-1:0]       stage_row_last,
  input  logic [STAGES-1:0]       stage_tile_last,
  output logic                    push,
  output logic [31:0]             push_data,
  output logic                    push_row_last,
  output logic                    push_tile_last
);

  logic [STAGES-1:0][31:0] data_hit;
  logic [31:0]             data_sel;
  logic                    valid_sel;
  logic                    row_last_sel;
  logic                    tile_last_sel;

  // Pick the last active stage
  for (genvar s = 0; s < STAGES; s++) begin : g_select
    assign data_hit[s] = stage_last[s] ? stage_data[s][31:0] : 32'd0;
  end

  always_comb begin
    data_sel = 32'd0;
    for (int s = 0; s < STAGES; s++)
      data_sel = data_sel | data_hit[s];
  end

  assign valid_sel = |(stage_last & stage_valid);
  assign row_last_sel = |(stage_last & stage_row_last);
  assign tile_last_sel = |(stage_last & stage_tile_last);

  // Push only in enabled cycles, when the register shows a new point
  assign push = enable & valid_sel;
  assign push_data = data_sel;
  assign push_row_last = row_last_sel;
  assign push_tile_last = enable & tile_last_sel;

endmodule
