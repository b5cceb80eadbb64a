// Register ring interface: ring-clock port, clock-side register master and their handshake synchronizers.
module ring_if (
  input          ring_clk,
  input          ring_rst_n,
  input          clk,
  input          rst_n,
  input          scan_en,
  input          ready,
  input          ring_in_valid,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output [31:0]  ring_out_data,
  output [3:0]   cfg_valid,
  output         cfg_write,
  output [3:0]   cfg_addr,
  output [31:0]  cfg_wdata,
  input  [3:0]   cfg_ack,
  input  [127:0] cfg_rdata,
  input  [31:0]  status_value,
  output [3:0]   status_clear
);

  wire        request;
  wire        request_sync;
  wire        req_write;
  wire [15:0] req_addr;
  wire [31:0] req_wdata;
  wire        ack;
  wire        ack_sync;
  wire        in_reset;
  wire        in_reset_sync;
  wire        reset_seen;
  wire [1:0]  resp_status;
  wire [31:0] resp_data;

  // RING SIDE
  ring_port u_ring_port (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (request),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack_sync),
    .clk_in_reset   (in_reset_sync),
    .resp_status    (resp_status),
    .resp_data      (resp_data)
  );

  // CROSSINGS
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync_2ff u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_in_reset_sync (
    .clk (ring_clk),
    .d   (in_reset),
    .q   (in_reset_sync)
  );

  // The ring side's view of the in-reset flag, returned to the clk side.
  sync_2ff u_reset_seen_sync (
    .clk (clk),
    .d   (in_reset_sync),
    .q   (reset_seen)
  );

  // CLOCK SIDE
  cfg_master u_cfg_master (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ready        (ready),
    .request      (request_sync),
    .reset_seen   (reset_seen),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .resp_status  (resp_status),
    .resp_data    (resp_data),
    .in_reset     (in_reset),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .status_value (status_value),
    .status_clear (status_clear)
  );

endmodule
