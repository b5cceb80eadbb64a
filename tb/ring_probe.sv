`timescale 1ns/1ps

// Shows the ring interface's handshake to the engine bench, which then records the phase of the
// access at each reset edge that it places. Like the pipelines' clock check, only the project's own
// RTL runs carry it. It names no signal that release 1.0's ring_if lacks.
module ring_handshake_probe (
  input       clk,
  input       rst_n,
  input       request,
  input       request_sync,
  input       ack,
  input       ack_sync,
  input       in_reset,
  input       in_reset_sync,
  input [3:0] cfg_valid,
  input [3:0] cfg_ack
);

  bit tile_busy = 0;

  initial ring_watch::present = 1;

  always @(posedge clk) begin
    tile_busy <= rst_n === 1'b1 && (|cfg_valid || (tile_busy && !(|cfg_ack)));
  end

  always @* begin
    ring_watch::request = request === 1'b1;
    ring_watch::request_seen = request_sync === 1'b1;
    ring_watch::ack = ack === 1'b1;
    ring_watch::ack_seen = ack_sync === 1'b1;
    ring_watch::tile_busy = tile_busy;
    ring_watch::in_reset = in_reset === 1'b1;
    ring_watch::in_reset_seen = in_reset_sync === 1'b1;
  end

endmodule

bind ring_if ring_handshake_probe u_handshake_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .request       (request),
  .request_sync  (request_sync),
  .ack           (ack),
  .ack_sync      (ack_sync),
  .in_reset      (in_reset),
  .in_reset_sync (in_reset_sync),
  .cfg_valid     (cfg_valid),
  .cfg_ack       (cfg_ack)
);
