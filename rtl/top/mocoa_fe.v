// Mocoa-FE engine top: four pair tiles with link staging, pass scheduling, slow cache, embedding and merge.
module mocoa_fe (
  input          clk,
  input          rst_n,
  input  [127:0] pos_data,
  input          pos_valid,
  output         pos_credit,
  output [127:0] force_data,
  output         force_valid,
  input          force_ready,
  input          ring_clk,
  input          ring_rst_n,
  input  [31:0]  ring_in_data,
  input          ring_in_valid,
  output [31:0]  ring_out_data,
  output         ring_out_valid,
  input          scan_en,
  input          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  [36:0]  scan_in,           // chains 32 to 36 are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output [36:0]  scan_out
);

  wire         rst_sync_n;
  wire         port_rst_n;
  wire         ring_rst_sync_n;
  reg  [3:0]   holdoff_count;
  reg          engine_ready;

  wire         link_valid;
  wire [127:0] link_data;
  wire         entry_freed;
  wire         head_valid;
  wire [127:0] head_data;
  wire         head_take;

  wire         idle;
  wire         sched_valid;
  wire [83:0]  sched_word;
  wire         sched_take;
  wire [3:0]   ld_valid;
  wire [127:0] ld_data;
  wire         table_valid;
  wire [7:0]   table_addr;
  wire [63:0]  table_data;

  wire [3:0]   cmd_valid;
  wire [83:0]  cmd_data;
  wire [3:0]   cmd_credit;
  wire [3:0]   word_done;
  wire [3:0]   end_seen;
  wire         merge_busy;
  wire         pass_done;
  wire [3:0]   error_clear;
  wire         pass;
  wire         far;
  wire [15:0]  step;
  wire         pass_active;
  wire [3:0]   cache_valid;
  wire [3:0]   cache_error;

  wire [3:0]   cfg_valid;
  wire         cfg_write;
  wire [3:0]   cfg_addr;
  wire [31:0]  cfg_wdata;
  wire [3:0]   cfg_ack;
  wire [127:0] cfg_rdata;

  wire [3:0]   tile_rst_n;
  wire [3:0]   tile_ld_valid;
  wire [511:0] tile_ld_data;
  wire [3:0]   tile_cmd_valid;
  wire [511:0] tile_cmd_data;
  wire [3:0]   tile_cmd_credit;
  wire [3:0]   tile_cfg_valid;
  wire [3:0]   tile_cfg_write;
  wire [15:0]  tile_cfg_addr;
  wire [127:0] tile_cfg_wdata;
  wire [3:0]   tile_cfg_ack;
  wire [127:0] tile_cfg_rdata;
  wire [3:0]   drn_valid;
  wire [511:0] drn_data;
  wire [3:0]   drn_credit;

  wire [3:0]   cache_ce;
  wire [3:0]   cache_we;
  wire [31:0]  cache_addr;
  wire [511:0] cache_wdata;
  wire [511:0] cache_rdata;

  wire         density_valid;
  wire [1:0]   density_tile;
  wire [7:0]   density_slot;
  wire         density_species;
  wire [31:0]  density_rho;
  wire         density_ready;
  wire         embed_valid;
  wire [73:0]  embed_word;
  wire         embed_take;
  wire         embed_busy;

  // RESETS
  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  // A second synchronizer with few loads holds pos_credit and force_valid
  // low from the moment rst_n falls; it may release a cycle apart from
  // u_rst_sync, when both outputs are still low from their registers.
  reset_sync u_port_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // The tiles leave reset two cycles after the top, through the port
  // register beside each tile and their own input register, so the top
  // returns no link credit and takes no ring access for 16 cycles.
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      holdoff_count <= 4'd0;
      engine_ready  <= 1'b0;
    end else if (!engine_ready) begin
      holdoff_count <= holdoff_count + 4'd1;
      engine_ready  <= holdoff_count == 4'd15;
    end
  end

  // POSITION LINK AND STAGING
  link_rx u_link_rx (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (scan_en),
    .ready       (engine_ready),
    .pos_valid   (pos_valid),
    .pos_data    (pos_data),
    .pos_credit  (pos_credit),
    .entry_freed (entry_freed),
    .word_valid  (link_valid),
    .word_data   (link_data)
  );

  halo_stage u_halo_stage (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .write_valid (link_valid),
    .write_data  (link_data),
    .entry_freed (entry_freed),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take)
  );

  // DISTRIBUTION AND SCHEDULING
  distributor u_distributor (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take),
    .idle        (idle),
    .sched_valid (sched_valid),
    .sched_word  (sched_word),
    .sched_take  (sched_take),
    .ld_valid    (ld_valid),
    .ld_data     (ld_data),
    .table_valid (table_valid),
    .table_addr  (table_addr),
    .table_data  (table_data)
  );

  pass_sched u_pass_sched (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .sched_valid (sched_valid),
    .sched_word  (sched_word),
    .sched_take  (sched_take),
    .idle        (idle),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_credit  (cmd_credit),
    .word_done   (word_done),
    .end_seen    (end_seen),
    .merge_busy  (merge_busy),
    .pass_done   (pass_done),
    .error_clear (error_clear),
    .pass        (pass),
    .far         (far),
    .step        (step),
    .pass_active (pass_active),
    .cache_valid (cache_valid),
    .cache_error (cache_error)
  );

  // TILE PORT REGISTERS

  tile_port u_port0 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid[0]),
    .ld_data         (ld_data),
    .cmd_valid       (cmd_valid[0]),
    .cmd_data        (cmd_data),
    .cmd_credit      (cmd_credit[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[31:0]),
    .tile_rst_n      (tile_rst_n[0]),
    .tile_ld_valid   (tile_ld_valid[0]),
    .tile_ld_data    (tile_ld_data[127:0]),
    .tile_cmd_valid  (tile_cmd_valid[0]),
    .tile_cmd_data   (tile_cmd_data[127:0]),
    .tile_cmd_credit (tile_cmd_credit[0]),
    .tile_cfg_valid  (tile_cfg_valid[0]),
    .tile_cfg_write  (tile_cfg_write[0]),
    .tile_cfg_addr   (tile_cfg_addr[3:0]),
    .tile_cfg_wdata  (tile_cfg_wdata[31:0]),
    .tile_cfg_ack    (tile_cfg_ack[0]),
    .tile_cfg_rdata  (tile_cfg_rdata[31:0])
  );

  tile_port u_port1 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid[1]),
    .ld_data         (ld_data),
    .cmd_valid       (cmd_valid[1]),
    .cmd_data        (cmd_data),
    .cmd_credit      (cmd_credit[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[63:32]),
    .tile_rst_n      (tile_rst_n[1]),
    .tile_ld_valid   (tile_ld_valid[1]),
    .tile_ld_data    (tile_ld_data[255:128]),
    .tile_cmd_valid  (tile_cmd_valid[1]),
    .tile_cmd_data   (tile_cmd_data[255:128]),
    .tile_cmd_credit (tile_cmd_credit[1]),
    .tile_cfg_valid  (tile_cfg_valid[1]),
    .tile_cfg_write  (tile_cfg_write[1]),
    .tile_cfg_addr   (tile_cfg_addr[7:4]),
    .tile_cfg_wdata  (tile_cfg_wdata[63:32]),
    .tile_cfg_ack    (tile_cfg_ack[1]),
    .tile_cfg_rdata  (tile_cfg_rdata[63:32])
  );

  tile_port u_port2 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid[2]),
    .ld_data         (ld_data),
    .cmd_valid       (cmd_valid[2]),
    .cmd_data        (cmd_data),
    .cmd_credit      (cmd_credit[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[95:64]),
    .tile_rst_n      (tile_rst_n[2]),
    .tile_ld_valid   (tile_ld_valid[2]),
    .tile_ld_data    (tile_ld_data[383:256]),
    .tile_cmd_valid  (tile_cmd_valid[2]),
    .tile_cmd_data   (tile_cmd_data[383:256]),
    .tile_cmd_credit (tile_cmd_credit[2]),
    .tile_cfg_valid  (tile_cfg_valid[2]),
    .tile_cfg_write  (tile_cfg_write[2]),
    .tile_cfg_addr   (tile_cfg_addr[11:8]),
    .tile_cfg_wdata  (tile_cfg_wdata[95:64]),
    .tile_cfg_ack    (tile_cfg_ack[2]),
    .tile_cfg_rdata  (tile_cfg_rdata[95:64])
  );

  tile_port u_port3 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid[3]),
    .ld_data         (ld_data),
    .cmd_valid       (cmd_valid[3]),
    .cmd_data        (cmd_data),
    .cmd_credit      (cmd_credit[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[127:96]),
    .tile_rst_n      (tile_rst_n[3]),
    .tile_ld_valid   (tile_ld_valid[3]),
    .tile_ld_data    (tile_ld_data[511:384]),
    .tile_cmd_valid  (tile_cmd_valid[3]),
    .tile_cmd_data   (tile_cmd_data[511:384]),
    .tile_cmd_credit (tile_cmd_credit[3]),
    .tile_cfg_valid  (tile_cfg_valid[3]),
    .tile_cfg_write  (tile_cfg_write[3]),
    .tile_cfg_addr   (tile_cfg_addr[15:12]),
    .tile_cfg_wdata  (tile_cfg_wdata[127:96]),
    .tile_cfg_ack    (tile_cfg_ack[3]),
    .tile_cfg_rdata  (tile_cfg_rdata[127:96])
  );

  // PAIR TILES

  mocoa_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .ld_valid   (tile_ld_valid[0]),
    .ld_data    (tile_ld_data[127:0]),
    .cmd_valid  (tile_cmd_valid[0]),
    .cmd_data   (tile_cmd_data[127:0]),
    .cmd_credit (tile_cmd_credit[0]),
    .cfg_valid  (tile_cfg_valid[0]),
    .cfg_write  (tile_cfg_write[0]),
    .cfg_addr   (tile_cfg_addr[3:0]),
    .cfg_wdata  (tile_cfg_wdata[31:0]),
    .cfg_ack    (tile_cfg_ack[0]),
    .cfg_rdata  (tile_cfg_rdata[31:0]),
    .drn_valid  (drn_valid[0]),
    .drn_data   (drn_data[127:0]),
    .drn_credit (drn_credit[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  mocoa_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .ld_valid   (tile_ld_valid[1]),
    .ld_data    (tile_ld_data[255:128]),
    .cmd_valid  (tile_cmd_valid[1]),
    .cmd_data   (tile_cmd_data[255:128]),
    .cmd_credit (tile_cmd_credit[1]),
    .cfg_valid  (tile_cfg_valid[1]),
    .cfg_write  (tile_cfg_write[1]),
    .cfg_addr   (tile_cfg_addr[7:4]),
    .cfg_wdata  (tile_cfg_wdata[63:32]),
    .cfg_ack    (tile_cfg_ack[1]),
    .cfg_rdata  (tile_cfg_rdata[63:32]),
    .drn_valid  (drn_valid[1]),
    .drn_data   (drn_data[255:128]),
    .drn_credit (drn_credit[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  mocoa_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .ld_valid   (tile_ld_valid[2]),
    .ld_data    (tile_ld_data[383:256]),
    .cmd_valid  (tile_cmd_valid[2]),
    .cmd_data   (tile_cmd_data[383:256]),
    .cmd_credit (tile_cmd_credit[2]),
    .cfg_valid  (tile_cfg_valid[2]),
    .cfg_write  (tile_cfg_write[2]),
    .cfg_addr   (tile_cfg_addr[11:8]),
    .cfg_wdata  (tile_cfg_wdata[95:64]),
    .cfg_ack    (tile_cfg_ack[2]),
    .cfg_rdata  (tile_cfg_rdata[95:64]),
    .drn_valid  (drn_valid[2]),
    .drn_data   (drn_data[383:256]),
    .drn_credit (drn_credit[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  mocoa_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .ld_valid   (tile_ld_valid[3]),
    .ld_data    (tile_ld_data[511:384]),
    .cmd_valid  (tile_cmd_valid[3]),
    .cmd_data   (tile_cmd_data[511:384]),
    .cmd_credit (tile_cmd_credit[3]),
    .cfg_valid  (tile_cfg_valid[3]),
    .cfg_write  (tile_cfg_write[3]),
    .cfg_addr   (tile_cfg_addr[15:12]),
    .cfg_wdata  (tile_cfg_wdata[127:96]),
    .cfg_ack    (tile_cfg_ack[3]),
    .cfg_rdata  (tile_cfg_rdata[127:96]),
    .drn_valid  (drn_valid[3]),
    .drn_data   (drn_data[511:384]),
    .drn_credit (drn_credit[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  assign scan_out[36:32] = 5'd0;

  // SLOW CACHE, MERGE AND EMBEDDING
  slow_cache u_slow_cache (
    .clk   (clk),
    .ce    (cache_ce),
    .we    (cache_we),
    .addr  (cache_addr),
    .wdata (cache_wdata),
    .rdata (cache_rdata)
  );

  force_merge u_force_merge (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .drn_valid       (drn_valid),
    .drn_data        (drn_data),
    .drn_credit      (drn_credit),
    .cache_ce        (cache_ce),
    .cache_we        (cache_we),
    .cache_addr      (cache_addr),
    .cache_wdata     (cache_wdata),
    .cache_rdata     (cache_rdata),
    .pass            (pass),
    .far             (far),
    .step            (step),
    .cache_valid     (cache_valid),
    .word_done       (word_done),
    .end_seen        (end_seen),
    .busy            (merge_busy),
    .pass_done       (pass_done),
    .density_valid   (density_valid),
    .density_tile    (density_tile),
    .density_slot    (density_slot),
    .density_species (density_species),
    .density_rho     (density_rho),
    .density_ready   (density_ready),
    .embed_valid     (embed_valid),
    .embed_word      (embed_word),
    .embed_take      (embed_take),
    .embed_busy      (embed_busy),
    .force_valid     (force_valid),
    .force_data      (force_data),
    .force_ready     (force_ready)
  );

  embed_unit u_embed_unit (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .table_valid     (table_valid),
    .table_addr      (table_addr),
    .table_data      (table_data),
    .density_valid   (density_valid),
    .density_tile    (density_tile),
    .density_slot    (density_slot),
    .density_species (density_species),
    .density_rho     (density_rho),
    .density_ready   (density_ready),
    .result_valid    (embed_valid),
    .result_word     (embed_word),
    .result_take     (embed_take),
    .busy            (embed_busy)
  );

  // REGISTER RING
  ring_if u_ring_if (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .ready          (engine_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .status_value   ({step, 7'd0, pass_active, cache_valid, cache_error}),
    .status_clear   (error_clear)
  );

endmodule
