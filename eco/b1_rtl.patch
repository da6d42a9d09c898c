diff -ru a/rtl/ids_round.sv b/rtl/ids_round.sv
--- a/rtl/ids_round.sv
+++ b/rtl/ids_round.sv
@@ -9,7 +9,7 @@
   input  logic [QUOTIENT_BITS-1:0] quotient,
   input  logic                     guard,
   input  logic                     sticky,
-  input  logic                     sign,
+  input  logic                     lsb,
   output logic [20:0]              result
 );
 
@@ -17,8 +17,8 @@
   logic [QUOTIENT_BITS:0] rounded;
   logic                   overflow;
 
-  // Half away from zero
-  assign increment = guard & (~sign | sticky);
+  // Ties to even
+  assign increment = guard & (sticky | lsb);
 
   assign rounded = {quotient[QUOTIENT_BITS-1], quotient} + {{QUOTIENT_BITS{1'b0}}, increment};
 
diff -ru a/rtl/ids_tile.sv b/rtl/ids_tile.sv
--- a/rtl/ids_tile.sv
+++ b/rtl/ids_tile.sv
@@ -32,8 +32,7 @@
 );
 
   // Chains are stitched after placement
-  assign scan_out     = '0;
-  assign seq_overflow = 1'b0;
+  assign scan_out = '0;
 
   // --------------------------------------------------------------------
   // Reset
@@ -351,6 +350,14 @@
     else
       seq_idle <= ~(pair_accept | pair_loaded | engine_busy | isum_held);
 
+  // Only a core reset clears the flag, since no tile port can carry a
+  // ring write to it
+  always_ff @(posedge clk)
+    if (!rst_n_q)
+      seq_overflow <= 1'b0;
+    else if (jacc_saturate)
+      seq_overflow <= 1'b1;
+
   // --------------------------------------------------------------------
   // Assertions
   // --------------------------------------------------------------------
diff -ru a/rtl/ids_tile_jacc.sv b/rtl/ids_tile_jacc.sv
--- a/rtl/ids_tile_jacc.sv
+++ b/rtl/ids_tile_jacc.sv
@@ -37,7 +37,8 @@
   // --------------------------------------------------------------------
 
   logic             pending_valid;
-  logic             pending_jside;
+  logic             jside_write;
+  logic [2:0]       jside_saturated;
   logic [6:0]       pending_entry;
   logic             pending_half;
   logic [2:0][31:0] pending_value;
@@ -64,7 +65,6 @@
 
   always_ff @(posedge clk)
     if (add_valid) begin
-      pending_jside   <= add_jside;
       pending_entry   <= add_entry;
       pending_half    <= add_half;
       pending_value   <= add_value;
@@ -109,9 +109,15 @@
     for (int c = 0; c < 3; c++)
       bank_wdata[c] = clear_valid ? 64'h0 : {sum[c], sum[c]};
 
-  // Left without a load in this revision. A metal-only change sets the
-  // tile's overflow flag from it.
-  assign jacc_saturate = pending_valid & pending_jside & (|saturated);
+  // A j-side write in flight and its saturation, for the tile's overflow
+  // flag. Saturation settles late in the accumulate cycle, so each
+  // component's is registered before the three are combined.
+  always_ff @(posedge clk) begin
+    jside_write     <= rst_n & add_valid & add_jside;
+    jside_saturated <= {3{jside_write}} & saturated;
+  end
+
+  assign jacc_saturate = |jside_saturated;
 
   // --------------------------------------------------------------------
   // Assertions
diff -ru a/rtl/ids_update_mix.sv b/rtl/ids_update_mix.sv
--- a/rtl/ids_update_mix.sv
+++ b/rtl/ids_update_mix.sv
@@ -302,7 +302,7 @@
     logic        [27:0] round_quotient;
     logic               round_guard;
     logic               round_sticky;
-    logic               round_sign;
+    logic               round_lsb;
     logic        [20:0] rounded;
     logic        [20:0] rounded_q;
     logic signed [31:0] summed_4;
@@ -394,12 +394,12 @@
         round_quotient <= load_quotient;
         round_guard    <= load_field[c][7];
         round_sticky   <= |load_field[c][6:0];
-        round_sign     <= load_field[c][31];
+        round_lsb      <= load_quotient[0];
       end else begin
         round_quotient <= mix_quotient;
         round_guard    <= product[22];
         round_sticky   <= |product[21:0];
-        round_sign     <= mix_quotient[27];
+        round_lsb      <= mix_quotient[0];
       end
     end
 
@@ -410,7 +410,7 @@
       .quotient (round_quotient),
       .guard    (round_guard),
       .sticky   (round_sticky),
-      .sign     (round_sign),
+      .lsb      (round_lsb),
       .result   (rounded)
     );
 
