// Carry-save reduction of equal-width rows to a few rows.
module csa_tree #(
  parameter ROWS     = 3,
  parameter WIDTH    = 8,
  parameter OUT_ROWS = 2     // more than 2 leaves the last levels to the next stage
) (
  input  [ROWS*WIDTH-1:0]     rows,
  output [OUT_ROWS*WIDTH-1:0] reduced
);

  // LEVEL SIZES
  function integer count_at;
    input integer level;
    integer step;
    integer count;
    begin
      count = ROWS;
      for (step = 0; step < 16; step = step + 1) begin
        if (step < level && count > OUT_ROWS) begin
          count = count - count / 3;
        end
      end
      count_at = count;
    end
  endfunction

  function integer base_at;
    input integer level;
    integer step;
    integer base;
    begin
      base = 0;
      for (step = 0; step < 16; step = step + 1) begin
        if (step < level) begin
          base = base + count_at(step);
        end
      end
      base_at = base;
    end
  endfunction

  function integer level_count;
    input integer unused_argument;
    integer step;
    integer levels;
    begin
      levels = 0;
      for (step = 0; step < 16; step = step + 1) begin
        if (count_at(step) > OUT_ROWS) begin
          levels = step + 1;
        end
      end
      level_count = levels;
    end
  endfunction

  localparam LEVELS = level_count(0);
  localparam TOTAL  = base_at(LEVELS) + count_at(LEVELS);
  localparam LAST   = base_at(LEVELS);

  wire [TOTAL*WIDTH-1:0] level_rows;

  assign level_rows[ROWS*WIDTH-1:0] = rows;

  // 3:2 COMPRESSOR LEVELS
  genvar level;
  genvar group;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      localparam IN_COUNT  = count_at(level);
      localparam IN_BASE   = base_at(level);
      localparam OUT_BASE  = base_at(level + 1);
      localparam GROUPS    = IN_COUNT / 3;
      localparam LEFT      = IN_COUNT - 3 * GROUPS;

      for (group = 0; group < GROUPS; group = group + 1) begin : g_group
        wire [WIDTH-1:0] a = level_rows[(IN_BASE + 3 * group) * WIDTH +: WIDTH];
        wire [WIDTH-1:0] b = level_rows[(IN_BASE + 3 * group + 1) * WIDTH +: WIDTH];
        wire [WIDTH-1:0] c = level_rows[(IN_BASE + 3 * group + 2) * WIDTH +: WIDTH];
        wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

        assign level_rows[(OUT_BASE + 2 * group) * WIDTH +: WIDTH] = a ^ b ^ c;
        assign level_rows[(OUT_BASE + 2 * group + 1) * WIDTH +: WIDTH] = {majority, 1'b0};
      end

      if (LEFT > 0) begin : g_pass
        assign level_rows[(OUT_BASE + 2 * GROUPS) * WIDTH +: LEFT * WIDTH] =
          level_rows[(IN_BASE + 3 * GROUPS) * WIDTH +: LEFT * WIDTH];
      end
    end
  endgenerate

  // OUTPUT ROWS
  localparam FINAL = count_at(LEVELS);

  assign reduced[FINAL*WIDTH-1:0] = level_rows[LAST*WIDTH +: FINAL*WIDTH];

  generate
    if (FINAL < OUT_ROWS) begin : g_pad
      assign reduced[OUT_ROWS*WIDTH-1:FINAL*WIDTH] = {((OUT_ROWS-FINAL)*WIDTH){1'b0}};
    end
  endgenerate

endmodule
