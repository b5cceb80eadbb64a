// Drain path of one tile: input register, drain FIFO, slow-cache access and the fast plus slow sum.
module merge_lane (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          drn_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  [127:0] drn_data,          // bits 127:126 and 113:96 are not used by any drain word
  // verilator lint_on UNUSEDSIGNAL
  output reg     drn_credit,
  input          far,
  input          cache_valid,
  output         cache_ce,
  output         cache_we,
  output [7:0]   cache_addr,
  output [127:0] cache_wdata,
  input  [127:0] cache_rdata,
  output         result_valid,
  output         result_force,
  output [7:0]   result_slot,
  output         result_species,
  output [95:0]  result_sum,
  input          result_take,
  output reg     word_done,
  output reg     end_seen,
  output         busy
);

  localparam [1:0] KIND_FORCE = 2'd2;
  localparam [1:0] KIND_END   = 2'd3;

  wire         gclk;

  reg          in_valid;
  reg  [107:0] in_word;             // {kind, slow, slot, species, data}

  reg  [107:0] fifo_mem [0:15];
  reg  [4:0]   fifo_write_ptr;      // bit 4 tells a full FIFO from an empty one
  reg  [4:0]   fifo_read_ptr;

  reg          r1_valid;
  reg          r1_read;
  reg          r1_hold;             // add the held slow word, not the cache
  reg  [106:0] r1_word;             // {force, slow, slot, species, data}
  reg          r2_valid;
  reg          r2_hold;
  reg  [106:0] r2_word;
  reg  [95:0]  cached;              // cached slow terms aligned to the drain word
  reg  [95:0]  slow_hold;

  reg          write_valid;         // stage R3: slow terms written back
  reg  [7:0]   write_slot;
  reg  [127:0] write_word;

  reg  [105:0] result_mem [0:3];    // {force, slot, species, sum}
  reg  [1:0]   result_write_ptr;
  reg  [1:0]   result_read_ptr;
  reg  [2:0]   result_count;

  // STAGE A: FIFO HEAD AND CACHE ADDRESS
  // An empty FIFO passes the input register straight to the cache address,
  // so a word waits in the FIFO only behind other words.
  wire         fifo_empty   = fifo_write_ptr == fifo_read_ptr;
  wire [107:0] head_word    = fifo_empty ? in_word : fifo_mem[fifo_read_ptr[3:0]];
  wire         head_present = in_valid | !fifo_empty;
  wire [1:0]   head_kind    = head_word[107:106];
  wire         head_slow    = head_word[105];
  wire [7:0]   head_slot    = head_word[104:97];
  wire         head_end     = head_kind == KIND_END;
  wire         head_force   = head_kind == KIND_FORCE;

  // Slow force words read the cache word to keep its slow density; fast
  // words of a near step read it for the cached terms unless the tile's
  // cache is invalid, in which case zero is added.
  wire         head_read    = head_slow ? head_force : (!far & cache_valid);

  // The result queue has four entries, and nothing stalls between issue and
  // the queue, so at most four words are issued and not yet taken. Four
  // cover the round trip through the output arbiter at one word per cycle.
  wire [2:0]   occupancy    = {2'd0, r1_valid} + {2'd0, r2_valid} + result_count;
  wire         r2_write     = r2_valid & r2_word[105];
  wire         issue        = head_present & !head_end & (occupancy < 3'd4) & !(head_read & write_valid);
  wire         end_pop      = head_present & head_end;
  wire         pop          = issue | end_pop;
  wire         push         = in_valid & !(pop & fifo_empty);
  wire         fifo_pop     = pop & !fifo_empty;

  // STAGE R1: CACHE READ
  // The bank's read data passes only an alignment mux before its register:
  // fast force words take the slow force, every other reader the slow
  // density, and words that did not read take zero.
  wire         r1_force     = r1_word[106];
  wire         r1_slow      = r1_word[105];
  wire [95:0]  cache_slow   = !r1_read ? 96'd0
                            : (r1_force & !r1_slow) ? cache_rdata[127:32] : {64'd0, cache_rdata[31:0]};

  // STAGE R2: SUM AND CACHE WRITE
  wire         r2_force     = r2_word[106];
  wire         r2_slow      = r2_word[105];
  wire [7:0]   r2_slot      = r2_word[104:97];
  wire         r2_species   = r2_word[96];
  wire [95:0]  r2_data      = r2_word[95:0];
  wire [95:0]  addend       = r2_hold ? slow_hold : cached;
  wire [95:0]  sum;
  wire         result_push  = r2_valid & !r2_slow;

  assign sum[95:64] = r2_data[95:64] + addend[95:64];
  assign sum[63:32] = r2_data[63:32] + addend[63:32];
  assign sum[31:0]  = r2_data[31:0] + addend[31:0];

  // Slow words are written back in stage R3, where a far step's write falls
  // in the cycle of the next fast word, which never reads, so slow and fast
  // words of a far step stream without a stall. The slow density is kept
  // from the word read in stage A because the bank has no write mask.
  assign cache_ce    = (issue & head_read) | write_valid;
  assign cache_we    = write_valid;
  assign cache_addr  = write_valid ? write_slot : head_slot;
  assign cache_wdata = write_word;

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid         <= 1'b0;
      fifo_write_ptr   <= 5'd0;
      fifo_read_ptr    <= 5'd0;
      r1_valid         <= 1'b0;
      r2_valid         <= 1'b0;
      write_valid      <= 1'b0;
      result_write_ptr <= 2'd0;
      result_read_ptr  <= 2'd0;
      result_count     <= 3'd0;
      drn_credit       <= 1'b0;
      word_done        <= 1'b0;
      end_seen         <= 1'b0;
    end else begin
      in_valid         <= drn_valid;
      fifo_write_ptr   <= fifo_write_ptr + {4'd0, push};
      fifo_read_ptr    <= fifo_read_ptr + {4'd0, fifo_pop};
      r1_valid         <= issue;
      r2_valid         <= r1_valid;
      write_valid      <= r2_write;
      result_write_ptr <= result_write_ptr + {1'b0, result_push};
      result_read_ptr  <= result_read_ptr + {1'b0, result_take};
      result_count     <= result_count + {2'd0, result_push} - {2'd0, result_take};
      drn_credit       <= pop;
      word_done        <= issue;
      end_seen         <= end_pop;
    end
  end

  // DATA
  clock_gate u_gate (
    .clk         (clk),
    .enable      (drn_valid | in_valid | !fifo_empty | r1_valid | r2_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    if (drn_valid) begin
      in_word <= {drn_data[125:124], drn_data[123:114], drn_data[95:0]};
    end
    if (push) begin
      fifo_mem[fifo_write_ptr[3:0]] <= in_word;
    end
    if (issue) begin
      r1_word <= {head_force, head_word[105:0]};
      r1_read <= head_read;
      r1_hold <= far;
    end
    if (r1_valid) begin
      r2_word <= r1_word;
      r2_hold <= r1_hold;
      cached  <= cache_slow;
    end
    if (r2_write) begin
      slow_hold  <= r2_data;
      write_slot <= r2_slot;
      write_word <= r2_force ? {r2_data, cached[31:0]} : {96'd0, r2_data[31:0]};
    end
    if (result_push) begin
      result_mem[result_write_ptr] <= {r2_force, r2_slot, r2_species, sum};
    end
  end

  // RESULT HEAD
  wire [105:0] result_head = result_mem[result_read_ptr];

  assign result_valid   = result_count != 3'd0;
  assign result_force   = result_head[105];
  assign result_slot    = result_head[104:97];
  assign result_species = result_head[96];
  assign result_sum     = result_head[95:0];

  assign busy           = r1_valid | r2_valid | write_valid | (result_count != 3'd0);

endmodule
