diff -ru a/rtl/ids_ram_256x128.sv b/rtl/ids_ram_256x128.sv
--- a/rtl/ids_ram_256x128.sv
+++ b/rtl/ids_ram_256x128.sv
@@ -5,6 +5,8 @@
 
 module ids_ram_256x128 (
   input  logic         clk,
+  input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         read,
   input  logic         write,
   input  logic [7:0]   addr,
@@ -12,8 +14,18 @@
   output logic [127:0] rdata
 );
 
+  // Clocked only in a cycle with an access, and throughout reset and shift
+  logic macro_clk;
+
+  ids_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (~rst_n | read | write),
+    .test_enable (scan_en),
+    .gclk        (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (read | write),
     .we_in   (write),
     .addr_in (addr),
diff -ru a/rtl/ids_ram_256x32.sv b/rtl/ids_ram_256x32.sv
--- a/rtl/ids_ram_256x32.sv
+++ b/rtl/ids_ram_256x32.sv
@@ -5,6 +5,8 @@
 
 module ids_ram_256x32 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        read,
   input  logic        write,
   input  logic [7:0]  addr,
@@ -12,8 +14,18 @@
   output logic [31:0] rdata
 );
 
+  // Clocked only in a cycle with an access, and throughout reset and shift
+  logic macro_clk;
+
+  ids_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (~rst_n | read | write),
+    .test_enable (scan_en),
+    .gclk        (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (read | write),
     .we_in   (write),
     .addr_in (addr),
diff -ru a/rtl/ids_ram_256x64.sv b/rtl/ids_ram_256x64.sv
--- a/rtl/ids_ram_256x64.sv
+++ b/rtl/ids_ram_256x64.sv
@@ -5,6 +5,8 @@
 
 module ids_ram_256x64 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        read,
   input  logic        write,
   input  logic [7:0]  addr,
@@ -12,8 +14,18 @@
   output logic [63:0] rdata
 );
 
+  // Clocked only in a cycle with an access, and throughout reset and shift
+  logic macro_clk;
+
+  ids_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (~rst_n | read | write),
+    .test_enable (scan_en),
+    .gclk        (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (read | write),
     .we_in   (write),
     .addr_in (addr),
diff -ru a/rtl/ids_ram_64x28.sv b/rtl/ids_ram_64x28.sv
--- a/rtl/ids_ram_64x28.sv
+++ b/rtl/ids_ram_64x28.sv
@@ -5,6 +5,8 @@
 
 module ids_ram_64x28 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        read,
   input  logic        write,
   input  logic [5:0]  addr,
@@ -12,8 +14,18 @@
   output logic [27:0] rdata
 );
 
+  // Clocked only in a cycle with an access, and throughout reset and shift
+  logic macro_clk;
+
+  ids_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (~rst_n | read | write),
+    .test_enable (scan_en),
+    .gclk        (macro_clk)
+  );
+
   fakeram7_64x28 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (read | write),
     .we_in   (write),
     .addr_in (addr),
diff -ru a/rtl/ids_regfile_128x64.sv b/rtl/ids_regfile_128x64.sv
--- a/rtl/ids_regfile_128x64.sv
+++ b/rtl/ids_regfile_128x64.sv
@@ -5,6 +5,8 @@
 
 module ids_regfile_128x64 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        read,
   input  logic [6:0]  raddr,
   output logic [63:0] rdata,
@@ -14,12 +16,25 @@
   input  logic [63:0] wmask
 );
 
