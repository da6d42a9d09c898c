diff -ru a/tb/ids_slice_tb.sv b/tb/ids_slice_tb.sv
--- a/tb/ids_slice_tb.sv
+++ b/tb/ids_slice_tb.sv
@@ -135,6 +135,7 @@
   bit     output_open      = 1'b0;
   longint atom_accept_cycle = 0;
   longint release_cycle     = 0;
+  logic [3:0] flags_set     = '0;
 
   always @(posedge clk) begin
     bit quiet;
@@ -148,6 +149,7 @@
     // Synchronizer and two reset flops: outputs low from the fourth edge
     // after assertion to the fifth edge after release
     if (!rst_n) begin
+      flags_set = '0;
       core_low_edges++;
       core_low_run    = core_low_edges;
       core_high_edges = 0;
@@ -203,10 +205,18 @@
   int          expect_iterations = 0;
   logic [55:0] expect_conv       = '0;
   bit          expect_error      = 1'b0;
+  logic [3:0]  expect_flags      = '0;
 
   int unsigned seed      = 1;
   string       case_root = CASE_ROOT;
 
+  // The A0 cases keep their A0 results, so their B1 results stand apart
+  function automatic string results_folder(input string name);
+    if (name.len() > 3 && name.substr(0, 2) == "b1_")
+      return {case_root, "/", name};
+    return {case_root, "/", B1_EXPECT, "/", name};
+  endfunction
+
   // Reads a case for the host and the neighbor block. The dipoles that
   // the case expects are read separately by expect_dipoles, because the
   // next load may be offered while the last solve still streams out.
@@ -224,7 +234,7 @@
     for (int index = 0; index < TABLE_ENTRIES; index++)
       tables[index] = '1;
     $readmemh({directory, "/config.hex"}, config_words);
-    $readmemh({directory, "/expect.hex"}, expect_words);
+    $readmemh({results_folder(name), "/expect.hex"}, expect_words);
     $readmemh({directory, "/tables.hex"}, tables);
 
     beat_count        = int'(config_words[0]);
@@ -234,8 +244,9 @@
     expect_iterations = int'(expect_words[0][7:0]);
     expect_conv       = expect_words[1][55:0];
     expect_error      = expect_words[2][0];
