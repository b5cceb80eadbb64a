// Drain merge: four tile lanes, embedding requests, output arbitration and the force stream.
module force_merge (
  input          clk,
  input          rst_n,
  input          port_rst_n,
  input          scan_en,
  input  [3:0]   drn_valid,
  input  [511:0] drn_data,
  output [3:0]   drn_credit,
  output [3:0]   cache_ce,
  output [3:0]   cache_we,
  output [31:0]  cache_addr,
  output [511:0] cache_wdata,
  input  [511:0] cache_rdata,
  input          pass,
  input          far,
  input  [15:0]  step,
  input  [3:0]   cache_valid,
  output [3:0]   word_done,
  output [3:0]   end_seen,
  output         busy,
  output         pass_done,
  output         density_valid,
  output [1:0]   density_tile,
  output [7:0]   density_slot,
  output         density_species,
  output [31:0]  density_rho,
  input          density_ready,
  input          embed_valid,
  input  [73:0]  embed_word,         // {tile, slot, rho, F'}
  output         embed_take,
  input          embed_busy,
  output         force_valid,
  output [127:0] force_data,
  input          force_ready
);

  localparam [3:0] OUT_EMBED        = 4'd1;
  localparam [3:0] OUT_FORCE        = 4'd2;
  localparam [3:0] OUT_DENSITY_DONE = 4'd3;
  localparam [3:0] OUT_STEP_DONE    = 4'd4;

  wire         gclk;
  wire [3:0]   result_valid;
  wire [3:0]   result_force;
  wire [31:0]  result_slot;
  wire [3:0]   result_species;
  wire [383:0] result_sum;
  wire [3:0]   result_take;
  wire [3:0]   lane_busy;
  wire [511:0] lane_word;
  wire [3:0]   density_grant;
  wire [4:0]   out_grant;

  reg  [3:0]   ended;
  reg          out_valid;
  reg  [127:0] out_data;
  reg          skid_valid;
  reg  [127:0] skid_data;

  // LANES
  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : g_lane
      merge_lane u_lane (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .drn_valid      (drn_valid[t]),
        .drn_data       (drn_data[128*t +: 128]),
        .drn_credit     (drn_credit[t]),
        .far            (far),
        .cache_valid    (cache_valid[t]),
        .cache_ce       (cache_ce[t]),
        .cache_we       (cache_we[t]),
        .cache_addr     (cache_addr[8*t +: 8]),
        .cache_wdata    (cache_wdata[128*t +: 128]),
        .cache_rdata    (cache_rdata[128*t +: 128]),
        .result_valid   (result_valid[t]),
        .result_force   (result_force[t]),
        .result_slot    (result_slot[8*t +: 8]),
        .result_species (result_species[t]),
        .result_sum     (result_sum[96*t +: 96]),
        .result_take    (result_take[t]),
        .word_done      (word_done[t]),
        .end_seen       (end_seen[t]),
        .busy           (lane_busy[t])
      );

      localparam [1:0] TILE = t;

      assign lane_word[128*t +: 128] = {OUT_FORCE, TILE, result_slot[8*t +: 8], 18'd0, result_sum[96*t +: 96]};
      assign result_take[t]          = density_grant[t] | out_grant[t];
    end
  endgenerate

  // EMBEDDING REQUESTS
  rr_arbiter #(
    .N (4)
  ) u_density_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (result_valid & ~result_force),
    .enable  (density_ready),
    .grant   (density_grant)
  );

  assign density_valid   = |density_grant;
  assign density_tile    = {density_grant[3] | density_grant[2], density_grant[3] | density_grant[1]};
  assign density_slot    = ({8{density_grant[0]}} & result_slot[7:0])
                         | ({8{density_grant[1]}} & result_slot[15:8])
                         | ({8{density_grant[2]}} & result_slot[23:16])
                         | ({8{density_grant[3]}} & result_slot[31:24]);
  assign density_species = |(density_grant & result_species);
  assign density_rho     = ({32{density_grant[0]}} & result_sum[31:0])
                         | ({32{density_grant[1]}} & result_sum[127:96])
                         | ({32{density_grant[2]}} & result_sum[223:192])
                         | ({32{density_grant[3]}} & result_sum[319:288]);

  // PASS END
  // The done word follows the last END once every lane and the embedding
  // pipeline are empty, so it trails every result word of the pass.
  wire [3:0]   slow_error = far ? 4'd0 : ~cache_valid;
  wire [127:0] done_word  = pass ? {OUT_STEP_DONE, 2'd0, step, far, 101'd0, slow_error}
                                 : {OUT_DENSITY_DONE, 2'd0, step, far, 105'd0};
  wire         done_ready = (ended == 4'hf) & (lane_busy == 4'd0) & !embed_busy;
  wire         done_go    = done_ready & !skid_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      ended <= 4'd0;
    end else if (done_go) begin
      ended <= 4'd0;
    end else begin
      ended <= ended | end_seen;
    end
  end

  assign pass_done = done_go;
  assign busy      = (ended != 4'd0) | (lane_busy != 4'd0) | embed_busy;

  // OUTPUT ARBITRATION
  rr_arbiter #(
    .N (5)
  ) u_out_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request ({embed_valid, result_valid & result_force}),
    .enable  (!skid_valid),
    .grant   (out_grant)
  );

  wire [127:0] embed_out = {OUT_EMBED, embed_word[73:64], 50'd0, embed_word[63:0]};
  wire [127:0] arb_word  = ({128{out_grant[0]}} & lane_word[127:0])
                         | ({128{out_grant[1]}} & lane_word[255:128])
                         | ({128{out_grant[2]}} & lane_word[383:256])
                         | ({128{out_grant[3]}} & lane_word[511:384])
                         | ({128{out_grant[4]}} & embed_out)
                         | ({128{done_go}} & done_word);
  wire         arb_valid = (out_grant != 5'd0) | done_go;

  assign embed_take = out_grant[4];

  // FORCE STREAM REGISTER
  // The skid register catches the word granted in a cycle whose force_ready
  // is low, so force_ready reaches only this stage and never the arbiters.
  wire         out_free  = !out_valid | force_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid | arb_valid;
      skid_valid <= 1'b0;
    end else if (arb_valid) begin
      skid_valid <= 1'b1;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (arb_valid | skid_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : arb_word;
    end else if (arb_valid) begin
      skid_data <= arb_word;
    end
  end

  assign force_valid = out_valid & port_rst_n;
  assign force_data  = out_data;

endmodule
