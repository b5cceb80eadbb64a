// Drain of finished sums and pass ends toward the top, on drain credits.
module tile_drain #(
  parameter PAIR_PIPES = 4
) (
  input                       clk,
  input                       reset,
  input                       scan_en,

  // events in stage A
  input                       group_done,
  input                       group_done_set,
  input                       pass_end,

  // group descriptions
  input  [2*PAIR_PIPES-1:0]   set_mask,
  input  [16*PAIR_PIPES-1:0]  set_slots,
  input  [2*PAIR_PIPES-1:0]   set_species,
  input  [1:0]                set_pass,
  input  [1:0]                set_far,
  input                       end_pass,
  input                       end_far,

  // accumulator read port
  output [1:0]                read_lane,
  output                      read_set,
  output                      read_slow,
  input  [95:0]               read_data,

  // releases
  output [1:0]                set_free,
  output                      end_free,

  // drain port
  input                       drn_credit,
  output                      drn_valid,
  output [127:0]              drn_data
);

  localparam CREDITS = 5'd16;

  // EVENT QUEUE
  // Entry: {end, set}. At most two groups and one END are outstanding.
  reg [1:0] events [0:3];
  reg [1:0] event_write;
  reg [1:0] event_read;
  reg [2:0] event_count;

  wire event_push = group_done | pass_end;
  wire event_pop;

  always @(posedge clk) begin
    if (event_push) begin
      events[event_write] <= {pass_end, group_done_set};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      event_write <= 2'd0;
      event_read  <= 2'd0;
      event_count <= 3'd0;
    end else begin
      if (event_push) begin
        event_write <= event_write + 2'd1;
      end
      if (event_pop) begin
        event_read <= event_read + 2'd1;
      end
      if (event_push & ~event_pop) begin
        event_count <= event_count + 3'd1;
      end else if (event_pop & ~event_push) begin
        event_count <= event_count - 3'd1;
      end
    end
  end

  wire [1:0] head_event = events[event_read];

  // DRAIN SEQUENCE
  reg                  active;
  reg                  current_end;
  reg                  current_set;
  reg                  slow_phase;
  reg [PAIR_PIPES-1:0] remaining;
  reg [4:0]            credits;

  wire [PAIR_PIPES-1:0] mask_of_head = head_event[0] ? set_mask[PAIR_PIPES +: PAIR_PIPES] : set_mask[0 +: PAIR_PIPES];
  wire                  current_far  = set_far[current_set];
  wire                  current_pass = set_pass[current_set];
  wire                  can_send     = (credits != 5'd0);

  reg [PAIR_PIPES-1:0] lowest;
  reg [1:0]            lowest_lane;
  integer              search;

  always @(*) begin
    lowest      = {PAIR_PIPES{1'b0}};
    lowest_lane = 2'd0;
    for (search = PAIR_PIPES - 1; search >= 0; search = search - 1) begin
      if (remaining[search]) begin
        lowest      = {PAIR_PIPES{1'b0}};
        lowest[search] = 1'b1;
        lowest_lane = search[1:0];
      end
    end
  end

  wire                  group_idle  = active & ~current_end & (remaining == {PAIR_PIPES{1'b0}});
  wire                  send_end    = active & current_end & can_send;
  wire                  send_sum    = active & ~current_end & ~group_idle & can_send;
  wire                  send        = send_end | send_sum;
  wire                  lane_done   = send_sum & ~slow_phase;
  wire [PAIR_PIPES-1:0] left_after  = remaining & ~lowest;
  wire                  group_final = group_idle | (lane_done & (left_after == {PAIR_PIPES{1'b0}}));

  assign event_pop = send_end | group_final;

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (~active) begin
      active <= (event_count != 3'd0);
    end else if (event_pop) begin
      active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (~active) begin
      current_end <= head_event[1];
      current_set <= head_event[0];
      remaining   <= mask_of_head;
      slow_phase  <= set_far[head_event[0]];
    end else if (send_sum) begin
      if (slow_phase) begin
        slow_phase <= 1'b0;
      end else begin
        remaining  <= left_after;
        slow_phase <= current_far;
      end
    end
  end

  // CREDITS
  always @(posedge clk) begin
    if (reset) begin
      credits <= CREDITS;
    end else if (send & ~drn_credit) begin
      credits <= credits - 5'd1;
    end else if (drn_credit & ~send) begin
      credits <= credits + 5'd1;
    end
  end

  // DRAIN WORD
  wire [31:0] slots_of_set;
  wire [3:0]  species_of_set;

  assign slots_of_set[8*PAIR_PIPES-1:0] = current_set ? set_slots[8*PAIR_PIPES +: 8*PAIR_PIPES] : set_slots[0 +: 8*PAIR_PIPES];
  assign species_of_set[PAIR_PIPES-1:0] = current_set ? set_species[PAIR_PIPES +: PAIR_PIPES] : set_species[0 +: PAIR_PIPES];

  generate
    if (PAIR_PIPES < 4) begin : g_absent
      assign slots_of_set[31:8*PAIR_PIPES] = {(32-8*PAIR_PIPES){1'b0}};
      assign species_of_set[3:PAIR_PIPES]  = {(4-PAIR_PIPES){1'b0}};
    end
  endgenerate
  wire [7:0]              word_slot      = slots_of_set[8*lowest_lane +: 8];
  wire                    word_species   = species_of_set[lowest_lane];
  wire [3:0]              word_type      = current_pass ? 4'd2 : 4'd1;
  wire [127:0]            sum_word       = {word_type, slow_phase, word_slot, word_species, 18'd0, read_data};
  wire [127:0]            end_word       = {4'd3, end_pass, end_far, 122'd0};

  wire drain_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (drain_clk)
  );

  reg         drn_valid_q;
  reg [127:0] drn_data_q;

  always @(posedge clk) begin
    if (reset) begin
      drn_valid_q <= 1'b0;
    end else begin
      drn_valid_q <= send;
    end
  end

  always @(posedge drain_clk) begin
    drn_data_q <= current_end ? end_word : sum_word;
  end

  // SET RELEASE
  // Registered, because the release clears every sum of the set.
  reg [1:0] set_free_q;

  always @(posedge clk) begin
    if (reset) begin
      set_free_q <= 2'b00;
    end else begin
      set_free_q <= {group_final & current_set, group_final & ~current_set};
    end
  end

  // OUTPUTS
  assign read_lane = lowest_lane;
  assign read_set  = current_set;
  assign read_slow = slow_phase;
  assign set_free  = set_free_q;
  assign end_free  = send_end;
  assign drn_valid = drn_valid_q;
  assign drn_data  = drn_data_q;

endmodule
