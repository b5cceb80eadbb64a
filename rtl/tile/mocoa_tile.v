// Pair tile of the force engine.
module mocoa_tile #(
  parameter PAIR_PIPES = 4
) (
  input          clk,
  input          rst_n,

  input          ld_valid,
  input  [127:0] ld_data,

  input          cmd_valid,
  input  [127:0] cmd_data,
  output         cmd_credit,

  input          cfg_valid,
  input          cfg_write,
  input  [3:0]   cfg_addr,
  input  [31:0]  cfg_wdata,
  output         cfg_ack,
  output [31:0]  cfg_rdata,

  output         drn_valid,
  output [127:0] drn_data,
  input          drn_credit,

  input          scan_en,
  input          test_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // Broadcast register to stage A: J, D, Q1, Q2, C, T, L1, L2, S1, S2, M1, M2.
  localparam CONTROL_DELAY = 12;

  // PORT REGISTERS
  // Valid inputs are captured without reset, so a word is taken in every cycle in which
  // rst_n is high at the pin; the logic behind them ignores them while in reset.
  reg         rst_n_q;
  reg         ld_valid_q;
  reg [127:0] ld_data_q;
  reg         cmd_valid_q;
  reg [127:44] cmd_data_q;
  reg         cfg_valid_q;
  reg         cfg_write_q;
  reg [3:0]   cfg_addr_q;
  reg [31:0]  cfg_wdata_q;
  reg         drn_credit_q;
  reg         cmd_credit_q;

  always @(posedge clk) begin
    rst_n_q      <= rst_n;
    ld_valid_q   <= ld_valid;
    cmd_valid_q  <= cmd_valid;
    cfg_valid_q  <= cfg_valid;
    drn_credit_q <= drn_credit;
  end

  always @(posedge clk) begin
    ld_data_q   <= ld_data;
    cmd_data_q  <= cmd_data[127:44];
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  wire reset = ~rst_n_q;

  wire ld_accept   = ld_valid_q & ~reset;
  wire cmd_accept  = cmd_valid_q & ~reset;
  wire cfg_accept  = cfg_valid_q & ~reset;
  wire credit_back = drn_credit_q & ~reset;

  // Command bits 43:0 are reserved, and the scan ports are stitched after placement.
  wire [43:0] unused_command_bits = cmd_data[43:0];
  wire [8:0]  unused_test_inputs  = {test_mode, scan_in};

  // PAIR ISSUE
  wire                      cmd_pop;
  wire [1:0]                set_free;
  wire                      end_free;
  wire [PAIR_PIPES-1:0]     bus_valid;
  wire                      bus_first;
  wire                      bus_last;
  wire                      bus_end;
  wire                      bus_set;
  wire [23:0]               bus_x;
  wire [23:0]               bus_y;
  wire [23:0]               bus_z;
  wire                      bus_species;
  wire [31:0]               bus_fprime;
  wire [9:0]                bus_index;
  wire                      bus_pass;
  wire                      bus_far;
  wire [PAIR_PIPES-1:0]     load_valid;
  wire [23:0]               load_x;
  wire [23:0]               load_y;
  wire [23:0]               load_z;
  wire                      load_species;
  wire [31:0]               load_fprime;
  wire [7:0]                load_slot;
  wire                      coef_write;
  wire [7:0]                coef_addr;
  wire [63:0]               coef_data;
  wire [2*PAIR_PIPES-1:0]   set_mask;
  wire [16*PAIR_PIPES-1:0]  set_slots;
  wire [2*PAIR_PIPES-1:0]   set_species;
  wire [1:0]                set_pass;
  wire [1:0]                set_far;
  wire                      end_pass;
  wire                      end_far;
  wire                      pair_issued;

  pair_issue #(
    .PAIR_PIPES (PAIR_PIPES)
  ) u_issue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .ld_valid     (ld_accept),
    .ld_data      (ld_data_q),
    .cmd_valid    (cmd_accept),
    .cmd_data     (cmd_data_q),
    .cmd_pop      (cmd_pop),
    .set_free     (set_free),
    .end_free     (end_free),
    .bus_valid    (bus_valid),
    .bus_first    (bus_first),
    .bus_last     (bus_last),
    .bus_end      (bus_end),
    .bus_set      (bus_set),
    .bus_x        (bus_x),
    .bus_y        (bus_y),
    .bus_z        (bus_z),
    .bus_species  (bus_species),
    .bus_fprime   (bus_fprime),
    .bus_index    (bus_index),
    .bus_pass     (bus_pass),
    .bus_far      (bus_far),
    .load_valid   (load_valid),
    .load_x       (load_x),
    .load_y       (load_y),
    .load_z       (load_z),
    .load_species (load_species),
    .load_fprime  (load_fprime),
    .load_slot    (load_slot),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .set_mask     (set_mask),
    .set_slots    (set_slots),
    .set_species  (set_species),
    .set_pass     (set_pass),
    .set_far      (set_far),
    .end_pass     (end_pass),
    .end_far      (end_far),
    .pair_issued  (pair_issued)
  );

  always @(posedge clk) begin
    if (reset) begin
      cmd_credit_q <= 1'b0;
    end else begin
      cmd_credit_q <= cmd_pop;
    end
  end

  // TILE REGISTERS
  wire [9:0] inner;
  wire [9:0] cutoff;
  wire [2:0] pairs_retired;
  wire       pass_end;

  tile_cfg #(
    .PAIR_PIPES (PAIR_PIPES)
  ) u_cfg (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_accept),
    .cfg_write     (cfg_write_q),
    .cfg_addr      (cfg_addr_q),
    .cfg_wdata     (cfg_wdata_q),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .inner         (inner),
    .cutoff        (cutoff),
    .pair_issued   (pair_issued),
    .pairs_retired (pairs_retired),
    .pass_end      (pass_end)
  );

  // PAIR PIPELINES
  wire [PAIR_PIPES-1:0]    lane_valid;
  wire [PAIR_PIPES-1:0]    lane_fast;
  wire [PAIR_PIPES-1:0]    lane_slow;
  wire [PAIR_PIPES-1:0]    lane_set;
  wire [96*PAIR_PIPES-1:0] lane_term;

  genvar lane;
  generate
    for (lane = 0; lane < PAIR_PIPES; lane = lane + 1) begin : g_pipe
      pair_pipe u_pipe (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .bus_valid    (bus_valid[lane]),
        .bus_first    (bus_first),
        .bus_x        (bus_x),
        .bus_y        (bus_y),
        .bus_z        (bus_z),
        .bus_species  (bus_species),
        .bus_fprime   (bus_fprime),
        .bus_index    (bus_index),
        .bus_pass     (bus_pass),
        .bus_far      (bus_far),
        .bus_set      (bus_set),
        .load_valid   (load_valid[lane]),
        .load_x       (load_x),
        .load_y       (load_y),
        .load_z       (load_z),
        .load_species (load_species),
        .load_fprime  (load_fprime),
        .load_slot    (load_slot),
        .inner        (inner),
        .cutoff       (cutoff),
        .coef_write   (coef_write),
        .coef_addr    (coef_addr),
        .coef_data    (coef_data),
        .out_valid    (lane_valid[lane]),
        .out_fast     (lane_fast[lane]),
        .out_slow     (lane_slow[lane]),
        .out_set      (lane_set[lane]),
        .out_x        (lane_term[96*lane + 64 +: 32]),
        .out_y        (lane_term[96*lane + 32 +: 32]),
        .out_z        (lane_term[96*lane +: 32])
      );
    end
  endgenerate

  // ACCUMULATORS
  wire [1:0]  read_lane;
  wire        read_set;
  wire        read_slow;
  wire [95:0] read_data;
  wire        group_done;
  wire        group_done_set;

  pair_accum #(
    .PAIR_PIPES    (PAIR_PIPES),
    .CONTROL_DELAY (CONTROL_DELAY)
  ) u_accum (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid),
    .lane_fast      (lane_fast),
    .lane_slow      (lane_slow),
    .lane_set       (lane_set),
    .lane_term      (lane_term),
    .bus_last       (bus_last),
    .bus_end        (bus_end),
    .bus_set        (bus_set),
    .clear_set      (set_free),
    .read_lane      (read_lane),
    .read_set       (read_set),
    .read_slow      (read_slow),
    .read_data      (read_data),
    .group_done     (group_done),
    .group_done_set (group_done_set),
    .pass_end       (pass_end),
    .pairs_retired  (pairs_retired)
  );

  // DRAIN
  tile_drain #(
    .PAIR_PIPES (PAIR_PIPES)
  ) u_drain (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .group_done     (group_done),
    .group_done_set (group_done_set),
    .pass_end       (pass_end),
    .set_mask       (set_mask),
    .set_slots      (set_slots),
    .set_species    (set_species),
    .set_pass       (set_pass),
    .set_far        (set_far),
    .end_pass       (end_pass),
    .end_far        (end_far),
    .read_lane      (read_lane),
    .read_set       (read_set),
    .read_slow      (read_slow),
    .read_data      (read_data),
    .set_free       (set_free),
    .end_free       (end_free),
    .drn_credit     (credit_back),
    .drn_valid      (drn_valid),
    .drn_data       (drn_data)
  );

  // OUTPUTS
  assign cmd_credit = cmd_credit_q;
  assign scan_out   = 8'd0;

endmodule
