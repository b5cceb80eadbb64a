// Pair issue: command queue, position banks, i record loads and the j broadcast.
module pair_issue #(
  parameter PAIR_PIPES = 4
) (
  input                       clk,
  input                       reset,
  input                       scan_en,

  // load words from the port register
  input                       ld_valid,
  input  [127:0]              ld_data,

  // command words from the port register
  input                       cmd_valid,
  input  [127:44]             cmd_data,
  output                      cmd_pop,

  // drain feedback
  input  [1:0]                set_free,
  input                       end_free,

  // j broadcast, stage J
  output [PAIR_PIPES-1:0]     bus_valid,
  output                      bus_first,
  output                      bus_last,
  output                      bus_end,
  output                      bus_set,
  output [23:0]               bus_x,
  output [23:0]               bus_y,
  output [23:0]               bus_z,
  output                      bus_species,
  output [31:0]               bus_fprime,
  output [9:0]                bus_index,
  output                      bus_pass,
  output                      bus_far,

  // i record loads
  output [PAIR_PIPES-1:0]     load_valid,
  output [23:0]               load_x,
  output [23:0]               load_y,
  output [23:0]               load_z,
  output                      load_species,
  output [31:0]               load_fprime,
  output [7:0]                load_slot,

  // coefficient table writes
  output                      coef_write,
  output [7:0]                coef_addr,
  output [63:0]               coef_data,

  // group descriptions for the drain
  output [2*PAIR_PIPES-1:0]   set_mask,
  output [16*PAIR_PIPES-1:0]  set_slots,
  output [2*PAIR_PIPES-1:0]   set_species,
  output [1:0]                set_pass,
  output [1:0]                set_far,
  output                      end_pass,
  output                      end_far,

  // activity
  output                      pair_issued
);

  localparam ENTRY_BITS = 82;

  // COMMAND QUEUE
  // Entry: {command, end, pass, far, slots[35:0], near start, near count, far start, far count}.
  reg [ENTRY_BITS-1:0] queue [0:3];
  reg [1:0]            queue_write;
  reg [1:0]            queue_read;
  reg [2:0]            queue_count;

  wire       push         = cmd_valid;
  wire       pop;
  wire [3:0] command_type = cmd_data[127:124];

  always @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= {command_type == 4'd3, command_type == 4'd6, cmd_data[123:44]};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (push & ~pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (pop & ~push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  wire [ENTRY_BITS-1:0] head = queue[queue_read];
  wire                  head_valid      = (queue_count != 3'd0);
  wire                  head_command    = head[81];
  wire                  head_end        = head[80];
  wire                  head_pass       = head[79];
  wire                  head_far        = head[78];
  wire [35:0]           head_slots      = head[77:42];
  wire [9:0]            head_near_start = head[41:32];
  wire [10:0]           head_near_count = head[31:21];
  wire [9:0]            head_far_start  = head[20:11];
  wire [10:0]           head_far_count  = head[10:0];

  wire [PAIR_PIPES-1:0] head_mask;
  wire [8*PAIR_PIPES-1:0] head_slot_numbers;

  genvar lane;
  generate
    for (lane = 0; lane < PAIR_PIPES; lane = lane + 1) begin : g_head_slot
      assign head_mask[lane] = head_slots[9*lane + 8];
      assign head_slot_numbers[8*lane +: 8] = head_slots[9*lane +: 8];
    end

    // Slots at and above the pipeline count are never valid.
    if (PAIR_PIPES < 4) begin : g_absent
      wire [35-9*PAIR_PIPES:0] unused_slots = head_slots[35:9*PAIR_PIPES];
    end
  endgenerate

  // I RECORD LOADER
  reg                     loader_armed;
  reg [PAIR_PIPES-1:0]    loader_pending;
  reg [8*PAIR_PIPES-1:0]  loader_slots;

  // GROUP STREAM STATE
  reg                     streaming;
  reg                     group_marker;     // a cycle with no pair: empty group or END
  reg                     group_end;
  reg                     group_first;
  reg [9:0]               group_index;
  reg [10:0]              group_remaining;
  reg                     far_pending;
  reg [9:0]               far_start;
  reg [10:0]              far_count;
  reg [PAIR_PIPES-1:0]    group_mask;
  reg                     group_set;
  reg                     group_pass;
  reg                     group_far;
  reg                     next_set;
  reg [1:0]               set_busy;
  reg                     end_outstanding;

  wire j_reading   = streaming & ~group_marker;
  wire stream_last = group_marker | ((group_remaining == 11'd1) & ~far_pending);
  wire stream_free = ~streaming | stream_last;

  wire loader_ready = loader_armed & (loader_pending == {PAIR_PIPES{1'b0}});

  wire start_group = stream_free & head_valid & head_command & loader_ready & ~set_busy[next_set] & ~end_outstanding;
  wire start_end   = stream_free & head_valid & head_end & ~end_outstanding;
  wire drop_head   = head_valid & ~head_command & ~head_end;

  assign pop = start_group | start_end | drop_head;

  wire near_nonzero = (head_near_count != 11'd0);
  wire far_nonzero  = head_far & (head_far_count != 11'd0);
  wire group_empty  = (head_mask == {PAIR_PIPES{1'b0}}) | (~near_nonzero & ~far_nonzero);

  // LOAD WORD DECODE
  wire       record_write = ld_valid & (ld_data[127:124] == 4'd2);
  wire       table_write  = ld_valid & (ld_data[127:124] == 4'd4);
  wire [9:0] record_index = ld_data[119:110];
  wire [4:0] unused_reserved = ld_data[108:104];

  // LOAD PICK
  // One i record a cycle, from a bank that neither the j stream nor a record write uses.
  reg [PAIR_PIPES-1:0] candidates;
  reg [PAIR_PIPES-1:0] pick;
  reg [1:0]            pick_lane;
  reg [7:0]            pick_slot;
  integer              search;

  always @(*) begin
    for (search = 0; search < PAIR_PIPES; search = search + 1) begin
      candidates[search] = loader_pending[search]
                         & ~(j_reading & (loader_slots[8*search +: 2] == group_index[1:0]))
                         & ~record_write;
    end
    pick      = {PAIR_PIPES{1'b0}};
    pick_lane = 2'd0;
    pick_slot = 8'd0;
    for (search = PAIR_PIPES - 1; search >= 0; search = search - 1) begin
      if (candidates[search]) begin
        pick      = {PAIR_PIPES{1'b0}};
        pick[search] = 1'b1;
        pick_lane = search[1:0];
        pick_slot = loader_slots[8*search +: 8];
      end
    end
  end

  wire pick_valid = (candidates != {PAIR_PIPES{1'b0}});

  always @(posedge clk) begin
    if (reset) begin
      loader_armed   <= 1'b0;
      loader_pending <= {PAIR_PIPES{1'b0}};
    end else if (pop) begin
      loader_armed   <= 1'b0;
      loader_pending <= {PAIR_PIPES{1'b0}};
    end else if (~loader_armed & head_valid & head_command) begin
      loader_armed   <= 1'b1;
      loader_pending <= head_mask;
    end else begin
      loader_pending <= loader_pending & ~pick;
    end
  end

  always @(posedge clk) begin
    if (~loader_armed) begin
      loader_slots <= head_slot_numbers;
    end
  end

  // GROUP STREAM
  always @(posedge clk) begin
    if (reset) begin
      streaming       <= 1'b0;
      group_marker    <= 1'b0;
      group_end       <= 1'b0;
      group_first     <= 1'b0;
      far_pending     <= 1'b0;
      next_set        <= 1'b0;
      end_outstanding <= 1'b0;
    end else begin
      if (start_group) begin
        streaming    <= 1'b1;
        group_marker <= group_empty;
        group_end    <= 1'b0;
        group_first  <= 1'b1;
        far_pending  <= near_nonzero & far_nonzero;
        next_set     <= ~next_set;
      end else if (start_end) begin
        streaming    <= 1'b1;
        group_marker <= 1'b1;
        group_end    <= 1'b1;
        group_first  <= 1'b0;
        far_pending  <= 1'b0;
      end else if (streaming) begin
        group_first <= 1'b0;
        if (stream_last) begin
          streaming <= 1'b0;
        end else if (group_remaining == 11'd1) begin
          far_pending <= 1'b0;
        end
      end

      if (start_end) begin
        end_outstanding <= 1'b1;
      end else if (end_free) begin
        end_outstanding <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start_group) begin
      group_index     <= near_nonzero ? head_near_start : head_far_start;
      group_remaining <= near_nonzero ? head_near_count : head_far_count;
      far_start       <= head_far_start;
      far_count       <= head_far_count;
      group_mask      <= head_mask;
      group_set       <= next_set;
      group_pass      <= head_pass;
      group_far       <= head_far;
    end else if (streaming & ~stream_last) begin
      if (group_remaining == 11'd1) begin
        group_index     <= far_start;
        group_remaining <= far_count;
      end else begin
        group_index     <= group_index + 10'd1;
        group_remaining <= group_remaining - 11'd1;
      end
    end
  end

  // SET OWNERSHIP
  integer set_number;

  always @(posedge clk) begin
    if (reset) begin
      set_busy <= 2'b00;
    end else begin
      for (set_number = 0; set_number < 2; set_number = set_number + 1) begin
        if (start_group & (next_set == set_number[0])) begin
          set_busy[set_number] <= 1'b1;
        end else if (set_free[set_number]) begin
          set_busy[set_number] <= 1'b0;
        end
      end
    end
  end

  reg [2*PAIR_PIPES-1:0]  set_mask_q;
  reg [16*PAIR_PIPES-1:0] set_slots_q;
  reg [1:0]               set_pass_q;
  reg [1:0]               set_far_q;
  reg                     end_pass_q;
  reg                     end_far_q;

  always @(posedge clk) begin
    if (start_group & ~next_set) begin
      set_mask_q[0 +: PAIR_PIPES]      <= head_mask;
      set_slots_q[0 +: 8*PAIR_PIPES]   <= head_slot_numbers;
      set_pass_q[0]                    <= head_pass;
      set_far_q[0]                     <= head_far;
    end
    if (start_group & next_set) begin
      set_mask_q[PAIR_PIPES +: PAIR_PIPES]      <= head_mask;
      set_slots_q[8*PAIR_PIPES +: 8*PAIR_PIPES] <= head_slot_numbers;
      set_pass_q[1]                             <= head_pass;
      set_far_q[1]                              <= head_far;
    end
    if (start_end) begin
      end_pass_q <= head_pass;
      end_far_q  <= head_far;
    end
  end

  // STAGE I0: BANK PINS
  wire [3:0]  bank_ce;
  wire [3:0]  bank_we;
  wire [31:0] bank_addr;
  reg [104:0] bank_wdata;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank_pins
      wire      write_here = record_write & (record_index[1:0] == bank);
      wire      j_here     = j_reading & (group_index[1:0] == bank);
      wire      i_here     = pick_valid & (pick_slot[1:0] == bank);
      reg [7:0] addr_q;
      reg       ce_q;
      reg       we_q;

      always @(posedge clk) begin
        if (write_here) begin
          addr_q <= record_index[9:2];
        end else if (j_here) begin
          addr_q <= group_index[9:2];
        end else begin
          addr_q <= {2'b00, pick_slot[7:2]};
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          ce_q <= 1'b0;
          we_q <= 1'b0;
        end else begin
          ce_q <= write_here | j_here | i_here;
          we_q <= write_here;
        end
      end

      assign bank_addr[8*bank +: 8] = addr_q;
      assign bank_ce[bank]          = ce_q;
      assign bank_we[bank]          = we_q;
    end
  endgenerate

  // STAGE I0 SIDEBAND
  reg                  pair_i0;
  reg                  first_i0;
  reg                  last_i0;
  reg                  end_i0;
  reg                  load_i0;
  reg                  set_i0;
  reg [PAIR_PIPES-1:0] mask_i0;
  reg                  pass_i0;
  reg                  far_i0;
  reg [9:0]            index_i0;
  reg [1:0]            load_lane_i0;
  reg [7:0]            load_slot_i0;

  always @(posedge clk) begin
    if (reset) begin
      pair_i0  <= 1'b0;
      first_i0 <= 1'b0;
      last_i0  <= 1'b0;
      end_i0   <= 1'b0;
      load_i0  <= 1'b0;
    end else begin
      pair_i0  <= j_reading;
      first_i0 <= streaming & group_first;
      last_i0  <= streaming & stream_last & ~group_end;
      end_i0   <= streaming & group_end;
      load_i0  <= pick_valid;
    end
  end

  always @(posedge clk) begin
    set_i0       <= group_set;
    mask_i0      <= group_mask;
    pass_i0      <= group_pass;
    far_i0       <= group_far;
    index_i0     <= group_index;
    load_lane_i0 <= pick_lane;
    load_slot_i0 <= pick_slot;
  end

  // STAGE I1 SIDEBAND
  reg                  pair_i1;
  reg                  first_i1;
  reg                  last_i1;
  reg                  end_i1;
  reg                  load_i1;
  reg                  set_i1;
  reg [PAIR_PIPES-1:0] mask_i1;
  reg                  pass_i1;
  reg                  far_i1;
  reg [9:0]            index_i1;
  reg [1:0]            load_lane_i1;
  reg [7:0]            load_slot_i1;

  always @(posedge clk) begin
    if (reset) begin
      pair_i1  <= 1'b0;
      first_i1 <= 1'b0;
      last_i1  <= 1'b0;
      end_i1   <= 1'b0;
      load_i1  <= 1'b0;
    end else begin
      pair_i1  <= pair_i0;
      first_i1 <= first_i0;
      last_i1  <= last_i0;
      end_i1   <= end_i0;
      load_i1  <= load_i0;
    end
  end

  always @(posedge clk) begin
    set_i1       <= set_i0;
    mask_i1      <= mask_i0;
    pass_i1      <= pass_i0;
    far_i1       <= far_i0;
    index_i1     <= index_i0;
    load_lane_i1 <= load_lane_i0;
    load_slot_i1 <= load_slot_i0;
  end

  // POSITION BANKS
  // Banks hold species, x, y, z and F' of each record; the other bits are written as 0.
  wire [127:0] bank_wdata_word = {18'd0, bank_wdata[104], 5'd0, bank_wdata[103:0]};
  wire [511:0] bank_rdata;
  wire [419:0] bank_record;

  ram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[7:0]),
    .wdata (bank_wdata_word),
    .rdata (bank_rdata[127:0])
  );

  ram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[15:8]),
    .wdata (bank_wdata_word),
    .rdata (bank_rdata[255:128])
  );

  ram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[23:16]),
    .wdata (bank_wdata_word),
    .rdata (bank_rdata[383:256])
  );

  ram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[31:24]),
    .wdata (bank_wdata_word),
    .rdata (bank_rdata[511:384])
  );

  genvar bank_number;
  generate
    for (bank_number = 0; bank_number < 4; bank_number = bank_number + 1) begin : g_record
      wire [127:0] word = bank_rdata[128*bank_number +: 128];
      wire [22:0]  unused_bits = {word[127:110], word[108:104]};

      assign bank_record[105*bank_number +: 105] = {word[109], word[103:0]};
    end
  endgenerate

  // STAGE I1: BANK MUXES
  wire [104:0] j_word = bank_record[105*index_i1[1:0] +: 105];
  wire [104:0] i_word = bank_record[105*load_slot_i1[1:0] +: 105];

  // UNIT CLOCK GATE
  wire issue_enable = pair_i1 | load_i1 | ld_valid;
  wire issue_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (issue_enable),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  // LOAD WORD REGISTERS
  reg        coef_write_q;
  reg [7:0]  coef_addr_q;
  reg [63:0] coef_data_q;

  always @(posedge clk) begin
    if (reset) begin
      coef_write_q <= 1'b0;
    end else begin
      coef_write_q <= table_write;
    end
  end

  always @(posedge issue_clk) begin
    if (ld_valid) begin
      bank_wdata  <= {ld_data[109], ld_data[103:0]};
      coef_addr_q <= ld_data[123:116];
      coef_data_q <= ld_data[63:0];
    end
  end

  // BROADCAST AND LOAD REGISTERS
  reg [PAIR_PIPES-1:0] bus_valid_q;
  reg                  bus_first_q;
  reg                  bus_last_q;
  reg                  bus_end_q;
  reg                  bus_set_q;
  reg [104:0]          bus_word_q;
  reg [9:0]            bus_index_q;
  reg                  bus_pass_q;
  reg                  bus_far_q;
  reg [PAIR_PIPES-1:0] load_valid_q;
  reg [104:0]          load_word_q;
  reg [7:0]            load_slot_q;

  always @(posedge clk) begin
    if (reset) begin
      bus_valid_q  <= {PAIR_PIPES{1'b0}};
      bus_first_q  <= 1'b0;
      bus_last_q   <= 1'b0;
      bus_end_q    <= 1'b0;
      load_valid_q <= {PAIR_PIPES{1'b0}};
    end else begin
      bus_valid_q  <= pair_i1 ? mask_i1 : {PAIR_PIPES{1'b0}};
      bus_first_q  <= first_i1;
      bus_last_q   <= last_i1;
      bus_end_q    <= end_i1;
      load_valid_q <= load_i1 ? ({{(PAIR_PIPES-1){1'b0}}, 1'b1} << load_lane_i1) : {PAIR_PIPES{1'b0}};
    end
  end

  always @(posedge clk) begin
    bus_set_q <= set_i1;
  end

  always @(posedge issue_clk) begin
    if (pair_i1) begin
      bus_word_q  <= j_word;
      bus_index_q <= index_i1;
      bus_pass_q  <= pass_i1;
      bus_far_q   <= far_i1;
    end
    if (load_i1) begin
      load_word_q <= i_word;
      load_slot_q <= load_slot_i1;
    end
  end

  // HOME ATOM SPECIES
  // Species are taken from the i loads and bound to the group's set at its first cycle.
  reg [PAIR_PIPES-1:0]   loaded_species;
  reg [2*PAIR_PIPES-1:0] set_species_q;
  integer                species_lane;

  always @(posedge clk) begin
    for (species_lane = 0; species_lane < PAIR_PIPES; species_lane = species_lane + 1) begin
      if (load_i1 & (load_lane_i1 == species_lane[1:0])) begin
        loaded_species[species_lane] <= i_word[104];
      end
    end
    if (first_i1 & ~set_i1) begin
      set_species_q[0 +: PAIR_PIPES] <= loaded_species;
    end
    if (first_i1 & set_i1) begin
      set_species_q[PAIR_PIPES +: PAIR_PIPES] <= loaded_species;
    end
  end

  // OUTPUTS
  assign cmd_pop      = pop;

  assign bus_valid    = bus_valid_q;
  assign bus_first    = bus_first_q;
  assign bus_last     = bus_last_q;
  assign bus_end      = bus_end_q;
  assign bus_set      = bus_set_q;
  assign bus_species  = bus_word_q[104];
  assign bus_x        = bus_word_q[103:80];
  assign bus_y        = bus_word_q[79:56];
  assign bus_z        = bus_word_q[55:32];
  assign bus_fprime   = bus_word_q[31:0];
  assign bus_index    = bus_index_q;
  assign bus_pass     = bus_pass_q;
  assign bus_far      = bus_far_q;

  assign load_valid   = load_valid_q;
  assign load_species = load_word_q[104];
  assign load_x       = load_word_q[103:80];
  assign load_y       = load_word_q[79:56];
  assign load_z       = load_word_q[55:32];
  assign load_fprime  = load_word_q[31:0];
  assign load_slot    = load_slot_q;

  assign coef_write   = coef_write_q;
  assign coef_addr    = coef_addr_q;
  assign coef_data    = coef_data_q;

  assign set_mask     = set_mask_q;
  assign set_slots    = set_slots_q;
  assign set_species  = set_species_q;
  assign set_pass     = set_pass_q;
  assign set_far      = set_far_q;
  assign end_pass     = end_pass_q;
  assign end_far      = end_far_q;

  assign pair_issued  = pair_i0;

endmodule
