// Round-robin arbiter with a one-hot pointer to the requester favoured next.
module rr_arbiter #(
  parameter N = 4
) (
  input          clk,
  input          rst_n,
  input  [N-1:0] request,
  input          enable,
  output [N-1:0] grant
);

  localparam [N-1:0] ONE = {{(N-1){1'b0}}, 1'b1};

  reg  [N-1:0] favoured;

  wire [N-1:0] upper       = request & ~(favoured - ONE);
  wire [N-1:0] upper_first = upper & (~upper + ONE);
  wire [N-1:0] any_first   = request & (~request + ONE);
  wire [N-1:0] pick        = (upper != {N{1'b0}}) ? upper_first : any_first;

  assign grant = enable ? pick : {N{1'b0}};

  always @(posedge clk) begin
    if (!rst_n) begin
      favoured <= ONE;
    end else if (grant != {N{1'b0}}) begin
      favoured <= {grant[N-2:0], grant[N-1]};
    end
  end

endmodule
