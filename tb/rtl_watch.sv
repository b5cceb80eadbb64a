`timescale 1ns/1ps

// Filled by the checks that the project's own RTL runs bind into the design (pair_pipe_check.sv,
// ring_probe.sv). Sign-off's runs, on the RTL and on netlists, leave them empty, and the benches say so.

package pair_pipe_watch;
  int pipelines = 0;              // checkers bound in this build
  longint empty_edges = 0;        // rising clk edges judged with a pipeline empty
  longint clocked_empty = 0;      // of those, edges on which the pipeline's clock still ticked
endpackage

package ring_watch;
  bit present = 0;                // a probe is bound into ring_if
  bit request = 0;                // ring side's request line
  bit request_seen = 0;           // the request as the clk side sees it
  bit ack = 0;                    // clk side's acknowledge
  bit ack_seen = 0;               // the acknowledge as the ring side sees it
  bit tile_busy = 0;              // a register access sent to a tile and not yet acknowledged
  bit in_reset = 0;               // clk side's in-reset flag
  bit in_reset_seen = 0;          // the flag as the ring side sees it
endpackage
