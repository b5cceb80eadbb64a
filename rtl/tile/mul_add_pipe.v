// Two-stage multiply-add: partial products and carry-save tree, then the last level and the final add.
module mul_add_pipe #(
  parameter A_WIDTH  = 32,
  parameter B_WIDTH  = 16,
  parameter A_SIGNED = 1,
  parameter B_SIGNED = 1,
  parameter WIDTH    = 48,   // the sum wraps at this width
  parameter LOW      = 16,   // lowest result bit
  parameter COPIES   = 1,    // result registers, for fan-out
  parameter ADDEND   = 1,    // 0 leaves out the addend row
  parameter SPLIT    = 3     // rows registered between the stages, 3 or 4
) (
  input                  clk,
  input  [A_WIDTH-1:0]   a,
  input  [B_WIDTH-1:0]   b,
  input  [WIDTH-1:0]     addend,
  output [COPIES*(WIDTH-LOW)-1:0] result
);

  localparam ROWS = B_WIDTH + 1 + ADDEND;

  // Baugh-Wooley: negative partial product bits are inverted and their weights subtracted once.
  function [A_WIDTH-1:0] negative_mask;
    input integer row;
    integer column;
    reg a_top;
    reg b_top;
    begin
      negative_mask = {A_WIDTH{1'b0}};
      for (column = 0; column < A_WIDTH; column = column + 1) begin
        a_top = (A_SIGNED != 0) && (column == A_WIDTH - 1);
        b_top = (B_SIGNED != 0) && (row == B_WIDTH - 1);
        negative_mask[column] = a_top ^ b_top;
      end
    end
  endfunction

  function [WIDTH-1:0] correction;
    input integer unused_argument;
    integer row;
    integer column;
    reg [A_WIDTH-1:0] mask;
    reg [WIDTH-1:0] weight;
    begin
      correction = {WIDTH{1'b0}};
      for (row = 0; row < B_WIDTH; row = row + 1) begin
        mask = negative_mask(row);
        for (column = 0; column < A_WIDTH; column = column + 1) begin
          if (mask[column] && row + column < WIDTH) begin
            weight = {{(WIDTH-1){1'b0}}, 1'b1} << (row + column);
            correction = correction - weight;
          end
        end
      end
    end
  endfunction

  localparam [WIDTH-1:0] CORRECTION = correction(0);

  // PARTIAL PRODUCTS
  wire [ROWS*WIDTH-1:0] rows;

  genvar row;
  generate
    for (row = 0; row < B_WIDTH; row = row + 1) begin : g_row
      localparam [A_WIDTH-1:0] MASK = negative_mask(row);
      wire [A_WIDTH-1:0] partial  = (a & {A_WIDTH{b[row]}}) ^ MASK;
      wire [WIDTH-1:0]   extended = {{(WIDTH-A_WIDTH){1'b0}}, partial};

      assign rows[row*WIDTH +: WIDTH] = extended << row;
    end
  endgenerate

  assign rows[B_WIDTH*WIDTH +: WIDTH] = CORRECTION;

  generate
    if (ADDEND != 0) begin : g_addend
      assign rows[(B_WIDTH+1)*WIDTH +: WIDTH] = addend;
    end else begin : g_no_addend
      wire [WIDTH-1:0] unused_addend = addend;
    end
  endgenerate

  // CARRY-SAVE STAGE
  // SPLIT rows are registered, and their last levels run ahead of the final add.
  wire [SPLIT*WIDTH-1:0] tree_rows;

  csa_tree #(
    .ROWS     (ROWS),
    .WIDTH    (WIDTH),
    .OUT_ROWS (SPLIT)
  ) u_tree (
    .rows    (rows),
    .reduced (tree_rows)
  );

  reg [SPLIT*WIDTH-1:0] partial_rows;

  always @(posedge clk) begin
    partial_rows <= tree_rows;
  end

  // FINAL ADD STAGE
  wire [2*WIDTH-1:0] final_rows;

  csa_tree #(
    .ROWS     (SPLIT),
    .WIDTH    (WIDTH),
    .OUT_ROWS (2)
  ) u_last (
    .rows    (partial_rows),
    .reduced (final_rows)
  );

  wire [WIDTH-LOW-1:0] total_high;

  generate
    if (LOW > 0) begin : g_cut
      wire [LOW-1:0] unused_low;

      assign {total_high, unused_low} = final_rows[WIDTH-1:0] + final_rows[2*WIDTH-1:WIDTH];
    end else begin : g_full
      assign total_high = final_rows[WIDTH-1:0] + final_rows[2*WIDTH-1:WIDTH];
    end
  endgenerate

  reg [COPIES*(WIDTH-LOW)-1:0] result_q;

  always @(posedge clk) begin
    result_q <= {COPIES{total_high}};
  end

  assign result = result_q;

endmodule