-    if (&config_words[3] || &expect_words[2] || &tables[TABLE_ENTRIES - 1] ||
-        $isunknown(config_words[3]) || $isunknown(expect_words[2]) ||
+    expect_flags      = expect_words[7][3:0];
+    if (&config_words[3] || &expect_words[7] || &tables[TABLE_ENTRIES - 1] ||
+        $isunknown(config_words[3]) || $isunknown(expect_words[7]) ||
         $isunknown(tables[TABLE_ENTRIES - 1]) || beat_count < 1 || beat_count > MAX_BEATS) begin
       fail($sformatf("case %s is missing or incomplete under %s", name, directory));
       finish_run();
@@ -250,7 +261,7 @@
   endtask
 
   task automatic expect_dipoles(input string name);
-    u_dipoles.load({case_root, "/", name});
+    u_dipoles.load(results_folder(name));
   endtask
 
   // ------------------------------------------------------------------
@@ -417,13 +428,21 @@
   task automatic check_results();
     check_solve_registers();
 
-    // Load phase, banks cleared, no pair phase; the converged bit is left
+    // Load phase, banks cleared, no pair phase; the converged bit is left.
+    // Overflow flags gather over the solves since the last core reset.
     u_ring.check(REG_STATUS, 16'h0010, 16'hFFF7, "STATUS after the solve");
+    flags_set = flags_set | expect_flags;
     for (int tile = 0; tile < TILES; tile++)
-      u_ring.check(REG_TILE_STAT0 + 7'(tile), 16'h0003, 16'hFFFF,
+      u_ring.check(REG_TILE_STAT0 + 7'(tile), {flags_set[tile], 15'h0003}, 16'hFFFF,
                    $sformatf("TILE_STAT%0d after the solve", tile));
   endtask
 
+  task automatic check_flags(input logic [3:0] flags, input string when);
+    for (int tile = 0; tile < TILES; tile++)
+      u_ring.check(REG_TILE_STAT0 + 7'(tile), {flags[tile], 15'h0000}, 16'h8000,
+                   $sformatf("TILE_STAT%0d overflow %s", tile, when));
+  endtask
+
   function automatic logic [15:0] output_status();
     return {10'd0, 1'b0, 1'b1, (expect_conv <= tolerance), PHASE_OUTPUT};
   endfunction
@@ -432,7 +451,7 @@
   // Summed field of an atom that no pair touches
   // ------------------------------------------------------------------
 
-  // Round half away from zero, then saturate to a dipole component
+  // Round ties to even, then saturate to a dipole component
   function automatic longint round_dipole(input longint value, input int shift);
     longint quotient;
     longint rest;
@@ -440,6 +459,23 @@
 
     quotient  = value >>> shift;
     rest      = value & ((64'sd1 <<< (shift - 1)) - 1);
+    increment = value[shift - 1] && (rest != 0 || quotient[0]);
+    quotient  = quotient + longint'(increment);
+    if (quotient > 64'sd1048575)
+      return 64'sd1048575;
+    if (quotient < -64'sd1048576)
+      return -64'sd1048576;
+    return quotient;
+  endfunction
+
+  // The output scaling rounds half away from zero
+  function automatic longint round_output(input longint value, input int shift);
+    longint quotient;
+    longint rest;
+    bit     increment;
+
+    quotient  = value >>> shift;
+    rest      = value & ((64'sd1 <<< (shift - 1)) - 1);
     increment = value[shift - 1] && (value >= 0 || rest != 0);
     quotient  = quotient + longint'(increment);
     if (quotient > 64'sd1048575)
@@ -557,7 +593,7 @@
       end
     end
     for (int axis = 0; axis < 3; axis++)
-      mu[axis] = round_dipole(alpha * nu[axis], 24);
+      mu[axis] = round_output(alpha * nu[axis], 24);
   endtask
 
   // The dipole that this gives is checked against the expected record
@@ -1288,6 +1324,94 @@
     end
   endtask
 
+  // Exact halves and their neighbors at the load and in the mix, and
+  // halves of the output scaling, which keeps its rounding
+  task automatic run_ties();
+    watchdog_cycles = 100_000;
+    run_solve("b1_ties");
+  endtask
+
+  // Overflow flags of the tiles: clear until a j-side sum clamps, then
+  // held over iterations, solves, ring writes and a ring reset, and
+  // cleared by a core reset between solves and in mid-solve
+  task automatic run_flag();
+    logic [15:0] data;
+    logic [6:0]  status;
+    logic [15:0] back;
+    int          target;
+    int          second;
+
+    watchdog_cycles = 300_000;
+    check_flags(4'b0000, "after the first reset");
+
+    // Clamps in tile 2 alone, read before the first pair and before the
+    // second list
+    read_case("b1_flag_one");
+    expect_dipoles("b1_flag_one");
+    target = u_dipoles.solves_done + 1;
+    u_neighbor.hold_list = u_neighbor.lists_started;
+    u_neighbor.hold_beat = 0;
+    start_solve();
+    wait_for_hold();
+    check_flags(4'b0000, "before the first pair");
+    second = u_neighbor.lists_started;
+    u_neighbor.hold_list = second;
+    while (u_neighbor.lists_started == second)
+      @(posedge clk);
+    wait_for_hold();
+    check_flags(expect_flags, "between the iterations");
+
+    // TILE_STAT is read-only
+    for (int tile = 0; tile < TILES; tile++) begin
+      u_ring.write(REG_TILE_STAT0 + 7'(tile), 16'h0000);
+      u_ring.write(REG_TILE_STAT0 + 7'(tile), 16'hFFFF);
+    end
+    check_flags(expect_flags, "after writes to TILE_STAT");
+    u_neighbor.hold_beat = -1;
+    u_neighbor.hold_list = -1;
+    wait_solves(target);
+    check_results();
+
+    // A ring reset alone keeps the flags, and so does a solve without clamps
+    u_ring.pulse_reset(8);
+    u_ring.first_frame_after_reset(OP_READ, REG_TILE_STAT0 + 7'd2, 16'h0000, status, back);
+    u_ring.settle(data);
+    if (data[15] !== 1'b1)
+      fail($sformatf("TILE_STAT2 %h in the first frame after a ring reset, overflow expected", data));
+    check_flags(flags_set, "after a ring reset");
+    run_solve("b1_ties");
+
+    // A core reset between solves clears them
+    assert_core_reset();
+    wait_cycles(20);
+    release_core_reset();
+    repeat (8)
+      @(posedge ring_clk);
+    check_flags(4'b0000, "after a core reset");
+
+    // Clamps in tiles 0, 1 and 3, tile 1 at negative full scale
+    run_solve("b1_flag_several");
+
+    // A core reset in mid-solve, with flags set in the first iteration
+    read_case("b1_flag_one");
+    expect_dipoles("b1_flag_one");
+    u_neighbor.hold_list = u_neighbor.lists_started + 1;
+    u_neighbor.hold_beat = 0;
+    start_solve();
+    wait_for_hold();
+    check_flags(4'b1111, "before the core reset");
+    assert_core_reset();
+    u_dipoles.abandon();
+    u_neighbor.hold_beat = -1;
+    u_neighbor.hold_list = -1;
+    wait_cycles(20);
+    release_core_reset();
+    repeat (8)
+      @(posedge ring_clk);
+    check_flags(4'b0000, "after a core reset in mid-solve");
+    run_solve("b1_ties");
+  endtask
+
   // ------------------------------------------------------------------
   // Run selection
   // ------------------------------------------------------------------
@@ -1325,6 +1449,8 @@
       "count":        run_count();
       "ring":         run_ring();
       "bigchange":    run_bigchange();
+      "ties":         run_ties();
+      "flag":         run_flag();
       default:        fail($sformatf("unknown run '%s'", test));
     endcase
     finish_run();
diff -ru a/tb/ids_tb_pkg.sv b/tb/ids_tb_pkg.sv
--- a/tb/ids_tb_pkg.sv
+++ b/tb/ids_tb_pkg.sv
@@ -7,8 +7,10 @@
 
 package ids_tb_pkg;
 
-  // Case files
-  localparam string CASE_ROOT = "tests/cases";
+  // Case files of the revision B1 copy, with the B1 results of the A0
+  // cases in a folder of their own
+  localparam string CASE_ROOT = "build/b1/src/tests/cases";
+  localparam string B1_EXPECT = "b1_expect";
   localparam int    MAX_BEATS = 16384;
 
   // Ring status bits
