// Two-stage sum of three signed 16-bit squares as a 32-bit unsigned value.
module square_sum_pipe (
  input         clk,
  input  [15:0] dx,
  input  [15:0] dy,
  input  [15:0] dz,
  output [31:0] r2
);

  // Each square folds its symmetric products into 15 rows, and the three
  // sign corrections (2^16 - 2^31 each) are added as one constant row.
  localparam [31:0] CORRECTION = 32'h8003_0000;

  wire [47:0] axes = {dz, dy, dx};

  // FOLDED SQUARE ROWS
  wire [16*32-1:0] rows_x;
  wire [15*32-1:0] rows_y;
  wire [15*32-1:0] rows_z;
  wire [45*32-1:0] rows_all;

  genvar axis;
  genvar row;
  genvar position;
  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : g_axis
      wire [15:0] value = axes[16*axis +: 16];

      for (row = 0; row < 15; row = row + 1) begin : g_row
        for (position = 0; position < 32; position = position + 1) begin : g_bit
          if (position == 2 * row) begin : g_diagonal
            assign rows_all[(15*axis + row)*32 + position] = value[row];
          end else if (position >= 2 * row + 2 && position <= row + 15) begin : g_cross
            assign rows_all[(15*axis + row)*32 + position] = value[row] & value[position - row - 1];
          end else if (position == row + 16) begin : g_sign
            assign rows_all[(15*axis + row)*32 + position] = ~(value[15] & value[row]);
          end else if (row == 0 && position == 30) begin : g_top
            assign rows_all[(15*axis + row)*32 + position] = value[15];
          end else begin : g_zero
            assign rows_all[(15*axis + row)*32 + position] = 1'b0;
          end
        end
      end
    end
  endgenerate

  assign rows_x = {CORRECTION, rows_all[0 +: 15*32]};
  assign rows_y = rows_all[15*32 +: 15*32];
  assign rows_z = rows_all[30*32 +: 15*32];

  // FIRST STAGE TREES
  wire [63:0] reduced_x;
  wire [63:0] reduced_y;
  wire [63:0] reduced_z;

  csa_tree #(.ROWS(16), .WIDTH(32), .OUT_ROWS(2)) u_tree_x (.rows(rows_x), .reduced(reduced_x));
  csa_tree #(.ROWS(15), .WIDTH(32), .OUT_ROWS(2)) u_tree_y (.rows(rows_y), .reduced(reduced_y));
  csa_tree #(.ROWS(15), .WIDTH(32), .OUT_ROWS(2)) u_tree_z (.rows(rows_z), .reduced(reduced_z));

  reg [6*32-1:0] partial_rows;

  always @(posedge clk) begin
    partial_rows <= {reduced_z, reduced_y, reduced_x};
  end

  // SECOND STAGE TREE AND ADD
  wire [63:0] merged;

  csa_tree #(.ROWS(6), .WIDTH(32), .OUT_ROWS(2)) u_tree_merge (.rows(partial_rows), .reduced(merged));

  reg [31:0] r2_q;

  always @(posedge clk) begin
    r2_q <= merged[31:0] + merged[63:32];
  end

  assign r2 = r2_q;

endmodule
