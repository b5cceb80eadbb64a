`timescale 1ns/1ps

// No pair pipeline's gated clock may tick while the pipeline holds no pair: no stage valid and no
// bus word, i record load or coefficient write arriving. It is bound into pair_pipe, which sign-off's
// benches may not do, so only the project's own RTL runs carry it (make bench-rtl, the seed sweep).
module pair_pipe_clock_check (
  input        clk,
  input        pipe_clk,
  input        reset,
  input        scan_en,
  input        bus_valid,
  input        bus_first,
  input        load_valid,
  input        coef_write,
  input [10:0] stages
);

  bit armed = 0;                  // the pipeline has been through a reset
  bit empty = 0;

  initial pair_pipe_watch::pipelines++;

  // Judged at the falling edge, where every input of the gate has settled for the next rising edge.
  always @(negedge clk) begin
    if (reset === 1'b1) armed = 1;
    empty = armed && reset === 1'b0 && scan_en === 1'b0
            && {bus_valid, bus_first, load_valid, coef_write, stages} === '0;
  end

  always @(posedge clk) begin
    if (empty) pair_pipe_watch::empty_edges++;
  end

  always @(posedge pipe_clk) begin
    if (empty) begin
      pair_pipe_watch::clocked_empty++;
      if (pair_pipe_watch::clocked_empty == 1)
        $error("[%0.3f ns] %m: the pipeline clock ticked while the pipeline held no pair", $realtime);
    end
  end

endmodule

bind pair_pipe pair_pipe_clock_check u_clock_check (
  .clk        (clk),
  .pipe_clk   (pipe_clk),
  .reset      (reset),
  .scan_en    (scan_en),
  .bus_valid  (bus_valid),
  .bus_first  (bus_first),
  .load_valid (load_valid),
  .coef_write (coef_write),
  .stages     ({valid_d, valid_q1, valid_q2, valid_c, valid_t, valid_l1, valid_l2, valid_s1, valid_s2,
                valid_m1, valid_m2})
);
