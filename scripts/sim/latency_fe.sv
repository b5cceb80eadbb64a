`timescale 1ns/1ps

module latency_fe;

  localparam int LIMIT = 6;               // cycles from the tile's drain register to force_valid

  mocoa_fe_tb bench ();

  typedef struct {
    longint cycle;
    logic [7:0] slot;
    bit clean;
  } pending_word;

  pending_word pending[4][$];
  longint cycle;
  int measured;
  int contended;
  int over;
  int worst;
  int worst_step[2];
  int histogram[32];
  int errors;

  initial begin
    cycle = 0;
    measured = 0;
    contended = 0;
    over = 0;
    worst = 0;
    worst_step = '{0, 0};
    errors = 0;
    foreach (histogram[i]) histogram[i] = 0;
  end

  function automatic bit others_waiting(input int tile);
    for (int t = 0; t < 4; t++)
      if (t != tile && pending[t].size() > 0) return 1;
    return 0;
  endfunction

  // A word in flight stops being clean when force_ready falls, another tile has a word in the
  // merge, or another word leaves on the force stream before it.
  task automatic spoil_all(input int except_tile);
    for (int t = 0; t < 4; t++)
      if (t != except_tile)
        foreach (pending[t][i]) pending[t][i].clean = 0;
  endtask

  task automatic drained(input int tile, input logic valid, input logic [127:0] word);
    pending_word entry;
    if (valid !== 1'b1 || word[127:124] != 4'd2 || word[123]) return;
    entry.cycle = cycle;
    entry.slot = word[122:115];
    entry.clean = !others_waiting(tile);
    if (others_waiting(tile)) spoil_all(tile);
    pending[tile].push_back(entry);
  endtask

  always @(negedge bench.clk) begin
    pending_word entry;
    int tile;
    int latency;

    cycle++;
    if (bench.rst_n !== 1'b1) begin
      for (int t = 0; t < 4; t++) pending[t].delete();
    end else begin
      if (bench.force_ready !== 1'b1) spoil_all(-1);
      if (bench.force_valid === 1'b1 && bench.force_ready === 1'b1) begin
        if (bench.force_data[127:124] == 4'd2) begin
          tile = bench.force_data[123:122];
          if (pending[tile].size() == 0) begin
            errors++;
            $display("LATENCY force word %h with no drain word of tile %0d", bench.force_data, tile);
          end else begin
            entry = pending[tile].pop_front();
            latency = int'(cycle - entry.cycle);
            if (entry.slot != bench.force_data[121:114]) begin
              errors++;
              $display("LATENCY force word of tile %0d slot %0d follows the drain word of slot %0d", tile,
                       bench.force_data[121:114], entry.slot);
            end
            if (entry.clean) begin
              measured++;
              histogram[latency < 31 ? latency : 31]++;
              if (latency > worst) worst = latency;
              if (latency > worst_step[bench.dut.far]) worst_step[bench.dut.far] = latency;
              if (latency > LIMIT) begin
                over++;
                if (over <= 8)
                  $display("LATENCY tile %0d slot %0d: %0d cycles from drn_valid to force_valid (%0s step)", tile,
                           entry.slot, latency, bench.dut.far ? "far" : "near");
              end
            end else begin
              contended++;
            end
            spoil_all(tile);
          end
        end else begin
          spoil_all(-1);
        end
      end
      drained(0, bench.dut.u_tile0.drn_valid, bench.dut.u_tile0.drn_data);
      drained(1, bench.dut.u_tile1.drn_valid, bench.dut.u_tile1.drn_data);
      drained(2, bench.dut.u_tile2.drn_valid, bench.dut.u_tile2.drn_data);
      drained(3, bench.dut.u_tile3.drn_valid, bench.dut.u_tile3.drn_data);
    end
  end

  final begin
    for (int i = 0; i < 32; i++)
      if (histogram[i] > 0) $display("LATENCY %0d cycles: %0d words", i, histogram[i]);
    $display("LATENCY %0d FORCE words measured, %0d left out for contention, worst %0d cycles (limit %0d)", measured,
             contended, worst, LIMIT);
    $display("LATENCY worst on near steps %0d cycles, on far steps %0d cycles", worst_step[0], worst_step[1]);
    if (measured == 0) $display("LATENCY FAIL: no FORCE word was measured");
    else if (over > 0 || errors > 0) $display("LATENCY FAIL: %0d words over %0d cycles, %0d unmatched", over, LIMIT, errors);
    else $display("LATENCY PASS");
  end

endmodule
