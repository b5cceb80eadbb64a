// Link word staging: a 512-entry FIFO over two single-port banks and a short read queue.
module halo_stage (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          write_valid,
  input  [127:0] write_data,
  output         entry_freed,
  output         head_valid,
  output [127:0] head_data,
  input          head_take
);

  wire         gclk;
  wire [127:0] bank0_rdata;
  wire [127:0] bank1_rdata;

  reg  [9:0]   write_ptr;             // entry k sits in bank k[0] at row k[8:1]
  reg  [9:0]   read_ptr;
  reg          read_pending;
  reg          read_bank;
  reg  [127:0] queue_data [0:3];
  reg  [1:0]   queue_write_ptr;
  reg  [1:0]   queue_read_ptr;
  reg  [2:0]   queue_count;

  // READ ISSUE
  // A write and a read of the same bank cannot share a cycle, so the write
  // goes first and the read waits one cycle.
  wire         staged      = write_ptr != read_ptr;
  wire         bank_clash  = write_valid & (write_ptr[0] == read_ptr[0]);
  wire [2:0]   queue_used  = queue_count + {2'd0, read_pending};
  wire         read_issue  = staged & !bank_clash & (queue_used != 3'd4);

  wire         write0      = write_valid & !write_ptr[0];
  wire         write1      = write_valid & write_ptr[0];
  wire         read0       = read_issue & !read_ptr[0];
  wire         read1       = read_issue & read_ptr[0];
  wire [127:0] read_word   = read_bank ? bank1_rdata : bank0_rdata;

  assign entry_freed = read_issue;

  // STAGING BANKS
  ram_256x128 u_stage_ram0 (
    .clk   (clk),
    .ce    (write0 | read0),
    .we    (write0),
    .addr  (write0 ? write_ptr[8:1] : read_ptr[8:1]),
    .wdata (write_data),
    .rdata (bank0_rdata)
  );

  ram_256x128 u_stage_ram1 (
    .clk   (clk),
    .ce    (write1 | read1),
    .we    (write1),
    .addr  (write1 ? write_ptr[8:1] : read_ptr[8:1]),
    .wdata (write_data),
    .rdata (bank1_rdata)
  );

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr       <= 10'd0;
      read_ptr        <= 10'd0;
      read_pending    <= 1'b0;
      queue_write_ptr <= 2'd0;
      queue_read_ptr  <= 2'd0;
      queue_count     <= 3'd0;
    end else begin
      write_ptr       <= write_ptr + {9'd0, write_valid};
      read_ptr        <= read_ptr + {9'd0, read_issue};
      read_pending    <= read_issue;
      queue_write_ptr <= queue_write_ptr + {1'b0, read_pending};
      queue_read_ptr  <= queue_read_ptr + {1'b0, head_take};
      queue_count     <= queue_count + {2'd0, read_pending} - {2'd0, head_take};
    end
  end

  always @(posedge clk) begin
    read_bank <= read_ptr[0];
  end

  // READ QUEUE
  clock_gate u_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    queue_data[queue_write_ptr] <= read_word;
  end

  assign head_valid = queue_count != 3'd0;
  assign head_data  = queue_data[queue_read_ptr];

endmodule
