// Pair pipeline from the j broadcast to the force and density terms of one i atom.
module pair_pipe (
  input         clk,
  input         reset,
  input         scan_en,

  // j broadcast
  input         bus_valid,      // a pair for this pipeline
  input         bus_first,      // first cycle of a group, takes the loaded i record
  input  [23:0] bus_x,
  input  [23:0] bus_y,
  input  [23:0] bus_z,
  input         bus_species,
  input  [31:0] bus_fprime,
  input  [9:0]  bus_index,
  input         bus_pass,       // 0 density, 1 force
  input         bus_far,
  input         bus_set,        // accumulator set of the group

  // i record load for the next group
  input         load_valid,
  input  [23:0] load_x,
  input  [23:0] load_y,
  input  [23:0] load_z,
  input         load_species,
  input  [31:0] load_fprime,
  input  [7:0]  load_slot,

  // shell thresholds
  input  [9:0]  inner,
  input  [9:0]  cutoff,

  // coefficient table writes
  input         coef_write,
  input  [7:0]  coef_addr,
  input  [63:0] coef_data,

  // terms in stage A
  output        out_valid,
  output        out_fast,
  output        out_slow,
  output        out_set,
  output [31:0] out_x,
  output [31:0] out_y,
  output [31:0] out_z
);

  // VALID CHAIN
  reg valid_d;
  reg valid_q1;
  reg valid_q2;
  reg valid_c;
  reg valid_t;
  reg valid_l1;
  reg valid_l2;
  reg valid_s1;
  reg valid_s2;
  reg valid_m1;
  reg valid_m2;
  reg valid_a;

  always @(posedge clk) begin
    if (reset) begin
      valid_d  <= 1'b0;
      valid_q1 <= 1'b0;
      valid_q2 <= 1'b0;
      valid_c  <= 1'b0;
      valid_t  <= 1'b0;
      valid_l1 <= 1'b0;
      valid_l2 <= 1'b0;
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_m1 <= 1'b0;
      valid_m2 <= 1'b0;
      valid_a  <= 1'b0;
    end else begin
      valid_d  <= bus_valid;
      valid_q1 <= valid_d;
      valid_q2 <= valid_q1;
      valid_c  <= valid_q2;
      valid_t  <= valid_c;
      valid_l1 <= valid_t;
      valid_l2 <= valid_l1;
      valid_s1 <= valid_l2;
      valid_s2 <= valid_s1;
      valid_m1 <= valid_s2;
      valid_m2 <= valid_m1;
      valid_a  <= valid_m2;
    end
  end

  // PIPELINE CLOCK GATE
  wire in_flight = valid_d | valid_q1 | valid_q2 | valid_c | valid_t | valid_l1 | valid_l2 | valid_s1 | valid_s2 | valid_m1 | valid_m2;
  wire pipe_enable = bus_valid | bus_first | load_valid | coef_write | in_flight;
  wire pipe_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // I RECORDS
  reg [23:0] next_x;
  reg [23:0] next_y;
  reg [23:0] next_z;
  reg        next_species;
  reg [31:0] next_fprime;
  reg [7:0]  next_slot;

  always @(posedge pipe_clk) begin
    if (load_valid) begin
      next_x       <= load_x;
      next_y       <= load_y;
      next_z       <= load_z;
      next_species <= load_species;
      next_fprime  <= load_fprime;
      next_slot    <= load_slot;
    end
  end

  reg [23:0] i_x_d;
  reg [23:0] i_y_d;
  reg [23:0] i_z_d;
  reg        i_species_d;
  reg [31:0] i_fprime_d;
  reg [7:0]  i_slot_d;

  always @(posedge pipe_clk) begin
    if (bus_first) begin
      i_x_d       <= next_x;
      i_y_d       <= next_y;
      i_z_d       <= next_z;
      i_species_d <= next_species;
      i_fprime_d  <= next_fprime;
      i_slot_d    <= next_slot;
    end
  end

  // LOCAL J COPY
  reg [23:0] j_x_d;
  reg [23:0] j_y_d;
  reg [23:0] j_z_d;
  reg        j_species_d;
  reg [31:0] j_fprime_d;
  reg [9:0]  j_index_d;
  reg        pass_d;
  reg        far_d;

  always @(posedge pipe_clk) begin
    j_x_d       <= bus_x;
    j_y_d       <= bus_y;
    j_z_d       <= bus_z;
    j_species_d <= bus_species;
    j_fprime_d  <= bus_fprime;
    j_index_d   <= bus_index;
    pass_d      <= bus_pass;
    far_d       <= bus_far;
  end

  // SET TAG
  // The set tag rides with the pair, so every lane drives its own set select in stage A.
  reg [11:0] set_line;

  always @(posedge pipe_clk) begin
    set_line <= {set_line[10:0], bus_set};
  end

  // STAGE D: DIFFERENCES
  wire [24:0] diff_x = {1'b0, j_x_d} - {1'b0, i_x_d};
  wire [24:0] diff_y = {1'b0, j_y_d} - {1'b0, i_y_d};
  wire [24:0] diff_z = {1'b0, j_z_d} - {1'b0, i_z_d};
  wire [15:0] fprime_sum;
  wire [15:0] unused_fprime_low;

  assign {fprime_sum, unused_fprime_low} = j_fprime_d + i_fprime_d;

  wire        self_pair = (j_index_d == {2'b00, i_slot_d});

  reg [24:0] diff_x_q1;
  reg [24:0] diff_y_q1;
  reg [24:0] diff_z_q1;
  reg [15:0] fsum_q1;
  reg        self_q1;
  reg        i_species_q1;
  reg        j_species_q1;
  reg        pass_q1;
  reg        far_q1;

  always @(posedge pipe_clk) begin
    diff_x_q1    <= diff_x;
    diff_y_q1    <= diff_y;
    diff_z_q1    <= diff_z;
    fsum_q1      <= pass_d ? fprime_sum : 16'd0;
    self_q1      <= self_pair;
    i_species_q1 <= i_species_d;
    j_species_q1 <= j_species_d;
    pass_q1      <= pass_d;
    far_q1       <= far_d;
  end

  // STAGES Q1 AND Q2: RANGE CHECK AND SQUARES
  wire out_of_range = (diff_x_q1[24:15] != {10{diff_x_q1[24]}})
                    | (diff_y_q1[24:15] != {10{diff_y_q1[24]}})
                    | (diff_z_q1[24:15] != {10{diff_z_q1[24]}});

  wire [31:8]  r2_c;
  wire [7:0]   unused_r2_low;

  square_sum_pipe u_squares (
    .clk (pipe_clk),
    .dx  (diff_x_q1[15:0]),
    .dy  (diff_y_q1[15:0]),
    .dz  (diff_z_q1[15:0]),
    .r2  ({r2_c, unused_r2_low})
  );

  reg [47:0] d_q2;
  reg [15:0] fsum_q2;
  reg        drop_q2;
  reg        i_species_q2;
  reg        j_species_q2;
  reg        pass_q2;
  reg        far_q2;

  always @(posedge pipe_clk) begin
    d_q2         <= {diff_x_q1[15:0], diff_y_q1[15:0], diff_z_q1[15:0]};
    fsum_q2      <= fsum_q1;
    drop_q2      <= self_q1 | out_of_range;
    i_species_q2 <= i_species_q1;
    j_species_q2 <= j_species_q1;
    pass_q2      <= pass_q1;
    far_q2       <= far_q1;
  end

  // Local threshold copies are loaded in Q2 so that stage C never reaches across the tile.
  reg [9:0]  inner_c;
  reg [9:0]  cutoff_c;
  reg [47:0] d_c;
  reg [15:0] fsum_c;
  reg        drop_c;
  reg        i_species_c;
  reg        j_species_c;
  reg        pass_c;
  reg        far_c;

  always @(posedge pipe_clk) begin
    inner_c     <= inner;
    cutoff_c    <= cutoff;
    d_c         <= d_q2;
    fsum_c      <= fsum_q2;
    drop_c      <= drop_q2;
    i_species_c <= i_species_q2;
    j_species_c <= j_species_q2;
    pass_c      <= pass_q2;
    far_c       <= far_q2;
  end

  // STAGE C: CLASSIFY AND ADDRESS THE TABLE
  wire       unlike    = i_species_c ^ j_species_c;
  wire [1:0] region    = {i_species_c | j_species_c, ~unlike};
  wire [7:0] read_addr = pass_c ? {region, r2_c[29:24]} : {2'b00, r2_c[29:25], unlike};
  // r2 of 2**30 or more lies outside any cutoff that 16-bit differences allow.
  wire       in_sphere = r2_c[31:30] == 2'b00;
  wire       is_inner  = in_sphere & (r2_c[31:22] < inner_c);
  wire       is_inside = in_sphere & (r2_c[31:22] < cutoff_c);
  wire       live_c    = valid_c & ~drop_c;

  // Table writes are registered in the lane, so every path into the table pins starts here.
  reg        table_write_c;
  reg [7:0]  table_addr_c;
  reg [63:0] table_data_c;

  always @(posedge clk) begin
    if (reset) begin
      table_write_c <= 1'b0;
    end else begin
      table_write_c <= coef_write;
    end
  end

  always @(posedge pipe_clk) begin
    if (coef_write) begin
      table_addr_c <= coef_addr;
      table_data_c <= coef_data;
    end
  end

  wire [63:0] coef_word;

  ram_256x64 u_coef (
    .clk   (clk),
    .ce    (table_write_c | live_c),
    .we    (table_write_c),
    .addr  (table_write_c ? table_addr_c : read_addr),
    .wdata (table_data_c),
    .rdata (coef_word)
  );

  reg        fast_t;
  reg        slow_t;
  reg [15:0] fraction_t;
  reg        low_half_t;
  reg [47:0] d_t;
  reg [15:0] fsum_t;
  reg        pass_t;

  always @(posedge pipe_clk) begin
    fast_t     <= ~drop_c & is_inner;
    slow_t     <= ~drop_c & ~is_inner & is_inside & far_c;
    fraction_t <= pass_c ? r2_c[23:8] : r2_c[24:9];
    low_half_t <= ~pass_c & i_species_c & j_species_c;
    d_t        <= d_c;
    fsum_t     <= fsum_c;
    pass_t     <= pass_c;
  end

  // STAGE T: TABLE WORD
  reg [63:0] word_l1;
  reg        fast_l1;
  reg        slow_l1;
  reg [15:0] fraction_l1;
  reg        low_half_l1;
  reg [47:0] d_l1;
  reg [15:0] fsum_l1;
  reg        pass_l1;

  always @(posedge pipe_clk) begin
    word_l1     <= coef_word;
    fast_l1     <= fast_t;
    slow_l1     <= slow_t;
    fraction_l1 <= fraction_t;
    low_half_l1 <= low_half_t;
    d_l1        <= d_t;
    fsum_l1     <= fsum_t;
    pass_l1     <= pass_t;
  end

  // STAGES L1 AND L2: INTERPOLATION
  // The density value of a BB pair sits in the low half, so it takes the phi slot.
  wire [15:0] phi_value = low_half_l1 ? word_l1[31:16] : word_l1[63:48];
  wire [15:0] phi_slope = low_half_l1 ? word_l1[15:0]  : word_l1[47:32];
  wire [31:0] gp_s1;
  wire [31:0] gr_s1;

  mul_add_pipe #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (1),
    .B_SIGNED (0),
    .WIDTH    (32),
    .LOW      (0),
    .SPLIT    (4)
  ) u_interp_phi (
    .clk    (pipe_clk),
    .a      (phi_slope),
    .b      (fraction_l1),
    .addend ({phi_value, 16'd0}),
    .result (gp_s1)
  );

  mul_add_pipe #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (1),
    .B_SIGNED (0),
    .WIDTH    (32),
    .LOW      (0)
  ) u_interp_rho (
    .clk    (pipe_clk),
    .a      (word_l1[15:0]),
    .b      (fraction_l1),
    .addend ({word_l1[31:16], 16'd0}),
    .result (gr_s1)
  );

  reg        fast_l2;
  reg        slow_l2;
  reg [47:0] d_l2;
  reg [15:0] fsum_l2;
  reg        pass_l2;
  reg        fast_s1;
  reg        slow_s1;
  reg [47:0] d_s1;
  reg [15:0] fsum_s1;
  reg        pass_s1;

  always @(posedge pipe_clk) begin
    fast_l2 <= fast_l1;
    slow_l2 <= slow_l1;
    d_l2    <= d_l1;
    fsum_l2 <= fsum_l1;
    pass_l2 <= pass_l1;
    fast_s1 <= fast_l2;
    slow_s1 <= slow_l2;
    d_s1    <= d_l2;
    fsum_s1 <= fsum_l2;
    pass_s1 <= pass_l2;
  end

  // STAGES S1 AND S2: FORCE SCALAR
  // s = gp + ((fsum * gr) >>> 16), with gp added as a row above bit 16.
  // In the density pass fsum is zero, so s is the density term.
  // The scalar is registered once for each of the three products it feeds.
  wire [31:0] scalar_x_m1;
  wire [31:0] scalar_y_m1;
  wire [31:0] scalar_z_m1;

  mul_add_pipe #(
    .A_WIDTH  (32),
    .B_WIDTH  (16),
    .A_SIGNED (1),
    .B_SIGNED (1),
    .WIDTH    (48),
    .LOW      (16),
    .COPIES   (3)
  ) u_scalar (
    .clk    (pipe_clk),
    .a      (gr_s1),
    .b      (fsum_s1),
    .addend ({gp_s1, 16'd0}),
    .result ({scalar_z_m1, scalar_y_m1, scalar_x_m1})
  );

  // Multiplier operands for M1 are formed here, so that M1 starts from plain registers.
  // The density pass zeroes x and y and multiplies z by 2^16, which passes s through.
  reg        fast_s2;
  reg        slow_s2;
  reg [47:0] d_s2;
  reg        pass_s2;
  reg        fast_m1;
  reg        slow_m1;
  reg [15:0] factor_x_m1;
  reg [15:0] factor_y_m1;
  reg [17:0] factor_z_m1;

  always @(posedge pipe_clk) begin
    fast_s2     <= fast_s1;
    slow_s2     <= slow_s1;
    d_s2        <= d_s1;
    pass_s2     <= pass_s1;
    fast_m1     <= fast_s2;
    slow_m1     <= slow_s2;
    factor_x_m1 <= pass_s2 ? d_s2[47:32] : 16'd0;
    factor_y_m1 <= pass_s2 ? d_s2[31:16] : 16'd0;
    factor_z_m1 <= pass_s2 ? {{2{d_s2[15]}}, d_s2[15:0]} : 18'h1_0000;
  end

  // STAGES M1 AND M2: SCALAR TIMES DIFFERENCE
  mul_add_pipe #(
    .A_WIDTH  (32),
    .B_WIDTH  (16),
    .A_SIGNED (1),
    .B_SIGNED (1),
    .WIDTH    (48),
    .LOW      (16),
    .ADDEND   (0)
  ) u_force_x (
    .clk    (pipe_clk),
    .a      (scalar_x_m1),
    .b      (factor_x_m1),
    .addend (48'd0),
    .result (out_x)
  );

  mul_add_pipe #(
    .A_WIDTH  (32),
    .B_WIDTH  (16),
    .A_SIGNED (1),
    .B_SIGNED (1),
    .WIDTH    (48),
    .LOW      (16),
    .ADDEND   (0)
  ) u_force_y (
    .clk    (pipe_clk),
    .a      (scalar_y_m1),
    .b      (factor_y_m1),
    .addend (48'd0),
    .result (out_y)
  );

  mul_add_pipe #(
    .A_WIDTH  (32),
    .B_WIDTH  (18),
    .A_SIGNED (1),
    .B_SIGNED (1),
    .WIDTH    (48),
    .LOW      (16),
    .ADDEND   (0)
  ) u_force_z (
    .clk    (pipe_clk),
    .a      (scalar_z_m1),
    .b      (factor_z_m1),
    .addend (48'd0),
    .result (out_z)
  );

  reg fast_m2;
  reg slow_m2;
  reg fast_a;
  reg slow_a;

  always @(posedge pipe_clk) begin
    fast_m2 <= fast_m1;
    slow_m2 <= slow_m1;
  end

  // The accumulator enables leave flops directly.
  always @(posedge clk) begin
    if (reset) begin
      fast_a <= 1'b0;
      slow_a <= 1'b0;
    end else begin
      fast_a <= valid_m2 & fast_m2;
      slow_a <= valid_m2 & slow_m2;
    end
  end

  // STAGE A OUTPUTS
  assign out_valid = valid_a;
  assign out_fast  = fast_a;
  assign out_slow  = slow_a;
  assign out_set   = set_line[11];

endmodule
