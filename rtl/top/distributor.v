// Staged word distributor to the tiles, the embedding table and the pass scheduler.
module distributor (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              head_valid,
  input      [127:0] head_data,
  output             head_take,
  input              idle,
  output reg         sched_valid,
  output reg [83:0]  sched_word,
  input              sched_take,
  output reg [3:0]   ld_valid,
  output reg [127:0] ld_data,
  output reg         table_valid,
  output reg [7:0]   table_addr,
  output reg [63:0]  table_data
);

  localparam [3:0] WORD_PASS     = 4'd1;
  localparam [3:0] WORD_RECORD   = 4'd2;
  localparam [3:0] WORD_COMMAND  = 4'd3;
  localparam [3:0] WORD_COEF     = 4'd4;
  localparam [3:0] WORD_EMBED    = 4'd5;
  localparam [3:0] WORD_PASS_END = 4'd6;

  wire       gclk;

  // DECODE
  wire [3:0] word_type   = head_data[127:124];
  wire       is_pass     = word_type == WORD_PASS;
  wire       is_record   = word_type == WORD_RECORD;
  wire       is_command  = word_type == WORD_COMMAND;
  wire       is_coef     = word_type == WORD_COEF;
  wire       is_embed    = word_type == WORD_EMBED;
  wire       is_pass_end = word_type == WORD_PASS_END;

  // Table and record writes, and pass headers, wait until every earlier
  // command has drained; other word types are discarded here.
  wire       to_sched    = is_pass | is_command | is_pass_end;
  wire       held        = is_pass | is_record | is_coef | is_embed;
  wire       sched_free  = !sched_valid | sched_take;
  wire       go          = (!held | idle) & (!to_sched | sched_free);

  assign head_take = head_valid & go;

  // OUTPUT VALIDS
  always @(posedge clk) begin
    if (!rst_n) begin
      sched_valid <= 1'b0;
      ld_valid    <= 4'd0;
      table_valid <= 1'b0;
    end else begin
      if (head_take & to_sched) begin
        sched_valid <= 1'b1;
      end else if (sched_take) begin
        sched_valid <= 1'b0;
      end
      if (head_take & is_record) begin
        ld_valid <= head_data[123:120];
      end else if (head_take & is_coef) begin
        ld_valid <= 4'hf;
      end else begin
        ld_valid <= 4'd0;
      end
      table_valid <= head_take & is_embed;
    end
  end

  // OUTPUT DATA
  clock_gate u_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    if (to_sched) begin
      sched_word <= head_data[127:44];
    end
    if (is_record | is_coef) begin
      ld_data <= head_data;
    end
    if (is_embed) begin
      table_addr <= head_data[123:116];
      table_data <= head_data[63:0];
    end
  end

endmodule
