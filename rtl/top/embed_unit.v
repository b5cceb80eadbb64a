// Embedding unit: F'(rho) by linear interpolation in the embedding table.
module embed_unit (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         table_valid,
  input  [7:0]  table_addr,
  input  [63:0] table_data,
  input         density_valid,
  input  [1:0]  density_tile,
  input  [7:0]  density_slot,
  input         density_species,
  input  [31:0] density_rho,
  output        density_ready,
  output        result_valid,
  output [73:0] result_word,       // {tile, slot, rho, F'}
  input         result_take,
  output        busy
);

  wire        gclk;
  wire [63:0] table_rdata;

  reg         s0_valid;
  reg  [41:0] s0_word;             // {tile, slot, rho}
  reg         s0_species;
  reg         s1_valid;
  reg  [41:0] s1_word;
  reg         s2_valid;
  reg  [41:0] s2_word;
  reg  [31:0] s2_value;
  reg  [31:0] s2_slope;
  reg         s3_valid;
  reg  [41:0] s3_word;
  reg  [31:0] s3_value;
  reg  [36:0] s3_part0;
  reg  [36:0] s3_part1;
  reg  [36:0] s3_part2;
  reg  [35:0] s3_part3;            // only the bits that stay inside 48 after the shift
  reg         s4_valid;
  reg  [41:0] s4_word;
  reg  [47:0] s4_sum;
  reg  [47:0] s4_carry;

  reg  [73:0] result_mem [0:7];
  reg  [2:0]  result_write_ptr;
  reg  [2:0]  result_read_ptr;
  reg  [3:0]  result_count;
  reg  [3:0]  occupancy;

  // TABLE
  // Table writes come only while no density word is in the unit.
  ram_256x64 u_embed_ram (
    .clk   (clk),
    .ce    (table_valid | s0_valid),
    .we    (table_valid),
    .addr  (table_valid ? table_addr : {s0_species, s0_word[31:25]}),
    .wdata (table_data),
    .rdata (table_rdata)
  );

  // PARTIAL PRODUCTS
  // The signed slope is multiplied by the unsigned 16-bit fraction one
  // nibble at a time here and the parts are summed in the next stage.
  wire [15:0] s2_frac    = s2_word[24:9];
  wire [36:0] slope_wide = {{5{s2_slope[31]}}, s2_slope};
  wire [36:0] part0      = slope_wide * {33'd0, s2_frac[3:0]};
  wire [36:0] part1      = slope_wide * {33'd0, s2_frac[7:4]};
  wire [36:0] part2      = slope_wide * {33'd0, s2_frac[11:8]};
  wire [35:0] part3      = slope_wide[35:0] * {32'd0, s2_frac[15:12]};

  // SUM OF PARTS
  // (V << 16) + K * f in 48 bits: three carry-save rows here and the
  // carry-propagate adder in the next stage; F' is bits 47:16 of the total.
  wire [47:0] term0   = {s3_value, 16'd0};
  wire [47:0] term1   = {{11{s3_part0[36]}}, s3_part0};
  wire [47:0] term2   = {{7{s3_part1[36]}}, s3_part1, 4'd0};
  wire [47:0] term3   = {{3{s3_part2[36]}}, s3_part2, 8'd0};
  wire [47:0] term4   = {s3_part3, 12'd0};
  wire [47:0] sum_a   = term0 ^ term1 ^ term2;
  wire [47:0] carry_a = {(term0[46:0] & term1[46:0]) | (term0[46:0] & term2[46:0]) | (term1[46:0] & term2[46:0]), 1'b0};
  wire [47:0] sum_b   = sum_a ^ carry_a ^ term3;
  wire [47:0] carry_b = {(sum_a[46:0] & carry_a[46:0]) | (sum_a[46:0] & term3[46:0]) | (carry_a[46:0] & term3[46:0]), 1'b0};
  wire [47:0] sum_c   = sum_b ^ carry_b ^ term4;
  wire [47:0] carry_c = {(sum_b[46:0] & carry_b[46:0]) | (sum_b[46:0] & term4[46:0]) | (carry_b[46:0] & term4[46:0]), 1'b0};
  // verilator lint_off UNUSEDSIGNAL
  wire [47:0] total   = s4_sum + s4_carry;
  // verilator lint_on UNUSEDSIGNAL

  // CONTROL
  // A word counts from the cycle after density_valid until the cycle in
  // which the output arbiter takes its result: six cycles through s0 to s4
  // and the result queue when the take is at once. The unit takes up to
  // eight words, more than that round trip, so a stream of one word per
  // cycle never waits on density_ready; the result queue holds all eight,
  // so the pipeline never stalls.
  always @(posedge clk) begin
    if (!rst_n) begin
      s0_valid         <= 1'b0;
      s1_valid         <= 1'b0;
      s2_valid         <= 1'b0;
      s3_valid         <= 1'b0;
      s4_valid         <= 1'b0;
      result_write_ptr <= 3'd0;
      result_read_ptr  <= 3'd0;
      result_count     <= 4'd0;
      occupancy        <= 4'd0;
    end else begin
      s0_valid         <= density_valid;
      s1_valid         <= s0_valid;
      s2_valid         <= s1_valid;
      s3_valid         <= s2_valid;
      s4_valid         <= s3_valid;
      result_write_ptr <= result_write_ptr + {2'd0, s4_valid};
      result_read_ptr  <= result_read_ptr + {2'd0, result_take};
      result_count     <= result_count + {3'd0, s4_valid} - {3'd0, result_take};
      occupancy        <= occupancy + {3'd0, density_valid} - {3'd0, result_take};
    end
  end

  assign density_ready = !occupancy[3];
  assign busy          = occupancy != 4'd0;

  // DATA
  clock_gate u_gate (
    .clk         (clk),
    .enable      (density_valid | s0_valid | s1_valid | s2_valid | s3_valid | s4_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    if (density_valid) begin
      s0_word    <= {density_tile, density_slot, density_rho};
      s0_species <= density_species;
    end
    if (s0_valid) begin
      s1_word <= s0_word;
    end
    if (s1_valid) begin
      s2_word  <= s1_word;
      s2_value <= table_rdata[63:32];
      s2_slope <= table_rdata[31:0];
    end
    if (s2_valid) begin
      s3_word  <= s2_word;
      s3_value <= s2_value;
      s3_part0 <= part0;
      s3_part1 <= part1;
      s3_part2 <= part2;
      s3_part3 <= part3;
    end
    if (s3_valid) begin
      s4_word  <= s3_word;
      s4_sum   <= sum_c;
      s4_carry <= carry_c;
    end
    if (s4_valid) begin
      result_mem[result_write_ptr] <= {s4_word, total[47:16]};
    end
  end

  assign result_valid = result_count != 4'd0;
  assign result_word  = result_mem[result_read_ptr];

endmodule