+  // Clocked only in a cycle with an access on either port, and
+  // throughout reset and shift. Both ports take one gated clock, because
+  // a read and a full-mask write of one entry in the same cycle must
+  // return the old word, which the view does not time between two clocks.
+  logic macro_clk;
+
+  ids_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (~rst_n | read | write),
+    .test_enable (scan_en),
+    .gclk        (macro_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (macro_clk),
     .ren_in    (read),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (macro_clk),
     .wen_in    (write),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
diff -ru a/rtl/ids_tile.sv b/rtl/ids_tile.sv
--- a/rtl/ids_tile.sv
+++ b/rtl/ids_tile.sv
@@ -123,12 +123,14 @@
   logic [63:0]          dipole_rdata;
 
   ids_ram_256x64 u_dipole (
-    .clk   (clk),
-    .read  (rst_n_q & dipole_read & ~bcast_write),
-    .write (rst_n_q & bcast_write),
-    .addr  (bcast_write ? bcast_write_atom : dipole_atom),
-    .wdata ({1'b0, bcast_write_nu}),
-    .rdata (dipole_rdata)
+    .clk     (clk),
+    .rst_n   (rst_n_q),
+    .scan_en (scan_en),
+    .read    (rst_n_q & dipole_read & ~bcast_write),
+    .write   (rst_n_q & bcast_write),
+    .addr    (bcast_write ? bcast_write_atom : dipole_atom),
+    .wdata   ({1'b0, bcast_write_nu}),
+    .rdata   (dipole_rdata)
   );
 
   // nu_i is read again only when i changes or the copy was written
@@ -212,21 +214,25 @@
   assign g5_write = rst_n_q & table_write &  table_select & ~table_read;
 
   ids_ram_64x28 u_g3_table (
-    .clk   (clk),
-    .read  (rst_n_q & table_read),
-    .write (g3_write),
-    .addr  (table_read ? table_knot : table_write_knot),
-    .wdata (table_entry),
-    .rdata (g3_rdata)
+    .clk     (clk),
+    .rst_n   (rst_n_q),
+    .scan_en (scan_en),
+    .read    (rst_n_q & table_read),
+    .write   (g3_write),
+    .addr    (table_read ? table_knot : table_write_knot),
+    .wdata   (table_entry),
+    .rdata   (g3_rdata)
   );
 
   ids_ram_64x28 u_g5_table (
-    .clk   (clk),
-    .read  (rst_n_q & table_read),
-    .write (g5_write),
-    .addr  (table_read ? table_knot : table_write_knot),
-    .wdata (table_entry),
-    .rdata (g5_rdata)
+    .clk     (clk),
+    .rst_n   (rst_n_q),
+    .scan_en (scan_en),
+    .read    (rst_n_q & table_read),
+    .write   (g5_write),
+    .addr    (table_read ? table_knot : table_write_knot),
+    .wdata   (table_entry),
+    .rdata   (g5_rdata)
   );
 
   ids_tile_registers u_registers (
@@ -325,14 +331,16 @@
 
   for (genvar c = 0; c < 3; c++) begin : g_bank
     ids_regfile_128x64 u_bank (
-      .clk   (clk),
-      .read  (bank_read),
-      .raddr (bank_raddr),
-      .rdata (bank_rdata[c]),
-      .write (bank_write),
-      .waddr (bank_waddr),
-      .wdata (bank_wdata[c]),
-      .wmask (bank_wmask)
+      .clk     (clk),
+      .rst_n   (rst_n_q),
+      .scan_en (scan_en),
+      .read    (bank_read),
+      .raddr   (bank_raddr),
+      .rdata   (bank_rdata[c]),
+      .write   (bank_write),
+      .waddr   (bank_waddr),
+      .wdata   (bank_wdata[c]),
+      .wmask   (bank_wmask)
     );
   end
 
diff -ru a/rtl/ids_update.sv b/rtl/ids_update.sv
--- a/rtl/ids_update.sv
+++ b/rtl/ids_update.sv
@@ -244,39 +244,47 @@
   // Load and gather never overlap the output phase, so the output
   // reads share the dipole and polarizability ports without arbitration.
   ids_ram_256x64 u_nu_ram (
-    .clk   (clk),
-    .read  (nu_read),
-    .write (nu_write),
-    .addr  (out_nu_read ? out_addr : mix_nu_addr),
-    .wdata (nu_wdata),
-    .rdata (nu_rdata)
+    .clk     (clk),
+    .rst_n   (rst_n_q),
+    .scan_en (scan_en),
+    .read    (nu_read),
+    .write   (nu_write),
+    .addr    (out_nu_read ? out_addr : mix_nu_addr),
+    .wdata   (nu_wdata),
+    .rdata   (nu_rdata)
   );
 
   ids_ram_256x128 u_permanent_ram (
-    .clk   (clk),
-    .read  (permanent_read_enable),
-    .write (permanent_write_enable),
-    .addr  (permanent_addr),
-    .wdata (permanent_wdata),
-    .rdata (permanent_rdata)
+    .clk     (clk),
+    .rst_n   (rst_n_q),
+    .scan_en (scan_en),
+    .read    (permanent_read_enable),
+    .write   (permanent_write_enable),
+    .addr    (permanent_addr),
+    .wdata   (permanent_wdata),
+    .rdata   (permanent_rdata)
   );
 
   ids_ram_256x128 u_summed_ram (
-    .clk   (clk),
-    .read  (summed_read),
-    .write (summed_write_enable),
-    .addr  (field_read ? field_atom : summed_walk_addr),
-    .wdata (summed_wdata),
-    .rdata (summed_rdata)
+    .clk     (clk),
+    .rst_n   (rst_n_q),
+    .scan_en (scan_en),
+    .read    (summed_read),
+    .write   (summed_write_enable),
+    .addr    (field_read ? field_atom : summed_walk_addr),
+    .wdata   (summed_wdata),
+    .rdata   (summed_rdata)
   );
 
   ids_ram_256x32 u_alpha_ram (
-    .clk   (clk),
-    .read  (alpha_read),
-    .write (alpha_write_enable),
-    .addr  (out_alpha_read ? out_addr : alpha_load_addr),
-    .wdata (alpha_wdata),
-    .rdata (alpha_rdata)
+    .clk     (clk),
+    .rst_n   (rst_n_q),
+    .scan_en (scan_en),
+    .read    (alpha_read),
+    .write   (alpha_write_enable),
+    .addr    (out_alpha_read ? out_addr : alpha_load_addr),
+    .wdata   (alpha_wdata),
+    .rdata   (alpha_rdata)
   );
 
   // ------------------------------------------------------------------
