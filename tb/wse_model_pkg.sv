// Stencil engine reference model
package wse_model_pkg;

  localparam int COLUMNS = 128;
  localparam int STAGE_LAG = 4 * COLUMNS + 4;
  localparam int STAGE_DEPTH = 12;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_HEIGHT = 8'h0C;
  localparam logic [7:0] ADDR_ACTIVE = 8'h10;
  localparam logic [7:0] ADDR_COEF0 = 8'h14;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_JOIN = 32'h2;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  typedef struct packed {
    logic [15:0]      height;
    logic [2:0]       active;
    logic [4:0][15:0] coef;
    logic [4:0][3:0]  shift;
  } settings_t;

  // Cascade latency from first accepted beat to first offered beat
  function automatic int cascade_latency(int active);
    return active * (STAGE_LAG + STAGE_DEPTH) + 4 * active + 3;
  endfunction

  // Zero-input cycles that push a tile's last output point out of the pipeline
  function automatic int drain_cycles(int active);
    return active * (4 * COLUMNS + STAGE_DEPTH);
  endfunction

  function automatic int row_beats(int active);
    return COLUMNS - 8 * active;
  endfunction

  function automatic longint clamp(longint value, int bits, output logic high, output logic low);
    longint top;
    longint bottom;
    top = (longint'(1) <<< (bits - 1)) - 1;
    bottom = -(longint'(1) <<< (bits - 1));
    high = value > top;
    low = value < bottom;
    if (high)
      return top;
    if (low)
      return bottom;
    return value;
  endfunction

  // Sum of shifted products before rounding
  function automatic longint stencil_sum(input settings_t settings, input logic [4:0][17:0] sums);
    longint accumulator;
    longint product;
    accumulator = 0;
    for (int d = 0; d < 5; d++) begin
      product = longint'($signed(settings.coef[d])) * longint'($signed(sums[d]));
      accumulator += product >>> settings.shift[d];
    end
    return accumulator;
  endfunction

  // One point update, bit-exact
  // Flags are {p low, p high, L low, L high}.
  function automatic logic [15:0] update_point(
      input settings_t        settings,
      input logic [4:0][17:0] sums,
      input logic [15:0]      centre,
      input logic [15:0]      previous,
      input logic [15:0]      velocity,
      output logic [3:0]      flags);
    longint accumulator;
    longint level;
    longint scaled;
    longint term;
    longint result;
    logic   level_high;
    logic   level_low;
    logic   point_high;
    logic   point_low;

    accumulator = stencil_sum(settings, sums);
    level = clamp((accumulator + 2048) >>> 12, 20, level_high, level_low);

    scaled = longint'(velocity) * level;
    term = (scaled + 32768) >>> 16;

    result = 2 * longint'($signed(centre)) - longint'($signed(previous)) + term;
    result = clamp(result, 16, point_high, point_low);

    flags = {point_low, point_high, level_low, level_high};
    return result[15:0];
  endfunction

  function automatic logic [31:0] coef_register(settings_t settings, int d);
    return {12'b0, settings.shift[d], settings.coef[d]};
  endfunction

  // Eighth-order Laplacian set
  function automatic settings_t laplacian(int height, int active);
    settings_t settings;
    settings.height = 16'(height);
    settings.active = 3'(active);
    settings.coef[0] = -16'sd23324;
    settings.shift[0] = 4'd0;
    settings.coef[1] = 16'sd26214;
    settings.shift[1] = 4'd2;
    settings.coef[2] = -16'sd26214;
    settings.shift[2] = 4'd5;
    settings.coef[3] = 16'sd26631;
    settings.shift[3] = 4'd8;
    settings.coef[4] = -16'sd14980;
    settings.shift[4] = 4'd11;
    return settings;
  endfunction

endpackage
