// Force and density sums of the atoms in flight, two sets per pipeline.
module pair_accum #(
  parameter PAIR_PIPES    = 4,
  parameter CONTROL_DELAY = 12     // broadcast register to stage A
) (
  input                       clk,
  input                       reset,
  input                       scan_en,

  // stage A terms
  input  [PAIR_PIPES-1:0]     lane_valid,
  input  [PAIR_PIPES-1:0]     lane_fast,
  input  [PAIR_PIPES-1:0]     lane_slow,
  input  [PAIR_PIPES-1:0]     lane_set,
  input  [96*PAIR_PIPES-1:0]  lane_term,     // {x, y, z}, density in z

  // group control at the broadcast register
  input                       bus_last,
  input                       bus_end,
  input                       bus_set,

  // drain side
  input  [1:0]                clear_set,
  input  [1:0]                read_lane,
  input                       read_set,
  input                       read_slow,
  output [95:0]               read_data,
  output                      group_done,
  output                      group_done_set,
  output                      pass_end,
  output [2:0]                pairs_retired
);

  // CONTROL DELAY LINE
  reg [CONTROL_DELAY-1:0] last_line;
  reg [CONTROL_DELAY-1:0] end_line;
  reg [CONTROL_DELAY-1:0] set_line;

  always @(posedge clk) begin
    if (reset) begin
      last_line <= {CONTROL_DELAY{1'b0}};
      end_line  <= {CONTROL_DELAY{1'b0}};
    end else begin
      last_line <= {last_line[CONTROL_DELAY-2:0], bus_last};
      end_line  <= {end_line[CONTROL_DELAY-2:0], bus_end};
    end
  end

  always @(posedge clk) begin
    set_line <= {set_line[CONTROL_DELAY-2:0], bus_set};
  end

  wire set_a = set_line[CONTROL_DELAY-1];

  // LANE SUMS
  wire [4*96-1:0] lane_read;
  wire            clear_any = reset | clear_set[0] | clear_set[1];

  genvar lane;
  generate
    for (lane = 0; lane < PAIR_PIPES; lane = lane + 1) begin : g_lane
      wire        fast  = lane_fast[lane];
      wire        slow  = lane_slow[lane];
      wire [95:0] term  = lane_term[96*lane +: 96];
      wire        set_lane = lane_set[lane];
      wire        lane_clk;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (fast | slow | clear_any),
        .test_enable (scan_en),
        .gclk        (lane_clk)
      );

      reg [95:0] fast0;
      reg [95:0] slow0;
      reg [95:0] fast1;
      reg [95:0] slow1;

      // One adder for each speed keeps the sums behind a 2:1 set select.
      wire [95:0] fast_sum = set_lane ? fast1 : fast0;
      wire [95:0] slow_sum = set_lane ? slow1 : slow0;
      wire [95:0] fast_total;
      wire [95:0] slow_total;

      assign fast_total[95:64] = fast_sum[95:64] + term[95:64];
      assign fast_total[63:32] = fast_sum[63:32] + term[63:32];
      assign fast_total[31:0]  = fast_sum[31:0]  + term[31:0];
      assign slow_total[95:64] = slow_sum[95:64] + term[95:64];
      assign slow_total[63:32] = slow_sum[63:32] + term[63:32];
      assign slow_total[31:0]  = slow_sum[31:0]  + term[31:0];

      always @(posedge lane_clk) begin
        if (reset | clear_set[0]) begin
          fast0 <= 96'd0;
          slow0 <= 96'd0;
        end else if (~set_lane) begin
          if (fast) begin
            fast0 <= fast_total;
          end
          if (slow) begin
            slow0 <= slow_total;
          end
        end
        if (reset | clear_set[1]) begin
          fast1 <= 96'd0;
          slow1 <= 96'd0;
        end else if (set_lane) begin
          if (fast) begin
            fast1 <= fast_total;
          end
          if (slow) begin
            slow1 <= slow_total;
          end
        end
      end

      assign lane_read[96*lane +: 96] = read_set ? (read_slow ? slow1 : fast1) : (read_slow ? slow0 : fast0);
    end

    for (lane = PAIR_PIPES; lane < 4; lane = lane + 1) begin : g_absent
      assign lane_read[96*lane +: 96] = 96'd0;
    end
  endgenerate

  // READ PORT
  assign read_data = lane_read[96*read_lane +: 96];

  // RETIRED PAIRS
  reg [2:0] retired;
  integer   count;

  always @(*) begin
    retired = 3'd0;
    for (count = 0; count < PAIR_PIPES; count = count + 1) begin
      retired = retired + {2'd0, lane_valid[count]};
    end
  end

  // OUTPUTS
  assign group_done     = last_line[CONTROL_DELAY-1];
  assign group_done_set = set_a;
  assign pass_end       = end_line[CONTROL_DELAY-1];
  assign pairs_retired  = retired;

endmodule
