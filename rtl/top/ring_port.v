// Ring-clock half of the register ring: request and response words and the request handshake.
module ring_port (
  input             ring_clk,
  input             rst_n,
  input             scan_en,
  input             ring_in_valid,
  input      [31:0] ring_in_data,
  output            ring_out_valid,
  output reg [31:0] ring_out_data,
  output reg        request,
  output reg        req_write,
  output reg [15:0] req_addr,
  output reg [31:0] req_wdata,
  input             ack,
  input             clk_in_reset,
  input      [1:0]  resp_status,
  input      [31:0] resp_data
);

  localparam [2:0] S_IDLE    = 3'd0;
  localparam [2:0] S_DATA    = 3'd1;
  localparam [2:0] S_ISSUE   = 3'd2;
  localparam [2:0] S_HEADER  = 3'd3;
  localparam [2:0] S_PAYLOAD = 3'd4;

  localparam [1:0] STATUS_RESET = 2'd1;

  wire       gclk;
  reg  [2:0] state;
  reg        failed;                // the clock side was seen in reset
  reg        out_valid;
  reg [31:0] reply_data;

  // HANDSHAKE
  // A request is raised only once the acknowledge of the previous one has
  // fallen, which also covers an acknowledge left high by a ring reset.
  wire       abort    = failed | clk_in_reset;
  wire       complete = request & ack;
  wire       finish   = (state == S_ISSUE) & (abort | complete);

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      state     <= S_IDLE;
      request   <= 1'b0;
      failed    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (ring_in_valid) begin
            state <= S_DATA;
          end
        end
        S_DATA: begin
          failed <= clk_in_reset;
          if (ring_in_valid) begin
            state <= S_ISSUE;
          end else begin
            state <= S_IDLE;
          end
        end
        S_ISSUE: begin
          if (abort | complete) begin
            request   <= 1'b0;
            out_valid <= 1'b1;
            state     <= S_HEADER;
          end else if (!request & !ack) begin
            request <= 1'b1;
          end
        end
        S_HEADER: begin
          state <= S_PAYLOAD;
        end
        default: begin
          out_valid <= 1'b0;
          state     <= S_IDLE;
        end
      endcase
    end
  end

  // REQUEST AND RESPONSE WORDS
  // The request fields change only while the request line is low, and the
  // response is read only after the acknowledge has been synchronized.
  clock_gate u_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid | (state != S_IDLE)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    if ((state == S_IDLE) & ring_in_valid) begin
      req_write <= ring_in_data[31];
      req_addr  <= ring_in_data[15:0];
    end
    if ((state == S_DATA) & ring_in_valid) begin
      req_wdata <= ring_in_data;
    end
    if (finish) begin
      ring_out_data <= {abort ? STATUS_RESET : resp_status, 14'd0, req_addr};
      reply_data    <= abort ? 32'd0 : resp_data;
    end
    if (state == S_HEADER) begin
      ring_out_data <= reply_data;
    end
  end

  assign ring_out_valid = out_valid & rst_n;

endmodule
