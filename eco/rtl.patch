diff -ruN a/rtl/tile/mocoa_tile.v b/rtl/tile/mocoa_tile.v
--- a/rtl/tile/mocoa_tile.v
+++ b/rtl/tile/mocoa_tile.v
@@ -166,6 +166,7 @@
 
   // TILE REGISTERS
   wire [9:0] inner;
+  wire [9:0] inner_ab;
   wire [9:0] cutoff;
   wire [2:0] pairs_retired;
   wire       pass_end;
@@ -183,6 +184,7 @@
     .cfg_ack       (cfg_ack),
     .cfg_rdata     (cfg_rdata),
     .inner         (inner),
+    .inner_ab      (inner_ab),
     .cutoff        (cutoff),
     .pair_issued   (pair_issued),
     .pairs_retired (pairs_retired),
@@ -222,6 +224,7 @@
         .load_fprime  (load_fprime),
         .load_slot    (load_slot),
         .inner        (inner),
+        .inner_ab     (inner_ab),
         .cutoff       (cutoff),
         .coef_write   (coef_write),
         .coef_addr    (coef_addr),
diff -ruN a/rtl/tile/pair_pipe.v b/rtl/tile/pair_pipe.v
--- a/rtl/tile/pair_pipe.v
+++ b/rtl/tile/pair_pipe.v
@@ -28,6 +28,7 @@
 
   // shell thresholds
   input  [9:0]  inner,
+  input  [9:0]  inner_ab,       // inner threshold of AB pairs
   input  [9:0]  cutoff,
 
   // coefficient table writes
@@ -235,6 +236,7 @@
   end
 
   // Local threshold copies are loaded in Q2 so that stage C never reaches across the tile.
+  // The AB threshold is selected here, ahead of the local copy, to keep its mux off stage C.
   reg [9:0]  inner_c;
   reg [9:0]  cutoff_c;
   reg [47:0] d_c;
@@ -246,7 +248,7 @@
   reg        far_c;
 
   always @(posedge pipe_clk) begin
-    inner_c     <= inner;
+    inner_c     <= (i_species_q2 ^ j_species_q2) ? inner_ab : inner;
     cutoff_c    <= cutoff;
     d_c         <= d_q2;
     fsum_c      <= fsum_q2;
diff -ruN a/rtl/tile/tile_cfg.v b/rtl/tile/tile_cfg.v
--- a/rtl/tile/tile_cfg.v
+++ b/rtl/tile/tile_cfg.v
@@ -16,6 +16,7 @@
 
   // thresholds to the pipelines
   output [9:0]  inner,
+  output [9:0]  inner_ab,
   output [9:0]  cutoff,
 
   // activity
@@ -24,24 +25,21 @@
   input         pass_end
 );
 
-  localparam [7:0] REVISION = 8'd0;
+  localparam [7:0] REVISION = 8'd1;
   localparam [31:0] PIPES   = PAIR_PIPES;
 
   // ADDRESS DECODE
-  localparam [3:0] ADDR_INNER   = 4'h0;
-  localparam [3:0] ADDR_CUTOFF  = 4'h1;
-  localparam [3:0] ADDR_PAIRS   = 4'h2;
-  localparam [3:0] ADDR_ACTIVE  = 4'h3;
-  localparam [3:0] ADDR_SPARE   = 4'h4;
-  localparam [3:0] ADDR_INFO    = 4'h5;
-  localparam [3:0] ADDR_SCRATCH = 4'h6;
+  localparam [3:0] ADDR_INNER    = 4'h0;
+  localparam [3:0] ADDR_CUTOFF   = 4'h1;
+  localparam [3:0] ADDR_PAIRS    = 4'h2;
+  localparam [3:0] ADDR_ACTIVE   = 4'h3;
+  localparam [3:0] ADDR_INNER_AB = 4'h4;  // the spare address of the base revision, which reads 0
+  localparam [3:0] ADDR_INFO     = 4'h5;
+  localparam [3:0] ADDR_SCRATCH  = 4'h6;
 
   wire write_access = cfg_valid & cfg_write;
   wire clear_counts = write_access & ((cfg_addr == ADDR_PAIRS) | (cfg_addr == ADDR_ACTIVE));
 
-  // The spare address reads 0 until the second inner-shell threshold is added there.
-  wire [9:0] spare_threshold = 10'd0;
-
   // SETTINGS
   wire cfg_enable = cfg_valid | reset;
   wire cfg_clk;
@@ -54,18 +52,23 @@
   );
 
   reg [9:0]  inner_q;
+  reg [9:0]  inner_ab_q;
   reg [9:0]  cutoff_q;
   reg [31:0] scratch_q;
 
   always @(posedge cfg_clk) begin
     if (reset) begin
-      inner_q   <= 10'd0;
-      cutoff_q  <= 10'd0;
-      scratch_q <= 32'd0;
+      inner_q    <= 10'd0;
+      inner_ab_q <= 10'd0;
+      cutoff_q   <= 10'd0;
+      scratch_q  <= 32'd0;
     end else if (write_access) begin
       if (cfg_addr == ADDR_INNER) begin
         inner_q <= cfg_wdata[9:0];
       end
+      if (cfg_addr == ADDR_INNER_AB) begin
+        inner_ab_q <= cfg_wdata[9:0];
+      end
       if (cfg_addr == ADDR_CUTOFF) begin
         cutoff_q <= cfg_wdata[9:0];
       end
@@ -119,14 +122,14 @@
 
   always @(*) begin
     case (cfg_addr)
-      ADDR_INNER:   read_value = {22'd0, inner_q};
-      ADDR_CUTOFF:  read_value = {22'd0, cutoff_q};
-      ADDR_PAIRS:   read_value = pairs_q;
-      ADDR_ACTIVE:  read_value = active_q;
-      ADDR_SPARE:   read_value = {22'd0, spare_threshold};
-      ADDR_INFO:    read_value = {16'd0, REVISION, PIPES[7:0]};
-      ADDR_SCRATCH: read_value = scratch_q;
-      default:      read_value = 32'd0;
+      ADDR_INNER:    read_value = {22'd0, inner_q};
+      ADDR_CUTOFF:   read_value = {22'd0, cutoff_q};
+      ADDR_PAIRS:    read_value = pairs_q;
+      ADDR_ACTIVE:   read_value = active_q;
+      ADDR_INNER_AB: read_value = {22'd0, inner_ab_q};
+      ADDR_INFO:     read_value = {16'd0, REVISION, PIPES[7:0]};
+      ADDR_SCRATCH:  read_value = scratch_q;
+      default:       read_value = 32'd0;
     endcase
   end
 
@@ -152,6 +155,7 @@
   assign cfg_ack   = ack_q;
   assign cfg_rdata = rdata_q;
   assign inner     = inner_q;
+  assign inner_ab  = inner_ab_q;
   assign cutoff    = cutoff_q;
 
 endmodule
