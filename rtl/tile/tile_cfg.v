// Ring-visible registers of the tile and its pair counters.
module tile_cfg #(
  parameter PAIR_PIPES = 4
) (
  input         clk,
  input         reset,
  input         scan_en,

  // register access from the port registers
  input         cfg_valid,
  input         cfg_write,
  input  [3:0]  cfg_addr,
  input  [31:0] cfg_wdata,
  output        cfg_ack,
  output [31:0] cfg_rdata,

  // thresholds to the pipelines
  output [9:0]  inner,
  output [9:0]  cutoff,

  // activity
  input         pair_issued,
  input  [2:0]  pairs_retired,
  input         pass_end
);

  localparam [7:0] REVISION = 8'd0;
  localparam [31:0] PIPES   = PAIR_PIPES;

  // ADDRESS DECODE
  localparam [3:0] ADDR_INNER   = 4'h0;
  localparam [3:0] ADDR_CUTOFF  = 4'h1;
  localparam [3:0] ADDR_PAIRS   = 4'h2;
  localparam [3:0] ADDR_ACTIVE  = 4'h3;
  localparam [3:0] ADDR_SPARE   = 4'h4;
  localparam [3:0] ADDR_INFO    = 4'h5;
  localparam [3:0] ADDR_SCRATCH = 4'h6;

  wire write_access = cfg_valid & cfg_write;
  wire clear_counts = write_access & ((cfg_addr == ADDR_PAIRS) | (cfg_addr == ADDR_ACTIVE));

  // The spare address reads 0 until the second inner-shell threshold is added there.
  wire [9:0] spare_threshold = 10'd0;

  // SETTINGS
  wire cfg_enable = cfg_valid | reset;
  wire cfg_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (cfg_enable),
    .test_enable (scan_en),
    .gclk        (cfg_clk)
  );

  reg [9:0]  inner_q;
  reg [9:0]  cutoff_q;
  reg [31:0] scratch_q;

  always @(posedge cfg_clk) begin
    if (reset) begin
      inner_q   <= 10'd0;
      cutoff_q  <= 10'd0;
      scratch_q <= 32'd0;
    end else if (write_access) begin
      if (cfg_addr == ADDR_INNER) begin
        inner_q <= cfg_wdata[9:0];
      end
      if (cfg_addr == ADDR_CUTOFF) begin
        cutoff_q <= cfg_wdata[9:0];
      end
      if (cfg_addr == ADDR_SCRATCH) begin
        scratch_q <= cfg_wdata;
      end
    end
  end

  // PAIR COUNTERS
  // ACTIVE follows a running count from the first pair issued, taken at each pair retired,
  // so that the cycles between the last pair and the END marker are not counted.
  reg        running;
  reg [31:0] pairs_q;
  reg [31:0] active_q;
  reg [31:0] window_q;

  wire        counting    = running | pair_issued;
  wire [31:0] window_next = window_q + 32'd1;

  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (pass_end) begin
      running <= 1'b0;
    end else if (pair_issued) begin
      running <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset | clear_counts) begin
      pairs_q  <= 32'd0;
      active_q <= 32'd0;
      window_q <= 32'd0;
    end else begin
      pairs_q <= pairs_q + {29'd0, pairs_retired};
      if (pairs_retired != 3'd0) begin
        active_q <= window_next;
      end
      if (counting) begin
        window_q <= window_next;
      end else begin
        window_q <= active_q;
      end
    end
  end

  // READ MUX
  reg [31:0] read_value;

  always @(*) begin
    case (cfg_addr)
      ADDR_INNER:   read_value = {22'd0, inner_q};
      ADDR_CUTOFF:  read_value = {22'd0, cutoff_q};
      ADDR_PAIRS:   read_value = pairs_q;
      ADDR_ACTIVE:  read_value = active_q;
      ADDR_SPARE:   read_value = {22'd0, spare_threshold};
      ADDR_INFO:    read_value = {16'd0, REVISION, PIPES[7:0]};
      ADDR_SCRATCH: read_value = scratch_q;
      default:      read_value = 32'd0;
    endcase
  end

  // RESPONSE
  reg        ack_q;
  reg [31:0] rdata_q;

  always @(posedge clk) begin
    if (reset) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= cfg_valid;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_valid) begin
      rdata_q <= cfg_write ? 32'd0 : read_value;
    end
  end

  // OUTPUTS
  assign cfg_ack   = ack_q;
  assign cfg_rdata = rdata_q;
  assign inner     = inner_q;
  assign cutoff    = cutoff_q;

endmodule
