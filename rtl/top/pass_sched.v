// Pass scheduler: step and pass state, slow-cache valid bits and command dispatch to the tiles.
module pass_sched (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             sched_valid,
  input      [83:0] sched_word,       // link word bits 127:44
  output            sched_take,
  output            idle,
  output reg [3:0]  cmd_valid,
  output reg [83:0] cmd_data,
  input      [3:0]  cmd_credit,
  input      [3:0]  word_done,
  input      [3:0]  end_seen,
  input             merge_busy,
  input             pass_done,
  input      [3:0]  error_clear,
  output reg        pass,
  output reg        far,
  output reg [15:0] step,
  output reg        pass_active,
  output reg [3:0]  cache_valid,
  output reg [3:0]  cache_error
);

  localparam [3:0] WORD_PASS     = 4'd1;
  localparam [3:0] WORD_COMMAND  = 4'd3;
  localparam [3:0] WORD_PASS_END = 4'd6;
  localparam [3:0] CMD_END       = 4'd6;

  wire       gclk;
  wire [3:0] has_credit;
  wire [3:0] tile_quiet;
  reg  [3:0] end_sent;

  // DECODE
  wire [3:0] word_type   = sched_word[83:80];
  wire       is_pass     = sched_valid & (word_type == WORD_PASS);
  wire       is_command  = sched_valid & (word_type == WORD_COMMAND);
  wire       is_pass_end = sched_valid & (word_type == WORD_PASS_END);
  wire [1:0] cmd_tile    = sched_word[79:78];
  wire [3:0] cmd_onehot  = 4'd1 << cmd_tile;

  // Slot valid bits sit at link bits 94, 103, 112 and 121.
  wire [2:0] valid_slots = {2'd0, sched_word[50]} + {2'd0, sched_word[59]} + {2'd0, sched_word[68]} + {2'd0, sched_word[77]};
  wire [3:0] slot_words  = far ? {valid_slots, 1'b0} : {1'b0, valid_slots};

  // DISPATCH
  // END goes to each tile as soon as that tile has a credit; PASS_END
  // leaves the scheduler once all four have been sent.
  wire       command_go  = is_command & |(cmd_onehot & has_credit);
  wire [3:0] end_go      = {4{is_pass_end}} & ~end_sent & has_credit;
  wire       end_done    = is_pass_end & ((end_sent | end_go) == 4'hf);
  wire [3:0] send        = command_go ? cmd_onehot : end_go;

  assign sched_take = is_pass | command_go | end_done;
  assign idle       = !sched_valid & (&tile_quiet) & !merge_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 4'd0;
      end_sent  <= 4'd0;
    end else begin
      cmd_valid <= send;
      if (end_done) begin
        end_sent <= 4'd0;
      end else begin
        end_sent <= end_sent | end_go;
      end
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (|send),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    if (command_go) begin
      cmd_data <= {sched_word[83:80], pass, far, sched_word[77:0]};
    end else begin
      cmd_data <= {CMD_END, pass, far, 78'd0};
    end
  end

  // PER-TILE CREDITS AND DRAIN WORDS OWED
  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : g_tile
      reg  [2:0] credits;
      reg  [9:0] words_owed;
      reg        end_pending;
      wire [3:0] words_added = (command_go & cmd_onehot[t]) ? slot_words : 4'd0;

      always @(posedge clk) begin
        if (!rst_n) begin
          credits     <= 3'd4;
          words_owed  <= 10'd0;
          end_pending <= 1'b0;
        end else begin
          credits    <= credits - {2'd0, send[t]} + {2'd0, cmd_credit[t]};
          words_owed <= words_owed + {6'd0, words_added} - {9'd0, word_done[t]};
          if (end_go[t]) begin
            end_pending <= 1'b1;
          end else if (end_seen[t]) begin
            end_pending <= 1'b0;
          end
        end
      end

      assign has_credit[t] = credits != 3'd0;
      assign tile_quiet[t] = (words_owed == 10'd0) & !end_pending;
    end
  endgenerate

  // PASS STATE
  // A near step finding a tile's cache invalid flags it at its header; a
  // STATUS write in the same cycle does not hide the new flag.
  wire [3:0] error_set = (is_pass & !sched_word[78]) ? ~cache_valid : 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      pass        <= 1'b0;
      far         <= 1'b0;
      step        <= 16'd0;
      pass_active <= 1'b0;
      cache_valid <= 4'd0;
      cache_error <= 4'd0;
    end else begin
      if (is_pass) begin
        pass        <= sched_word[79];
        far         <= sched_word[78];
        step        <= sched_word[77:62];
        pass_active <= 1'b1;
      end else if (pass_done) begin
        pass_active <= 1'b0;
      end
      if (pass_done & pass & far) begin
        cache_valid <= 4'hf;
      end
      cache_error <= (cache_error & ~error_clear) | error_set;
    end
  end

endmodule
