// Clock-side half of the register ring: register decode, the tiles' register bus and the top registers.
module cfg_master (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              ready,
  input              request,
  input              reset_seen,
  input              req_write,
  input      [15:0]  req_addr,
  input      [31:0]  req_wdata,
  output reg         ack,
  output reg [1:0]   resp_status,
  output reg [31:0]  resp_data,
  output reg         in_reset,
  output reg [3:0]   cfg_valid,
  output reg         cfg_write,
  output reg [3:0]   cfg_addr,
  output reg [31:0]  cfg_wdata,
  input      [3:0]   cfg_ack,
  input      [127:0] cfg_rdata,
  input      [31:0]  status_value,
  output reg [3:0]   status_clear
);

  localparam [2:0] S_ARM    = 3'd0;
  localparam [2:0] S_IDLE   = 3'd1;
  localparam [2:0] S_DECODE = 3'd2;
  localparam [2:0] S_TILE   = 3'd3;
  localparam [2:0] S_ACK    = 3'd4;

  localparam [1:0] STATUS_DONE    = 2'd0;
  localparam [1:0] STATUS_NO_REG  = 2'd2;
  localparam [3:0] REG_INFO       = 4'd0;
  localparam [3:0] REG_STATUS     = 4'd1;
  localparam [3:0] REG_SCRATCH    = 4'd2;
  localparam [3:0] TILE_REG_INFO  = 4'd5;
  localparam [23:0] INFO_UPPER    = 24'h4d4601;

  wire        gclk;
  reg  [2:0]  state;
  reg         access_write;
  reg  [15:0] access_addr;
  reg  [31:0] access_wdata;
  reg  [31:0] scratch;

  // REQUEST GATE
  // in_reset rises with reset and stays high until the ring side has shown,
  // through its synchronizer and reset_seen, that it saw the flag; the flag
  // then falls, and the request line counts again once reset_seen has fallen
  // too. Each ring_clk edge at which the ring side sees the flag ends the
  // access in flight there with status 1, so a request that passes the gate
  // was raised after the ring side saw the reset end (interface, Resets).
  wire        request_open = request & !in_reset & !reset_seen;

  // DECODE
  // The top's INFO read is forwarded to tile 0, whose INFO register holds
  // the tiles' PAIR_PIPES, so the two can never disagree.
  wire [3:0]  target       = access_addr[15:12];
  wire [3:0]  offset       = access_addr[3:0];
  wire        address_bad  = (access_addr[11:4] != 8'd0) | (target > 4'd4);
  wire        top_target   = target == 4'd0;
  wire        info_read    = top_target & (offset == REG_INFO) & !access_write;
  wire        tile_access  = !top_target | info_read;
  wire [1:0]  tile_index   = top_target ? 2'd0 : target[1:0] - 2'd1;
  wire        tile_ack     = |(cfg_ack & (4'd1 << tile_index));
  wire [31:0] tile_rdata   = cfg_rdata[32*tile_index +: 32];
  wire [31:0] top_rdata    = (offset == REG_STATUS) ? status_value
                           : (offset == REG_SCRATCH) ? scratch : 32'd0;
  wire        accept       = (state == S_IDLE) & request_open & ready;

  // HANDSHAKE
  // After reset a request is taken only once the line has been seen low,
  // so an access raised before the reset is neither repeated nor answered.
  always @(posedge clk) begin
    if (!rst_n) begin
      state        <= S_ARM;
      ack          <= 1'b0;
      cfg_valid    <= 4'd0;
      status_clear <= 4'd0;
      scratch      <= 32'd0;
    end else begin
      cfg_valid    <= 4'd0;
      status_clear <= 4'd0;
      case (state)
        S_ARM: begin
          if (!request_open) begin
            state <= S_IDLE;
          end
        end
        S_IDLE: begin
          if (accept) begin
            state <= S_DECODE;
          end
        end
        S_DECODE: begin
          if (address_bad) begin
            ack   <= 1'b1;
            state <= S_ACK;
          end else if (tile_access) begin
            cfg_valid <= 4'd1 << tile_index;
            state     <= S_TILE;
          end else begin
            if (access_write & (offset == REG_STATUS)) begin
              status_clear <= access_wdata[3:0];
            end
            if (access_write & (offset == REG_SCRATCH)) begin
              scratch <= access_wdata;
            end
            ack   <= 1'b1;
            state <= S_ACK;
          end
        end
        S_TILE: begin
          if (tile_ack) begin
            ack   <= 1'b1;
            state <= S_ACK;
          end
        end
        default: begin
          if (!request_open) begin
            ack   <= 1'b0;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // IN-RESET FLAG
  // Set by reset and held until the ring side's view of it returns, so that
  // no pulse of rst_n, however short, passes unseen by the ring side.
  always @(posedge clk) begin
    in_reset <= !rst_n | (in_reset & !reset_seen);
  end

  // ACCESS AND RESPONSE REGISTERS
  // These are not reset: they change only for an accepted request, so a
  // response read across a reset of this side is never a reset value.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (accept | (state == S_DECODE) | (state == S_TILE)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    if (accept) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
    end
    if (state == S_DECODE) begin
      cfg_write <= access_write & !top_target;
      cfg_addr  <= top_target ? TILE_REG_INFO : offset;
      cfg_wdata <= access_wdata;
      if (address_bad) begin
        resp_status <= STATUS_NO_REG;
        resp_data   <= 32'd0;
      end else if (!tile_access) begin
        resp_status <= STATUS_DONE;
        resp_data   <= access_write ? 32'd0 : top_rdata;
      end
    end
    if ((state == S_TILE) & tile_ack) begin
      resp_status <= STATUS_DONE;
      if (access_write) begin
        resp_data <= 32'd0;
      end else if (top_target) begin
        resp_data <= {INFO_UPPER, tile_rdata[7:0]};
      end else begin
        resp_data <= tile_rdata;
      end
    end
  end

endmodule
